Mutants 3
=========

Mutant 26 of sign-off run 9's draw changes the mapper's selection of pixel 3's
bottom row where the source point lies on row 127. The mapper normally takes
the top row again there, and the mutant takes the window's second row. The
record Mutants 1 left it a survivor, because the miter of ``slx_map`` stayed
undecided after 128 s, and after 1,039 s with more reachability. This run
proves it harmless on revision B's RTL.

Cause
-----

A point on row 127 has no weight on its bottom row. In edge mode a point
beyond the last sample is clamped to it, so its fraction is 0. Without edge
mode the point is outside the slice unless its fraction is 0, and a pixel
outside the slice is sent as 0. The bottom row reaches the output only
through the blend term that this weight multiplies.

Two formulations were tried first and stayed undecided on z3. Both copies of
the mapper side by side, with every register asserted equal except pixel 3's
bottom path, gave no verdict in the induction step after 600 s. One mapper
with the mutant's bottom interpolation and blend rebuilt beside it gave none
after 900 s. In both the solver has to show that two copies of the
interpolation multipliers agree on equal inputs, and it does not finish.
Neither case was kept.

Proof
-----

The case ``m26_pixel.sv`` builds only the mutant's bottom row and its two
bottom samples beside the mapper's own, and follows in two registers the
cycles in which the samples differ. It asserts at every stage that a
difference comes with a zero weight on the bottom row or a pixel outside the
slice, and that in such a cycle the mapper's pixel 3 is the same for any other
bottom value (a free input). No multiplier is duplicated, and k-induction of
depth 4 on z3 closes in about a second. The script now maps arrays to
registers in these cases, so that the mapper's pipeline arrays start from
zeros like its other registers.

::

    mutants: m94 proved: no output of slx_trk differs (unit slx_trk, 12716 registers, 5 s)
    mutants: m19_register proved: the mutated register agrees wherever it is read (unit slx_trk, 2 s)
    mutants: m26_pixel proved: pixel 3 of the mutant equals the mapper's in every cycle (unit slx_map, 2 s)
    check-mutant-proofs-case issue_early: failed as it must
    check-mutant-proofs-case m19_inverted: failed as it must
    check-mutant-proofs-case m26_row126: failed as it must

The bad input applies the mutated selection at row 126, where the weight can
be nonzero. It fails the first auxiliary assertion in cycle 3, at the first
group issued after a start.

===============================  =============================  =============================
mutant 26                        before                         after
===============================  =============================  =============================
method                           miter of slx_map, ABC dprove   mutated path beside slx_map,
                                                                k-induction on z3
outcome                          undecided after 128 s          proved in 2 s
bad input                        none                           row 126 fails in cycle 3
===============================  =============================  =============================

Open
----

The step from the samples to the output rests on the RTL's structure rather
than on the solver. The mutant's bottom interpolation is the mapper's logic
on the mapper's weights, so it can differ only in the cycle after the samples
did, and its only reader is the blend term. The mutated row itself is written
out in the case, as the patch states it, and is not compared with the patched
RTL. Revision A's and revision C's RTL were not run. Mutant 18 is proved in
the run record Mutants 2, and 97 and 101 stay survivors with the reasons
given in Mutants 1.
