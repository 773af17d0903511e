Skew 1: the speed grade's clock skew
====================================

The speed grade's layout at 915 ps (fast 2, sign-off run 7) has 41.0 ps of
clk_core skew at SS in the project clock check, against 22.1 ps on the base
and 17.4 ps on fast 1 at 909 ps. It is under the 80 ps limit, but the cause
was not known. This record traces it to the tree builder and fixes it for the
grade. The base and the ECO do not change.

What was measured
-----------------

At 9eee523, ``make fast`` in a build folder of its own gave the grade's
released DEF again (md5 8fc30a87...), and the base's DEF there is the
released one (md5 47b233be...). Fast 1 was read from the saved results of
its run (md5 812be48b...). The layout tool writes a database that OpenROAD
cannot read, so each stage was read as the DEF that the flow writes from it.
``make clock-branches`` (b042740) reads such a DEF with the SS libraries and
the variant's constraints, with extracted parasitics after routing or
placement estimates at the tree stage, and without derates, as the project
clock check does. It prints the insertion of every clock gate and
pin-channel column, and on the routed layouts it gives the clock check's
figures exactly. The tree builder's own figures come from the flow's log.
The trials below built the tree again on the saved placements, and those of
the fix ran the flow on from there to the end.

Where the skew lies
-------------------

Routed insertion at SS in ps, mean and range, from ``make clock-branches``:

=======================  ===================  ===================  ===================
branch                   base                 fast 1, 909 ps       fast 2, 915 ps
=======================  ===================  ===================  ===================
tracker gate, column 0   261.8 (255.6-268.0)  274.5 (267.8-278.0)  279.1 (272.0-284.9)
tracker gate, column 5   258.5 (253.3-264.3)  274.0 (267.1-277.5)  279.5 (273.1-284.9)
tracker gate, rest       258.3 (249.2-263.9)  271.9 (265.5-278.6)  257.8 (248.4-265.6)
pose gate                255.0 (251.3-257.4)  264.9 (262.1-267.0)  249.8 (243.9-254.2)
map gate                 255.4 (252.7-258.4)  268.8 (266.0-272.4)  249.0 (245.8-251.7)
ungated, 8 columns       254.0-261.6          272.0-276.4          254.5-265.7
ungated, rest            254.7 (246.0-262.1)  269.9 (263.9-275.2)  252.9 (244.6-264.1)
all 13,652 sinks         246.0-268.0, 22.1    262.1-279.5, 17.4    243.9-284.9, 41.0
=======================  ===================  ===================  ===================

The ungated row gives the range of the eight column means. Columns 0 and 5
are the template pin channels in the south-west and north-west corners, and
both hang behind the tracker's clock gate. On fast 2 their 296 sinks (the
falling-edge input registers of the four template macros and the macros'
clock pins) arrive about 20 ps after every other branch. The latest sink is
``u_tmem.u_tm_p1_m0.we_q`` at x 20, y 22 um, and the earliest
``u_pose.pose_y[0][6]`` at x 229, y 113 um, behind the pose gate::

    branches: latest 284.9 ps at u_tmem.u_tm_p1_m0.we_q$_DFF_N_/CLK (x 20, y 22 um), u_trk_gate, column 0
      clkbuf_0_clk_core > clkbuf_1_0__f_clk_core > clkbuf_leaf_0_clk_core > u_trk_gate.u_icg > clkbuf_2_0_0__015035_ > clkbuf_3_0__f__015035_ > clkbuf_leaf_0__015035_ > clkchan_0_015035_root > clkchan_0_015035_drv2
    branches: earliest 243.9 ps at u_pose.pose_y[0][6]$_SDFFE_PP0P_/CLK (x 229, y 113 um), u_pose_gate, tree
      clkbuf_0_clk_core > clkbuf_1_0__f_clk_core > clkbuf_leaf_0_clk_core > clkbuf_leaf_1_clk_core > u_pose_gate.u_icg > clkbuf_2_1__f__015034_ > clkbuf_leaf_13__015034_

The rest of the grade's tree came out about 15 ps earlier than fast 1's,
while the two template columns stayed about where they were. On the base and
on fast 1 one buffer (``clkbuf_leaf_0__015035_``) feeds both template roots,
one or two levels below the tracker gate. On fast 2 each root has a BUFx6f of
its own, three levels below the gate, and the root's output switches at
228 ps against 207 ps at the ungated column 4 (213 and 206 ps on the base).

Which step
----------

The flow saves the tree stage after the post-tree repair, and the tree
cells were compared by name, cell and place from stage to stage:

===============================================  ===========  ================
step, skew of clk_core                           base         fast 2, 915 ps
===============================================  ===========  ================
tree builder, its own figure                     19.5 ps      31.0 ps
balance by sizing, its own estimate              33.3 ps      46.8 ps, its
                                                              round undone
after the post-tree repair, placement estimate   25.5 ps      35.8 ps
routed, extracted                                22.1 ps      41.0 ps
===============================================  ===========  ================

The builder already put the template columns late. Its saved tree, read
with the layout tool's placement estimates, has the two columns at 286 ps on
mean against 267 to 278 ps for every other branch. The balance step sizes
cells only. Its one round on the grade raised the skew to 56.7 ps,
so it was taken back and the step stopped. The post-tree repair sized no tree
cell and only legalized eight of them. Global routing, detailed routing and
the repair after routing changed none of the 428 tree cells, so the step from
35.8 to 41.0 ps is the routed wiring alone. The channel structure itself is
the same in every layout (ten roots, 80 drivers, 1,496 sinks).

The period is not the cause at the tree step. Building the tree again on each
saved placement under the other period gave the builder's own skew:

