# Routed design at one corner, for the hand-off views and their check

proc views_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc views_optional { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return {}
}

set platform [views_env FLOW_HOME]/platforms/asap7

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach file [views_optional VIEWS_LEFS] {
  read_lef $file
}

# Liberty of the corner
# RVT is read first, so the time unit is the kit's picosecond and not the
# nanosecond of the macro views. The macros have a typical view only, which
# stands at every corner.
if { [views_optional VIEWS_CORNER] ne "" } {
  set process [string toupper $::env(VIEWS_CORNER)]
  if { $process ni {SS TT FF} } {
    error "unknown corner $::env(VIEWS_CORNER)"
  }
  suppress_message STA 1212
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
}
foreach file [views_optional VIEWS_LIBS] {
  read_liberty $file
}

# Layout, or only a netlist, and parasitics
if { [views_optional VIEWS_NETLIST] ne "" } {
  read_verilog $::env(VIEWS_NETLIST)
  link_design [views_env VIEWS_TOP]
} else {
  read_def [views_env VIEWS_DEF]
}
if { [views_optional VIEWS_SPEF] ne "" } {
  read_spef $::env(VIEWS_SPEF)
}
