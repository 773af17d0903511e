Project checks
==============

The sign-off command judges function, timing, layout and the physical decks.
A few targets of the specification are outside what it measures, so we check
them with short scripts of our own. Each is a make target that exits non-zero
on a miss, and each fails when its input cannot be read. ``make checks`` runs
the first four. ``check-eco`` runs the ECO budget and then those four on the
ECO's netlist and layout, and ``check-fast`` runs them on the speed grade's
netlist, layout, chains and constraints. ``check-revb`` runs the budget of a
functional ECO, which counts removals as well, a comparison of revision B's
[frozen] table with its patch, and then the four on revision B's netlist,
layout, chain list and RTL, and checks the spare groups on its DEF.
``check-revc`` compares revision C's DEF with revision B's for a metal-only
change and then runs the four on revision C. ``make signoff`` runs
``checks``, ``check-eco``, ``check-revb``, ``check-revc``, ``check-fast``,
``check-pin-order`` on each of the five final DEFs, and ``check-views``.

========================  ==========================================  ===================  ===============================================
target                    measures                                    on                   limit
========================  ==========================================  ===================  ===============================================
``check-scan``            scan shift through each of the 16 chains    stitched netlist     every bit arrives, after the chain list's length
``check-xprop``           control outputs after reset                 RTL, four-state      never X or Z
``check-clocks``          slew on the clock network                   final layout, SPEF   clock-net transition, 80 ps
``check-clocks``          insertion delay to each register            final layout, SPEF   350 ps
``check-clocks``          skew between the registers of one clock     final layout, SPEF   80 ps
``check-cells``           SLVT share of the standard cells            netlist              35%
``check-cells``           starting utilization                        floorplan            52%, within one point
``check-eco``             cells added and resized by the ECO          base and ECO DEFs    2% of the base's instances
``check-eco``             hold buffers' share of the cell area        ECO DEF              10%
``check-revb``            cells added, resized and removed by         production ECO and   2% of the start's instances, every removal on
                          revision B                                  revision B DEFs      the patch's list, new registers scan flops
``check-revb``            [frozen] table of revision B's              patch                equal to a fresh one
                          configuration
``check-revb``            changes by kind: patch, spares, ties,       production ECO and   1,212 changes, at least 50 in hand
                          repair, removals                            revision B DEFs
``check-revb``            spare groups: mix, spread, keep-outs        revision B DEF       the whole mix within 10 um, none in a pin
                                                                                           channel, blockage or macro keep-out
``check-revc``            cells, fill, pins, supplies and held nets   revision B and C     no change but the pins of the touched nets,
                                                                      DEFs                 no held mask changed
``check-views``           LEF, Liberty and GDS ports against the      hand-off views       every port, name, direction and width
                          netlist
``check-views``           view SDC slacks against the variant's own   hand-off views       2 ps either way
                          constraints
``check-views``           model slacks against the block's, both      hand-off views       never larger, at most 20 ps smaller,
                          modes, every corner                                              at every port
``check-pin-order``       committed pin order table                   final DEF            equal to a fresh one
``check-fast-design``     the grade's design description              design.json, the     equal but for clk_core, which is the
                                                                      grade's SDC          grade's period
``check-mutant-proofs``   outputs of a surviving mutant's unit        revision B's RTL     proved equal in every cycle, from zeros
========================  ==========================================  ===================  ===============================================

The netlist is the placed one by default. ``NETLIST=FILE`` on the make
command line picks another, such as the final netlist once it exists.

Scan shift
----------

The netlist runs in Verilator with cell models written from the kit's slow
Liberty files and our own model of the clock gate cell, which Liberty does not
describe as a function. The macros use their behavioural models.