==============================  ===============  ===============
placement                       tree at 909 ps   tree at 915 ps
==============================  ===============  ===============
fast 1 (placed for 909 ps)      14.4 ps          14.6 ps
fast 2 (placed for 915 ps)      31.0 ps          31.0 ps
==============================  ===============  ===============

So the period changed the placement (the repair before the tree works to it),
and on the new placement the builder made the skewed tree. The builder times
the data paths while it builds, and keeps any skew under its bound of 40 ps.
Asked to spend no skew on the data paths, it built the same tree, so the
skew is not spent on purpose. Built without regard to the data paths, on the
same placement, it balanced the template columns with the rest.

Fix
---

The grade's tree is now built without regard to the data paths (c7c42cc, in
the layout tool's settings, for the variant ``fast`` only). Three trials on
fast 2's placement, each through routing:

==========================================  ===========  ===============  ===============  ============
tree build on fast 2's placement            builder      routed skew      routed           flow's final
                                            skew                          insertion        setup
==========================================  ===========  ===============  ===============  ============
as released, timing-driven, bound 40 ps     31.0 ps      41.0 ps          243.9-284.9 ps   +15.1 ps
timing-driven, bound 25 ps                  19.4 ps      25.7 ps          278.6-304.3 ps   +5.8 ps
without regard to the data paths (kept)     16.9 ps      22.1 ps          268.1-290.2 ps   +17.6 ps
==========================================  ===========  ===============  ===============  ============

A tighter balance step (a 25 ps target and four rounds) undid its first
round as before and left 46.8 ps. The kept setting costs about 24 ps of mean
insertion, which stays well under 350 ps, and setup rose with it. Why setup
gained was not looked into. The tools README (section Steps) gives the
setting and the builder's messages. ``make fast`` at c7c42cc rebuilt the
grade from synthesis in about four minutes (DEF md5
bc701036087013517b9d4dea0028a702, the same as the trial). Rebuilt at c7c42cc
in the same folder, the base and the ECO kept their DEFs byte for byte (md5
47b233be... and 303ea8c9...). The figures below come from that folder's
results of the variant ``fast`` and from sign-off's output folder.

Before and after
----------------

Sign-off's timing group (``signoff run signoff/slx_fast.toml --only timing
-j 4 --out build/signoff-timing``, 12 minutes) passed all 8 of its checks::

    PASS  slack        36 of 36 items passed, 406 s
    PASS  clocks       16 of 16 items passed, 710 s
    figures: period_ns=0.915 setup_slack_ns=0.02465 hold_slack_ns=0.005254 timed_endpoints=58179 exceptions=30 excepted_endpoints=5136 max_delays_ns=1.915
    SIGNOFF PARTIAL slx_fast (not signed off): 8 passed; not run: lock, design, bench, ...

``make check-fast`` passed: all 16 scan chains, the four-state run, the clock
check in both modes at both corners and the cell mix. Its clock check at SS
in functional mode::

    clocks: func slow clk_core: 13652 sinks, insertion 268.1 to 290.2 ps (limit 350), skew 22.1 ps (limit 80)
    clocks: func slow clk_core: 20 of the sinks are SRAM clock pins, latest 284.6 ps at u_tmem.u_tm_p0_m0.u_macro/clk

==================================  ======================  ======================
figure                              sign-off run 7          skew 1
==================================  ======================  ======================
DEF md5                             8fc30a87...             bc701036...
setup, func, SS / TT / FF           +17.1 / +116.5 /        +24.7 / +130.3 /
                                    +166.2 ps               +177.8 ps
hold, FF / SS                       +5.5 / +19.0 ps         +5.3 / +19.4 ps
setup, shift, SS                    +309.8 ps               +354.6 ps
mean clk_core arrival, SS           250.6 ps                274.6 ps
clock skew, port skew (sign-off)    41.3 ps, 29.6 ps        21.6 ps, 10.2 ps
clock slew at registers, TT         42.9 ps                 42.9 ps
own check, SS: insertion            243.9 to 284.9 ps       268.1 to 290.2 ps
own check, SS: skew                 41.0 ps                 22.1 ps
own check, FF: skew                 32.8 ps                 18.3 ps
latest SRAM clock pin, SS           277.5 ps                284.6 ps
worst tree pin slew, SS             59.7 ps                 63.2 ps
standard cells, SLVT share          80,238, 7.8%            82,896, 6.7%
clk_core tree buffers               321                     427
hold buffers, tree and route steps  427 + 589               560 + 735
flow's design area                  24,402 um2              24,650 um2
global route overflow               1 track                 1 track
==================================  ======================  ======================

The grade has 2,658 more cells. Beside the larger tree and the hold buffers,
the setup repair after the tree removed 2,567 buffers on balance in run 7's
layout and none in this one.

The worst setup path at SS is now ``u_pose.motion_x[0][0]`` to
``u_pose.diff_x[17]``, in the pose filter as before. The worst hold path at
FF is a scan neighbour pair in the pose filter (``u_pose.rm[12]`` to
``u_pose.rm[13]``, SI).

Not run
-------

The equivalence checker proved the new final netlist equal to the RTL in 26
seconds, and ``make check-pin-order`` passed on the new DEF. Beyond that, the
new layout of the grade has had only sign-off's timing group and the project
checks. The whole sign-off run (power and IR drop on the workload, DRC, LVS,
sign-off's own equivalence and the rest), its hand-off views and their
read-back were not run, so the grade is not signed off at this commit.
Sign-off run 7 and release 1.1 stand for the released grade's database, which
keeps its 41 ps tree. The base and the ECO were rebuilt and compared by DEF
only. Why the timing-driven build treats the two placements so differently was
not looked into, since the tool's log does not show its choice.
