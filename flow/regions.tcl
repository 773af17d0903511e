# Macro input registers held in their pin channels

# Every macro input is launched from a falling-edge register beside its pin,
# which is what gives the macro's hold half a period of margin. The placer
# would pull these registers towards their fan-in in the middle of the core,
# so each channel becomes a region that holds the input registers of the
# macros facing it. Other cells may still use the channel.
source $::env(FLOW_DIR)/channels.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flop that drives a net, through buffers and inverters
proc register_behind { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 8 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set index 0
set held 0
foreach channel [pin_channels $block [expr { round($::env(MACRO_HALO) * $dbu) }]] {
  lassign $channel members x0 x1 y0 y1
  set core [$block getCoreArea]
  set y0 [expr { max($y0, [$core yMin]) }]
  set y1 [expr { min($y1, [$core yMax]) }]

  set registers {}
  foreach macro $members {
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "clk" } {
        continue
      }
      set register [register_behind [$iterm getNet]]
      if { $register ne "NULL" && [lsearch -exact $registers $register] < 0 } {
        lappend registers $register
      }
    }
  }
  if { ![llength $registers] } {
    continue
  }

  set region [odb::dbRegion_create $block "pin_channel_$index"]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "pin_channel_$index"]
  foreach register $registers {
    $group addInst $register
  }
  set area 0.0
  foreach register $registers {
    set master [$register getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  puts [format "Region pin_channel_%d: %d registers of %s, %.0f%% of the channel" $index \
    [llength $registers] [join [lmap macro $members { $macro getName }] ", "] \
    [expr { 100.0 * $area / (double($x1 - $x0) * ($y1 - $y0)) }]]
  incr held [llength $registers]
  incr index
}
puts "Regions: $held macro input registers in $index pin channels"

# Channel mouths
# Every wire of a channel leaves it at its open end, and with logic packed up
# to the macro edges there the global route overflowed at each mouth. A soft
# blockage keeps the placer's logic off the first few microns, while repair
# and clock buffers may still stand there. A mouth that opens into the next
# channel of a stack gets none.
set mouth_depth [expr { round(5.0 * $dbu) }]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set core [$block getCoreArea]
set channel_boxes [lmap channel [pin_channels $block $halo] { lrange $channel 1 4 }]
set mouths 0
foreach box $channel_boxes {
  lassign $box x0 x1 y0 y1
  set candidates {}
  if { $y1 < [$core yMax] } {
    lappend candidates [list $y1 [expr { min($y1 + $mouth_depth, [$core yMax]) }]]
  }
  if { $y0 > [$core yMin] } {
    lappend candidates [list [expr { max($y0 - $mouth_depth, [$core yMin]) }] $y0]
  }
  foreach span $candidates {
    lassign $span bottom top
    set inside_channel 0
    foreach other $channel_boxes {
      lassign $other ox0 ox1 oy0 oy1
      if { $ox0 < $x1 && $x0 < $ox1 && $oy0 < $top && $bottom < $oy1 } {
        set inside_channel 1
      }
    }
    if { $inside_channel } {
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr { $x0 - $halo }] $bottom \
      [expr { $x1 + $halo }] $top]
    $blockage setSoft
    incr mouths
  }
}
puts "Regions: soft blockages at $mouths channel mouths"
