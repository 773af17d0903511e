Mutants 4
=========

The held templates changed the tracker. Templates are kept across slices
unless the decision after the fraction asks for a cut, the last re-cut reads
the banks in the cycles that the mapper leaves free (map_issue), and the
tracker's map_done input and its wait for it are gone. On that RTL
``make check-mutant-proofs`` failed. m94.patch no longer applied, the
register cases of mutants 9 and 19 and both lemma cases of mutant 18 were
undecided at 0 s because they named signals that no longer exist, and
m18_gate.sv did not build. Only mutant 26's pixel case still proved.

Sign-off's present draw of revision B leaves seven survivors: 9, 18, 19, 25,
94, 98 and 103. Mutant 11 is equivalent. Three of them are earlier mutants
under new numbers (26 is now 25, 97 is now 98, 101 is now 103), and every
case is now named after its number in this draw.

Cause and fix
-------------

Mutant 94 had proved by the miter of slx_trk in seconds. On the new RTL the
miter stayed undecided after 900 s. The index is read three cycles after an
event, and whether the next event can come sooner rests on the lane
schedule, which register correspondence does not see. m94_index.sv builds
the mutant's index beside the fraction unit's and proves that the two agree
at valid3.

Mutant 19's case failed induction on the new decision steps. The
counterexamples had two fraction stages in flight at once, a match during a
first slice, and a re-cut of template 5 still running when the last template
was kept. The case now ties each step of a matched template, from its last
candidate to its go or hold, to a fixed lane time after the template's end,
and keeps the event, the fraction stages and the decision one at a time.
The free map_issue can hold off a re-cut's reads past the slice, which only
delays the next cuts, so such a re-cut is no longer counted as busy.
Mutant 94's case uses the same assertions.

Mutant 18's case assumed that fb_rdata holds while the tracker's gate is
closed. That is no longer true, because the mapper reads the banks after
the tracker has gone idle. Only the re-cut's edge sum (column_part) loads
from the read data in every cycle, so the proof script now takes a free
line that leaves such a register out of the claim, and the case asserts that
its reader is off while the gate is closed. The lemma m18_cut.sv, which
proved column_part steady under the old assumption, is dropped. The case
assumes instead that a go or hold finds the re-cut idle. The last
counterexample to its induction had a go and a hold in one cycle, which the
decision rules out.

::

    mutants: m9_register proved: the mutant's vertical imbalance equals the re-cut's wherever it is read (unit slx_trk, 5 s)
    mutants: m18_lanes proved: each lane stage equals its input once the stages before it are idle (unit slx_trk, 166 s)
    mutants: m18_gate proved: every register of u_trk and u_tmem but u_trk.u_cut.column_part holds while gate_closed is high (unit slx_ctrl slx_trk slx_tmem, 269 registers of 6343 bits, 336 s)
    mutants: m19_register proved: the mutated register agrees wherever it is read (unit slx_trk, 9 s)
    mutants: m25_pixel proved: pixel 3 of the mutant equals the mapper's in every cycle (unit slx_map, 2 s)
    mutants: m94_index proved: the mutant's event index equals the fraction unit's wherever it is read (unit slx_trk, 10 s)
    mutants: FAIL m98: an output of slx_map differs in cycle 5 (unit slx_map, 2889 registers, 1 s)
    mutants: FAIL m103: an output of slx_map differs in cycle 5 (unit slx_map, 2889 registers, 1 s)

The target took about 9 minutes on one thread and failed on the two
misses alone. A bounded run of both copies of the mapper side by side, with one assertion
per output, named the outputs that differ: map_issue for mutant 98, and
map_bank_en and map_bank_addr for mutant 103, both in cycle 5. These two
stay survivors and are listed misses, so the target fails.
``make check-mutant-proofs-case`` failed all four planted variants as it
must. Mutant 18's gate taken as closed during reset fails at
u_trk.trk_pos_valid after 38 s.

=================================  ==========================  ==========================
survivors of the present draw      before                      after
=================================  ==========================  ==========================
proved to change no output         1 (25)                      5 (9, 18, 19, 25, 94)
undecided, unapplied or unbuilt    4 (9, 18, 19, 94)           0
explained by reasoning only        2 (98, 103)                 0
changing an output of their unit   --                          2 (98, 103)
=================================  ==========================  ==========================

Open
----

Mutant 98 moves a group's bank reads and its queue word by a cycle while
every slot is reserved, and mutant 103 lets the last group of a 128-line
grid read every bank when it waits for a slot. Both keep the word stream by
the RTL's structure, but neither is proved, and the cases compare cycles,
not streams. Mutant 18's assumption that a go or hold finds the re-cut idle
rests on the RTL's own assertion for a go and on the bench, not on a proof
of the re-cut's length. Revision A's and revision C's RTL were not run.
