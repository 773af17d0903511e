Sign-off run 8: the speed grade with its tree rebuilt
=====================================================

The grade's tree is now built without regard to the data paths (run record
Skew 1, commit c7c42cc). ``make fast`` rebuilt the grade from its placement
on in the working build, at commit 9985a1d, which gave DEF md5
bc701036087013517b9d4dea0028a702, the DEF of the trial in Skew 1. The base and
the production ECO kept their DEFs (47b233be... and 303ea8c9...).
``signoff run signoff/slx_fast.toml --record`` then ran every check on it at
commit f2d9d8f, on ``-j 4``, in 34 minutes, and replaced the grade's rows of
runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed, 582 s
    PASS  drc          3 of 3 items passed, 1956 s
    PASS  mutants      2 of 2 items passed, 2020 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===========================  ===========================
figure                              run 7 (41 ps tree)           run 8 (rebuilt tree)
==================================  ===========================  ===========================
setup, func, SS / TT / FF           +17.1 / +116.5 / +166.2 ps   +24.7 / +130.3 / +177.8 ps
hold, FF / SS                       +5.5 / +19.0 ps              +5.3 / +19.4 ps
setup, shift, SS                    +309.8 ps                    +354.6 ps
mean clk_core arrival, SS           250.6 ps                     274.6 ps
clock skew, port skew               41.3 ps, 29.6 ps             21.6 ps, 10.2 ps
clock slew at registers, TT         42.9 ps                      42.9 ps
worst data slew, SS                 87.9 ps (limit 120 ps)       87.3 ps (limit 120 ps)
power on the workload               177.5 mW                     177.7 mW, 161.2 mW of it the
                                                                 macros
static IR drop                      1.03% (6.5 mV)               1.03% (6.5 mV)
placed cells, cell area             80,238, 11,539 um2           82,896, 11,787 um2
utilization after routing           55.4%                        56.0%
wire length                         593,512 um                   613,829 um, no router violation
==================================  ===========================  ===========================

Beside sign-off, on the same layout:

- ``make check-fast``: all 16 scan chains, the four-state run, the clock check
  in both modes at both corners (insertion 268.1 to 290.2 ps and skew 22.1 ps
  at SS, the 20 SRAM clock pins latest 284.6 ps) and the cell mix (SLVT 6.7%,
  floorplan utilization 52.0%) passed.
- The equivalence checker proved the final netlist equal to the RTL.
- ``make check-pin-order`` on the grade's DEF passed.
- ``make views`` and ``make check-views`` at 68d289b (run views 4, 30
  minutes) wrote and read back the views of all four databases, base, ECO, grade and revision B, with the reset arcs of
  Views 3: every model is pessimistic at every port, by at most 20 ps, and
  never optimistic (``views: base eco fast revb passed``). The largest excess
  of a model's slack over the block's was -3.2 ps for hold and -3.3 ps for
  setup on the grade, so its arcs are at least that pessimistic.

The tree costs 24 ps more mean insertion than the released grade's, well
under the 350 ps limit, and the grade has 2,658 more cells, most of them
tree and hold buffers. ``make fast-ir-macros`` was not run again, since the
macros and the grid are those of run 7. The top level must take the grade's
new Liberty, whose clock arrivals are 24 ps later than release 1.1's.
