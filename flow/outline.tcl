# Die and core from the synthesized area

source $::env(FLOW_DIR)/scan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master dbu } {
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# Flops are counted at the size of their scan twin, which replaces them before
# the floorplan is saved.
set synchronizers [synchronizer_flops $block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master $dbu] }]
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "" && [lsearch -exact $synchronizers $inst] < 0 } {
    set master [$db findMaster $twin]
  }
  set cell_area [expr { $cell_area + [master_area $master $dbu] }]
}

# Taps
# Each row piece gets two end caps and a tap about every TAP_DISTANCE. The
# macros cut about two rows in three into three pieces.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master $dbu]
set row_height [expr { double([$tap_master getHeight]) / $dbu }]
set site_width [expr { double([[$tap_master getSite] getWidth]) / $dbu }]

set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set ratio $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set tap_distance $::env(TAP_DISTANCE)

# Solve (H/ratio - 2m)(H - 2m) = area for the die height H, and refine the tap
# estimate with the outline that it gives.
set taps 0.0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set core_target [expr { ($cell_area + $macro_area + $taps * $tap_area) / $utilization }]
  set b [expr { 2.0 * $margin * (1.0 + 1.0 / $ratio) }]
  set c [expr { 4.0 * $margin * $margin - $core_target }]
  set die_height [expr { ($b + sqrt($b * $b - 4.0 * $c / $ratio)) * $ratio / 2.0 }]
  set rows [expr { round(($die_height - 2.0 * $margin) / $row_height) }]
  set core_height [expr { $rows * $row_height }]
  set die_width [expr { ($core_height + 2.0 * $margin) / $ratio }]
  set core_width [expr { round(($die_width - 2.0 * $margin) / $site_width) * $site_width }]
  set taps [expr { $rows * (2.0 + $core_width / $tap_distance) + 4.0 * $rows / 3.0 }]
}

set die_width [expr { $core_width + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2, macros %.1f um2, about %.0f taps" \
  $cell_area $macro_area $taps]
puts [format "Outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, ratio %.3f" \
  $core_width $core_height $rows $die_width $die_height [expr { $die_width / $die_height }]]
