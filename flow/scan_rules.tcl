# Which flops become scan flops, and in which clock domain they sit

# Plain flop master to its scan twin, or "" for a flop that has none
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size kit] } {
    return SDFHx${size}_$kit
  }
  if { [regexp {^DFFLQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size kit] } {
    return SDFLx${size}_$kit
  }
  return ""
}

proc is_flop_master { master } {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_falling_edge_master { master } {
  return [regexp {^(DFFL|SDFL)} [$master getName]]
}

# Synchronizer flops
# slx_sync keeps two registers, first and q, and slx_reset_sync keeps first and
# second. A flat netlist no longer says which module a flop came from, so an
# instance path whose registers are exactly one of these pairs counts as a
# synchronizer, and its second stage must be fed by its first.
proc synchronizer_flops { block } {
  set registers {}
  foreach inst [$block getInsts] {
    if { ![is_flop_master [$inst getMaster]] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {^(.*)\.([A-Za-z0-9_]+)(\[[0-9]+\])?(\$[^.]*)?$} $name -> path reg] } {
      dict lappend registers $path [list $reg $inst]
    }
  }

  set result {}
  dict for {path entries} $registers {
    set names [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    if { $names ne {first q} && $names ne {first second} } {
      continue
    }
    set first_outputs {}
    foreach entry $entries {
      lassign $entry reg inst
      if { $reg eq "first" } {
        lappend first_outputs [flop_output_net $inst]
      }
    }
    foreach entry $entries {
      lassign $entry reg inst
      if { $reg ne "first" && [lsearch -exact $first_outputs [source_net [flop_data_net $inst]]] < 0 } {
        error "synchronizer $path: [$inst getName] is not fed by a first stage"
      }
      lappend result $inst
    }
  }
  return $result
}

proc flop_output_net { inst } {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc flop_data_net { inst } {
  return [[$inst findITerm D] getNet]
}

# Walks back through buffers and inverters to the net that a register drives
proc source_net { net } {
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(INV|BUF|HB|CKINV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
