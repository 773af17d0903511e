Sign-off 13: revision B without the grid spares, revision C mapped by hand
==========================================================================

Sign-off run 12 left two databases short. Revision C's metal-only change
missed setup at SS by 35.2 ps on the four carried-flag registers, and 14 pins
broke the 120 ps data-net limit. Revision B's patch, spares, ties and repair
made 1,193 changes, 19 in hand where the plan keeps 50. This run lays out
both again on the production ECO of run 12, with the layout inputs of
``57e071c``: ``make revb`` from the patch on, and ``make revc`` on the new
revision B. The base, the ECO and the grade are those of run 12 and were not
run again.

Revision B
----------

The plan sets the number of spare groups by what the budget leaves, once
every unit's registers and the pose record have theirs, so the three grid
groups went first (grid_sw, grid_se and grid_ne, 39 cells and ties). The
patch is the same, and the repair after it took 108 cells against 110.

==================================  ==================  ==================
figure                              run 12              run 13
==================================  ==================  ==================
spare groups, cells with ties       26, 340             23, 301
repair after the patch              110 cells           108 cells
changes (at most 1,212)             1,193, 19 in hand   1,152, 60 in hand
router's setup at SS after repair   +21.1 ps            +21.1 ps
==================================  ==================  ==================

Revision C's cone
-----------------

The patch is the same 21 cells on both layouts of revision B. The
timing-driven mapping put it on 26 spare gates and 13 spare buffers, and met
its own estimate with 2 ps to spare. On the router's timing the path from
``_059018_`` (960 ps) ran through a NAND2 in the pose group, an inverter pair
that carried it 28 um to the record, and four more gates, 247 ps in all, so
setup at SS missed by 52.5 ps. A tighter aim for the mapping (140 ps of
margin for the wires between spares instead of 30) gave -53.9 ps, because
its best cone was only about 30 ps shorter on its own estimate. The cone was
then mapped by hand (eco/revc/cone_map.v), and each trial was routed with
``make revc`` and read in the router's timing and slew report:

=============================================  ==========  =========  ======================
mapping                                        spares      setup SS   pins over 120 ps (SS)
=============================================  ==========  =========  ======================
timing-driven (run 12)                         26 + 13     -52.5 ps   14 (sign-off)
by hand, an OAI22 at each register             32 + 15     -27.7 ps   not read
in_16 into the last gate                       35 + 18     +7.4 ps    18, 148.5 ps
register inputs read at their buffers          35 + 17     +14.3 ps   3, 122.2 ps
the record flags' enable from two OR2          34 + 17     +19.8 ps   9, 126.0 ps
a driver's branches summed for its buffer      34 + 18     +21.0 ps   9, 125.1 ps
with the input relations, 20 gates             20 + 7      +18.6 ps   0
=============================================  ==========  =========  ======================

Three changes to scripts/spare_map.py made the last row possible:

- The cone reads stage_valid[7] and plane at non-inverting buffers that
  their registers already drive (net2844 and net4560). The third trial
  loaded stage_valid[7]'s own x1 output 17 um away and took it to 148.5 ps.
- The proof takes the inputs that the routed netlist drives through an
  inverter from another input's net as that input's complement: in_7, in_9
  and in_14 against in_6, in_8 and in_1. With that, each carried-flag
  register is a hold-or-load of its flag through one OAI22, whose second
  side takes the late terms, and the cone needs 20 gates where the mapping
  without relations needed 34, which had spilled onto groups 30 um away. A
  mapping with one input swapped fails the proof.
- A driver's wire to the patch's loads is counted as the sum of its branches
  when a spare buffer is chosen, so ``_042152_`` (an AO21x2 with two loads 19
  and 23 um away) gets an inverter pair. Before, it reached 126.0 ps.

Gates also take the spares by pin places weighted by how weak each driver
is, a late net inside the cone ranks as late for the buffers, and the drive
of cells such as BUFx6f is now read as 6 rather than 1.

