Sign-off run 5: the base with the channel clock structure and the new limits
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of 4932f4d,
with an empty build folder and HOME, and exited 0 after 37 minutes 44
seconds. It built the layout from synthesis to GDS, ran every sign-off check
and then every project check.

What changed since run 4
------------------------

- The locked limits plan 60,600 cells, where they planned 100,000, and hold
  the die to 45,000 um2 as a goal. signoff/pending is empty.
- The die and core are fixed numbers in the layout settings (806b278). The
  floorplan is the same as before, byte for byte.
- The pin channels get a clock structure placed before the tree (87935d4,
  runs/route-4.rst). The placement is unchanged; the tree, the repair after
  it and the routing follow from it.

Verdict
-------

::

    PASS  size         2 of 2 items passed, 39 s
    PASS  slack        36 of 36 items passed, 579 s
    PASS  clocks       16 of 16 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 1870 s
    PASS  mutants      2 of 2 items passed, 1930 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The size check counts 60,124 cells (buffers and ties aside) against the 60,600
planned, and the goals check the die at 44,981 um2 against 45,000 and the
slice at 7,723 cycles. Every project check passed: scan shift on all 16 chains,
the four-state run, the clock check in both modes at both corners, and the
cell mix (SLVT 4.8%).

Figures
-------

================================  ==================  ==================
figure                            run 4 (471b48e)     run 5 (4932f4d)
================================  ==================  ==================
setup, func, SS                   +25.7 ps            +31.0 ps
setup, func, TT / FF              +156.0 / +216.7 ps  +173.4 / +228.1 ps
setup, shift, SS                  +154.7 ps           +279.3 ps
hold, FF / SS                     +8.1 / +23.1 ps     +9.7 / +22.9 ps
clk_core mean arrival, SS         297.8 ps            253.1 ps
clock skew (sign-off)             34.9 ps             22.9 ps
port skew                         11.5 ps             15.1 ps
clock slew at registers, TT       43.6 ps             42.7 ps
worst data slew, SS               118.2 ps            114.2 ps
own check: worst tree pin, SS     68.6 ps             60.6 ps
own check: insertion, SS          276.0-314.2 ps      246.0-268.0 ps
own check: skew, SS               38.3 ps             22.1 ps
own check: latest SRAM clock pin  not reported        261.8 ps
cell area                         10,979 um2          10,893 um2
placed cells                      73,924              71,848
power                             171.9 mW            171.6 mW
IR drop                           1.00%               1.00%
SLVT share                        5.8%                4.8%
================================  ==================  ==================

Worst paths
-----------

In func at SS the worst setup path runs through a lane's adder tree in the
tracker, from ``u_trk.u_lanes.diff_q[21][1]`` to ``u_trk.u_lanes.octet_q[2][9]``
(+31.0 ps), a chain of ten full adders behind the gated tree. The next ones
end in the pose filter's sine registers (``u_pose.map_sin``, +32.6 ps). Hold
is worst at FF from ``u_pose.wy_negated[13]`` to ``u_pose.tx_low[25]``
(+9.7 ps), in both modes. In shift the worst setup path starts at
``rst_core_n`` and ends at a configuration register (+279.3 ps at SS), through
the reset's test mux.

The mean arrival of clk_core fell by 45 ps with the shorter tree. Setup in
shift rose by 125 ps, but run 4's shift paths were not kept, so the two worst
paths were not compared and the cause is not known.

The rtl check rests 776 of 42,890 compare points on random cycles (774 in
run 4), and the same five mutants survive.

Not run: the production-stepping ECO and the hand-off views, which follow
from this layout. The DRC deck ran on 92 of the die's 459 windows, as the
sign-off command samples them. The routed DEF (md5 47b233be140845118eb17cfb7abb6622) is the
one that the ECO starts from.
