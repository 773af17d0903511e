# Sedge-SLX slice extractor

The slice extractor of a matrix-probe ultrasound SoC takes the live biplane
image from the beamformer, one 128 x 128 slice of 8-bit samples at a time,
tracks how the tissue in each plane has moved since the last slice of that
plane, and resamples each slice through a smoothed rigid pose (rotation and
x/y offset) so that the display shows the tissue held still. Eight 16 x 16
templates per plane are matched over a +-4 sample search on 64 lanes, refined
to 1/16 sample, fitted to a rotation and offset, filtered, and applied by a
bilinear mapper that makes four pixels a cycle. The block is hardened flat on
ASAP7 at 1.0 GHz, with about 60,600 standard cells and 20 SRAM macros, and a
speed grade of the same netlist and outline runs clk_core at 1.09 GHz.

![Routed layout](runs/route.png)

**Release 1.0 is commit `ac86340`**: the base (the engineering samples'
database) and the production-stepping ECO on it, both signed off in sign-off
run 6 (runs/signoff-6.rst) and by `signoff run --release` (runs/release-1.rst).
The base and the ECO are unchanged since. Rebuilt from later commits, both
final DEFs are byte for byte those of release 1.0 (md5 47b233be... and
303ea8c9...), so `ac86340` and every later commit build release 1.0 exactly.

**Release 1.1 is commit `15d3075`.** It adds a third database, the speed
grade (variant `fast`), and closes the findings on the hand-off views. One
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `15d3075` built
the base, the ECO and the grade from synthesis with their views, and reached
SIGNOFF PASS in the release run of each configuration, with every project
check, the equivalence checker and the pin order check passed on each and
the views of all three read back (runs/release-2.rst). The grade's record
comes from sign-off run 7 (commit `4ecc778`, runs/signoff-7.rst). The grade
was asked for at 1.1 GHz, where timing closes but the workload misses the
8,192 core cycles a slice, so it signs off at 915 ps (1.09 GHz) and the miss
stands in signoff/pending (runs/fast-2.rst). Later commits add run records,
CI times and wording, and `7ccce4f` has `make fast` reuse the base's layout
targets and moves the path-class report. It changes no input of a layout,
and the grade's DEF rebuilt after it is unchanged. `c7c42cc` changes the
grade's layout, as the known weaknesses below describe, and `5794e46` writes
the timing models' reset arcs from the block's own paths (runs/views-3.rst),
which changes the Liberty views and no database. Only SIGNOFF PASS from the
`signoff` command counts as signed off.

| database | build | supports | views |
|---|---|---|---|
| base | `make final` | engineering samples, clk_core at 1.0 GHz | `build/views/base/` |
| production ECO | `make eco` | production stepping, clk_core at 1.0 GHz | `build/views/eco/` |
| speed grade | `make fast` | production stepping, clk_core at up to 1.09 GHz (915 ps) | `build/views/fast/` |

All three share the outline, the macros, the pin order and the supply straps,
and each has its own Liberty and SDC.

**RTL freeze.** The RTL (rtl/, models/ and design.json) is frozen at
`1c29f64`, the last commit that changed it. Neither the ECO nor the speed
grade changed it.

## Targets

Base and ECO figures come from sign-off run 6 (`make signoff` on a clean
checkout of `ffb4382`), and the speed grade's from sign-off run 7 (commit
`4ecc778`). The release runs of `15d3075` (runs/release-2.rst) repeated all
three within the record's 2%. The ECO and the grade are timed with the production rules: 10 ps
of hold uncertainty and a 120 ps data-net limit. Timing, power and IR drop
rest on the SRAM macros' typical-only views and the specification's macro
power, so they are estimates.