The metal edits are the same on both layouts of revision B. On the new one,
``make revc`` routed 55 nets on M2 to M5 (34 of them anew) with setup at SS
+18.6 ps, hold at SS +19.5 ps and at FF +5.4 ps, and no slew, capacitance
or fanout violation, on the router's timing. It uses 31 of the 278 spares:
20 gates, 7 buffers and inverter pairs, and the 4 flops, all from record0 to
record3 and the pose group.

Sign-off
--------

A first sign-off run of the hand-mapped cone, on revision B before the grid
groups went, passed every check that had ended after 25 minutes, and failed
electrical and slack only because the pending rows slx_revc:slack and
slx_revc:electrical had nothing left under them::

    FAIL  slack        36 of 37 items passed, 466 s
            fail pending/*: nothing fails under the pending row slx_revc:slack: remove the row

It was stopped there, because revision B was about to change. The rows were
removed, and revision B and then revision C were run in full with
``--record``.

==========  ===============  ==========  ==========  ==========  ==========  =========
database    verdict          setup SS    hold FF     shift SS    data slew   IR drop
==========  ===============  ==========  ==========  ==========  ==========  =========
revision B  SIGNOFF PASS     +29.8 ps    +5.3 ps     +262.0 ps   111.8 ps    1.29%
revision C  SIGNOFF PASS     +27.3 ps    +5.3 ps     +250.9 ps   111.8 ps    1.29%
==========  ===============  ==========  ==========  ==========  ==========  =========

::

    SIGNOFF PASS slx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slx_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B's worst path is u_pose.ry[3][2] to u_pose.sum_y[9], as in run 12,
and its worst slew is 111.8 ps at rebuffer4854/A. Revision C's worst setup path is now one of
its own, u_pose.plane to spare_record0_flop1/D (carried_clamped[0]), at
+27.3 ps against -35.2 ps in run 12, and its worst slew is revision B's.
Both runs give 184.3 mW on the workload, coverage of 98.6% of lines and
98.4% of branches, and 26 of 30 mutants (17 of 20 in control logic).

Project checks, equivalence and views
-------------------------------------

``make check-revb`` passed: 1,152 of at most 1,212 changes, 60 in hand (ties
23, spares 278, patch 488, repair 108, removed 255), 684 hold buffers (31
new, 0.50% of the cell area), 23 spare groups within their reach and out of
every channel and keep-out, and the scan, unknown, clock and cell checks
(SLVT 9.9%, 12,684 clk_core sinks at 244.8 to 275.1 ps, skew 30.3 ps).
``make check-revc`` passed: no component, pin or supply differs from
revision B, 55 nets with changed pins, no held net with changed wiring, and
the masks M1 to M5 and V1 to V4 changed, none of the ten that the [frozen]
table holds. ``make revb-equivalence`` and ``make revc-equivalence`` gave
EQUIVALENT, the pin order check passed on both, and ``make views`` wrote
both views again. ``make check-views`` then passed on all five (``views:
base eco fast revb revc passed``), the base, the ECO and the grade on their
layouts of run 12. On revisions B and C the models' slacks come no nearer
the block's than 4.7 ps for setup and 2.5 ps for hold.

``make check-mutant-proofs`` ran on the RTL with the own imbalance after
its cases were brought to the new cut unit, and proved all seven in 8.5
minutes::

    mutants: m9_register proved: the mutant's vertical imbalance equals the re-cut's wherever it is read (unit slx_trk, 4 s)
    mutants: m18_gate proved: every register of u_trk and u_tmem holds while gate_closed is high (unit slx_ctrl slx_trk slx_tmem, 257 registers of 5990 bits, 271 s)

m94, m19_register and m26_pixel proved as before, and mutant 18's hold case
now rests on two lemma cases of its own (m18_lanes and m18_cut, proved in
184 s and 38 s) and on the assumption that fb_rdata holds while the gate is
closed, whose mapper part is argued from the RTL and not proved
(doc/checks.rst, Mutant proofs). ``make check-mutant-proofs-case`` failed
all four planted variants as it must.

Not run here: ``make signoff`` as one target, the release runs, and the
sign-off runs of the base, the ECO and the grade, whose layouts are those of
run 12.
