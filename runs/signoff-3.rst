Sign-off run 3: make signoff from a clean checkout
==================================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 324d9ee, with an empty build folder and an empty HOME. It synthesized
the RTL, ran the layout flow to the GDS (route 2's clock tree), ran every
sign-off check with ``--record``, and then the project's own checks on the
final netlist. The whole target took 37 minutes on 4 cores, 31 of them in
sign-off. Sign-off ended ``SIGNOFF PASS`` with 28 checks passed and six with
nothing to judge. It is the first run with the bench of 9018c14, which builds
in about a minute, and the first in which mutants pass.

Figures
-------

==============================  =====================================================
figure                          value
==============================  =====================================================
setup slack, func               +25.7 ps at SS, +156.3 ps at TT, +217.0 ps at FF
hold slack, func                +23.1 ps at SS, +16.8 ps at TT, +8.1 ps at FF
setup slack, shift              +154.7 ps at SS
hold slack, shift               +8.1 ps at FF
clock latency and skew          297.7 ps mean arrival of clk_core at SS, 34.9 ps skew
clock slew at registers         43.6 ps at TT
port-register skew              11.8 ps
die, core, utilization          268.3 x 167.7 um, 44,044 um2 core, 54.1%
cells                           60,568 synthesized, 73,845 placed, 10,974 um2
wire length                     576,659 um, 721,408 vias, router violations 0
DRC                             0 (40,954 markers in 13 rules that stock blocks break too)
LVS                             7 of 7 items passed
power                           171.9 mW (157.1 mW of it the macros, by the specification's
                                figures), workload of 90.4 us
static IR drop                  1.00% (6.3 mV)
coverage                        97.8% of lines, 97.5% of branches
mutants                         28 of 30 (93.3%, bar 85%), control 17 of 20 (85%, bar 70%)
throughput                      7,723 core cycles a slice (goal at most 8,192)
==============================  =====================================================

Timing, power and IR drop rest on the SRAM macros' typical-only views and on
the specification's macro power, so they are estimates.

Project checks
--------------

Scan shift passed through all 16 chains, the four-state run passed, and the
clock check passed in both modes at both corners (worst tree slew 68.6 ps at
SS, insertion 276 to 314 ps, skew 38.3 ps). The cell check then failed::

    cells: FAIL cannot read the floorplan check build/flow/reports/asap7/slx/base/2_floorplan_check.rpt

That report is written by the floorplan target, which ``make final`` does not
run, so the target failed on a clean checkout although every figure was met.
Commit 45ae914 makes ``make signoff`` run the floorplan target first. On the
same clone, ``make floorplan`` followed by the cell check passed (SLVT 5.7%,
floorplan utilization 51.8%).

A dry run of ``make signoff`` on the same clone still ran the sign-off
command, since make executes recursive make lines under ``-n``. That repeated
whole run on the same layout ended ``SIGNOFF PASS`` with the same figures.

Mutant survivors
----------------

Five mutants survive, and no port shows any of them in the bench's runs. A
copy of the bench that printed every port change gave the same trace, cycle
for cycle, with each of them and without, in all nine runs, six more
back-pressure seeds and a 48-slice sweep of grid sizes.

======  =============================================  ====================================================
number  change                                         why no port shows it
======  =============================================  ====================================================
18      tracker clock-gate enable stuck at 1           power only: registers that hold state have enables
                                                       of their own, and the rest see unchanging inputs
19      tracker's new-position flag inverted           the flag toggles every cycle, and the schedule
                                                       (324 cycles a template, even) reaches every cut on
                                                       the same value
94      fraction unit's event index loaded every       the event index only changes at a template event,
        cycle                                          dozens of cycles apart
97      mapper waits for a queue slot on even groups   delays a word by one core cycle only while the
        too                                            FIFO is full, which the FIFO and the queued words
                                                       hide from the output
101     mapper's first point loaded every cycle        changes only which unused banks the first group
                                                       reads, and no pixel uses those reads
======  =============================================  ====================================================

These are findings of reasoning and simulation, not proofs.

What was not checked
--------------------

The checks levels, frozen, rebuilt and faults had nothing to judge, ASAP7 has
no antenna rules, and the record check wrote its figures instead of comparing
them. The DRC deck ran on 92 of the die's 459 windows. The rtl check rests 774
of 42,890 compare points in the mapper on 20,000 random cycles rather than a
proof. Equivalence and the rtl check compare with scan_en and test_mode at 0.
