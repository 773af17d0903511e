# Floorplan and scan targets against a DEF (CHECK_DEF, CHECK_STAGE floorplan, global or placed)

set failures 0
proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}
proc pass { message } {
  puts "ok   $message"
}
proc finish {} {
  if { $::failures } {
    puts "check_floorplan: $::failures failures"
    exit 1
  }
  puts "check_floorplan: passed"
  exit 0
}

# Inputs
# Anything that cannot be read ends the check as a failure.
proc must_read { what script } {
  if { [catch { uplevel 1 $script } message] } {
    puts "FAIL cannot read $what: $message"
    puts "check_floorplan: failed"
    exit 1
  }
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {CHECK_DEF CHECK_STAGE FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    must_read $name { error "$name is not set" }
  }
}
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if { $stage ni {floorplan global placed} } {
  must_read CHECK_STAGE { error "unknown stage $stage" }
}

set settings {}
must_read flow/config.mk {
  set config [open $root/flow/config.mk]
  foreach line [split [read $config] "\n"] {
    if { [regexp {^\s*(?:override\s+)?export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $config
  foreach name {SLX_START_UTILIZATION SLX_DIE_RATIO MACRO_CHANNEL MACRO_HALO
                MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if { ![dict exists $settings $name] } {
      error "$name is not set"
    }
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
must_read LEF {
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/fakeram_256x64.lef
  read_lef $platform/fakeram7_128x64.lef
}
must_read $def_file {
  if { ![file readable $def_file] } {
    error "no such file"
  }
  read_def $def_file
}
set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  must_read $def_file { error "no instances" }
}

set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Design %s, %s stage, die %.3f x %.3f um, core %.3f x %.3f um" \
  [$block getName] $stage [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Outline and utilization
# Utilization counts standard cells, taps and macros over the core, and leaves
# out fill and decap cells.
set ratio [expr { double([$die dx]) / [$die dy] }]
set target_ratio [dict get $settings SLX_DIE_RATIO]
if { abs($ratio - $target_ratio) > 0.005 * $target_ratio } {
  fail [format "outline ratio %.3f, target %.3f" $ratio $target_ratio]
} else {
  pass [format "outline ratio %.3f" $ratio]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set target_utilization [dict get $settings SLX_START_UTILIZATION]
set message [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if { $stage ne "floorplan" } {
  puts "note $message"
} elseif { abs($utilization - $target_utilization) > 1.0 } {
  fail "$message, target $target_utilization%"
} else {
  pass $message
}

# Macros
# Each must be placed inside the core on the manufacturing grid, overlap no
# other, and stand where the plan puts it.
set grid [expr { round(0.001 * $dbu) }]
set expected {}
for { set k 0 } { $k < 8 } { incr k } {
  set even [expr { $k % 2 == 0 }]
  dict set expected u_fb_b0_k$k [list fakeram_256x64 north [expr { $even ? "MY" : "R0" }]]
  dict set expected u_fb_b1_k$k [list fakeram_256x64 south [expr { $even ? "R180" : "MX" }]]
}
dict set expected u_tm_p0_m0 {fakeram7_128x64 north MY}
dict set expected u_tm_p0_m1 {fakeram7_128x64 north MY}
dict set expected u_tm_p1_m0 {fakeram7_128x64 south R180}
dict set expected u_tm_p1_m1 {fakeram7_128x64 south R180}

set mark $failures
set found {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set role ""
  dict for {candidate plan} $expected {
    if { [regexp "(^|\[./\])${candidate}(\[./\]|$)" $name] } {
      set role $candidate
    }
  }
  if { $role eq "" } {
    fail "macro $name is not in the plan"
    continue
  }
  dict set found $role $inst
}
dict for {role plan} $expected {
  if { ![dict exists $found $role] } {
    fail "macro $role is missing"
  }
}

set flush [expr { round(0.05 * $dbu) }]
dict for {role inst} $found {
  lassign [dict get $expected $role] master_name row orientation
  set box [$inst getBBox]
  set problems {}
  if { [[$inst getMaster] getName] ne $master_name } {
    lappend problems "master [[$inst getMaster] getName]"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if { [$inst getOrient] ne $orientation } {
    lappend problems "orientation [$inst getOrient], planned $orientation"
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
       [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend problems "off the manufacturing grid"
  }
  if { $row eq "north" && [$core yMax] - [$box yMax] > $flush && ![string match u_tm_p0_m1 $role] } {
    lappend problems "not flush with the north edge"
  }
  if { $row eq "south" && [$box yMin] - [$core yMin] > $flush && ![string match u_tm_p1_m1 $role] } {
    lappend problems "not flush with the south edge"
  }
  if { [string match u_tm_* $role] && [$box xMin] - [$core xMin] > $flush } {
    lappend problems "not flush with the west edge"
  }
  if { [llength $problems] } {
    fail "macro $role: [join $problems {, }]"
  }
}

# Stacked templates and bank columns
foreach {upper lower} {u_tm_p0_m0 u_tm_p0_m1 u_tm_p1_m1 u_tm_p1_m0} {
  if { [dict exists $found $upper] && [dict exists $found $lower] &&
       [[[dict get $found $upper] getBBox] yMin] < [[[dict get $found $lower] getBBox] yMax] } {
    fail "template $upper does not stand above $lower"
  }
}
set channel [expr { round([dict get $settings MACRO_CHANNEL] * $dbu) }]
set site [expr { round(0.054 * $dbu) }]
for { set k 0 } { $k < 8 } { incr k } {
  if { ![dict exists $found u_fb_b0_k$k] || ![dict exists $found u_fb_b1_k$k] } {
    continue
  }
  if { [[[dict get $found u_fb_b0_k$k] getBBox] xMin] != [[[dict get $found u_fb_b1_k$k] getBBox] xMin] } {
    fail "bank $k of the two buffers is not in one column"
  }
}

# Pin channels
# Each even bank faces the odd bank of its pair across one channel, and the
# templates face the first pair's back across another.
set pairs {}
for { set k 0 } { $k < 8 } { incr k 2 } {
  foreach buffer {0 1} {
    lappend pairs [list u_fb_b${buffer}_k$k u_fb_b${buffer}_k[expr { $k + 1 }]]
  }
}
foreach template {u_tm_p0_m0 u_tm_p0_m1 u_tm_p1_m0 u_tm_p1_m1} bank {u_fb_b0_k0 u_fb_b0_k0 u_fb_b1_k0 u_fb_b1_k0} {
  lappend pairs [list $template $bank]
}
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail "supply net $net_name is missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" } {
        dict lappend straps $net_name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
}

# Both supplies must run on M5 through the rows of every channel, from the first
# row beside the macros to the last.
set halo_x [expr { round([dict get $settings MACRO_HALO] * $dbu) }]
set channels_ok 0
set channel_of {}
foreach pair $pairs {
  lassign $pair west east
  if { ![dict exists $found $west] || ![dict exists $found $east] } {
    continue
  }
  set west_box [[dict get $found $west] getBBox]
  set east_box [[dict get $found $east] getBBox]
  set gap [expr { [$east_box xMin] - [$west_box xMax] }]
  if { $gap < $channel || $gap > $channel + $site } {
    fail [format "channel between %s and %s is %.3f um, planned %.3f" $west $east [um $gap] [um $channel]]
    continue
  }
  foreach role [list $west $east] faces {{MY R180} {R0 MX}} {
    if { [[dict get $found $role] getOrient] in $faces } {
      dict set channel_of [dict get $found $role] [list [$west_box xMax] [$east_box xMin] \
        [[[dict get $found $role] getBBox] yMin] [[[dict get $found $role] getBBox] yMax]]
    }
  }
  set low [expr { [$west_box xMax] + $halo_x }]
  set high [expr { [$east_box xMin] - $halo_x }]
  set row_height [expr { round(0.27 * $dbu) }]
  set bottom [expr { max([$west_box yMin], [$east_box yMin], [$core yMin]) + $row_height }]
  set top [expr { min([$west_box yMax], [$east_box yMax], [$core yMax]) - $row_height }]
  set fed 1
  foreach net_name {VDD VSS} {
    set covered 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 x1 y0 y1
      if { $x0 >= $low && $x1 <= $high && $y0 <= $bottom && $y1 >= $top } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      fail "channel between $west and $east has no $net_name strap on M5"
      set fed 0
    }
  }
  incr channels_ok $fed
}
for { set first 0 } { $first < [llength $macros] } { incr first } {
  set box [[lindex $macros $first] getBBox]
  for { set second [expr { $first + 1 }] } { $second < [llength $macros] } { incr second } {
    set other [[lindex $macros $second] getBBox]
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
         [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
if { $failures == $mark } {
  pass "[dict size $found] macros as planned, $channels_ok pin channels with both supplies on M5"
}

# Keep-outs
# No row, and once legalized no cell, may come within the halo of a macro.
# Global placement leaves cells in the halos for the legalizer to move out, so
# at that stage they are only counted.
set halo_x [expr { round([dict get $settings MACRO_HALO] * $dbu) }]
set halo_y [expr { round([dict get $settings MACRO_HALO] * $dbu) }]
set intrusions 0
set unlegalized 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_x }]
  set x1 [expr { [$box xMax] + $halo_x }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set y1 [expr { [$box yMax] + $halo_y }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax] } {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      incr intrusions
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$cell xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell xMax] &&
         [$cell yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell yMax] } {
      if { $stage eq "global" } {
        incr unlegalized
      } elseif { $intrusions < 20 } {
        fail "cell [$inst getName] stands in the keep-out of [$macro getName]"
      }
      incr intrusions
    }
  }
}
if { $unlegalized } {
  puts "note $unlegalized cells stand in macro keep-outs before legalization"
  set intrusions [expr { $intrusions - $unlegalized }]
}
if { !$intrusions && $stage eq "global" } {
  pass "no row enters the macro keep-outs of [um $halo_x] x [um $halo_y] um"
} elseif { !$intrusions } {
  pass "macro keep-outs of [um $halo_x] x [um $halo_y] um are free"
}

# Macro input registers
# Reported, not judged: how many of the flops that drive a macro input stand
# in that macro's pin channel.
if { $stage ne "floorplan" } {
  set in_channel 0
  set registers 0
  dict for {macro box} $channel_of {
    lassign $box x0 x1 y0 y1
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" ||
           [[$iterm getMTerm] getName] eq "clk" } {
        continue
      }
      for { set depth 0 } { $depth < 8 } { incr depth } {
        set driver NULL
        foreach candidate [$net getITerms] {
          if { [$candidate isOutputSignal] } {
            set driver [$candidate getInst]
          }
        }
        if { $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if { $driver eq "NULL" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]] } {
        continue
      }
      incr registers
      set cell [$driver getBBox]
      set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        incr in_channel
      }
    }
  }
  puts "note $in_channel of $registers macro input registers stand in their pin channel"
}

# Pins
# Each interface has its own edge and its own unbroken run of pins on it.
set sides {
  clk_core west rst_core_n west s_axis_ west test_mode west scan_en west scan_in west
  clk_disp east rst_disp_n east m_axis_ east pose_ east scan_out east
}
proc interface_of { name } {
  foreach {prefix side} $::sides {
    if { [string match ${prefix}* $name] } {
      return [list $prefix $side]
    }
  }
  return {}
}
set mark $failures
set edges {west {} east {}}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { ![llength $bpins] } {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  # A pin is on an edge when its shape reaches that edge, whatever its length
  set side [expr { abs($x - [$die xMin]) < abs($x - [$die xMax]) ? "west" : "east" }]
  if { [$box xMin] - [$die xMin] > $flush && [$die xMax] - [$box xMax] > $flush } {
    set side inside
  }
  set interface [interface_of $name]
  if { ![llength $interface] } {
    fail "port $name belongs to no interface"
  } elseif { [lindex $interface 1] ne $side } {
    fail "port $name is on the $side edge, planned [lindex $interface 1]"
  } else {
    dict lappend edges $side [list $y [lindex $interface 0]]
  }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if { [scan $layer M%d number] != 1 || $number > 7 } {
        fail "port $name has a pin on $layer"
      }
    }
  }
  incr pin_count
}
dict for {side entries} $edges {
  set seen {}
  set current ""
  foreach entry [lsort -integer -decreasing -index 0 $entries] {
    set interface [lindex $entry 1]
    if { $interface ne $current } {
      if { [lsearch -exact $seen $interface] >= 0 } {
        fail "pins of $interface are split on the $side edge"
      }
      lappend seen $interface
      set current $interface
    }
  }
}
if { $failures == $mark } {
  pass "$pin_count ports on their edges in runs by interface"
}