The testbench puts the design in shift mode (test_mode and scan_en at 1,
resets released, other inputs idle) and runs both clocks in phase at 10 ns.
Every chain gets its own pseudo-random pattern, driven 1 ns after each rising
edge, and scan_out is sampled 1 ns before the next one. The expected delay of
each chain is worked out from the chain list that placement writes. Every
stage inverts, because the scan flop has only QN, so a chain of odd length
returns the pattern inverted. A falling-edge flop captures half a cycle after
the rising edge, so a chain that starts with falling-edge flops shifts in one
cycle less than its length. For example, a chain of 910 flops that starts with
falling-edge flops must return the pattern in 909 cycles, not inverted, and a
chain of 105 rising-edge flops in 105 cycles, inverted.

A chain passes when every sampled bit after that delay equals the bit sent,
so a cut, a swap or a chain of another length fails. On a miss the testbench
searches for the delay and polarity that fit, which tells a short chain from
a broken one.

Unknowns after reset
--------------------

The RTL runs in the four-state simulator from an unknown start, with the kit's
own model of the clock gate cell. Both clocks run (1.0 ns and 2.5 ns) and both
resets are held low together for 64 ns, the minimum length of the Interface
specification, then released. From the release on, the control outputs are
sampled at every falling edge of their clock:

=========  =============================================
clock      outputs
=========  =============================================
clk_core   s_axis_tready, pose_valid, scan_out[14:0]
clk_disp   m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out[15]
=========  =============================================

The inputs stay idle (tvalid low, both readies high) for 400 core cycles.
A burst of 256 beats of a plane 0 slice follows, with gaps in tvalid and
random back-pressure on pose_ready and m_axis_tready, and then 300 idle
cycles. Any X or Z sample fails the run, and so does a burst that is not
taken within four cycles a beat. The design's own assertions are held off
until the release, because their reset condition is unknown on the first
edges.

Clock tree
----------

OpenROAD reads the layout as DEF with its SPEF and times each mode (func and
shift constraints) at each corner (slow with the SS libraries, fast with FF)
in a session of its own, with propagated clocks. Each clock port is traced
through buffers, inverters and clock gates to the clock pins of registers and
macros, and every pin on the way is a clock network pin.

The slew limit applies to the worst transition at every network pin. The
insertion delay of a register is the arrival of its active edge at the clock
pin less the time of the source edge, and the skew is the spread of insertion
delays among all registers of one clock. Both are taken without the on-chip
variation derates of the constraints, so they describe the tree itself, and
sign-off times the paths with the derates on top. A register that no edge
of its clock reaches in a mode fails the check, because its insertion delay
cannot be measured. Each session prints its worst figures and names the pin
behind each miss.

In shift mode, test_mode holds every clock gate open, and the timer then
passes no edge through the gate at all. The check lifts the case analysis on
test_mode in that mode and prints a line saying so. The gate's clock-to-output
arc does not depend on its test enable, so the figures are those of the
tree in shift mode.

``CLOCKS_DEF`` and ``CLOCKS_SPEF`` name the layout. Before routing,
``CLOCKS_ESTIMATE=1`` times the placed design with placement estimates so that
the script can be debugged. Those figures are not sign-off figures.

Cell mix and utilization
------------------------

Standard cells are counted by their threshold suffix. Taps, fill and decap
cells carry no function and are left out, which makes the SLVT share
slightly pessimistic. The utilization is the figure that the floorplan check
computes and judges at the floorplan stage (standard cells, taps and macros
over the core). Its verdict is read from that report rather than computed a
second time, so both checks always agree, and a missing report fails. The
report is written by ``make floorplan``, which ``make signoff`` runs first.

Hand-off views
--------------

The read-back times each variant's views in openroad, in both modes at the
three corners. The model sits as one instance in a wrapper netlist, under
the stand-alone constraints without the lines on inner cells, and its
instance gets a derate of 1.0, because its arcs hold the block's derates
already. The block is timed as its netlist and SPEF under the same
constraints, and again under the variant's own constraints with the tree
built. Ports that the mode holds constant (test_mode, scan_en) are left out.

