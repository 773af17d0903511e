Sign-off 14: all five databases on the held templates
=====================================================

The held templates (run record Hold 1) change the tracker of every
revision, so every database was laid out again from synthesis, with the
inputs of ``0148909``: the base with ``make final``, the production ECO on
it with ``make eco``, the speed grade at 917 ps with ``make fast``,
revision B's patch and spares with ``make revb`` and revision C's
metal-only change on revision B with ``make revc``. Each ran in the working
build folder, and each sign-off ran with ``--record`` on its own.

Results
-------

==============  ============  ==========  ==================  ==========  ==========  ==========  =========  ========
database        verdict       setup SS    setup TT, FF        hold FF     hold SS     shift SS    data slew  IR drop
==============  ============  ==========  ==================  ==========  ==========  ==========  =========  ========
base            SIGNOFF PASS  +26.2 ps    +179.8, +237.3 ps   +10.0 ps    +20.5 ps    +251.6 ps   118.3 ps   1.00%
production ECO  SIGNOFF PASS  +26.2 ps    +180.7, +237.4 ps   +6.5 ps     +19.1 ps    +251.6 ps   118.3 ps   1.00%
speed grade     SIGNOFF PASS  +15.4 ps    +116.8, +166.1 ps   +6.5 ps     +20.0 ps    +257.2 ps   111.1 ps   1.03%
revision B      SIGNOFF PASS  +28.4 ps    +182.0, +238.4 ps   +6.5 ps     +19.1 ps    +220.5 ps   118.3 ps   1.00%
revision C      SIGNOFF PASS  +28.0 ps    +155.1, +223.3 ps   +6.5 ps     +19.9 ps    +209.0 ps   118.3 ps   1.00%
==============  ============  ==========  ==================  ==========  ==========  ==========  =========  ========

::

    SIGNOFF PASS slx: 28 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slx_fast: 28 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slx_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path of the base and the ECO is now in the fraction unit
(``u_trk.u_frac.den_y_d[0]`` to ``rem_y[15]``), and revision B's in the
pose filter (``u_pose.a3[4]`` to ``map_sin[10]``). The data-net limit is 160 ps for
the base and 120 ps for the others, and the worst pin of the base, the ECO
and revision B is the same scan input of a frame-buffer write register at
118.3 ps. The grade's worst setup path runs from pose_ready into the drop
count. The workload gives 171.7 mW (157.1 mW of it the macros) at 1,000 ps
and 177.4 mW at 917 ps. Coverage is 98.0% of lines and 97.7% of branches on
revision A's bench and 98.6% and 98.5% on revision B's. Sign-off's draw
caught 27 of 30 mutants (17 of 20 in control logic) on revision A and 26 of
30 on revision B. Synthesis gives 63,547 cells for revision A and 63,674
for revision B.

Revision C
----------

The first run of revision C failed only the frozen masks::

    FAIL  frozen       12 of 16 items passed, 349 s
            fail layer/V5: 1 changes: _045815_ (VIA56 gone from 255.996 99.6)
            fail layer/M6: 1 changes: _045815_ (VIA56 gone from 255.996 99.6)
            fail layer/V6: 1 changes: _045815_ (VIA67 gone from 256.016 92.88)
            fail layer/M7: 1 changes: _045815_ (VIA67 gone from 256.016 92.88)

``_045815_`` is in_9 of the cone, the complement of a plane's flag enable.
Its routed wire runs on M6 and M7, and the mapping gave it a new pin, so the
metal stage routed the whole net again on M2 to M5 and two of its vias went.
The cone now takes in_9 from in_8 through a spare NAND2 with its inputs
joined, as it already takes in_6 from in_7 through a spare inverter, and
in_9's net keeps its wire. The mapping proof passed, and the router gave
+20.6 ps of setup at SS after the change against +21.1 ps before it. The
second run is the one in the table. Its worst setup path at SS runs from
``u_pose.plane`` to ``u_pose.diff_y[13]`` (+28.0 ps), so no path through the
spares sets it.

Project checks, equivalence and views
-------------------------------------

==============  ===========================  ============  =============  ======  ===========
database        clk_core insertion at SS     skew at SS    tree slew SS   SLVT    cells
==============  ===========================  ============  =============  ======  ===========
base            267.0 to 298.6 ps            31.6 ps       63.4 ps        5.2%    75,918
production ECO  the base's tree              31.6 ps       63.4 ps        5.2%    76,038
speed grade     277.8 to 304.2 ps            26.4 ps       60.4 ps        9.8%    83,209
revision B      267.9 to 302.5 ps            34.6 ps       64.0 ps        5.1%    76,597
revision C      revision B's tree            34.6 ps       64.0 ps        5.1%    76,597
==============  ===========================  ============  =============  ======  ===========

The clock check counts 13,019 clk_core sinks (13,051 on revisions B and C,
with the spare flops), the 20 SRAM clock pins among them. The scan shift
simulation passed on all 16 chains and the unknown check after reset passed
on every database. The floorplan utilization is 51.5% (52.2% for the
grade). The ECO added 120 buffers and resized 24 cells, 0.19% of the base,
with 783 hold buffers (120 new) at 0.56% of the cell area. Revision B made
1,083 of at most 1,212 changes, 129 in hand (ties 23, spares 278, patch
475, repair 45, removed 262), with 804 hold buffers (21 new) at 0.57%, and
its 23 spare groups kept out of every channel and keep-out.
Revision C's metal check found no component, pin or supply changed against
revision B, 66 nets with changed pins routed again, no held net with changed
wiring, and changes on M1 to M5 and V1 to V4 alone, none of the ten masks
that the [frozen] table holds. It uses 43 of the 278 spares (26 gates, 13
buffers and inverters and the 4 flops), all by the pose record but for an
inverter pair of the configuration registers' group.

The equivalence checker gave EQUIVALENT for the base, the ECO, the grade
and revision B, and for revision C on the copy with the four carried-flag
spares named as their registers. The pin order check passed on all five.
``make views`` wrote every database's views again, and ``make check-views``
passed on all five (``views: base eco fast revb revc passed``). The models'
slacks come no nearer the block's than 1.3 ps for setup and 3.0 ps for
hold.

Mutant proofs
-------------

``make check-mutant-proofs`` failed on the held templates' RTL at first,
because its cases named tracker signals that the change removed. Run record
Mutants 4 brings them to the present draw of revision B: mutants 9, 18, 19,
25 and 94 are proved, and 98 and 103 change outputs of slx_map and stay
listed misses, so the target fails on those two. Sign-off's draw catches 26
of 30 and 17 of 20 in control logic without the proofs.

Not run
-------

``make signoff`` as one target from a clean checkout, and the release runs.
