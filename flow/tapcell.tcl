# Rows cut around the macros, then end caps and taps

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows in the pin channels
# Each channel row is a short piece between two macros. Every piece must keep
# at least one tap, because the falling-edge registers of the macros stand
# there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_by_row {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set rows 0
set bare 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set found 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set found 1
        break
      }
    }
  }
  if { !$found } {
    incr bare
    puts [format "Row %s (%.3f to %.3f at %.3f um) has no tap" [$row getName] \
      [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] \
      [expr { double([$box yMin]) / $dbu }]]
  }
}
puts "Taps: $rows row pieces, $bare without a tap"
if { $bare } {
  error "$bare row pieces have no tap"
}
