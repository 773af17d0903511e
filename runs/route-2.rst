Route 2: clock tree without slew misses
=======================================

Route 1 passed every sign-off check, but the project clock check found four
clock-tree pins over the 80 ps clock-net transition at the slow corner::

    clocks: FAIL func slow: slew over 80 ps at 4 clock network pins, worst 88.8 ps at clkbuf_leaf_53_clk_core/A

All four were inputs of leaf buffers that the clock-tree script had moved from
a pin channel's mouth into the channel. Their parent, clkbuf_4_7__f_clk_core
at x = 204 um, still drove other leaves near x = 180 um, and the moved ones
sat 70 um away at x = 134 to 138 um.

Fix
---

Commit 8584e2e changes the clock-tree script in two ways. The leaves of a
channel that lie over 20 um from their parent get a twin of that parent, on
the grandparent's net and placed among them, so that they keep their depth in
the tree. The first try of that alone moved the miss one level up, since the
grandparent now drove a long net into the channels::

    clocks: FAIL func slow: slew over 80 ps at 14 clock network pins, worst 129.5 ps at clkbuf_4_0__f_clk_core_pin_channel_5/A

The builder itself warned of 43 clock nets that might break the slew limit,
all of them long nets near the root. We tried three bounds on the distance
between tree cells, each a whole flow to the routed layout, and measured the
tree with the project clock check:

=========  ===================  =====================  ==========
bound      worst slew, SS (ps)  insertion, SS (ps)     skew (ps)
=========  ===================  =====================  ==========
none       100.4                229 to 289             59.6
50 um      65.1                 352 to 401             49.4
65 um      65.1                 295 to 336             40.5
80 um      68.6                 276 to 314             38.3
110 um     91.6                 272 to 328             55.7
=========  ===================  =====================  ==========

The bound of 80 um is kept. The grandparents that drive parent twins also get
the largest tree buffer.

Results
-------

Sign-off figures come from
``signoff run signoff/slx.toml --only slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions``
on the routed layout of 8584e2e (all eight checks pass). The project clock
check ran on the same layout with the flow's extracted parasitics.

=================================  ===================  ===================
item                               route 1              route 2
=================================  ===================  ===================
setup WNS, func, SS / TT / FF      +23.3 / +177.7 /     +25.7 / +156.3 /
                                   +235.6 ps            +217.0 ps
hold, func, SS / TT / FF           +23.0 / +15.7 /      +23.1 / +16.8 /
                                   +9.5 ps              +8.1 ps
setup WNS, shift, SS               +264.2 ps            +154.7 ps
mean clk_core arrival, SS          251.5 ps             297.7 ps
clock skew, port skew              44.4 ps, 13.7 ps     34.9 ps, 11.8 ps
clock slew at registers, TT        42.4 ps              43.6 ps
worst tree slew, SS (own check)    88.8 ps              68.6 ps
insertion, SS (own check)          237 to 283 ps        276 to 314 ps
global route overflow              1 track              1 track
detailed route markers             0                    0
design area                        23,793 um2           23,837 um2
=================================  ===================  ===================

The tree is about 45 ps later than before, 36 ps under the 350 ps limit at
its latest register. The worst shift-mode setup path is the reset pins'
1 ns bound (rst_core_n to u_pose.pose_y), whose slack fell from +264.2 to
+154.7 ps. We have not traced that change further.

Later trials
------------

The routed base misses the 120 ps data-net transition of the production ECO
at 67 pins by the flow's timer at SS (worst 141.8 ps on the flow's own
extraction, 133.4 ps by sign-off). Raising the flow's slew
margin from 25% to 35% cleared them in a trial, at no area cost, but the new
placement gave the clock tree one pin at 90.5 ps. A second trial added a pass
that split tree nets whose farthest load lay over 60 um from the driver. The
splits climbed to the root, and the tree came out with 95 ps of skew and two
pins over 80 ps, so the pass was dropped. Each trial ran the flow to the
routed layout and the project clock check at both corners:

==================================  ==================  ==========  ==========
trial                               worst tree slew,    insertion   skew, SS
                                    SS (ps)             SS (ps)     (ps)
==================================  ==================  ==========  ==========
slew margin 35%                     90.5                259 to 319  59.2
slew margin 35%, tree aim 50 ps     84.0                232 to 296  63.6
slew margin 25%, tree aim 50 ps     71.7                250 to 310  60.3
slew margin 25%, long nets split    85.6                208 to 303  94.9
==================================  ==================  ==========  ==========

The base keeps the settings of 8584e2e. The fix for the channel leaves
depends on placement, and a change that moves the placement needs the clock
check again.
