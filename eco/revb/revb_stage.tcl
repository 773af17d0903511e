# Setting shared by revision B's two stages: the production rules, extraction,
# figures and the router's arguments

# The production rules: the ECO's constraints, read with the tree built
set ::clock_tree_built 1
read_sdc $::env(SLX_ECO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# No flop or gate is resized, and only the patch adds flops
set_dont_use [get_lib_cells -quiet {*/DFF* */SDF* */DHL* */DLL* */ICG*}]

# Extraction at both corners, as the production ECO reads it
proc read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_figures { label } {
  foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner \
        -group_path_count 1 -sort_by_slack] 0]
      puts [format "REVB %s: %s %s %.1f ps" $label $check $corner [get_property $path slack]]
    }
  }
  report_check_types -max_slew -scenes slow -max_count 3 -digits 1
}

# The detailed router's arguments, as the flow gives them
proc route_arguments { drc_report } {
  set arguments [list -output_drc $drc_report -verbose 1]
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var arguments OR_SEED -or_seed 1
  return $arguments
}

define_process_corner -ext_model_index 0 X
