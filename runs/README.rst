Runs
====

One row per layout run that decided something. Timing is setup at the slow
corner and hold at the fast corner, with ideal clocks until the clock tree is
built. Overflow is from the global route of the placed design, and area is the
design area of standard cells and macros.

====================  ==============  ==================  =========  =======  ==========  ===========  =====  ==========
run                   commit          stage reached       WNS (ps)   TNS      hold (ps)   overflow     DRC    area (um2)
====================  ==============  ==================  =========  =======  ==========  ===========  =====  ==========
first placement       before aeed939  detailed placement  -124.8     -904.7   --          --           --     --
second placement      aeed939         detailed placement  +36.0      0        --          --           --     23,596
`place-1`_            61c4c1a         detailed placement  +26.2      0        +10.75      26 tracks    --     23,607
place-2               56e8248         detailed placement  +24.6      0        +8.80       37 tracks    --     23,602
`route-1`_            287142d         GDS                 +23.3      0        +9.5        1 track      0      23,793
`signoff-1`_          9e5ad00         sign-off            +23.3      0        +9.5        1 track      0      23,609
signoff-2             b4773d6         sign-off            +23.3      0        +9.5        1 track      0      23,609
`route-2`_            8584e2e         GDS                 +25.7      0        +8.1        1 track      0      23,837
`signoff-3`_          324d9ee         sign-off            +25.7      0        +8.1        1 track      0      23,654
`route-3`_            1edbc00         GDS                 +25.7      0        +8.1        1 track      0      23,843
`signoff-4`_          471b48e         sign-off            +25.7      0        +8.1        1 track      0      23,659
`route-4`_            87935d4         GDS                 +22.6      0        --          1 track      0      23,756
`signoff-5`_          4932f4d         sign-off            +31.0      0        +9.7        1 track      0      23,574
`eco-1`_              4347fbf         ECO, partial        +25.7      0        +3.1        --           0      --
`signoff-6`_          ffb4382         sign-off, base      +31.0      0        +9.7        1 track      0      23,574
`signoff-6`_          ffb4382         sign-off, ECO       +31.0      0        +7.0        --           0      23,581
`release-1`_          ac86340         release, base       +31.0      0        +9.7        1 track      0      23,574
`release-1`_          ac86340         release, ECO        +31.0      0        +7.0        --           0      23,581
`shift-1`_            4932f4d         shift timing        +272.2     0        +11.9       --           --     --
`fast-0`_             8edd26f         base at 909 ps      -64.3      --       --          --           --     --
`fast-1`_             cf28448         GDS, grade 909 ps   +17.6      0        +5.4        2 tracks     --     24,738
`fast-2`_             925d22a         sign-off 909, fail  +17.6      0        +5.4        2 tracks     0      24,554
`fast-2`_             4ecc778         GDS, grade 915 ps   +17.1      0        +5.5        1 track      --     24,402
`signoff-7`_          4ecc778         sign-off, grade     +17.1      0        +5.5        1 track      0      24,219
`release-2`_          15d3075         release, base       +31.0      0        +9.7        1 track      0      23,574
`release-2`_          15d3075         release, ECO        +31.0      0        +7.0        --           0      23,581
`release-2`_          15d3075         release, grade      +17.1      0        +5.5        1 track      0      24,219
`skew-1`_             c7c42cc         GDS, grade 915 ps   +24.7      0        +5.3        1 track      --     24,650
`signoff-8`_          f2d9d8f         sign-off, grade     +24.7      0        +5.3        1 track      0      24,467
`revb-1`_             061f26f         sign-off rev. B,    --         --       --          --           --     --
                                      fail
`revb-1`_             f2d9d8f         revision B ECO      +6.4       0        +7.4        --           0      --
`revb-1`_             d46a46f         sign-off, rev. B    +19.4      0        +6.7        --           0      23,612
`release-3`_          2e0e4ae         release, base       +31.0      0        +9.7        1 track      0      23,574
`release-3`_          2e0e4ae         release, ECO        +31.0      0        +7.0        --           0      23,581
`release-3`_          2e0e4ae         release, grade      +24.7      0        +5.3        1 track      0      24,467
`release-3`_          2e0e4ae         release, rev. B     +19.4      0        +6.7        --           0      23,612
`spares-1`_           before 8c6b15e  rev. C trial        -207.8     --       +7.4        --           --     --
`spares-1`_           8c6b15e         rev. C trial, SS    +18.3      0        +6.7        --           --     --
`spares-1`_           c2419b6         sign-off, rev. B    +19.1      0        +6.7        --           0      23,649
`spares-1`_           8c6b15e         sign-off, rev. B    +19.1      0        +6.7        --           0      23,649
`revc-1`_             d0f45fc         sign-off, rev. C    +18.3      0        +6.7        --           0      23,649
`revc-1`_             69d476b         release, rev. C     +18.3      0        +6.7        --           0      23,649
`release-4`_          6648683         release, base       +31.0      0        +9.7        1 track      0      23,574
`release-4`_          6648683         release, ECO        +31.0      0        +7.0        --           0      23,581
`release-4`_          6648683         release, rev. B     +19.1      0        +6.7        --           0      23,649
`release-4`_          6648683         release, rev. C,    +18.3      0        +6.7        --           0      23,649
                                      fail (no bench)
