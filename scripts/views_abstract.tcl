# LEF abstract and pin order of the routed block

source [file join [file dirname [info script]] views_load.tcl]

# Every routing layer in use is blocked over the whole die, so the top routes
# over the block only on M8 and M9 and reaches the pins from the edge.
write_abstract_lef -bloat_occupied_layers [views_env VIEWS_LEF_OUT]
puts "Wrote [views_env VIEWS_LEF_OUT]"

# Pin order
# Pins on the west edge are listed from the top down and those on the east
# edge likewise, each with the centre of its shape.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    error "[$bterm getName] has [llength $bpins] pin shapes"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  if { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } else {
    error "[$bterm getName] is not on the die edge"
  }
  lappend pins [list $edge $y $x [$bterm getName] [[$box getTechLayer] getName]]
}

set order [open [views_env VIEWS_PINS_OUT] w]
puts $order "edge,position,pin,layer,x_um,y_um"
foreach edge {west east south north} {
  set position 0
  foreach pin [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge y x name layer
    puts $order [format "%s,%d,%s,%s,%.3f,%.3f" $edge $position $name $layer $x $y]
    incr position
  }
}
close $order
puts "Wrote [views_env VIEWS_PINS_OUT]: [llength $pins] pins"
