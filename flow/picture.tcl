# Layout picture of a DEF, with marked cells where PICTURE_CHANGES lists them

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

if { ![info exists ::env(PICTURE_CHANGES)] } {
  # The supply straps would cover the cells at this scale.
  save_image -resolution 0.25 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)
  exit
}

# Marked cells
# Each line of the list gives a kind and a cell, and each kind has a
# highlight colour of its own.
set colours {added 0 resized 1 spare 2 used 0}
set block [ord::get_db_block]
set marked 0
set changes [open $::env(PICTURE_CHANGES)]
foreach line [split [read $changes] \n] {
  if { [llength $line] != 2 } {
    continue
  }
  lassign $line kind name
  if { ![dict exists $colours $kind] } {
    error "no colour for $kind"
  }
  set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  if { $inst eq "NULL" } {
    error "no instance $name in the picture's DEF"
  }
  gui::highlight_inst [$inst getName] [dict get $colours $kind]
  incr marked
}
close $changes
puts "picture: $marked cells marked"

# Wires, supplies and fill are left out, so that the marked cells stand out
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { double($value) / $dbu } }]
if { [info exists ::env(PICTURE_AREA)] } {
  set area $::env(PICTURE_AREA)
}
save_image -area $area -width 1600 $::env(PICTURE_PNG)
exit