`release-4`_          6648683         release, grade      +24.7      0        +5.3        1 track      0      24,467
`signoff-12`_         3e39705         sign-off, base      +29.8      0        +10.0       --           0      23,619
`signoff-12`_         3e39705         sign-off, ECO       +29.8      0        +5.3        --           0      23,629
`signoff-12`_         3e39705         sign-off, rev. B    +29.8      0        +5.3        --           0      23,703
`signoff-12`_         3e39705         sign-off, rev. C,   -35.2      -73.3    +5.3        --           0      23,703
                                      fail
`signoff-12`_         3e39705         sign-off, grade     +19.5      0        +6.0        --           0      24,201
`release-4`_          61fc4c2         release, rev. C     +18.3      0        +6.7        --           0      23,649
`signoff-13`_         b515e53         sign-off rev. C,    --         --       --          --           --     --
                                      stopped
`signoff-13`_         57e071c         sign-off, rev. B    +29.8      0        +5.3        --           0      23,698
`signoff-13`_         57e071c         sign-off, rev. C    +27.3      0        +5.3        --           0      23,698
`signoff-14`_         0148909         sign-off, base      +26.2      0        +10.0       --           0      23,840
`signoff-14`_         0148909         sign-off, ECO       +26.2      0        +6.5        --           0      23,850
`signoff-14`_         0148909         sign-off, grade     +15.4      0        +6.5        --           0      24,320
`signoff-14`_         0148909         sign-off, rev. B    +28.4      0        +6.5        --           0      23,913
`signoff-14`_         before 0148909  sign-off, rev. C,   --         --       --          --           --     --
                                      fail (frozen)
`signoff-14`_         0148909         sign-off, rev. C    +28.0      0        +6.5        --           0      23,913
====================  ==============  ==================  =========  =======  ==========  ===========  =====  ==========

