Release 1: the release runs of the base and the ECO
===================================================

``signoff run --release`` ran on both configurations, on a checkout of
ac86340 that holds the record of sign-off run 6 and the layouts that run 6
built. A release run makes every check, compares the main figures with
runs/signoff.csv, and allows nothing open. Both took about half an hour on
``-j 4``, one after the other (32 and 32 minutes).

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS slx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS slx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held each main figure within 2% of run 6's (a slack within
2% of the period), and found none missing. Every other check gave the same
items and figures as in run 6. signoff/pending is empty, so nothing was open.

Release 1.0 is commit ac86340. Its base is the engineering samples' database
and its ECO the production stepping's. Both are built by ``make signoff`` (or
``make final`` and ``make eco``), and ``make views`` writes their hand-off
views.

Not run again: the project checks, the equivalence check and the views'
read-back, which ran in sign-off run 6 on the same layouts.
