Release 3: the release runs of all four databases
=================================================

``signoff run signoff/NAME.toml --release`` ran on each of the four
configurations at commit 2e0e4ae, one after the other, in the working build
on ``-j 4``. A release run makes every check, compares the main figures with
runs/signoff.csv (runs 6, 8 and 9), and allows nothing open. The layouts are
those of sign-off runs 6 (base and ECO), 8 (grade) and 9 (revision B), and
their views were written and read back in views 4 (68d289b, same inputs).

=================  ================================  ===================  ============
database           DEF md5                           record from          release run
=================  ================================  ===================  ============
base               47b233be140845118eb17cfb7abb6622  run 6                33 min
production ECO     303ea8c900900864d96b5e49c4c9ba1a  run 6                33 min
speed grade        bc701036087013517b9d4dea0028a702  run 8                37 min
revision B         34cb5132aaee3d2385424fe59457c2e5  run 9                36 min
=================  ================================  ===================  ============

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS slx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    PASS  frozen       7 of 7 items passed, 188 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS slx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS slx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    PASS  frozen       7 of 7 items passed, 141 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS slx_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

A clean checkout of 2e0e4ae with an empty build folder then rebuilt all four
layouts from synthesis with ``make final eco revb fast`` in 10 minutes, and
each final DEF came out byte for byte the one above. The base and the ECO are
those of release 1.0.

The project checks, the equivalence checker and the pin order check ran on
the grade and revision B in the working build on the same layouts
(runs/signoff-8.rst, runs/revb-1.rst), and on the base and the ECO in release
2, whose layouts these are. ``make signoff`` as one target was not run on a
clean checkout for this release.

Later commits change no input of a release run: the patch script's header
and the sources rule of revision B's make file, the name of revision B's
equivalence target, documents, and one file for the settings that revision
B's two layout stages share. Both stages, rerun with it from the production
ECO's database in the clean checkout's build, gave revision B's DEF above.
