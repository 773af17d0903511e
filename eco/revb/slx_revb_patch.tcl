# Revision B on the production ECO's routed database: the patch, placed and routed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

source $::env(SLX_REVB_STAGE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
read_extraction $::env(RESULTS_DIR)/6_0_start.spef
report_figures before

source $::env(FLOW_DIR)/incremental.tcl

remove_fillers
set pins_before [net_pins $block]
set masters_before [cell_masters $block]

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Patch
# The edit script names cells, nets and pins. New cells are placed at the
# middle of the placed cells they connect to, and legalized afterwards.
set new_cells {}
set new_registers {}

proc patch_instance { name master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  if { [$block findInst $name] ne "NULL" } {
    error "instance $name exists already"
  }
  return [odb::dbInst_create $block $master $name]
}

proc eco_cell { name master connections } {
  global new_cells
  set inst [patch_instance $name $master]
  dict for {pin net} $connections {
    patch_connect $inst $pin $net
  }
  lappend new_cells $inst
}

proc eco_register { name master connections } {
  global new_registers
  set inst [patch_instance $name $master]
  dict for {pin net} $connections {
    patch_connect $inst $pin $net
  }
  lappend new_registers $inst
}

# A new register follows a register on the same clock in its scan chain
proc eco_chain { name sibling_name successor_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set sibling [$block findInst $sibling_name]
  set successor [$block findInst $successor_name]
  foreach {object label} [list $inst $name $sibling $sibling_name $successor $successor_name] {
    if { $object eq "NULL" } {
      error "no instance $label"
    }
  }

  set clock [join_chain $inst $sibling $successor]
  puts "REVB: [$inst getName] joins clock net [$clock getName]"

  set location [$sibling getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

proc eco_remove { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  odb::dbInst_destroy $inst
}

source $::env(SLX_REVB_EDITS)

set emptied 0
foreach net [$block getNets] {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "REVB: [llength $new_cells] cells and [llength $new_registers] registers added, $emptied nets emptied"

# Every net of the patch has one driver
foreach inst [concat $new_cells $new_registers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set drivers [llength [lmap term [$net getITerms] { if { [$term isOutputSignal] } { set term } else { continue } }]]
    incr drivers [llength [lmap term [$net getBTerms] { if { [$term getIoType] eq "INPUT" } { set term } else { continue } }]]
    if { $drivers != 1 } {
      error "net [$net getName] at [$inst getName] has $drivers drivers"
    }
  }
}

# Places of the new cells
# Small nets only, so that a cell follows its own logic rather than a
# reset or select net that spans the die.
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" } {
          continue
        }
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if { $count } {
      $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if { [$inst getPlacementStatus] eq "NONE" } {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

# Legalization with every start cell locked
set unchanged [unchanged_cells $block $masters_before]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize_changed $unchanged
check_placement -verbose

set rerouted [destroy_changed_wires $block $pins_before]
global_route -end_incremental
puts "REVB: $rerouted nets to route"

set route_args [route_arguments $::env(REPORTS_DIR)/6_1_patch_drc.rpt]
detailed_route {*}$route_args

read_extraction $::env(RESULTS_DIR)/6_1_patch.spef
report_figures patched
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1

write_db $::env(RESULTS_DIR)/6_1_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_patch.sdc

