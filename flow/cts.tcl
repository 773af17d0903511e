# Clock trees of clk_core and clk_disp, with fixed drivers in the pin channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock wires
# The trees are routed on M4 to M7, mostly M5, whose resistance is well below
# the platform's clock estimate. Estimating them as M5 keeps the builder from
# adding stages that the routed tree does not need.
set_wire_rc -clock -layer M5

# Pin channel columns
# Each pin channel region holds the falling-edge registers of the macro
# inputs, and the macros' clock pins face it. The two channels of a template
# stack meet end to end and form one column with one mouth.
set regions {}
foreach group [$block getGroups] {
  if { ![string match pin_channel_* [$group getName]] } {
    continue
  }
  set rect [lindex [[$group getRegion] getBoundaries] 0]
  lappend regions [list $group [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set regions [lsort -integer -index 2 [lsort -integer -index 1 $regions]]

set columns {}
foreach region $regions {
  lassign $region group x0 y0 x1 y1
  set joined 0
  for { set index 0 } { $index < [llength $columns] } { incr index } {
    lassign [lindex $columns $index] groups cx0 cy0 cx1 cy1
    if { $x0 < $cx1 && $cx0 < $x1 && $y0 - $cy1 < $dbu } {
      lset columns $index [list [concat $groups $group] [expr { max($x0, $cx0) }] $cy0 \
        [expr { min($x1, $cx1) }] [expr { max($y1, $cy1) }]]
      set joined 1
      break
    }
  }
  if { !$joined } {
    lappend columns [list [list $group] $x0 $y0 $x1 $y1]
  }
}

# Sinks of each column
# The registers of its regions, and the clock pin of every macro whose pin
# edge faces it.
proc box_distance { x0 y0 x1 y1 x y } {
  set dx [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
  set dy [expr { $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0) }]
  return [expr { $dx + $dy }]
}

set column_registers [lrepeat [llength $columns] {}]
set column_macros [lrepeat [llength $columns] {}]
for { set index 0 } { $index < [llength $columns] } { incr index } {
  foreach group [lindex $columns $index 0] {
    foreach inst [$group getInsts] {
      # Repair buffers may join a region too
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin ne "NULL" } {
        lset column_registers $index [concat [lindex $column_registers $index] [list $clock_pin]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set nearest -1
  set best 0
  for { set index 0 } { $index < [llength $columns] } { incr index } {
    set distance [box_distance {*}[lrange [lindex $columns $index] 1 4] $x $y]
    if { $nearest < 0 || $distance < $best } {
      set nearest $index
      set best $distance
    }
  }
  if { $best > 5 * $dbu } {
    error "the clock pin of [$inst getName] faces no pin channel"
  }
  lset column_macros $nearest [concat [lindex $column_macros $nearest] [list $clock_pin]]
}

# Channel drivers
# Each column gets a root buffer at its mouth, the end towards the core's
# middle row, and a row of register drivers along its axis, one every 7 um.
# Each register hangs on the nearest one. A macro's clock pin takes as much
# as 40 registers, so it gets a driver of its own beside it. The tree is then
# built to the root buffers, so that no wire inside a channel depends on
# placement, and the builder's cells stay outside the channels.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set driver_pitch [expr { 7.0 * $dbu }]
set middle [expr { ([$core yMin] + [$core yMax]) / 2.0 }]

proc place_in_column { inst group x0 y0 x1 y1 x y } {
  set master [$inst getMaster]
  set x [expr { max($x0, min($x1 - [$master getWidth], $x)) }]
  set y [expr { max($y0, min($y1 - [$master getHeight], $y)) }]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  $group addInst $inst
}

proc group_at { groups y } {
  foreach group $groups {
    set rect [lindex [[$group getRegion] getBoundaries] 0]
    if { $y >= [$rect yMin] && $y <= [$rect yMax] } {
      return $group
    }
  }
  return [lindex $groups 0]
}

proc new_net { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A driver on the spine at height y, with its own leaf net
proc add_driver { block master name spine groups x0 y0 x1 y1 x y } {
  set driver [odb::dbInst_create $block $master $name]
  set leaf [new_net $block ${name}_net]
  [$driver findITerm A] connect $spine
  [$driver findITerm Y] connect $leaf
  place_in_column $driver [group_at $groups $y] $x0 $y0 $x1 $y1 $x \
    [expr { $y - [$master getHeight] / 2.0 }]
  return $leaf
}

set roots 0
set drivers 0
set sinks 0
for { set index 0 } { $index < [llength $columns] } { incr index } {
  lassign [lindex $columns $index] groups x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2.0 - [$driver_master getWidth] / 2.0 }]
  set mouth_low [expr { abs($y0 - $middle) < abs($y1 - $middle) }]
  set count [expr { max(1, round(($y1 - $y0) / $driver_pitch)) }]
  set step [expr { double($y1 - $y0) / $count }]

  # Sinks of one column on different clock nets get a root and drivers each
  set by_net {}
  foreach sink [concat [lindex $column_registers $index] [lindex $column_macros $index]] {
    dict lappend by_net [[$sink getNet] getName] $sink
  }
  dict for {source_name net_sinks} $by_net {
    set source [$block findNet $source_name]
    set prefix "clkchan_${index}_[string trim $source_name _]"

    set root [odb::dbInst_create $block $root_master ${prefix}_root]
    set spine [new_net $block ${prefix}_spine]
    [$root findITerm A] connect $source
    [$root findITerm Y] connect $spine
    set root_y [expr { $mouth_low ? $y0 : $y1 - [$root_master getHeight] }]
    place_in_column $root [group_at $groups $root_y] $x0 $y0 $x1 $y1 $x $root_y
    incr roots

    set leaves {}
    for { set slot 0 } { $slot < $count } { incr slot } {
      set y [expr { $y0 + ($slot + 0.5) * $step }]
      set leaf [add_driver $block $driver_master ${prefix}_drv$slot $spine $groups $x0 $y0 $x1 $y1 $x $y]
      lappend leaves [list $leaf $y]
      incr drivers
    }

    foreach sink $net_sinks {
      lassign [$sink getAvgXY] found sink_x sink_y
      if { [[[$sink getInst] getMaster] isBlock] } {
        set nearest [add_driver $block $driver_master "${prefix}_macro[incr drivers]" $spine $groups \
          $x0 $y0 $x1 $y1 $x $sink_y]
      } else {
        set nearest [lindex $leaves 0 0]
        set best -1
        foreach entry $leaves {
          lassign $entry leaf leaf_y
          if { $best < 0 || abs($sink_y - $leaf_y) < $best } {
            set nearest $leaf
            set best [expr { abs($sink_y - $leaf_y) }]
          }
        }
      }
      $sink disconnect
      $sink connect $nearest
      incr sinks
    }
  }
}

# Channel cells and nets are dont-touch, so the builder keeps them
foreach inst [$block getInsts] {
  if { [string match clkchan_* [$inst getName]] } {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "Clock tree: [llength $columns] pin channel columns, $roots root buffers, $drivers drivers, $sinks sinks"

# Tree
# LVT buffers from BUFx4 to BUFx16f, with a BUFx24 at each port. RVT trees
# came out about 50 ps later at the slow corner, close to the 350 ps limit.
# The builder stops at the dont-touch channel roots and balances them by the
# delay behind them. The skew bound covers the gated branches, and the slew
# aim leaves room under the 80 ps limit for routing. Without a bound on the
# distance between tree cells, the builder left nets of over 100 um near the
# root, whose far loads saw up to 130 ps after routing. A bound of 80 um kept
# every tree pin under 70 ps, and one of 50 um added a level and 50 ps of
# insertion delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# SLX_CTS_BUILD_ARGS adds the slew aim (60 ps) and skew bound (40 ps) in the
# tool's own options.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_L \
  -distance_between_buffers 80 \
  -apply_ndr half \
  {*}$::env(SLX_CTS_BUILD_ARGS)

# Balance
# The channel drivers are legalized in their columns first, and the tree is
# then evened out by sizing alone.
detailed_placement
estimate_parasitics -placement
source $::env(SLX_CTS_BALANCE_TCL)
