Release 4: make signoff with the release bars on all five databases
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of 6648683
with an empty build folder and HOME. It built the base from synthesis to GDS,
the production ECO on it, revision B with its spares on the ECO, revision C
on revision B and the speed grade beside the base, and the views of all
five, in 33 minutes. On each database it then ran ``signoff run --release``,
the project checks, the equivalence checker and the pin order check, and last
the read-back of every view. A release run makes every check, compares the
main figures with runs/signoff.csv, and allows nothing open.

All five final DEFs came out byte for byte those of the working build and of
the README, the grade's included, which had not been rebuilt since release
1.2:

=================  ================================  ===================
database           DEF md5                           same as
=================  ================================  ===================
base               47b233be140845118eb17cfb7abb6622  release 1.0
production ECO     303ea8c900900864d96b5e49c4c9ba1a  release 1.0
speed grade        bc701036087013517b9d4dea0028a702  sign-off run 8
revision B         93a08da75b8f34907f2a81f33abf7a21  sign-off run 10
revision C         276ff680ca37773bcad0199fe3a5f50d  sign-off run 11
=================  ================================  ===================

Revision C failed
-----------------

The base, the ECO, revision B and the grade passed. Revision C's release run
failed, because the clean build had no copy of revision C's bench::

    FAIL  design       8 of 10 items passed, 44 s
            fail files: 1 named files do not exist: build/revc/tb/slx_model.sv
    SIGNOFF FAIL slx_revc (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults

``make revc`` made revision C's RTL copies but never its bench copies, which
only ``make revc-sources`` and CI's bench step write. The working build had
them from an earlier run, so sign-off runs 11 and the release run of 69d476b
did not show it. Commit 61fc4c2 makes revision C's synthesis depend on
``revc-sources``, as revision B's does. The layout does not change, and
everything else of revision C's part passed in this run: frozen, equiv, rtl,
LVS, DRC, slack and the other layout checks, ``make check-revc`` and the
equivalence checker (EQUIVALENT on the renamed copy).

Revision C's part of ``make signoff`` then ran again on a clean checkout of
61fc4c2 with an empty build folder: ``make floorplan revc views-revb
views-revc``, then the release run, ``make check-revc``, ``make
revc-equivalence``, the pin order check and the views' read-back of
revisions B and C, as the recipe does. The commits between 6648683 and
61fc4c2 change none of the inputs of the other four databases: besides
revc.mk they touch the mutant proofs, documents and tools/README.rst.

::

    PASS  design       14 of 14 items passed, 101 s
    PASS  bench        16 of 16 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 2495 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS slx_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 42 minutes for revision C's release run, after 15 minutes of
builds and views. The mutant draw's six survivors are the same as before
(18, 19, 26, 94, 97 and 101), four of them proved harmless by ``make
check-mutant-proofs`` (run records Mutants 1 to 3).

The project checks then passed on revision C (the metal check, the scan
shift through its chain list, the four-state run, clocks and cells), the
equivalence checker gave EQUIVALENT on the renamed copy, the pin order check
matched doc/pin_order.rst, and the views' read-back passed on revisions B and
C (``views: revb revc passed``). The whole part exited 0 after 8,449 s, most
of it spent waiting for the first run to free the machine.

Figures
-------

Each release run's figures match the README's, which come from sign-off
runs 6, 8, 10 and 11. Revision C's column is the run at 61fc4c2:

======================  ============  ============  ============  ============  ============
figure                  base          ECO           revision B    revision C    grade
======================  ============  ============  ============  ============  ============
setup slack, SS         +31.0 ps      +31.0 ps      +19.1 ps      +18.3 ps      +24.7 ps
hold slack              +9.7 ps       +7.0 ps       +6.7 ps       +6.7 ps       +5.3 ps
power                   171.64 mW     171.64 mW     171.71 mW     171.71 mW     177.71 mW
cells in synthesis      60,568        60,568        60,800        60,464        60,568
wire length             571,420 um    571,470 um    578,150 um    578,850 um    613,830 um
checks passed           29            30            30            30            29
======================  ============  ============  ============  ============  ============

The run exited 2 after 4 hours 12 minutes (15,132 s), on revision C's
release run alone. Every other step passed: the project checks of each
database (scan through every chain, the four-state run, clocks in both modes
at both corners, cells, and the ECO, spare and metal checks), the
equivalence checker on all five, the pin order check on all five, and the
views' read-back (``views: base eco fast revb revc passed``, revision C with
revision B's abstract).

=====================  ===============  =============
step                   ended            checks passed
=====================  ===============  =============
build and views        33 min
slx (base)             73 min           29
slx_eco                115 min          30
slx_revb               158 min          30
slx_revc               185 min          failed
slx_fast               225 min          29
views' read-back       252 min
=====================  ===============  =============
