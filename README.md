# Sedge-SLX slice extractor

The slice extractor of a matrix-probe ultrasound SoC takes the live biplane
image from the beamformer, one 128 x 128 slice of 8-bit samples at a time,
tracks how the tissue in each plane has moved since the last slice of that
plane, and resamples each slice through a smoothed rigid pose (rotation and
x/y offset) so that the display shows the tissue held still. Eight 16 x 16
templates per plane are matched over a +-4 sample search on 64 lanes, refined
to 1/16 sample, fitted to a rotation and offset, filtered, and applied by a
bilinear mapper that makes four pixels a cycle. The block is hardened flat on
ASAP7 at 1.0 GHz, with about 60,600 standard cells and 20 SRAM macros.

![Routed layout](runs/route.png)

**Status: the base is signed off.** `make signoff` on a clean checkout of
`471b48e` built the layout to GDS, reached SIGNOFF PASS with 28 checks passed
and six with nothing to judge, and passed every project check
(runs/signoff-4.rst). Its figures are recorded in runs/signoff.csv. Later
commits moved the layout tool's own clock-tree options into tools/, changed
how the post-route step reads its extraction and shared one procedure in the
clock-tree script, and the flow rebuilt the routed DEF byte for byte the same
each time. Only
SIGNOFF PASS from the `signoff` command counts as signed off. The
production-stepping ECO has not been started.

**RTL freeze.** The RTL (rtl/, models/ and design.json) is frozen at
`1c29f64`, the last commit that changed it. From here on, an RTL change needs
a reason from a report, a review or a failing test, written in its commit
message.

## Targets

Figures come from sign-off run 4 (`make signoff` on a clean checkout of
`471b48e`, runs/signoff-4.rst). The project checks ran in the same target on
the final netlist. Timing, power and IR drop rest
on the SRAM macros' typical-only views and the specification's macro power,
so they are estimates.

| target | specification | measured |
|---|---|---|
| clk_core setup, func | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | +25.7 ps (TT +156.0, FF +216.7) |
| hold, func and shift | 5 ps uncertainty, FF and SS | +8.1 ps at FF, +23.1 ps at SS |
| shift mode | 10 ns | setup +154.7 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,723 cycles (bench, workload run) |
| clock insertion | at most 350 ps | 297.8 ps mean clk_core arrival at SS; 276 to 314 ps at the registers (project check) |
| clock skew | at most 80 ps | 34.9 ps; 38.3 ps between all clk_core registers at SS (project check) |
| clock-net transition | 80 ps | 43.6 ps at registers (TT); 68.6 ps worst tree pin at SS (project check) |
| data-net transition | 160 ps, 120 ps for the production ECO | worst 118.2 ps at SS |
| SLVT share | at most 35% of cells | 5.8% (project check) |
| outline, utilization | 1.6:1, 52% at start | 268.3 x 167.7 um, 51.8% at the floorplan, 54.1% after routing |
| static IR drop | 3% per rail | 1.00% (6.3 mV) |
| DRC, LVS | clean | 0 router and DRC markers beyond the stock rules, LVS clean |
| coverage | 90% of lines and branches | 97.8% and 97.5% |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 |
| size | about 50,000 cells | 60,568 cells after synthesis (64 lanes) |
| power | | 171.9 mW on the workload, 157.1 mW of it the macros |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the full RTL at 64 lanes and its freeze, the
reference model and testbench, synthesis, floorplan, power grid, scan, clock
tree, routing, GDS, every sign-off check in both modes at every corner, the
project checks (scan shift, four-state run, clock slew, insertion and skew,
SLVT share, utilization), and CI with the bench, coverage and mutants.

Open:

- The production-stepping ECO has not been started.
- signoff/pending keeps one row of the project's own: the locked limits plan
  100,000 cells where the specification estimates about 50,000. The design
  has 60,568, because 64 lanes is the smallest count that meets 8,192 cycles
  a slice.

Known weaknesses, seen and left as they are:

- The clock tree's fix for the pin channels depends on placement. Trials
  with other placements or tree settings left one or two tree pins between
  84 and 91 ps (runs/route-2.rst), so a change that moves the placement needs
  the clock check again.
- Hold at FF is +8.1 ps with 5 ps of uncertainty. The ECO's 10 ps would
  leave about 3 ps.
- Five mutants survive. Reasoning and port traces say no port shows them,
  which is not a proof (runs/signoff-3.rst).
- The rtl check rests 774 of 42,890 compare points in the mapper on random
  cycles, and the DRC deck ran on 92 of the die's 459 windows.
- `make -n signoff` still runs the sign-off command, because make executes
  recursive make lines under `-n`.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off command, synthesis, layout through global placement with its checks, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/slx_top.v` |
| `make place` | floorplan, power grid, scan and placement to `build/flow/` |
| `make final` | clock tree, routing, fill and GDS to `build/flow/final.def` and `final.gds` |
| `make signoff` | the layout from synthesis to GDS, the whole sign-off run on it, then the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | the project's own checks: scan shift, unknowns after reset, clock tree, cell mix |
| `make bench` | the testbench on the RTL through the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, stream formats, registers, resets
- doc/design_review.rst: review findings and their fixes
- runs/: run table and records
