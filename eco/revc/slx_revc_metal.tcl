# Revision C on revision B's routed database: connections on free spares, routed on metal alone

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

source $::env(SLX_REVB_STAGE_TCL)

set block [ord::get_db_block]
read_extraction $::env(RESULTS_DIR)/6_0_start.spef
report_figures before

source $::env(FLOW_DIR)/incremental.tcl

set pins_before [net_pins $block]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Connections
# A spare's pins leave its group's tie net for the patch's nets. Spares are
# dont_touch, which is lifted for the edit and set again.
proc spare_use { name connections } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no spare $name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict for {pin net_name} $connections {
    patch_connect $inst $pin $net_name
  }
  $inst setDoNotTouch $held
}

source $::env(SLX_REVC_EDITS)

# Every net that the patch drives has one driver
foreach net [$block getNets] {
  if { ![string match revc_* [$net getName]] } {
    continue
  }
  set drivers [llength [lmap term [$net getITerms] { if { [$term isOutputSignal] } { set term } else { continue } }]]
  if { $drivers != 1 } {
    error "net [$net getName] has $drivers drivers"
  }
}

# No cell is added, removed, moved, flipped or resized
if { [llength [$block getInsts]] != [dict size $places_before] } {
  error "the cell count changed"
}
foreach inst [$block getInsts] {
  set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $record } {
    error "cell [$inst getName] changed"
  }
}

# Wires of the changed nets
# A net that only gained pins keeps its wire, and the router adds the
# branches to the new pins. A net that lost a pin would leave a wire on that
# pin, so its wire is taken off and it is routed anew, like the patch's new
# nets. All of them are kept below the layers that the change leaves alone.
set changed_nets {}
set anew {}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
dict for {name places} [net_pins $block] {
  set before [expr { [dict exists $pins_before $name] ? [dict get $pins_before $name] : {} }]
  if { $before eq $places } {
    continue
  }
  set net [$block findNet $name]
  lappend changed_nets $net
  set lost 0
  foreach place $before {
    if { [lsearch -exact $places $place] < 0 } {
      set lost 1
    }
  }
  foreach place $places {
    if { [lsearch -exact $before $place] < 0 } {
      lassign [lindex $place 2] x y
      set x0 [expr { min($x0, $x) }]
      set y0 [expr { min($y0, $y) }]
      set x1 [expr { max($x1, $x) }]
      set y1 [expr { max($y1, $y) }]
    }
  }
  if { $lost || [$net getWire] eq "NULL" } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend anew $net
  }
}
set_net_routing -layers $::env(SLX_REVC_LAYERS) [lmap net $changed_nets { get_nets [$net getName] }]
global_route -end_incremental
puts "REVC: [llength $changed_nets] nets to route on $::env(SLX_REVC_LAYERS), [llength $anew] of them anew"

# Held wires
# The router moves wires of other nets to make way for new ones. Each net
# with wire near the changed pins is therefore made special for the route,
# with its shapes as special wires, and its own wire is set aside and put
# back afterwards.
set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
set x0 [expr { $x0 - $margin }]
set y0 [expr { $y0 - $margin }]
set x1 [expr { $x1 + $margin }]
set y1 [expr { $y1 + $margin }]
set changed_names [lsort [lmap net $changed_nets { $net getName }]]
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net isSpecial] || [lsearch -exact -sorted $changed_names [$net getName]] >= 0 } {
    continue
  }
  set box [$wire getBBox]
  if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$via_box xMin] }] \
        [expr { [$shape yMin] - [$via_box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts "REVC: [llength $held] nets near the patch held as special wires for the route"

set route_args [route_arguments $::env(REPORTS_DIR)/6_1_metal_drc.rpt]
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_1_revc_antennas.log
foreach record $held {
  lassign $record net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

read_extraction $::env(RESULTS_DIR)/6_1_revc.spef
report_figures after
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells spare_*]] \
  -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells spare_*]] \
  -fields {slew cap fanout} -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