| target | specification | base | production ECO | speed grade |
|---|---|---|---|---|
| clk_core | 1.0 ns; 0.909 ns asked for the grade | 1.0 ns | 1.0 ns | 0.915 ns (1.09 GHz); 1.1 GHz missed on throughput, listed in signoff/pending |
| clk_core setup, func | 30 ps uncertainty, 5% OCV, SS | +31.0 ps (TT +173.4, FF +228.1) | +31.0 ps (TT +173.4, FF +228.2) | +17.1 ps (TT +116.5, FF +166.2) |
| hold, func and shift | 5 ps uncertainty; 10 ps for the ECO and the grade; FF and SS | +9.7 ps at FF, +22.9 ps at SS | +7.0 ps at FF, +22.0 ps at SS | +5.5 ps at FF, +19.0 ps at SS |
| shift mode | 10 ns | setup +279.3 ps at SS | setup +279.3 ps at SS | setup +309.8 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,723 cycles | 7,723 cycles | 8,191 cycles at 915 ps; 8,225 at 909 ps |
| clock insertion | at most 350 ps | 253.1 ps mean clk_core arrival at SS; 246 to 268 ps at all 13,652 sinks, the 20 SRAM clock pins included (project check) | the base's tree, frozen: the same figures | 250.6 ps mean at SS; 243.9 to 284.9 ps at all sinks, SRAM clock pins latest 277.5 ps (project check) |
| clock skew | at most 80 ps | 22.9 ps; 22.1 ps between all clk_core sinks at SS (project check) | the same | 41.3 ps; 41.0 ps at SS (project check) |
| clock-net transition | 80 ps | 42.7 ps at registers (TT); 60.6 ps worst tree pin at SS (project check) | the same | 42.9 ps (TT); 59.7 ps worst tree pin at SS (project check) |
| data-net transition | 160 ps; 120 ps for the ECO and the grade | worst 114.2 ps at SS | worst 114.2 ps at SS | worst 87.9 ps at SS |
| ECO size | at most 2% of instances added or resized | -- | 100 added and 5 resized, 0.15% of 71,868 (project check) | -- |
| hold buffers | under 10% of cell area for the ECO | 470 buffers | 570 buffers, 44.3 um2, 0.41% of the cell area (project check) | -- |
| SLVT share | at most 35% of cells | 4.8% (project check) | 4.7% (project check) | 7.8% (project check) |
| outline, utilization | 1.6:1, 52% at start; die at most 45,000 um2 | 268.3 x 167.7 um (44,981 um2), 51.8% at the floorplan, 53.9% after routing | the same outline | the same outline, 52.0% at the floorplan |
| pins and straps | the same for every database | doc/pin_order.rst | the same (pin order check) | the same (pin order check) |
| static IR drop | 3% per rail | 1.00% (6.3 mV) | 1.00% (6.3 mV) | 1.03% (6.5 mV); 1.10% (6.9 mV) with the macros' power at 1.1 GHz (`make fast-ir-macros`) |
| DRC, LVS | clean | 0 markers beyond the stock rules, LVS clean | the same | the same |
| equivalence | netlist equal to the RTL | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass |
| coverage | 90% of lines and branches | 97.8% and 97.5% | the same bench | the same bench |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 | the same | the same |
| size | 60,600 cells planned | 60,568 cells after synthesis, 60,124 without buffers and ties | the same netlist, 105 cells changed | the same netlist, 80,238 cells after repair |
| power | | 171.6 mW on the workload, 157.1 mW of it the macros | 171.6 mW, 157.1 mW of it the macros | 177.5 mW at 915 ps, 161.2 mW of it the macros |

