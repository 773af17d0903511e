# Flat synthesis of slx_top at the slow corner

lassign $argv out_dir sdc_file include_dirs
set sources [lrange $argv 3 end]

# Libraries, in the order that synth.mk gives
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Cell choice
# The weak cells follow the platform's own list. Scan flops are swapped in by the
# layout flow, so the flops with a Q pin and the one with set and reset, which
# have no scan twin, stay out of the netlist too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Registers
# Every register of the RTL stays under its own name and stores its own value,
# so that the netlist can be proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_disp_n}

set_thread_count 4

# Design and constraints
set read_options {}
foreach dir $include_dirs {
    lappend read_options -include $dir
}
read_rtl -top slx_top {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates
# A gate whose enable is constant would otherwise go, and its registers with it
# onto the free-running clock.
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/slx_top.v

# Reports
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_check_types -max_slew -max_capacitance > $out_dir/synth_electrical.txt
report_cell_usage > $out_dir/synth_cells.txt
write_register_record $out_dir/synth_registers.tsv

# Cells by unit
# Registers, macros and clock gates keep their RTL names, whose first level is the
# unit. Logic goes to the unit of the first register or macro that it feeds, and
# logic that feeds only ports goes to the top.
set unit_of {}
set queue {}
foreach cell [get_cells *] {
    if {[regexp {^([^.]+)\.} [get_full_name $cell] -> unit]} {
        dict set unit_of [get_full_name $cell] $unit
        lappend queue $cell
    }
}
while {[llength $queue]} {
    set cell [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set unit [dict get $unit_of [get_full_name $cell]]
    set inputs [get_pins -quiet -of_objects $cell -filter {direction == input}]
    if {![llength $inputs]} {
        continue
    }
    foreach driver [get_fanin -to $inputs -only_cells -levels 1] {
        set name [get_full_name $driver]
        if {![dict exists $unit_of $name]} {
            dict set unit_of $name $unit
            lappend queue $driver
        }
    }
}

# Threshold flavors
set total 0
set by_flavor {R 0 L 0 SL 0}
set by_unit {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit top
    if {[dict exists $unit_of $name]} {
        set unit [dict get $unit_of $name]
    }
    dict incr by_unit $unit
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavor]} {
        dict incr by_flavor $flavor
        incr total
    }
}

set report [open $out_dir/synth_mix.txt w]
puts $report [format "%-12s %8s %7s" flavor cells share]
foreach {flavor label} {R RVT L LVT SL SLVT} {
    set count [dict get $by_flavor $flavor]
    puts $report [format "%-12s %8d %6.1f%%" $label $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-12s %8d" "all" $total]
puts $report ""
puts $report [format "%-12s %8s" unit cells]
foreach unit [lsort [dict keys $by_unit]] {
    puts $report [format "%-12s %8d" $unit [dict get $by_unit $unit]]
}
close $report
