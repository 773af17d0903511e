Mutants 1
=========

Sign-off run 9 drew 50 mutants of revision B's RTL and left six survivors.
Earlier records explained them by traces and reasoning. This run tries each
survivor again, first in the bench and then in a proof.

Bench with the mutants
----------------------

Each mutant was written into a copy of revision B's RTL, as the mutated
netlist of the draw has it, and the twelve runs of revision B's bench were
built from that copy with sign-off's simulator command line. All twelve runs
pass with every one of the six mutants, as they do without them. No existing
run can be extended to catch them, because none of them changes a port in a
way that the specification fixes (see below). Revision C's bench therefore
gets no mutant phases.

One detail matters for mutant 19. Yosys inverts the register's output for
every reader, the register's own hold path included, so between two starts
the flag toggles in every cycle. A first copy that inverted the flag only
where the cut position is chosen was caught by ten of the twelve runs, for
example::

    ERROR at 14416.5 ns (core cycle 14417), test config: pose record of slice count 5:
    expected 050000dc01bb000f, got 050000dd01acfff9

The mutant of the draw is the toggling one, and the bench passes with it.
Mutant 26 is described by the draw as ``row_top[0]``, but the mutated net
feeds the fourth row field of the group, so it is pixel 3 of the group.

Proofs
------

``make check-mutant-proofs`` runs the cases in ``tests/cases/mutants`` on
revision B's RTL (see Project checks, section Mutant proofs). A miter of the
mutated unit against the unmutated one proved mutant 94 in seconds. For
mutant 19 the miter of the tracker stayed undecided, because the flag agrees
only through the parity of the schedule, 324 cycles a template, and register
correspondence cannot see that. The case ``m19_register.sv`` places the
toggling register beside the tracker's own and proves by k-induction (depth 3,
z3) that the two agree at every template event of a matched slice. Its 22
auxiliary assertions tie the parity of the cycles since the start to the pass
sequencer, the lanes, their pipeline and the re-cut, and rule out a start
while any of these is busy. The flag has no other reader, and a first slice
ignores it.

::

    mutants: m94 proved: no output of slx_trk differs (unit slx_trk, 12716 registers, 3 s)
    mutants: m19_register proved: the mutated register agrees wherever it is read (unit slx_trk, 1 s)
    check-mutant-proofs-case issue_early: failed as it must
    check-mutant-proofs-case m19_inverted: failed as it must

Both bad inputs fail as they must. The miter of the mapper issuing groups
without their points differs in cycle 1, and mutant 19's register loaded
inverted breaks the first auxiliary assertion in cycle 1.

=======  ==============================================  ===============================================  =======
mutant   change                                          outcome                                          time
=======  ==============================================  ===============================================  =======
18       tracker clock gate's enable stuck at 1          survivor, no proof run: the unit must hold the   --
                                                         scheduler, the tracker and the template macros,
                                                         with the gate modelled as an enable
19       new-position register inverted, so it toggles   proved, register beside the tracker's own        1 s
         between starts                                  (miter of slx_trk undecided after 900 s)
26       pixel 3 at source row 127 takes its bottom row  survivor, miter of slx_map undecided             128 s
         from the window's second row
94       fraction unit loads its event index in every    proved, miter of slx_trk                         3 s
         cycle
97       an even group also waits for a free queue slot  survivor, timing only: the miter of slx_map      273 s
                                                         differs in cycle 394
101      first-group flag loaded in every cycle          survivor: the miter of slx_map differs in        0 s
                                                         cycle 5, at a bank request
=======  ==============================================  ===============================================  =======

=================================  ==========  =========
survivors of revision B's draw     before      after
=================================  ==========  =========
proved to change no output         0           2
explained by reasoning only        6           4
caught by the bench                0           0
=================================  ==========  =========

Open survivors
--------------

Mutant 26 is harmless by reasoning. A source point at row 127 lies exactly on
the row in both modes, so its vertical weight is 0 and the bottom sample does
not reach the pixel. ABC's register correspondence leaves about 550 registers
of the pixel pipeline, whose blend multipliers keep the remaining search
from closing. The case gives up after 128 s, and a run that allowed 900 s of
property directed reachability gave up after 1,039 s.

Mutant 97 moves a queue word by one cycle while every slot is reserved, so
the miter's counterexample is a difference in timing. The interface
specification leaves the cycle of every transfer to the handshake, so no
bench that keeps to it can catch the mutant, and a proof that the word
stream is unchanged needs a miter that compares streams rather than cycles.
The workload's figure is 7,723 cycles a slice with and without it.

Mutant 101 changes which banks the first group of a slice reads when that
group waits for the re-cut, or when the last group of a 128-line grid waits
for a slot. The extra or missing reads return words that only pixels outside
the slice select, and the tracker always reads a bank again before it uses
it. A proof must therefore hold the slice buffers and the tracker, whose
macros make the miter too large for this method.

Mutant 18 lets the tracker's clock run while its gate would be closed. The
gate closes only after eight idle cycles, when every register of the tracker
holds its value, so the extra edges change nothing. A proof needs the
scheduler, the tracker and the template macros in one unit, with the gate
modelled as a clock enable, which the proof script does not do yet.

The two proofs also pass on revision A's RTL (``MUTANT_RTL=rtl``), whose
tracker files are the same. Not checked: revision C's RTL, whose patch is
not yet in the repository, and any lane count but 64, because the auxiliary
assertions of mutant 19 hold the 64-lane schedule.
