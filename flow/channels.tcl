# Pin channels between the macros

# A channel runs from the pin edge of a macro to the next macro that it faces
# in the same row, or to the core edge. Each entry is the list of macros whose
# pins face it and its box {x0 x1 y0 y1} in database units, with the row halo
# taken off both sides.
proc pin_channels { block halo } {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }

  set channels {}
  foreach inst $macros {
    set box [$inst getBBox]
    set faces_east [expr { [$inst getOrient] in {MY R180} }]
    set edge [expr { $faces_east ? [$box xMax] : [$box xMin] }]
    set far [expr { $faces_east ? [$core xMax] : [$core xMin] }]
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
        continue
      }
      if { $faces_east && [$other_box xMin] >= $edge } {
        set far [expr { min($far, [$other_box xMin]) }]
      } elseif { !$faces_east && [$other_box xMax] <= $edge } {
        set far [expr { max($far, [$other_box xMax]) }]
      }
    }
    set key [list [expr { min($edge, $far) + $halo }] [expr { max($edge, $far) - $halo }] \
      [$box yMin] [$box yMax]]
    dict lappend channels $key $inst
  }

  set result {}
  dict for {key members} $channels {
    lappend result [list $members {*}$key]
  }
  return $result
}