# Routing layers
# The flow settings and every special or signal wire stay on M1 to M7.
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [dict get $settings $name]
  if { [scan $layer M%d number] != 1 || $number < 1 || $number > 7 } {
    fail "$name is $layer"
  }
}
set layers_used {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      dict set layers_used [[$wire getTechLayer] getName] 1
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] } {
        dict set layers_used [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set high {}
foreach layer [dict keys $layers_used] {
  if { [scan $layer M%d number] != 1 || $number > 7 } {
    lappend high $layer
  }
}
if { [llength $high] } {
  fail "wires on [join [lsort $high] {, }]"
} elseif { [dict size $layers_used] } {
  pass "wires on [join [lsort [dict keys $layers_used]] {, }]"
} else {
  pass "no wires yet"
}

# Scan
# Before stitching every flop but the synchronizers must be a scan flop. After
# it the 16 chains are traced from scan_in to scan_out through buffers and
# inverters, one clock domain each, falling-edge flops first.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    lappend scan_flops $inst
  } elseif { [string match DFF* $master] } {
    lappend plain [string map {\\ {}} [$inst getName]]
  }
}
set mark $failures
set left_out 0
foreach name $plain {
  if { [regexp {\.(first|second|q)(\[[0-9]+\])?(\$[^.]*)?$} $name] } {
    incr left_out
  } else {
    fail "flop $name is not a scan flop"
  }
}
if { $failures == $mark } {
  pass "[llength $scan_flops] scan flops, $left_out synchronizer flops left out"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan loads of a net: SI pins and ports, reached through buffers and inverters
proc scan_loads { net } {
  set loads {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        lappend loads [list flop $inst]
      } elseif { [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend loads [list port [$bterm getName]]
      }
    }
  }
  return $loads
}

