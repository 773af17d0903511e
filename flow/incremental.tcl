# Incremental repair on a routed design: which cells moved and which nets changed

# Pins and their places, by signal net
proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Master and placement status, by instance
proc cell_masters { block } {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $masters
}

# Placed cells whose master is still the one in masters_before
proc unchanged_cells { block masters_before } {
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters_before $name] } {
      continue
    }
    lassign [dict get $masters_before $name] master status
    if { $master eq [[$inst getMaster] getName] && $status eq "PLACED" } {
      lappend unchanged $inst
    }
  }
  return $unchanged
}

# Legalization that moves only new and resized cells
proc legalize_changed { unchanged } {
  foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
}

# Takes the wires off every net whose pins changed, for the router
proc destroy_changed_wires { block pins_before } {
  set changed 0
  dict for {name places} [net_pins $block] {
    if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $places } {
      continue
    }
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  return $changed
}
