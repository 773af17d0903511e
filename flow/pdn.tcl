# Power grid: M1 and M2 rails, M5 straps over macros and channels, M6 and M7 on top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pin channels
# The macros cut off the rows of each channel on both sides, so its cells reach
# the supply only through the M5 straps that pass between the halos.
source $::env(FLOW_DIR)/channels.tcl
set channels [pin_channels $block [expr { round($::env(MACRO_HALO) * $dbu) }]]

# M5 strap offset
# The offset gives the centre of the first strap of a pair. It is chosen on the
# M5 track pitch so that every channel holds a whole pair between its halos, as
# near its middle as the pitch allows.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set pair_width [expr { round((2 * $m5_width + $m5_spacing) * $dbu) }]
set pitch [expr { round($m5_pitch * $dbu) }]
set half_width [expr { round($m5_width * $dbu / 2) }]
set best_offset -1
set best_room -1
for { set offset 0 } { $offset < $pitch } { incr offset [expr { round(0.048 * $dbu) }] } {
  set room $pitch
  foreach channel $channels {
    lassign $channel members low high
    set start [expr { [$core xMin] + $offset - $half_width }]
    set first [expr { $start + int(ceil(double($low - $start) / $pitch)) * $pitch }]
    set room [expr { min($room, $first - $low, $high - ($first + $pair_width)) }]
  }
  if { $room > $best_room } {
    set best_room $room
    set best_offset $offset
  }
}
if { $best_room < 0 } {
  error "no M5 strap offset puts both nets into every pin channel"
}
set m5_offset [expr { double($best_offset) / $dbu }]
puts [format "Grid: %d pin channels, M5 offset %.3f um, %.3f um to spare" \
  [llength $channels] $m5_offset [expr { double($best_room) / $dbu }]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, and the kit wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macros
# The core straps on M5 cross the macros' M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64} -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
