# Data slew repair on the routed design

# The production ECO holds data nets to 120 ps at the slow corner. Repair
# before routing aims there from placement estimates, and the routed base
# still kept 67 pins over it by this timer. They are repaired here on
# extracted parasitics, and only the nets that change are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

set block [ord::get_db_block]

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

set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The repair aims at 112 ps, because the new wires move the repaired nets by
# a few ps: aimed at 120 ps, seven pins came out up to 1.8 ps over.
global_route -start_incremental
repair_design -slew_margin 30

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    continue
  }
  lassign [dict get $masters_before $name] master status
  if { $master eq [[$inst getMaster] getName] && $status eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed are taken off for the router
set rerouted 0
set pins_after [net_pins $block]
dict for {name places} $pins_after {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $places } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "Post-route repair: $rerouted nets to route again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
