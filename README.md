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

**Release 1.0 is commit `ac86340`.** The base (the engineering samples'
database) and the production-stepping ECO on it are both signed off. One
`make signoff` on a clean checkout of `ffb4382` built the base to GDS, the ECO
on it and the hand-off views of both, and reached SIGNOFF PASS on each, with
every project check passed and the equivalence checker proving both final
netlists equal to the RTL (sign-off run 6, runs/signoff-6.rst). `signoff run --release` then
passed on both configurations at `ac86340`, which holds run 6's record
(runs/release-1.rst). Later commits add run records and a CI time, and
share the incremental-repair procedures between the post-route step and the
ECO, after which both rebuilt DEFs were byte for byte those of run 6. Only SIGNOFF
PASS from the `signoff` command counts as signed off, and signoff/pending is
empty.

**RTL freeze.** The RTL (rtl/, models/ and design.json) is frozen at
`1c29f64`, the last commit that changed it. The ECO changed no RTL and needs
no patch.

## Targets

Every figure comes from sign-off run 6 (`make signoff` on a clean checkout
of `ffb4382`), whose sign-off and project checks ran on both databases.
The ECO is timed with its own constraints: 10 ps of hold uncertainty and a
120 ps data-net limit. Timing, power and IR drop rest on the SRAM macros'
typical-only views and the specification's macro power, so they are
estimates.

| target | specification | base | production ECO |
|---|---|---|---|
| clk_core setup, func | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | +31.0 ps (TT +173.4, FF +228.1) | +31.0 ps (TT +173.4, FF +228.2) |
| hold, func and shift | 5 ps uncertainty; 10 ps for the ECO; FF and SS | +9.7 ps at FF, +22.9 ps at SS | +7.0 ps at FF, +22.0 ps at SS |
| shift mode | 10 ns | setup +279.3 ps at SS | setup +279.3 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,723 cycles | 7,723 cycles |
| clock insertion | at most 350 ps | 253.1 ps mean clk_core arrival at SS; 246 to 268 ps at all 13,652 sinks, the 20 SRAM clock pins included (project check) | the base's tree, frozen: the same figures |
| clock skew | at most 80 ps | 22.9 ps; 22.1 ps between all clk_core sinks at SS (project check) | the same |
| clock-net transition | 80 ps | 42.7 ps at registers (TT); 60.6 ps worst tree pin at SS (project check) | the same |
| data-net transition | 160 ps; 120 ps for the ECO | worst 114.2 ps at SS | worst 114.2 ps at SS |
| ECO size | at most 2% of instances added or resized | -- | 100 added and 5 resized, 0.15% of 71,868 (project check) |
| hold buffers | under 10% of cell area for the ECO | 470 buffers | 570 buffers, 44.3 um2, 0.41% of the cell area (project check) |
| SLVT share | at most 35% of cells | 4.8% (project check) | 4.7% (project check) |
| outline, utilization | 1.6:1, 52% at start; die at most 45,000 um2 | 268.3 x 167.7 um (44,981 um2), 51.8% at the floorplan, 53.9% after routing | the same outline |
| static IR drop | 3% per rail | 1.00% (6.3 mV) | 1.00% (6.3 mV) |
| DRC, LVS | clean | 0 markers beyond the stock rules, LVS clean | the same |
| equivalence | netlist equal to the RTL | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass |
| coverage | 90% of lines and branches | 97.8% and 97.5% | the same bench |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 | the same |
| size | 60,600 cells planned | 60,568 cells after synthesis, 60,124 without buffers and ties | the same netlist, 105 cells changed |
| power | | 171.6 mW on the workload, 157.1 mW of it the macros | 171.6 mW, 157.1 mW of it the macros |

The planned size is above the specification's first estimate of about 50,000
cells, because the estimate came before synthesis and 64 lanes is the
smallest lane count that meets 8,192 cycles a slice. The first full synthesis
at 64 lanes gave the planned 60,600.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the full RTL at 64 lanes and its freeze, the
reference model and testbench, synthesis, floorplan, power grid, scan, the
clock tree with its designed pin-channel structure, routing, GDS, every
sign-off check in both modes at every corner on the base and on the ECO, the
project checks on both, the hand-off views of both databases with their
read-back (`make views`, `make check-views`), the pin order table
(doc/pin_order.rst), the integration notes (doc/integration.rst), and CI with
the bench, coverage and mutants.

Open: nothing of the specification.

Known weaknesses, seen and left as they are:

- The east corners of the core hold little logic. A placement that spread
  logic into them lengthened wires and gained nothing (doc/plan.rst,
  Floorplan and clocking), so they stay as room for later changes.
- The ECO's hold repair pads endpoints that meet hold by only a few ps, so it
  added 100 buffers where none was failing. A margin just under zero would
  have left the base unchanged. The padding is kept, as margin for the top
  level's own hold figures.
- The timing models' clock-to-output arcs are nominal, so the top level must
  derate the block's instance by 5%, and the models are 42 to 67 ps
  optimistic at the reset pins, which the top level must bound itself
  (doc/integration.rst). The models cover functional mode only.
- The three SPEF files of each database are one extraction, because the
  platform's rules hold one set of resistance and capacitance.
- Five mutants survive. Reasoning and port traces say no port shows them,
  which is not a proof (runs/signoff-3.rst).
- The rtl check rests 776 of 42,890 compare points in the mapper on random
  cycles, and the DRC deck ran on 92 of the die's 459 windows.
- The pin order check (`make check-pin-order`) is not part of `make signoff`.
  It passed by hand on both final DEFs.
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
| `make eco` | the production-stepping ECO on a copy of the routed base, to `build/flow/results/asap7/slx/eco/` |
| `make views` | the hand-off views of both databases to `build/views/base/` and `build/views/eco/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDC |
| `make signoff` | the base and the ECO from synthesis, their views, the whole sign-off run on each, equivalence, the project's own checks on both and the views' read-back (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | the project's own checks: scan shift, unknowns after reset, clock tree, cell mix |
| `make check-eco`, `make check-views` | the ECO's budget and the project checks on the ECO, and the views' read-back |
| `make pin-order`, `make check-pin-order` | the pin order table from the routed DEF, and its comparison with the committed one |
| `make bench` | the testbench on the RTL through the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, stream formats, registers, resets
- doc/design_review.rst: review findings and their fixes
- doc/integration.rst: what chip integration needs from the block
- doc/pin_order.rst: the pin order for the top level, generated from the routed DEF
- doc/checks.rst: the project's own checks
- runs/: run table and records
