Sign-off run 4: make signoff on route 3
=======================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 471b48e, with an empty build folder and an empty HOME. It built the
layout of route 3 (the data slew repair after routing) from synthesis to the
GDS, ran every sign-off check with ``--record``, and then the project's own
checks on the final netlist. The target took 36 minutes on 4 cores and exited
0. Sign-off ended ``SIGNOFF PASS`` with 28 checks passed and six with nothing
to judge, and every project check passed. The final DEF equals the one that
route 3 built in the working tree, byte for byte.

Figures
-------

==============================  =====================================================
figure                          value
==============================  =====================================================
setup slack, func               +25.7 ps at SS, +156.0 ps at TT, +216.7 ps at FF
hold slack, func                +23.1 ps at SS, +16.8 ps at TT, +8.1 ps at FF
setup slack, shift              +154.7 ps at SS
hold slack, shift               +8.1 ps at FF
clock latency and skew          297.8 ps mean arrival of clk_core at SS, 34.9 ps skew
clock slew at registers         43.6 ps at TT
port-register skew              11.5 ps
data-net transition             118.2 ps worst at SS (limit 160)
die, core, utilization          268.3 x 167.7 um, 44,044 um2 core, 54.1%
cells                           60,568 synthesized, 73,924 placed, 10,979 um2
wire length                     576,837 um, 721,877 vias, router violations 0
DRC                             0 (40,956 markers in 13 rules that stock blocks break too)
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

=========================  ==============================================================
check                      result
=========================  ==============================================================
scan shift                 all 16 chains passed
four-state run             every control output known, 1,037 clk_core and 415 clk_disp
                           samples
clock tree, both modes     worst tree slew 68.6 ps at SS and 59.8 ps at FF (limit 80),
and corners                clk_core insertion 276 to 314 ps at SS (limit 350), skew
                           38.3 ps (limit 80)
cell mix                   SLVT 5.8% of 73,924 cells (limit 35%)
utilization                51.8% at the floorplan
=========================  ==============================================================

What was not checked
--------------------

The mutant survivors and the rest of what was left unchecked are the same as
in sign-off run 3 (runs/signoff-3.rst): five mutants that no port shows, the
checks with nothing to judge, the DRC deck on 92 of the die's 459 windows, and
774 of 42,890 compare points of the rtl check on random cycles.