A dash marks a figure that was not recorded or a stage that was not reached.
Area is the flow's figure for placement and route rows, and sign-off's (cell
area and macros) for sign-off rows.
From route 1 on, timing is sign-off's on extracted parasitics, and overflow is
that of the flow's own global route. Route 4 was not signed off, so its
timing is the flow's final report, and its hold was not recorded. ECO 1
applied the production ECO to the base of run 4 and ran every sign-off check
on it in partial runs, with the ECO's 10 ps of hold uncertainty. Sign-off
run 6 has a row for each database. The ECO's hold is with 10 ps of
uncertainty, and its overflow is that of no global route, since only the
changed nets were routed again. The release runs repeat run 6's checks on
its layouts with the release bars, and release 2 repeats runs 6 and 7 in one
``make signoff`` from a clean checkout.
Shift 1 times the base of run 5 in shift mode alone with our own script,
so its WNS and hold are shift figures, and it compares them with a rebuild of
run 4's layout.
The grade's rows (fast 0 to 2) time the speed grade with its own constraints,
10 ps of hold uncertainty included. Fast 0 is the released base under the
grade's constraints with the flow's extraction, and fast 1 and 2 are sign-off's
timing group on the grade's layouts. The whole sign-off run on fast 1's layout
failed only power and IR drop, on the workload's throughput, which set the
grade's period (`fast-2`_), and its row is marked fail. `skew-1`_ rebuilt
the grade with its clock tree built without regard to the data paths, and
its timing is that of sign-off's timing group alone, and sign-off run 8
(`signoff-8`_) ran every check on that layout.
Revision B's first row is the sign-off run on a patch that simulation alone
had checked. It failed equiv (51 registers) and the gate-level edge runs, was
stopped there, and led to the proof of every routed net that a patch takes.
Its slack check passed, but its figures were not kept. The next row is the
flow's own figures after its patch and repair
stages on the production ECO's database, and the third is sign-off run 9 on
that layout. Like the ECO's, its overflow is that of no global route, since
only the changed nets were routed. Release 3 repeats runs 6, 8 and 9 with
the release bars.
The second placement failed the floorplan check on five scan chains and is
described with the fix in `place-1`_. Placement 2 repeats placement 1 after the
change to new template positions (c1b0e7f) and needs no record of its own.
Sign-off run 2 repeats run 1 on the same layout with ``--record`` and wrote
runs/signoff.csv. It used the bench of 9e5ad00, because the bench of 1c29f64
took about 26 minutes to build, and gave the same figures and verdicts. The
bench of 9018c14 builds in about a minute, and runs 3 and 4 used it.
The hand-off views of route 3 were written and read back in `views-1`_,
those of sign-off run 6's base, of the ECO on it and of the speed grade,
with models of both modes, in `views-2`_, and those of release 2's three
databases with the reset arcs taken from the block's own paths in `views-3`_.
None of them changes a layout, so none has a row.
`grade-rating-1`_ measured the workload on the RTL at the grade's candidate
periods and rated the grade at 917 ps, and at 924 ps on the RTL with the own
imbalance. It ran no layout and has no row. `still-1`_ records the still
scene that drifted and the tracker's own imbalance, with the bench and
synthesis runs that decided the cut's structure. `signoff-12`_ lays out
and signs off all five databases with it, and `signoff-13`_ lays out
revision B again without its grid spares and revision C with its cone mapped
by hand, and signs both off. Its first row is a run of the hand-mapped cone
on run 12's revision B, stopped after 25 minutes with every check that had
ended passed but for two pending rows with nothing left under them, and its
figures were not kept.
`hold-1`_ records the held templates, the bench runs that decided their
rules and the grade rated again at 917 ps, and ran no layout. `signoff-14`_
lays out all five databases again with them and signs each off. Its first
row of revision C failed only the frozen masks, on a cone input whose M6
and M7 wire the metal stage had routed again, and the cone was mapped again
before the second.

.. _place-1: place-1.rst
.. _signoff-1: signoff-1.rst
.. _route-1: route-1.rst
.. _route-2: route-2.rst
.. _signoff-3: signoff-3.rst
.. _route-3: route-3.rst
.. _signoff-4: signoff-4.rst
.. _route-4: route-4.rst
.. _signoff-5: signoff-5.rst
.. _signoff-6: signoff-6.rst
.. _release-1: release-1.rst
.. _views-1: views-1.rst
.. _views-2: views-2.rst
.. _views-3: views-3.rst
.. _eco-1: eco-1.rst
.. _shift-1: shift-1.rst
.. _fast-0: fast-0.rst
.. _fast-1: fast-1.rst
.. _fast-2: fast-2.rst
.. _signoff-7: signoff-7.rst
.. _release-2: release-2.rst
.. _skew-1: skew-1.rst
.. _signoff-8: signoff-8.rst
.. _revb-1: revb-1.rst
.. _release-3: release-3.rst
.. _release-4: release-4.rst
.. _spares-1: spares-1.rst
.. _revc-1: revc-1.rst
.. _grade-rating-1: grade-rating-1.rst
.. _hold-1: hold-1.rst
.. _signoff-14: signoff-14.rst
.. _still-1: still-1.rst
.. _signoff-12: signoff-12.rst
.. _signoff-13: signoff-13.rst

.. image:: place.png

The picture is placement 1 after detailed placement, drawn from its DEF.

.. image:: route.png

The picture is the base of sign-off run 14, drawn from its DEF. The ECO
adds 120 buffers to it and looks the same at this scale.

.. image:: fast.png

The picture is the speed grade of sign-off run 14 at 917 ps, drawn from its DEF.
It keeps the base's macros, pins and channel clock structure.

.. image:: revb.png

The picture is revision B of sign-off run 14, drawn from its DEF, with the
520 cells that the patch and the repair added marked in green and the 23
spare groups (301 cells) as short bars in a second colour (no start cell was
resized). The
patch lies in the mapper's region between the two rows of frame-buffer
macros, and the spare groups by the units' registers.

.. image:: revc.png

The picture is revision C of sign-off run 14, with the 43 spares that the
change uses in green and the free ones in a second colour. The used ones sit
by the pose record at the east edge, which runs/revc-record.png shows larger,
but for an inverter pair of the configuration registers' group.
