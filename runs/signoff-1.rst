Sign-off run 1: first whole run on the routed base
==================================================

This was the first run of every sign-off check, on the routed, filled and
merged base from commit 9e5ad00 (synthesized netlist, final DEF and GDS of
``make final``), with the bench of that commit. It took 31 minutes on 4 cores
and its peak memory stayed under 25 GB. It ended ``SIGNOFF FAIL`` with 27
checks passed and two failed: mutants and record.

Figures
-------

==============================  =====================================================
figure                          value
==============================  =====================================================
setup slack, func               +23.3 ps at SS, +177.7 ps at TT, +235.6 ps at FF
hold slack, func                +23.0 ps at SS, +15.7 ps at TT, +9.5 ps at FF
setup slack, shift              +264.2 ps at SS
hold slack, shift               +9.5 ps at FF
clock latency and skew          251.5 ps mean arrival of clk_core at SS, 44.4 ps skew
clock slew at registers         42.4 ps at TT
port-register skew              13.7 ps
die, core, utilization          268.3 x 167.7 um, 44,044 um2 core, 54.0%
cells                           60,568 synthesized, 72,405 placed, 10,929 um2
wire length                     569,013 um, 713,352 vias, router violations 0
DRC                             0 (40,976 markers in 13 rules that stock blocks break too)
LVS                             7 of 7 items passed
power                           171.7 mW (157.1 mW of it the macros, by the specification's
                                figures), workload of 90.4 us
static IR drop                  1.00% (6.3 mV)
coverage                        97.8% of lines, 97.5% of branches
mutants                         25 of 30 (83.3%, bar 85%), control 17 of 20 (85%, bar 70%)
throughput                      7,723 core cycles a slice (goal at most 8,192)
==============================  =====================================================

Timing, power and IR drop rest on the SRAM macros' typical-only views and on
the specification's macro power, so they are estimates.

What failed
-----------

::

    FAIL  mutants      1 of 2 items passed, 1858 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for slx: run once with --record, and commit it

The survivors of the draw over all modules were an adder-tree input bit of the
lanes, the position write condition of the configuration, one bit of the
tie-rule distance, the tracker's clock-gate enable stuck at 1, and the tracker's
new-position flag inverted. The bench of this commit had no test for a single
position write or for ties at equal distance, so the testbench was extended
with those cases. The record check needs one run with ``--record`` and the
figures committed.

What was not checked
--------------------

The checks levels, frozen, rebuilt and faults had nothing to judge, and ASAP7
has no antenna rules. The DRC deck ran on 92 of the die's 459 windows, the
SRAMs are black boxes taken as their LEF pins, and the rtl check rests 778 of
its 42,890 compare points (in the mapper's interpolators) on 20,000 random
cycles rather than a proof.
