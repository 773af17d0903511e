Sign-off run 7: the speed grade at 915 ps
=========================================

``signoff run signoff/slx_fast.toml --record`` ran every check on the speed
grade's layout of fast 2 (commit 4ecc778, DEF md5 8fc30a874ab6c07fcdd0d8b1d3fd8515)
in the working build, on ``-j 4``, in 33 minutes. The grade takes clk_core at
915 ps under the production rules (10 ps of hold uncertainty at FF and SS,
120 ps on data nets), and the workload for power and IR drop runs at that
period. It wrote the grade's first rows to runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed, 938 s
    PASS  drc          3 of 3 items passed, 1875 s
    PASS  mutants      2 of 2 items passed, 1955 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slx_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  =====================================
figure                              run 7
==================================  =====================================
setup, func, SS / TT / FF           +17.1 / +116.5 / +166.2 ps
hold, FF / SS                       +5.5 / +19.0 ps
setup, shift, SS                    +309.8 ps
mean clk_core arrival, SS           250.6 ps
clock skew, port skew               41.3 ps, 29.6 ps
clock slew at registers, TT         42.9 ps
worst data slew, SS                 87.9 ps (limit 120 ps)
power on the workload               177.5 mW, 161.2 mW of it the macros
static IR drop                      1.03% (6.5 mV)
placed cells, cell area             80,238, 11,539 um2
utilization after routing           55.4%
wire length                         593,512 um, no router violation
==================================  =====================================

The bench's own figure of 7,723 cycles a slice comes from its runs at the
design's 1.0 ns. The workload that gives the activity ran at 915 ps, and it
passes only at 8,192 cycles a slice or fewer (8,191 here, runs/fast-2.rst).

Beside sign-off, on the same layout and commit:

- ``make check-fast``: all 16 scan chains, the four-state run, the clock
  check in both modes at both corners (worst tree pin 59.7 ps, insertion
  243.9 to 284.9 ps, skew 41.0 ps, the 20 SRAM clock pins latest 277.5 ps, all
  at SS) and the cell mix (SLVT 7.8%, floorplan utilization 52.0%) passed.
- The equivalence checker proved the final netlist equal to the RTL.
- ``make check-pin-order`` on the grade's DEF passed, so its pins and supply
  straps are those of doc/pin_order.rst.
- ``make fast-ir-macros`` ran power and IR drop again with the macros' power
  scaled to 1.1 GHz (6.6 and 3.3 mW). Power rose to 188.3 mW and the static
  IR drop to 1.10% (6.9 mV), still well under 3%, so the specification's
  macro figures do not change the result.

Not run here: the views of this layout and their read-back, which ``make
signoff`` makes, and a release run.
