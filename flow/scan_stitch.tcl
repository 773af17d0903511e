# Scan chains stitched by location after a first global placement

source $::env(FLOW_DIR)/scan_rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pins are placed in the floorplan, so the flow skips its own placement
# without pins. The chains need cell locations, hence this one.
global_placement -density $::env(PLACE_DENSITY)

# Scan flops by clock domain
set core_flops {}
set disp_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] [is_falling_edge_master [$inst getMaster]]]
  switch -- [clock_source [$inst findITerm CLK]] {
    clk_core { lappend core_flops $entry }
    clk_disp { lappend disp_flops $entry }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}

# Chains 0 to 14 take the clk_core flops in horizontal bands of equal count,
# from north to south like their pins. Chain 15 takes every clk_disp flop.
set core_chains 15
set chains {}
set band [expr { int(ceil(double([llength $core_flops]) / $core_chains)) }]
set by_height [lsort -integer -decreasing -index 2 $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend chains [lrange $by_height [expr { $chain * $band }] [expr { ($chain + 1) * $band - 1 }]]
}
lappend chains $disp_flops

# Order within a chain
# Falling-edge flops come first, so that each one shifts into a rising-edge
# flop and no lockup latch is needed. They stand in the macro pin channels and
# are taken channel by channel from west to east, up one and down the next.
# The rising-edge flops then run east to west along the upper half of the band
# and back along the lower half, so the chain ends near its scan_out pin.
proc chain_order { flops column } {
  set falling {}
  set rising {}
  foreach entry $flops {
    if { [lindex $entry 3] } {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }

  set columns {}
  foreach entry $falling {
    dict lappend columns [expr { [lindex $entry 1] / $column }] $entry
  }
  set order {}
  set upward 1
  foreach key [lsort -integer [dict keys $columns]] {
    set direction [expr { $upward ? "-increasing" : "-decreasing" }]
    lappend order {*}[lsort -integer $direction -index 2 [dict get $columns $key]]
    set upward [expr { !$upward }]
  }

  set rising [lsort -integer -decreasing -index 2 $rising]
  set half [expr { [llength $rising] / 2 }]
  set upper [lrange $rising 0 [expr { $half - 1 }]]
  set lower [lrange $rising $half end]
  return [concat $order [lsort -integer -decreasing -index 1 $upper] \
    [lsort -integer -index 1 $lower]]
}

# True for a flop whose output reaches an output port through buffers and
# inverters, such as a register of the pose record or the output stream
proc drives_port { inst } {
  set queue [list [[$inst findITerm QN] getNet]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
        continue
      }
      foreach out [$load getITerms] {
        if { [$out isOutputSignal] } {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return 0
}

# The last flop of a chain
# The east end of a band holds the output registers. A chain that ended on one
# would share it between scan_out and a functional port, so the last rising-edge
# flop that drives no port is moved to the end. Global placement then gives
# scan_out a port buffer of its own.
proc end_on_inner_flop { order chain } {
  for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
    lassign [lindex $order $last] inst x y falling
    if { !$falling && ![drives_port $inst] } {
      return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
  }
  error "scan chain $chain has no rising-edge flop that is free of the output ports"
}

proc net_of_bterm { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[string map {\\ {} . _ / _ \[ _ \] _ \$ _} [$inst getName]]"]
    $iterm connect $net
  }
  return $net
}

# Stitching
# scan_out comes from synthesis tied low. Each port leaves its tie net and
# joins the output of the last flop of its chain, and ties left without loads
# are removed.
set enable_net [net_of_bterm $block scan_en]
set tie_nets {}
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain position clock edge instance"
set chain 0
foreach flops $chains {
  if { ![llength $flops] } {
    error "scan chain $chain is empty"
  }
  set clock [expr { $chain < $core_chains ? "clk_core" : "clk_disp" }]
  set previous [net_of_bterm $block "scan_in\[$chain\]"]
  set position 0
  set length 0
  set last_x {}
  set order [chain_order $flops [expr { round($::env(MACRO_CHANNEL) * $dbu) }]]
  foreach entry [end_on_inner_flop $order $chain] {
    lassign $entry inst x y falling
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    puts $list_file "$chain $position $clock [expr { $falling ? "fall" : "rise" }] [$inst getName]"
    if { $last_x ne "" } {
      set length [expr { $length + abs($x - $last_x) + abs($y - $last_y) }]
    }
    set last_x $x
    set last_y $y
    incr position
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if { $tie_net ne "NULL" } {
    $out_port disconnect
    lappend tie_nets $tie_net
  }
  $out_port connect $previous
  puts [format "Scan chain %2d: %s, %d flops, %.0f um between flops" \
    $chain $clock $position [expr { double($length) / $dbu }]]
  incr chain
}
close $list_file

foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
