# Setting shared by the stages of revisions B and C: the production rules,
# extraction, figures, the router's arguments and the edits of a patch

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

# Nets and pins of an edit script
proc patch_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc patch_connect { inst pin net_name } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "no pin $pin on [$inst getName]"
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect [patch_net $net_name]
}

proc eco_reconnect { name pin net } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  patch_connect $inst $pin $net
}

# A new register takes the clock net and scan enable of the register beside
# it and follows that register in its chain. The production ECO held every
# clock net, so the leaf net is freed for the connection and held again.
proc join_chain { inst sibling successor } {
  set block [ord::get_db_block]
  set clock [[$sibling findITerm CLK] getNet]
  set held [$clock isDoNotTouch]
  $clock setDoNotTouch 0
  [$inst findITerm CLK] connect $clock
  $clock setDoNotTouch $held

  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  set shift_in [[$successor findITerm SI] getNet]
  [$successor findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  set shift_out [[$inst findITerm QN] getNet]
  if { $shift_out eq "NULL" } {
    set shift_out [odb::dbNet_create $block [$inst getName]_shift]
    [$inst findITerm QN] connect $shift_out
  }
  [$successor findITerm SI] connect $shift_out
  return $clock
}
