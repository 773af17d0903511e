# Slice buffers along the north and south edges, templates in the west corners

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right  [expr { double([$core xMax]) / $dbu }]
set core_top    [expr { double([$core yMax]) / $dbu }]
set site_width  [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]

# Finds the one macro of a master whose path holds the given instance name
proc find_macro { block master_name name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    if { [regexp "(^|\\.|/)${name}(\\.|/|$)" [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "macro $name of $master_name: found [llength $found] instances"
  }
  return [lindex $found 0]
}

proc on_sites { x origin site } {
  return [expr { $origin + ceil(($x - $origin) / $site - 1e-6) * $site }]
}

set bank_master [[ord::get_db] findMaster fakeram_256x64]
set template_master [[ord::get_db] findMaster fakeram7_128x64]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]
set template_width [expr { double([$template_master getWidth]) / $dbu }]
set template_height [expr { double([$template_master getHeight]) / $dbu }]
set channel $::env(MACRO_CHANNEL)

# Placement list: instance, x, y, orientation
# The macros have all pins on their left edge, read data at the bottom. MY
# turns the pins east, MX turns read data to the top, R180 does both. The
# south row is flipped so that read data faces the centre line in both rows.
set placements {}

# Template pairs
# Plane 0 in the north-west corner and plane 1 in the south-west, stacked, with
# pins facing east into their own channel. The macros of a stack stand apart
# by the same gap as the bank pairs, because a pin next to the joint could not
# be reached clear of the other macro's obstruction.
set pair_gap 0.2
lappend placements [list [find_macro $block fakeram7_128x64 u_tm_p0_m0] \
  $core_left [expr { $core_top - $template_height }] MY]
lappend placements [list [find_macro $block fakeram7_128x64 u_tm_p0_m1] \
  $core_left [expr { $core_top - 2 * $template_height - $pair_gap }] MY]
lappend placements [list [find_macro $block fakeram7_128x64 u_tm_p1_m0] \
  $core_left $core_bottom R180]
lappend placements [list [find_macro $block fakeram7_128x64 u_tm_p1_m1] \
  $core_left [expr { $core_bottom + $template_height + $pair_gap }] R180]

# Bank pairs
# Bank k of both buffers shares its x position. Even banks face east and odd
# banks face west, so each pair shares one pin channel. Pairs stand back to
# back, and the room left over goes to the east units. Rounding to sites left
# them 20 nm apart, under the M4 spacing between their obstructions, so they
# are kept a gap apart too.
set x [on_sites [expr { $core_left + $template_width + $channel }] $core_left $site_width]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set even [expr { 2 * $pair }]
  set odd [expr { 2 * $pair + 1 }]
  set x_odd [on_sites [expr { $x + $bank_width + $channel }] $core_left $site_width]
  lappend placements [list [find_macro $block fakeram_256x64 u_fb_b0_k$even] \
    $x [expr { $core_top - $bank_height }] MY]
  lappend placements [list [find_macro $block fakeram_256x64 u_fb_b0_k$odd] \
    $x_odd [expr { $core_top - $bank_height }] R0]
  lappend placements [list [find_macro $block fakeram_256x64 u_fb_b1_k$even] \
    $x $core_bottom R180]
  lappend placements [list [find_macro $block fakeram_256x64 u_fb_b1_k$odd] \
    $x_odd $core_bottom MX]
  set x [on_sites [expr { $x_odd + $bank_width + $pair_gap }] $core_left $site_width]
}

if { $x > $core_right } {
  error [format "macros need %.2f um of width, the core has %.2f" \
    [expr { $x - $core_left }] [expr { $core_right - $core_left }]]
}
if { 2 * $bank_height > $core_top - $core_bottom - 2 * $channel } {
  error "the core is too low for two rows of banks"
}

# place_macro puts the pins on the M4 tracks, which can lift a macro out of the
# core or into its neighbour in a stack by part of a pitch. Such a macro is
# placed again a pitch further in, away from its edge.
set pitch [expr { double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu }]
foreach placement $placements {
  lassign $placement inst x y orientation
  set inward [expr { $orientation in {R0 MY} ? -$pitch : $pitch }]
  for { set attempt 0 } { 1 } { incr attempt } {
    if { $attempt == 4 } {
      error "[$inst getName] finds no place near [format "%.3f %.3f" $x $y]"
    }
    if { [$inst getPlacementStatus] ne "NONE" } {
      $inst setPlacementStatus PLACED
    }
    if { [catch { place_macro -macro_name [$inst getName] -location [list $x $y] \
                    -orientation $orientation }] } {
      set y [expr { $y + $inward }]
      continue
    }
    set box [$inst getBBox]
    if { [$box yMax] <= [$core yMax] && [$box yMin] >= [$core yMin] } {
      break
    }
    set y [expr { $y + $inward }]
  }
}

foreach placement $placements {
  set inst [lindex $placement 0]
  set box [$inst getBBox]
  puts [format "Macro %-28s %-4s at %8.3f %8.3f" [[$inst getMaster] getName] \
    [$inst getOrient] [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