The planned size is above the specification's first estimate of about 50,000
cells, because the estimate came before synthesis and 64 lanes is the
smallest lane count that meets 8,192 cycles a slice. The first full synthesis
at 64 lanes gave the planned 60,600. The grade's repair for the faster clock,
the 120 ps limit and the 10 ps of hold uncertainty adds about 20,000 buffers
to the same netlist (runs/fast-1.rst).

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the full RTL at 64 lanes and its freeze, the
reference model and testbench, synthesis, floorplan, power grid, scan, the
clock tree with its designed pin-channel structure, routing, GDS, every
sign-off check in both modes at every corner on the base, on the ECO and on
the speed grade at 915 ps, the project checks on all three, the hand-off
views of all three with models of both modes that are never optimistic
against the block and at most 20 ps pessimistic at any port (`make views`,
`make check-views`, runs/views-2.rst and runs/views-3.rst), the
pin order table (doc/pin_order.rst) and its check in `make signoff` on every
database, the integration notes (doc/integration.rst), the worst shift paths
and the cause of the shift-setup change between runs 4 and 5
(runs/shift-1.rst), and CI with the bench, coverage and mutants.

Open:

- 1.1 GHz for the speed grade. Timing closes at 909 ps, but the workload
  takes 8,225 core cycles a slice there, over 8,192, because the mapper waits
  on the 400 MHz output port. The grade signs off at 915 ps instead. Doubling
  the output FIFO would bring the workload to about 8,181 cycles at 909 ps,
  but it is an RTL change to all three databases and takes the starting
  utilization to about 53% (runs/fast-2.rst). The miss stands in
  signoff/pending.

Known weaknesses, seen and left as they are:

- The east corners of the core hold little logic. A placement that spread
  logic into them lengthened wires and gained nothing (doc/plan.rst,
  Floorplan and clocking), so they stay as room for later changes.
- The ECO's hold repair pads endpoints that meet hold by only a few ps, so it
  added 100 buffers where none was failing. A margin just under zero would
  have left the base unchanged. The padding is kept, as margin for the top
  level's own hold figures.
- The timing models hold a fixed 5 ps margin on top of the derates, chosen
  from the measured differences rather than derived (doc/integration.rst,
  Timing models).
- The released grade's tree at 915 ps is skewed by 41 ps, against 17 ps in
  its first layout at 909 ps. On the grade's placement the tree builder,
  which timed the data paths while it built, left the two template
  pin-channel columns about 20 ps behind the rest. From `c7c42cc` the grade's
  tree is built without regard to the data paths, and `make fast` gives a
  layout with 22.1 ps of skew and +24.7 ps of setup at SS (run record
  Skew 1).
- The three SPEF files of each database are one extraction, because the
  platform's rules hold one set of resistance and capacitance.
- With test_mode held at 1, OpenROAD passes no edge through the three clock
  gates, so the project's own shift timing leaves 9,347 registers untimed
  (runs/shift-1.rst). Sign-off times them.
- Five mutants survive. Reasoning and port traces say no port shows them,
  which is not a proof (runs/signoff-3.rst).
- The rtl check rests 776 of 42,890 compare points in the mapper on random
  cycles, and the DRC deck ran on 92 of the die's 459 windows.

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
| `make fast` | the speed grade, a layout of its own from the base's netlist, to `build/flow/results/asap7/slx/fast/` |
| `make views` | the hand-off views of the three databases to `build/views/base/`, `eco/` and `fast/`: GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF and stand-alone SDC |
| `make signoff` | the base, the ECO and the speed grade from synthesis, their views, the whole sign-off run on each, the project's own checks, equivalence and the pin order check on each, and the views' read-back (`SIGNOFF_FLAGS=--record` records the figures, `SIGNOFF_FLAGS=--release` makes the release runs); `make -n signoff` only prints it |
| `make checks` | the project's own checks: scan shift, unknowns after reset, clock tree, cell mix |
| `make check-eco`, `make check-fast`, `make check-views` | the ECO's budget and the project checks on the ECO, the project checks on the grade, and the views' read-back |
| `make path-classes`, `make shift-paths` | setup slack by path class of a routed variant, and the worst shift paths |
| `make clock-branches` | clk_core's insertion at SS by clock gate and pin-channel column, with the earliest and latest sinks, of a routed variant or of its tree stage (`BRANCHES_STAGE=4_cts`, from `make cts` or `make fast-cts`) |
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
