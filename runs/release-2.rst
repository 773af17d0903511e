Release 2: make signoff with the release bars on all three databases
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of 15d3075
with an empty build folder and HOME, and exited 0 after 2 hours 23 minutes (8,617 s). It
built the base from synthesis to GDS, the production ECO on it and the speed
grade beside them, and the views of all three. On each database it then ran
``signoff run --release``, the project checks, the equivalence checker and
the pin order check, and last the read-back of every view. A release run
makes every check, compares the main figures with runs/signoff.csv (runs 6
and 7), and allows nothing open. The three final DEFs came out byte for byte
those of the working build:

=================  ================================  ===============
database           DEF md5                           same as
=================  ================================  ===============
base               47b233be140845118eb17cfb7abb6622  release 1.0
production ECO     303ea8c900900864d96b5e49c4c9ba1a  release 1.0
speed grade        8fc30a874ab6c07fcdd0d8b1d3fd8515  sign-off run 7
=================  ================================  ===============

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS slx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    PASS  frozen       7 of 7 items passed, 160 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS slx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS slx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks passed on each database: the scan shift through all 16
chains, the four-state run, the clock check in both modes at both corners,
the cell mix and, on the ECO, its budget (100 hold buffers added and 5
resized, 0.41% of the cell area in hold buffers). The equivalence checker
proved each final netlist equal to the RTL, and the pin order check found
doc/pin_order.rst equal to each final DEF, pins and supply straps alike.

The views' read-back then passed on all three variants (``views: base eco fast
passed``). In both modes at SS, TT and FF no model slack was larger than the
block's at any port. The smallest margins were in hold at the stream inputs,
-1.7 ps on the base and the ECO (``s_axis_tdata[51]``, SS) and -3.3 ps on the
grade (``s_axis_tdata[2]``, TT). Each stand-alone SDC matched its variant's own
constraints.

=====================  ========  ========  ===========
sign-off run           drc done  mutants   checks
                                 done      passed
=====================  ========  ========  ===========
slx (base)             1,779 s   1,856 s   29
slx_eco                1,922 s   2,063 s   30
slx_fast               2,026 s   2,093 s   29
=====================  ========  ========  ===========

signoff/pending holds one row, the speed grade's miss of 1.1 GHz, whose key
is the project's own and names no check, so nothing was open in any of the
three runs.

The speed grade's release run had already passed once in the working build
at 54cd600 (29 passed), the first commit with the grade's record.

Release 1.1 is commit 15d3075. Not run here: CI, which passed on a fresh
clone of the same commit beside this run (824 s, tools/README.rst).
