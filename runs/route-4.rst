Route 4: a designed clock structure in the pin channels
=======================================================

Up to route 3 the clock-tree script let the builder make the whole tree and
then moved the leaves of the channel registers into the channels, twinning
leaves and parents where they fell far apart. The wire from each moved leaf's
parent into its channel followed placement, and route 2 showed one or two
tree pins at 84 to 91 ps on other placements. Commit 87935d4 replaces that
with a structure placed before the tree is built: in each of the ten channel
columns a BUFx16f root at the mouth, a BUFx12f register driver every 7 um
along the axis, and a BUFx12f beside each macro clock pin. The builder is
given the roots as sinks.

Three tries
-----------

The first try built the tree with ``-clk_nets`` on the clock ports and the
three gate outputs, so that the builder would stop at the roots. It did, but
a tree built from a list of nets is not balanced across the clock gates, and
the gated tracker registers came out 370 ps later than the rest::

    583.0 network latency u_trk.bank_word_tag[1]$_DFF_P_/CLK
    364.4 skew

Without the list, the builder traced through the new buffers and rebuilt
below them, putting its own buffers between the roots and the drivers. With
the channel cells and nets set dont-touch, it stops at the roots and counts
the delay behind them when it balances::

    [INFO CTS-0901]  Latency 259.2 - 278.6 ps, skew 19.5 ps, largest slew at a register 59.9 ps, wire 18477 um

The dont-touch version with one driver every 11 um and the macro pins on the
register drivers left the two macro pins of a pair on one BUFx12f, whose far
loads reached 107 ps at placement. A macro clock pin loads 25 fF, as much as
40 registers, so each now gets a driver of its own, and the register drivers
stand every 7 um.

Two placements
--------------

The flow ran to GDS on the placement of sign-off run 4 and on a second one
at a placement density of 0.55, made to test whether the empty east corners
could take logic (doc/plan.rst, Floorplan and clocking). The old script ran
on the second placement too, for comparison. The project clock check on each
routed and extracted layout, at SS::

    clocks: func slow: 14609 network pins, worst slew 60.6 ps at u_trk.u_lanes.line_buf[1][203]$_DFFE_PP_/CLK (limit 80)
    clocks: func slow clk_core: 13652 sinks, insertion 246.0 to 268.0 ps (limit 350), skew 22.1 ps (limit 80)
    clocks: func slow clk_core: 20 of the sinks are SRAM clock pins, latest 261.8 ps at u_tmem.u_tm_p1_m0.u_macro/clk

=======================  ===============  ===============  ===============  ===============
routed, SS, own check    density 0.60,    density 0.60,    density 0.55,    density 0.55,
                         leaves moved     channel drivers  leaves moved     channel drivers
=======================  ===============  ===============  ===============  ===============
worst tree pin slew      68.6 ps          60.6 ps          72.1 ps          61.0 ps
insertion                276.0-314.2 ps   246.0-268.0 ps   239.2-292.9 ps   240.5-273.4 ps
skew                     38.3 ps          22.1 ps          53.7 ps          32.9 ps
latest SRAM clock pin    299.0 ps         261.8 ps         278.3 ps         267.8 ps
flow's final setup       +14.3 ps         +22.6 ps         +25.3 ps         +21.2 ps
=======================  ===============  ===============  ===============  ===============

The new structure is better on both placements in slew, insertion and skew.
On both, the worst tree pin is no longer in a channel. The flow's setup
figure moves by several ps between runs of either script and decides
nothing here. The check also names the SRAM clock pins among its sinks now.

East corners
------------

At placement, the corners beyond bank 7 held 15.8% (north-east) and 15.1%
(south-east) of their area in cells, against 46.7% in the centre band. With
a density of 0.55 they took 29.1% and 22.5%, and the centre band fell to
44.4%, but the placed wire length rose from 531,672 to 543,881 um (2.3%),
the routed cell area grew by 230 um2, and the first global route overflowed
on 21,365 tracks against 20,712. The density stays at 0.60. The cause and
the figures are in doc/plan.rst.

Not run: sign-off on either layout. Sign-off run 5 follows on the commit
that keeps the new structure.