A model stands in for the block at the top, so it must never be optimistic.
The check fails where the model's setup or hold slack at a port is larger
than the block's by any amount (``VIEWS_MODEL_OPTIMISM_PS``, 0 ps), and where
it is smaller by more than 20 ps (``VIEWS_MODEL_PESSIMISM_PS``) at any port,
the reset pins included. Such a gap points to a lost clock latency, a derate
counted twice, or a clock arrival added to a reset arc that the block bounds
without one, which left the grade's reset pins 36.6 ps pessimistic before
views 3. For example, a model hold slack of 42.1 ps at s_axis_tdata[51]
against the block's 40.8 ps fails, and 38.0 ps passes. The stand-alone SDC must give the same slacks as the
variant's own constraints within 2 ps either way. Each comparison writes the
lowest and highest difference of every port group to
``groups_model_MODE_CORNER.tsv`` beside its tables.

In shift mode test_mode holds every clock gate open, and the timer then
passes no edge through the gate, so the registers behind the pose, mapper
and tracker gates go untimed. Under the mode's own constraints only 161 of
the 243 ports were timed in views 2 (see the run record Views 2). The check
lifts the case analysis on test_mode in the block, as the clock check does,
and 240 are then timed. The model's writer
passes edges through the open gates by itself.

Mutant proofs
-------------

Sign-off's mutant draw leaves survivors that the bench cannot catch because
no port shows them. ``check-mutant-proofs`` proves such a mutant harmless on
revision B's RTL, in one of two ways. A patch in ``tests/cases/mutants`` is
applied to a copy of the RTL, and Yosys builds a miter of the mutated unit
against the unmutated one, with both copies starting from zeros and seeing the
same inputs in every cycle. ABC then proves that no output of the unit ever
differs (``dprove``: register correspondence, induction, interpolation and
property directed reachability). A SystemVerilog case is used where the
miter stays undecided. It places the mutated logic beside the unit's own,
asserts that the two agree wherever the unit reads them, and adds the
auxiliary assertions that make the set inductive, for k-induction with
SymbiYosys on z3. Its header says why the mutated logic has no other reader.
For mutant 25 the mutated bottom row of pixel 3 and its samples are built
beside the mapper's, and the case asserts that where they differ the blend
gives the bottom row no weight. A proof that ends undecided fails, so the
mutant stays a survivor. Every case is named after the mutant's number in
the present draw.

A mutant that keeps a clock gate open needs a third kind of case, a hold
case. Its header names a signal and the instances behind the gate (a line
such as ``hold: gate_closed u_trk u_tmem``). The unit runs every instance on
the ungated clock, as the mutant does, and the proof script flattens it, maps
its memories to registers and adds, for every register of those instances,
an assertion that its next value equals its value while the signal is high.
Then the extra edges of the mutant change no register. Further hold lines
are auxiliary and cover a single stage of a pipeline. A register on a
``free:`` line is left out of every hold line. The case must then assert
that the register's reader ignores it while the signal is high, and the
register must load in every cycle, so that both designs hold the same value
again one edge after the gate opens. A falling-edge register that only
feeds a macro model is counted at the next rising edge, which holds exactly
when the real register does. The case can start from any register values
(``start: any``), so that it must assume its own reset.

The tracker's cases share one set of auxiliary assertions on the schedule.
A template takes 324 cycles of the lanes, and each step of a matched
template, from its last candidate through the event, the four fraction
stages and the go or hold, is tied to a fixed lane time after its end.
Steps of the last template are tied to the end of the slice instead.
Mutants 19 and 94 need this because their registers are read a fixed
number of cycles after a start or an event.

Mutant 18's hold case takes the lane stages as a lemma, because its
induction could not reach them inside the whole tracker in 30 minutes.
m18_lanes.sv proves that each lane stage equals its input once the stages
before it are idle, on the tracker alone with free inputs, and m18_gate.sv
assumes exactly those assertions, so their guards must stay the same text
in both files. The mapper reads the banks while the tracker's gate is
closed, so fb_rdata is free in the case. The re-cut's edge sum
(column_part) loads from it in every cycle and is the case's one free
register, and column_valid, its only reader, is asserted low while the gate
is closed. The case also assumes that a template's go or hold finds the
re-cut idle. The RTL asserts this for a go, and the bench runs with that
assertion. It holds because a re-cut before the last one never waits for
the mapper, which issues only after the last minimum, but the bound on its
length is not proved.

