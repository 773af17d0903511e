# Revision B: spare cell groups on the patched database, placed and routed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_patch.odb 6_1_patch.sdc

source $::env(SLX_REVB_STAGE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/incremental.tcl

remove_fillers
set pins_before [net_pins $block]
set masters_before [cell_masters $block]

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Groups
# Each group starts as one row of cells at its anchor, with every input on
# the group's tie-low cell, and the legalizer packs it into the free sites
# nearby.
set spare_groups {}

proc spare_instance { group name master_name } {
  global spare_groups
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [dict get $spare_groups $group anchor] x y
  set offset [dict get $spare_groups $group offset]
  $inst setLocation [expr { $x + $offset }] $y
  $inst setPlacementStatus PLACED
  dict set spare_groups $group offset [expr { $offset + [$master getWidth] }]
  dict with spare_groups $group {
    lappend cells $inst
  }
  return $inst
}

proc spare_group { group x_um y_um } {
  global spare_groups dbu
  dict set spare_groups $group [dict create anchor [list [expr { round($x_um * $dbu) }] \
    [expr { round($y_um * $dbu) }]] offset 0 cells {} tie NULL]
}

proc spare_tie_net { group } {
  set block [ord::get_db_block]
  return [$block findNet spare_${group}_low]
}

proc spare_cell { group name master_name } {
  global spare_groups
  set block [ord::get_db_block]
  set inst [spare_instance $group $name $master_name]
  if { [string match TIELO* $master_name] } {
    set net [odb::dbNet_create $block spare_${group}_low]
    [$inst findITerm L] connect $net
    return
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect [spare_tie_net $group]
    }
  }
}

# A spare flop follows its sibling in the chain, D tied low
proc spare_flop { group name master_name sibling_name successor_name } {
  set block [ord::get_db_block]
  set inst [spare_instance $group $name $master_name]
  set sibling [$block findInst $sibling_name]
  set successor [$block findInst $successor_name]
  if { $sibling eq "NULL" || $successor eq "NULL" } {
    error "no sibling $sibling_name or successor $successor_name for $name"
  }
  set clock [join_chain $inst $sibling $successor]
  [$inst findITerm D] connect [spare_tie_net $group]
  puts "SPARES: $name joins clock net [$clock getName] after [$sibling getName]"
}

source $::env(SLX_REVB_SPARES_EDITS)

# Legalization with every other cell locked
set unchanged [unchanged_cells $block $masters_before]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize_changed $unchanged
check_placement -verbose

# Spread of each group after legalization
set spare_count 0
dict for {group record} $spare_groups {
  set cells [dict get $record cells]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    $inst setDoNotTouch 1
    incr spare_count
  }
  puts [format "SPARES group %s: %d cells in %.1f x %.1f um at (%.1f, %.1f)" $group [llength $cells] \
    [expr { ($x1 - $x0) / double($dbu) }] [expr { ($y1 - $y0) / double($dbu) }] \
    [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }]]
}
puts "SPARES: [dict size $spare_groups] groups, $spare_count cells, dont_touch"

set rerouted [destroy_changed_wires $block $pins_before]
global_route -end_incremental
puts "SPARES: $rerouted nets to route"

set route_args [route_arguments $::env(REPORTS_DIR)/6_1_spares_drc.rpt]
detailed_route {*}$route_args

read_extraction $::env(RESULTS_DIR)/6_1_spares.spef
report_figures spares

write_db $::env(RESULTS_DIR)/6_1_spares.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_spares.sdc