if { $stage ne "floorplan" } {
  set chained {}
  set chain_count 0
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set clock [expr { $chain < 15 ? "clk_core" : "clk_disp" }]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      fail "scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set seen_rising 0
    set end ""
    set problems {}
    while { 1 } {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if { [llength $flops] > 1 } {
        lappend problems "a net feeds [llength $flops] scan inputs"
        break
      }
      if { [llength $flops] == 0 } {
        set end [lsort -unique [lmap port $ports { lindex $port 1 }]]
        break
      }
      set inst [lindex $flops 0 1]
      if { [dict exists $chained $inst] } {
        lappend problems "[$inst getName] is in two chains"
        break
      }
      dict set chained $inst $chain
      incr length
      set source [clock_port [$inst findITerm CLK]]
      if { $source ne $clock } {
        lappend problems "[$inst getName] is clocked by '$source'"
      }
      if { [string match SDFL* [[$inst getMaster] getName]] } {
        if { $seen_rising } {
          lappend problems "falling-edge [$inst getName] follows a rising-edge flop"
        }
      } else {
        set seen_rising 1
      }
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        lappend problems "[$inst getName] has no output"
        break
      }
    }
    # The last flop must drive its scan_out and no functional port.
    if { [llength $end] != 1 || [lindex $end 0] ne "scan_out\[$chain\]" } {
      lappend problems "ends at '[join $end {', '}]'"
    }
    if { [llength $problems] } {
      fail "scan chain $chain ($clock, $length flops): [join [lrange $problems 0 4] {; }]"
    } else {
      incr chain_count
      puts [format "     chain %2d: %-8s %5d flops" $chain $clock $length]
    }
  }
  set unchained [expr { [llength $scan_flops] - [dict size $chained] }]
  if { $unchained } {
    fail "$unchained scan flops are in no chain"
  }
  # Repair buffers scan_en with inverters too, so the polarity is counted.
  set enable [$block findBTerm scan_en]
  set enabled 0
  set inverted 0
  if { $enable ne "NULL" && [$enable getNet] ne "NULL" } {
    set queue [list [list [$enable getNet] 0]]
    while { [llength $queue] } {
      lassign [lindex $queue 0] net parity
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] eq "SE" && [string match SDF* $master] } {
          if { $parity } {
            incr inverted
          } else {
            incr enabled
          }
        } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
          set next [expr { [string match *INV* $master] ? !$parity : $parity }]
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend queue [list [$out getNet] $next]
            }
          }
        }
      }
    }
  }
  if { $inverted } {
    fail "scan_en reaches $inverted scan flops inverted"
  }
  if { $enabled != [llength $scan_flops] } {
    fail "scan_en reaches $enabled of [llength $scan_flops] scan flops"
  }
  if { $chain_count == 16 && !$unchained && !$inverted && $enabled == [llength $scan_flops] } {
    pass "16 scan chains traced, scan_en on every scan flop"
  }
}

finish
