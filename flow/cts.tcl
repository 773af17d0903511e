# Clock trees of clk_core and clk_disp, with the leaves of the pin channels inside them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The trees are routed on M4 to M7, mostly M5, whose resistance is well below
# the platform's clock estimate. Estimating them as M5 keeps the builder from
# adding stages that the routed tree does not need.
set_wire_rc -clock -layer M5

# Tree
# LVT buffers from BUFx4 to BUFx16f, with a BUFx24 at each port. RVT trees
# came out about 50 ps later at the slow corner, close to the 350 ps limit.
# The SRAM clock pins stay on the tree as plain sinks, because the builder
# gives each of them a leaf of the register tree at the registers' depth. The
# skew bound covers the gated branches, which are balanced against the free
# ones, and the slew aim leaves room under the 80 ps limit for routing.
# Without a bound on the distance between tree cells, the builder left nets of
# over 100 um near the root, whose far loads saw up to 130 ps after routing. A
# bound of 80 um kept every tree pin under 70 ps, and one of 50 um added a
# level and 50 ps of insertion delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# SLX_CTS_BUILD_ARGS adds the slew aim (60 ps) and skew bound (40 ps) in the
# tool's own options.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_L \
  -distance_between_buffers 80 \
  -apply_ndr half \
  {*}$::env(SLX_CTS_BUILD_ARGS)

# Leaves in the pin channels
# The builder places no cell inside a region, so the leaves of the channel
# registers and of the SRAM clock pins stand at the channel mouths and drive
# up to 42 um of wire, which broke the slew limit. Each such leaf buffer is
# moved to the middle of its loads, or next to its macro's clock pin, and
# joins the channel's group, so that legalization keeps it in the channel. A
# leaf that serves two channels gets a twin on the same parent net for the
# second one, so both stay at the same depth of the tree.
proc box_distance { box x y } {
  lassign $box x0 y0 x1 y1
  set dx [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
  set dy [expr { $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0) }]
  return [expr { $dx + $dy }]
}

proc clamp { value low high } {
  return [expr { max($low, min($high, $value)) }]
}

# Mean position of a set of pins
proc pin_centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# A tree buffer placed near a point inside a channel, and held there
proc place_in_channel { inst x y channel channels } {
  lassign [dict get $channels $channel] group box
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  set x [clamp $x $x0 [expr { $x1 - [$master getWidth] }]]
  set y [clamp $y $y0 [expr { $y1 - [$master getHeight] }]]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  $group addInst $inst
}

# A copy of a tree buffer on the same input net, which takes over the loads
proc add_twin { block master name input_net net_name iterms } {
  set twin [odb::dbInst_create $block $master $name]
  set twin_net [odb::dbNet_create $block $net_name]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input_net
  [$twin findITerm Y] connect $twin_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $twin_net
  }
  return $twin
}

set channels {}
foreach group [$block getGroups] {
  if { ![string match pin_channel_* [$group getName]] } {
    continue
  }
  set rect [lindex [[$group getRegion] getBoundaries] 0]
  dict set channels [$group getName] \
    [list $group [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
}

# Channel of a leaf load: its register's group, or the channel beside a macro
proc load_channel { iterm channels } {
  set inst [$iterm getInst]
  if { [$inst getGroup] ne "NULL" } {
    return [[$inst getGroup] getName]
  }
  if { ![[$inst getMaster] isBlock] } {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  set name ""
  set best -1
  dict for {candidate entry} $channels {
    set distance [box_distance [lindex $entry 1] $x $y]
    if { $best < 0 || $distance < $best } {
      set name $candidate
      set best $distance
    }
  }
  return $name
}

# Leaf buffers whose every load stands in a channel, with the loads by channel
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  set by_channel {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      continue
    }
    set channel [load_channel $iterm $channels]
    if { $channel eq "" } {
      set by_channel {}
      break
    }
    dict lappend by_channel $channel $iterm
  }
  if { $driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]] && [dict size $by_channel] } {
    lappend leaves [list $driver $net $by_channel]
  }
}

set moved 0
set twins 0
set parents {}
foreach leaf $leaves {
  lassign $leaf driver net by_channel
  set master [$driver getMaster]
  set parent [[$driver findITerm A] getNet]
  set order [lsort -integer -decreasing -index 1 \
    [lmap {channel iterms} $by_channel { list $channel [llength $iterms] }]]
  foreach entry $order {
    set channel [lindex $entry 0]
    set iterms [dict get $by_channel $channel]
    set buffer $driver
    if { $channel ne [lindex $order 0 0] } {
      set buffer [add_twin $block $master "[$driver getName]_$channel" $parent \
        "[$net getName]_$channel" $iterms]
      incr twins
    }

    lassign [pin_centre $iterms] x y
    place_in_channel $buffer $x $y $channel $channels
    incr moved
  }
  dict set parents [$parent getName] $parent
}

# Parents of the channel leaves
# A parent at a channel mouth that kept its other leaves far away drove up to
# 70 um of wire, and its farthest leaves saw 88.8 ps of slew after routing.
# The leaves of each channel that lie over 20 um from their parent get a twin
# of the parent of their own, on the grandparent's net and placed among them,
# so they stay at the same depth of the tree.
set parent_twins 0
set grandparents {}
foreach parent_net [dict values $parents] {
  set parent_driver NULL
  set by_channel {}
  foreach iterm [$parent_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set parent_driver $inst
    } elseif { [$inst getGroup] ne "NULL" } {
      dict lappend by_channel [[$inst getGroup] getName] $iterm
    }
  }
  if { $parent_driver eq "NULL" || ![regexp {^BUF} [[$parent_driver getMaster] getName]] } {
    continue
  }
  set grandparent [[$parent_driver findITerm A] getNet]
  lassign [$parent_driver getLocation] parent_x parent_y
  dict for {channel iterms} $by_channel {
    lassign [pin_centre $iterms] x y
    if { abs($x - $parent_x) + abs($y - $parent_y) < 20 * $dbu } {
      continue
    }
    set twin [add_twin $block [$parent_driver getMaster] "[$parent_driver getName]_$channel" \
      $grandparent "[$parent_net getName]_$channel" $iterms]
    dict set grandparents [$grandparent getName] $grandparent
    place_in_channel $twin $x $y $channel $channels
    set twin_net [[$twin findITerm Y] getNet]
    dict set parents [$twin_net getName] $twin_net
    incr parent_twins
  }
}

# The parents of those leaves were sized for leaves at the mouths, and now
# drive up to 40 um more wire into the channels. They get the largest buffer
# of the tree, and so do the grandparents that drive parent twins.
set largest [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach net [concat [dict values $parents] [dict values $grandparents]] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      [$iterm getInst] swapMaster $largest
    }
  }
}
puts "Clock tree: $moved leaf buffers in the pin channels, $twins of them twins for a second channel,\
  $parent_twins parent twins in the channels, [expr { [dict size $parents] + [dict size $grandparents] }] drivers resized"

# Balance again
# Moving the leaves shortened the channel branches, and the tree's skew grew
# from 44 to 72 ps at the slow corner. The leaves are legalized in their
# channels first, and the tree is then evened out by sizing alone.
detailed_placement
estimate_parasitics -placement
source $::env(SLX_CTS_BALANCE_TCL)
