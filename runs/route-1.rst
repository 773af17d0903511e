Route 1: clock tree, repair and routing to GDS
==============================================

This run took the design from commit 287142d through the clock tree, timing
repair, global and detailed routing, fill, the final report and the GDS merge
with ``make final``, on 4 threads. From the synthesized netlist to the GDS it
took under four minutes. The sign-off figures below come from
``signoff run signoff/slx.toml --only slack,electrical,clocks`` on
``build/flow/final.def``, which extracts its own parasitics.

Results
-------

=================================  =========================================
item                               figure
=================================  =========================================
setup WNS, func, SS / TT / FF      +23.3 / +177.7 / +235.6 ps
hold, func, SS / TT / FF           +23.0 / +15.7 / +9.5 ps
setup WNS, shift, SS               +264.2 ps
hold, shift, SS / TT / FF          +23.0 / +15.7 / +9.5 ps
mean clk_core arrival, SS          251.5 ps
clock skew, port skew              44.4 ps, 13.7 ps
clock slew at typical              42.4 ps (limit 60)
slew and capacitance               no miss in either mode at any corner
global route overflow              1 track on 1 gcell edge
detailed route markers             0
design area                        23,793 um2 (54%)
hold buffers                       333 after the tree, 500 at global route
=================================  =========================================

Every check of the three groups passed. The setup and hold limits of the
specification hold with the slack above, and the hold figure at the fast
corner leaves 4.5 ps beyond the 5 ps that the production ECO adds.

Clock tree
----------

The stock tree of an earlier trial on the same placement had 317 to 364 ps of
insertion and a clock slew of 117 ps at a register. We first built the tree
with RVT buffers and the SRAM clock pins taken off and hung on the nearest leaf
afterwards, as the closing notes suggest. That gave macros 70 to 120 ps later
than their registers (418 ps at worst), because each macro's clock pin sits at
the far end of a 42 um pin channel. Left on the tree as plain sinks, each SRAM
got a leaf of its own at the registers' depth (252 to 293 ps against 229 to
293 ps for the registers), so we kept them there.

The worst clock slews were then in the channels::

    u_fb.u_fb_b0_k5.wdata_q[41]$_DFF_N_/CLK   94.4 ps
    u_fb.u_fb_b0_k0.u_macro/clk               84.1 ps

The builder places no cell inside a region, so every leaf of the falling-edge
input registers and of the SRAM clock pins stood at the channel mouth. cts.tcl
now moves each such leaf to the middle of its loads, or to the macro's clock
pin, and adds it to the channel's group. A leaf that served two channels gets a
twin on the same parent. The parents of the moved leaves are upsized to
BUFx16f, and the tree is then evened out by sizing. LVT buffers took about
50 ps off the insertion against RVT.

================================  ==============  ==================
figure (slow, placement, no OCV)  RVT, SRAMs off  LVT, channel leaves
================================  ==============  ==================
register latency                  277 to 350 ps   244 to 316 ps
SRAM clock pins                   up to 418 ps    253 to 292 ps
worst slew at a clock pin         116 ps          under 60 ps
================================  ==============  ==================

Routing
-------

The first route of this tree ended with 251 markers. 243 were width-table
faults on the 96 nm square M4 pins (the layer allows 24 nm or 120 nm and
wider), and 8 were M4 spacing between macros placed 20 nm apart by rounding to
sites. The pins are now one track wide and four pitches long, and abutting
macros stand 0.2 um apart, which also covers the two faults at the joints of
the template stacks. The router then closed with no marker.

Global routing ended with 11 to 18 gcell edges one track over, every one with
free tracks under the platform's 25% cut. They sat at the ends of the pin
channels (for example 27 tracks used of 26 at (94.6, 42.8) um) and on the
centre line, while M4 to M7 carried under 25% of their capacity. Soft
blockages now keep the placer's logic 5 um clear of each channel mouth, and
flow/global_route.tcl cuts M4 to M7 by 10% only. One edge beside the east
side of bank b0_k7 stays one track over.

What failed
-----------

The project's clock check (``make check-clocks``, on the final DEF and SPEF)
failed in every mode and corner on slew::

    clocks: func slow clk_core: 13652 registers, insertion 236.9 to 282.5 ps (limit 350), skew 45.5 ps (limit 80)
    clocks: FAIL func slow: slew over 80 ps at 4 clock network pins, worst 88.8 ps at clkbuf_leaf_53_clk_core/A

The four pins are the inputs of the leaves moved into the channels of bank
pair 2 (pin channels 2 and 6), whose upsized parents still drive about 40 um
of wire up each channel. Insertion and skew pass at both corners. In shift the
check also found no clock edge at the 9,347 registers behind the clock gates,
whose test enable the shift constraints hold at 1. Sign-off's clocks check
times those registers and passed, so that second failure lies in the check.

Not checked
-----------

The run covered only the slack, electrical and clocks groups. DRC, LVS, IR
drop, equivalence and the rest of sign-off were not run on this layout, nor
were the project's scan, unknown-state and cell checks. The SRAM paths rest
on typical-only views, so their slacks are estimates.
