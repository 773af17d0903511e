Mutants 2
=========

Mutant 18 of revision B's draw holds the tracker's clock gate enable at 1
(``trk_clk_en`` in the scheduler). The gate closes only after the tracker has
been idle for eight cycles, so the extra edges should change nothing. This
run proves it with a hold case (see Project checks, section Mutant proofs),
after several undecided attempts.

Hold case
---------

``m18_gate.sv`` holds the scheduler, the tracker and the template memory,
all on the ungated clock as in the mutant. The gate's latch passes the enable
of the cycle before each edge, so the gate is a clock enable, and the mutant
equals the design if every register behind the gate keeps its value whenever
the enable is low. The proof script adds that assertion for each of the 240
registers (6,991 bits, the memories mapped to registers). The case adds that
no template macro is enabled while the gate is closed. Its assumptions are a
reset of at least 56 cycles from any start (the interface specification's
64 ns leave 63 after the synchronizer), test_mode low, free inputs and free
macro read data.

The case carries 70 auxiliary assertions and seven staged hold lines. They
tie the lane schedule to the end of a slice, count the idle cycles of the
lanes, of the bank and template requests and of the template events, and
hold each pipeline stage once the stages before it are idle. A variant that
takes the gate as closed during reset (``GATE_WITHOUT_RESET=1``) must fail,
because the reset's edges clear the tracker.

Runs
----

All runs use revision B's RTL and SymbiYosys with smtbmc on z3, one solver
thread for the base case and one for the induction.

===============================================  =======  ===================================================
case                                             depth    outcome
===============================================  =======  ===================================================
control assertions only                          10       undecided after 900 s, induction stuck at four
                                                          steps. It checked 4,102 bits only, because
                                                          registers behind unconnected outputs were removed
staged hold lines, registers kept                3        undecided after 600 s (the base case alone took
                                                          7 min)
staged hold lines, three fixes                   1        counterexamples to induction after 1.5 to 4 min
                                                          each: the re-cut's wait count in its read state,
                                                          the scheduler in reset, and the case's own counters
                                                          in its first cycle
with the counters fixed                          1        undecided after 900 s
the same, 1,800 s allowed                        1        counterexample to induction after 759 s: at the
                                                          slice's last cycle of work, a macro enable without
                                                          its write enable was not ruled out
final case, one more assertion                   1        proved in 997 s (limit 1,000 s)
counters fixed, ``abc pdr`` (``aigsmt z3``)      --       2 of about 500 outputs proved after 5 min in
                                                          frame 3, stopped
``GATE_WITHOUT_RESET=1``                         1        fails as it must, 12 s
===============================================  =======  ===================================================

::

    mutants: m18_gate proved: every register of u_trk and u_tmem holds while gate_closed is high (unit slx_ctrl slx_trk slx_tmem, 240 registers of 6991 bits, 997 s)
    mutants: FAIL m18_gate: undecided (unit slx_ctrl slx_trk slx_tmem, 240 registers of 6991 bits, 900 s), so it stays a survivor
    mutants: FAIL m18_gate: an assertion fails (gate_closed:u_trk.trk_pos_valid) (unit slx_ctrl slx_trk slx_tmem, 240 registers of 6991 bits, 12 s)

``make check-mutant-proofs`` and ``make check-mutant-proofs-case`` give the
same verdicts as in the run record Mutants 1 with the changed proof script
(m94 in 5 s, m19_register in 2 s, both bad inputs failing as they must).
The third line above is the case with one assertion less, and the last is
its bad input.

=================================  ==========  =========
survivors of revision B's draw     before      after
=================================  ==========  =========
proved to change no output         2           3
explained by reasoning only        4           3
=================================  ==========  =========

Open
----

The proof first ran with a limit of 1,000 s and finished 3 s before it, so
the case now asks for 1,800 s. With that limit ``make check-mutant-proofs``
and ``make check-mutant-proofs-case`` then ran at commit 487f688, beside
mutant 26's case (Mutants 3), in 16 min 48 s together::

    mutants: m18_gate proved: every register of u_trk and u_tmem holds while gate_closed is high (unit slx_ctrl slx_trk slx_tmem, 240 registers of 6991 bits, 896 s)
    mutants: FAIL m18_gate: an assertion fails (gate_closed:u_trk.trk_pos_valid) (unit slx_ctrl slx_trk slx_tmem, 240 registers of 6991 bits, 12 s)
    check-mutant-proofs-case m18_without_reset: failed as it must

The induction needs one step but about 15 min of z3, which we expect goes
into the lanes, whose 64 absolute differences behind a 256-bit shift must be
shown equal to themselves across a held state. That is a guess, not
measured. A second run through make, after the proof script's job writing
was merged into one procedure, took 1,012 s, so the time varies by about
15% between runs. The proof covers revision
B's RTL, 64 lanes and functional mode only. Mutant 26 is proved in the run
record Mutants 3, and 97 and 101 stay open as the run record Mutants 1
describes.
