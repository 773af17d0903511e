Sign-off 12: all five databases with the own imbalance
======================================================

The own imbalance (run record Still 1) changed the tracker in every revision,
so every database was laid out again from synthesis, with the layout inputs of ``3e39705`` (the later commits of the run change none): the base
with ``make final``, the production ECO on it with ``make eco``, revision B's
patch, spares and repair on the ECO with ``make revb``, revision C's
metal-only change on revision B's spares with ``make revc``, and the speed
grade at 924 ps with ``make fast``, with its slew repair aimed at its own
120 ps limit. The flows and the project checks ran in the working build
folder, and each sign-off run was started by hand, two to four at a time,
because one after another would have taken over six hours.

==========  ==========================  ==============================
database    flow                        final timing of the flow (SS)
==========  ==========================  ==============================
base        floorplan 51.5%, routed     +20.9 ps, TNS 0
ECO         124 cells added, 56         setup +20.9 ps, hold FF +5.4
            resized                     ps after the repair
revision B  patch 488 cells added and   setup -104.1 ps after the
            255 removed, 340 spares,    patch, +21.1 ps after it,
            repair 110                  hold FF +5.4 ps
revision C  68 nets routed again on     (revision B's cells)
            M2 to M5
grade       floorplan 51.6%, routed     +13.0 ps, TNS 0
==========  ==========================  ==============================

The first sign-off run of the base gave SIGNOFF FAIL on the record check
alone, because runs/signoff.csv still held the old layout's figures::

    FAIL  record       11 of 16 items passed, 0 s
            fail power_mw: 184.18, recorded as 171.64 (within 3.43)
            fail synth_cells: 62107, recorded as 60568 (within 1.21e+03)
    SIGNOFF FAIL slx (not signed off): 28 passed; failed: record; ...

Every other check of it passed. The runs of the ECO, revision B, revision C
and the grade were made with ``--record``, which writes their figures into
runs/signoff.csv, and the base was run again with ``--record`` on the same
layout, which gave SIGNOFF PASS with 28 checks. The first runs of revisions B and C were stopped after a few minutes,
because their bench copies had been made from an earlier state of the
bench patch, and were started again once ``make revb-sources`` and ``make
revc-sources`` had made them anew.

==========  ===============  ==========  ==========  ==========  ==========  =========
database    verdict          setup SS    hold FF     shift SS    data slew   IR drop
==========  ===============  ==========  ==========  ==========  ==========  =========
base        SIGNOFF PASS     +29.8 ps    +10.0 ps    +285.2 ps   110.5 ps    1.29%
ECO         SIGNOFF PASS     +29.8 ps    +5.3 ps     +285.3 ps   110.5 ps    1.29%
revision B  SIGNOFF PASS     +29.8 ps    +5.3 ps     +262.0 ps   111.8 ps    1.29%
revision C  SIGNOFF FAIL     -35.2 ps    +5.3 ps     +238.7 ps   132.9 ps    1.29%
grade       SIGNOFF PASS     +19.5 ps    +6.0 ps     +311.7 ps   106.9 ps    1.34%
==========  ===============  ==========  ==========  ==========  ==========  =========

Revision C's run failed two checks::

    FAIL  electrical   11 of 13 items passed, 1229 s
            fail slew/func/SS: 14 pins over; worst spare_pose_or2/A 0.1329 ns (at most 0.12), ...
    FAIL  slack        35 of 36 items passed, 1240 s
            fail setup/func/SS: -0.035212 ns (at least 0), u_pose.plane$_DFFE_PP_/QN to
                 spare_record0_flop1/D; 4 of 26990 endpoints miss, by 0.07333 ns in all

The four failing endpoints are the carried flags' D inputs. Each takes in
the clamp flags of the record, which on these layouts arrive at up to 1,013
ps (the mapping's cone arrivals), and the seven spare gates after them take
about 250 ps, so the path ends at 1,227 ps against 1,192 ps required. On the
earlier layouts the same class closed at +7.0 ps on the flow's extraction
(run record Revision C 1). The slew misses are on nets that the change drives from
spare gates or loads further. Both stand in signoff/pending, and revision C
is not signed off. A fix would have to bring the spares that the carried
flags use closer to the record, or take the clamp flags from an earlier
point of their cone, and the metal-only change would then be mapped and
signed off again.

Beside the table: the grade at 924 ps took 8,180 cycles a slice in its
bench runs at that period (the goal bench_slice_cycles) and 190.6 mW on the
workload. Every database takes 7,763 cycles a slice at 1.0 ns. Coverage is
97.9% of lines and 97.7% of branches on revision A's bench and 98.6% and
98.4% on revisions B and C's. Mutants: 27 of 30 and 17 of 20 in revision
A's draw, 26 of 30 and 17 of 20 in revisions B and C's.

The project checks passed on all five (scan shift, unknowns after reset,
clock tree at every corner and mode, cell mix and utilization, the ECO's
budget, revision B's frozen table and spare groups, revision C's metal-only
comparison), but for one: revision B's 1,193 changes stay within 2% of the
planned 60,600 cells, yet leave 19 of the 50 that the project keeps in hand,
because the repair after the patch took 110 cells (64 for setup, 13 for
slew, 33 for hold) against 33 before. That miss stands in signoff/pending.
The equivalence checker proved the final netlists of the base, the ECO and
the grade, and revisions B and C under their own targets, equal to their
RTL, and the pin order check passed on all five.

The mutants of revision A's draw left six survivors: 9 (the re-cut's
edge-row flag set during a reset, new with the own imbalance), 18, 19 and 94
in the tracker, and 99 and 104 in the mapper, which are the mutations that
revision B's earlier draw numbered 97 and 101. Revision B's draw adds 25,
pixel 3's bottom row, the mutation of run record Mutants 3. A proof of
mutant 9 by the proof script ran for over six minutes without a verdict and
was stopped, so it survives with its reason only. ``make
check-mutant-proofs`` did not run on this RTL.

Not run here: ``make signoff`` as one target, and the release runs.
``make views`` wrote the views of all five, and ``make check-views`` passed on
all five (``views: base eco fast revb revc passed``), revision C with the
abstract of revision B. A first run of the read-back was stopped for memory
while four sign-off runs were going, and the second ran beside the last two.
