# Pin order along the west and east edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Bus bits go least significant first, and every list runs from north to south.
proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Interface groups per edge
set west_groups [list \
  [concat test_mode scan_en [bus scan_in 16]] \
  {clk_core rst_core_n} \
  [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tuser 3] [bus s_axis_tdata 64]]]
set east_groups [list \
  [concat pose_valid pose_ready [bus pose_data 64]] \
  {clk_disp rst_disp_n} \
  [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tuser 2] [bus m_axis_tdata 64]] \
  [bus scan_out 16]]

# Every port must be in exactly one group.
set listed [concat {*}$west_groups {*}$east_groups]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $listed [$bterm getName]] < 0 } {
    error "port [$bterm getName] has no place in the pin order"
  }
}
foreach name $listed {
  if { [$block findBTerm $name] eq "NULL" } {
    error "pin order names $name, which the netlist lacks"
  }
}

# Free span of an edge
# Macros within a channel width of the edge block its pins. The largest span
# between them is kept, less the macro halo.
proc free_span { block edge } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr { round($::env(MACRO_CHANNEL) * $dbu) }]
  set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
  set blocked {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { ($edge eq "west" && [$box xMin] - [$core xMin] < $reach) ||
         ($edge eq "east" && [$core xMax] - [$box xMax] < $reach) } {
      lappend blocked [list [expr { [$box yMin] - $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  set best {0 0}
  set low [$core yMin]
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list [$core yMax] [$core yMax]]]] {
    lassign $span bottom top
    if { $bottom - $low > [lindex $best 1] - [lindex $best 0] } {
      set best [list $low $bottom]
    }
    set low [expr { max($low, $top) }]
  }
  return $best
}

# Pins are spread evenly over the free span, with a gap of four pitches between
# interface groups.
# Each pin is one M4 track wide, the narrowest width of the layer's width
# table, and four pitches long, over the layer's minimum area.
set pin_layer M4
set pin_width 0.024
set pin_length [expr { 0.048 * 4 }]
set order_file [open $::env(RESULTS_DIR)/pin_order.csv w]
puts $order_file "edge,position,pin,layer,x_um,y_um"
foreach {edge groups x} [list \
  west $west_groups [expr { double([$die xMin]) / $dbu }] \
  east $east_groups [expr { double([$die xMax]) / $dbu }]] {
  lassign [free_span $block $edge] span_bottom span_top
  set gap 4
  set slots [expr { [llength [concat {*}$groups]] + $gap * ([llength $groups] - 1) }]
  set pitch [expr { double($span_top - $span_bottom) / $dbu / ($slots + 1) }]
  set y [expr { double($span_top) / $dbu - $pitch }]
  set position 0
  foreach group $groups {
    foreach pin $group {
      place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
      puts $order_file [format "%s,%d,%s,%s,%.3f,%.3f" $edge $position $pin $pin_layer \
        [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
      incr position
      set y [expr { $y - $pitch }]
    }
    set y [expr { $y - $gap * $pitch }]
  }
  puts [format "Pins: %d on the %s edge at a pitch of %.3f um" $position $edge $pitch]
}
close $order_file