The survivors of the present draw and their cases are listed below. Mutant
11 is equivalent and has no case.

======  ==============================================  ================  ===================================  =======
mutant  change                                          case              outcome                              time
======  ==============================================  ================  ===================================  =======
9       re-cut's edge-row flag set during a reset       m9_register.sv    proved                               5 s
18      tracker clock gate's enable stuck at 1          m18_gate.sv,      proved, with the lane lemma          336 s,
                                                        m18_lanes.sv                                           166 s
19      new-position register inverted, so it toggles   m19_register.sv   proved                               9 s
        between starts
25      pixel 3 at source row 127 takes its bottom row  m25_pixel.sv      proved                               2 s
        from the window's second row
94      fraction unit loads its event index in every    m94_index.sv      proved (miter undecided after        10 s
        cycle                                                             900 s)
98      an even group also waits for a free queue slot  m98.patch         listed miss: map_issue differs in    1 s
                                                                          cycle 5
103     first-group flag loaded in every cycle          m103.patch        listed miss: map_bank_en and         1 s
                                                                          map_bank_addr differ in cycle 5
======  ==============================================  ================  ===================================  =======

Mutants 98 and 103 change outputs of slx_map, so the target fails while
they stay in the list. Mutant 98 holds back an even group while every slot
is reserved, which moves its bank reads, the tracker's free bank cycles and
its queue word by a cycle. Mutant 103 lets the last group of a 128-line
grid read every bank when it waits for a slot, because the wrapped line
count sets its first-group flag. The extra words reach no pixel with
weight, but a proof would need the slice buffers and the tracker beside the
mapper. The patches of mutants 9, 19, 25 and 94 are kept beside their cases
as the description of the mutant. The run record Mutants 4 gives the
counterexamples that shaped the present cases, and Mutants 1 to 3 the
earlier ones.

Bad inputs
----------

Each check has a planted fault in ``tests/cases/``, and ``make check-cases``
runs them. A case passes only when the check fails on the planted fault
itself.

==============================  ===============================================================
target                          planted fault
==============================  ===============================================================
``check-scan-case``             scan input of one flop tied low (chain 6), and the scan inputs
                                of two neighbours swapped (chain 11), in a copy of the netlist
``check-xprop-case``            the register that holds s_axis_tready low after the last beat of
                                a slice loses its reset, in a patched copy of the RTL
``check-clocks-case``           a small layout, written by a script, in which one register sits
                                behind 16 buffers
``check-cells-case``            a small netlist with four SLVT cells of ten, and a floorplan
                                check whose utilization is off its target
``check-eco-case``              a small ECO DEF that adds and resizes more than 2% of its
                                base's instances
``check-views-case``            a netlist with a bus narrowed and turned round against its LEF
                                and Liberty, a model output 12 ps off the block's, a model
                                1.3 ps optimistic for hold at one stream input, and a model
                                36.6 ps pessimistic for setup at rst_core_n
``check-pin-order-case``        DEFs with a pin without placement, a pin without layer, and no
                                PINS section
``check-revb-case``             a removal outside the patch, a plain register, 4 changes against
                                a budget of 4 with 1 in hand, a spare group that reaches into a
                                pin channel, one spread over 17 um, and a stale [frozen] table
``check-revc-case``             a held net routed again, a spare moved by one site, and a change
                                on a mask that the [frozen] table holds
``check-mutant-proofs-case``    the mapper issuing a group without its points (a mutant that
                                the bench catches), mutant 19's register loaded inverted,
                                mutant 25's selection moved to row 126, and mutant 18's gate
                                taken as closed during reset
``check-fast-design-case``      a grade description whose bench lacks the still_scene run
``eq-rename-case``              spare tables for the renamed netlist copy of revision C's
                                equivalence check: a new name already taken, a spare that is
                                no flip-flop, a spare that is not declared, and another cell
                                than the table names
==============================  ===============================================================
