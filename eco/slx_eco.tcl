# Production-stepping ECO on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

# The ECO's constraints replace the base's. They are read with the tree
# built, so that the port budgets follow it.
set ::clock_tree_built 1
read_sdc $::env(SLX_ECO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Frozen clock tree
set clock_nets 0
set tree_cells 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch] } {
      [$iterm getInst] setDoNotTouch 1
      incr tree_cells
    }
  }
}
puts "ECO: $clock_nets clock nets and $tree_cells tree cells held"

# Flops and macros are not held by dont_touch, because that would also bar
# hold buffers in front of their inputs. No flop master may be chosen
# instead, so none is resized, and macros have no other size.
set_dont_use [get_lib_cells -quiet {*/DFF* */SDF* */DHL* */DLL* */ICG*}]

# Extraction
# The same rules serve both corners, but the SPEF is read for each, because
# a single read for both can leave fast-corner hold a few ps off sign-off's.
proc read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold at each corner, and the worst slew pins at the slow one
proc report_eco_figures { label } {
  foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner \
        -group_path_count 1 -sort_by_slack] 0]
      puts [format "ECO %s: %s %s %.1f ps" $label $check $corner [get_property $path slack]]
    }
  }
  report_check_types -max_slew -scenes slow -max_count 3 -digits 1
}

define_process_corner -ext_model_index 0 X
read_extraction $::env(RESULTS_DIR)/6_0_start.spef
report_eco_figures before

source $::env(FLOW_DIR)/incremental.tcl

# Fill cells make way for new cells and come back after routing
remove_fillers

set pins_before [net_pins $block]
set masters_before [cell_masters $block]

# Routing layers and capacity as in the flow's global route
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair
# The timer read the base's worst data slew 2 ps below sign-off's and its
# worst hold 1 ps above, so slew is repaired to 2% under the limit and hold
# to 2 ps over it. With a margin of zero or more, the hold repair also pads
# endpoints that meet hold by only a few ps, and we keep that padding.
global_route -start_incremental
repair_design -slew_margin 2 -cap_margin 0
repair_timing -hold -hold_margin 2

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
puts "ECO: $added cells added, $resized resized, $removed removed"

if { $added || $resized } {
  legalize_changed [unchanged_cells $block $masters_before]
  check_placement -verbose
}
set rerouted [destroy_changed_wires $block $pins_before]
global_route -end_incremental
puts "ECO: $rerouted nets to route again"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1
if { $rerouted } {
  detailed_route {*}$route_args
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_extraction $::env(RESULTS_DIR)/6_0_eco.spef
report_eco_figures after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
