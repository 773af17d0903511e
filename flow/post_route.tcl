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
source $::env(FLOW_DIR)/incremental.tcl
set pins_before [net_pins $block]
set masters_before [cell_masters $block]

# The repair aims at 112 ps (SLX_ROUTE_SLEW_MARGIN), because the new wires
# move the repaired nets by a few ps: aimed at 120 ps, seven pins came out up
# to 1.8 ps over.
global_route -start_incremental
repair_design -slew_margin $::env(SLX_ROUTE_SLEW_MARGIN)

legalize_changed [unchanged_cells $block $masters_before]
set rerouted [destroy_changed_wires $block $pins_before]
global_route -end_incremental
puts "Post-route repair: $rerouted nets to route again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
