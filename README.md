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
`4932f4d` built the layout to GDS, reached SIGNOFF PASS with 28 checks passed
and six with nothing to judge, and passed every project check
(runs/signoff-5.rst). It ran against the current locked limits, with the
planned size and the die goal, and signoff/pending is empty. Its figures are
recorded in runs/signoff.csv. Only SIGNOFF PASS from the `signoff` command
counts as signed off. The production-stepping ECO and the hand-off views are
being built on this layout and are not signed off yet.

**RTL freeze.** The RTL (rtl/, models/ and design.json) is frozen at
`1c29f64`, the last commit that changed it. From here on, an RTL change needs
a reason from a report, a review or a failing test, written in its commit
message.

## Targets

Figures come from sign-off run 5 (`make signoff` on a clean checkout of
`4932f4d`, runs/signoff-5.rst). The project checks ran in the same target on
the final netlist. Timing, power and IR drop rest on the SRAM macros'
typical-only views and the specification's macro power, so they are
estimates.

| target | specification | measured |
|---|---|---|
| clk_core setup, func | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | +31.0 ps (TT +173.4, FF +228.1) |
| hold, func and shift | 5 ps uncertainty, FF and SS | +9.7 ps at FF, +22.9 ps at SS |
| shift mode | 10 ns | setup +279.3 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,723 cycles (bench, workload run) |
| clock insertion | at most 350 ps | 253.1 ps mean clk_core arrival at SS; 246 to 268 ps at all 13,652 sinks, SRAM clock pins included (project check) |
| clock skew | at most 80 ps | 22.9 ps; 22.1 ps between all clk_core sinks at SS (project check) |
| clock-net transition | 80 ps | 42.7 ps at registers (TT); 60.6 ps worst tree pin at SS (project check) |
| data-net transition | 160 ps, 120 ps for the production ECO | worst 114.2 ps at SS |
| SLVT share | at most 35% of cells | 4.8% (project check) |
| outline, utilization | 1.6:1, 52% at start | 268.3 x 167.7 um (44,981 um2, goal at most 45,000), 51.8% at the floorplan, 53.9% after routing |
| static IR drop | 3% per rail | 1.00% (6.3 mV) |
| DRC, LVS | clean | 0 router and DRC markers beyond the stock rules, LVS clean |
| coverage | 90% of lines and branches | 97.8% and 97.5% |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 |
| size | 60,600 cells planned | 60,568 cells after synthesis, 60,124 without buffers and ties |
| power | | 171.6 mW on the workload, 157.1 mW of it the macros |

The planned size is above the specification's estimate of about 50,000
cells, because the estimate came before synthesis and 64 lanes is the
smallest lane count that meets 8,192 cycles a slice. The first full
synthesis at 64 lanes gave the planned 60,600.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the full RTL at 64 lanes and its freeze, the
reference model and testbench, synthesis, floorplan, power grid, scan, clock
tree, routing, GDS, every sign-off check in both modes at every corner, the
project checks (scan shift, four-state run, clock slew, insertion and skew,
SLVT share, utilization), and CI with the bench, coverage and mutants.

Open:

- The production-stepping ECO, its sign-off and the hand-off views of both
  databases are not finished.

Known weaknesses, seen and left as they are:

- The east corners of the core hold little logic. A placement that spread
  logic into them lengthened wires and gained nothing (doc/plan.rst,
  Floorplan and clocking), so they stay as room for the ECO.
- Hold at FF is +9.7 ps with 5 ps of uncertainty. The ECO's 10 ps would
  leave about 5 ps.
- Five mutants survive. Reasoning and port traces say no port shows them,
  which is not a proof (runs/signoff-3.rst).
- The rtl check rests 776 of 42,890 compare points in the mapper on random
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
