# Revision B: timing, slew and hold repair of the routed patch and spares

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_spares.odb 6_1_spares.sdc

source $::env(SLX_REVB_STAGE_TCL)

set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_spares.spef
}
report_figures patched

source $::env(FLOW_DIR)/incremental.tcl

# Only the patch's own cells may be sized. Every start cell is held for the
# repair and released afterwards, so that no start cell changes size or place
# and the database keeps only the production ECO's own holds.
set patch_prefix $::env(SLX_REVB_PREFIX)
set open_cells {}
foreach inst [$block getInsts] {
  if { [string match ${patch_prefix}_* [$inst getName]] } {
    dict set open_cells [$inst getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $open_cells [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "REVB: [dict size $open_cells] cells open to the repair, [llength $held] held"

remove_fillers
set pins_before [net_pins $block]
set masters_before [cell_masters $block]

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Setup first, then slew and hold with the production ECO's margins
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_design -slew_margin 2 -cap_margin 0
repair_timing -hold -hold_margin 2 -skip_buffer_removal

foreach inst $held {
  $inst setDoNotTouch 0
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    incr added
  } elseif { [lindex [dict get $masters_before $name] 0] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
set removed [expr { [dict size $masters_before] + $added - [llength [$block getInsts]] }]
puts "REVB: repair added $added cells, resized $resized, removed $removed"

if { $added || $resized } {
  legalize_changed [unchanged_cells $block $masters_before]
  check_placement -verbose
}
set rerouted [destroy_changed_wires $block $pins_before]
global_route -end_incremental
puts "REVB: $rerouted nets to route again"

set route_args [route_arguments $::env(REPORTS_DIR)/6_1_repair_drc.rpt]
if { $rerouted } {
  detailed_route {*}$route_args
}
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_1_revb_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_extraction $::env(RESULTS_DIR)/6_1_revb.spef
report_figures after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
