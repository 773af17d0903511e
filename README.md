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
Production parts ship revision B, whose edge mode repeats the slice's edge
samples where the pose or grid takes a source point outside the slice. It was
taken as a functional ECO on the routed production database, and it carries
26 groups of spare cells. Revision C, whose pose record keeps the flags of
dropped records of each plane, is a metal-only change on those spares.

![Routed layout](runs/route.png)

**Release 1.2 is commit `2e0e4ae`.** It adds revision B (variant `revb`),
rebuilds the speed grade's clock tree, writes the timing models' reset arcs
from the block's own paths, and puts the configurations' shared entries into
one include. The release run of each of the four configurations passed at
`2e0e4ae` (runs/release-3.rst), on the layouts of sign-off runs 6 (base and
ECO), 8 (grade) and 9 (revision B), with their views read back (views 4). The
base and the ECO are unchanged since release 1.0: their final DEFs are still
47b233be... and 303ea8c9.... The grade's DEF is bc701036... (release 1.1 had
8fc30a87..., with 41 ps of clock skew), and revision B's is 34cb5132.... A
clean checkout of `2e0e4ae` rebuilt all four byte for byte. Later commits
change no input of a release run, only documents, the header of revision B's
patch script, its sources rule, the name of its equivalence target, and one
file for the settings its two layout stages share (both stages rerun with it
gave the same DEF). Only SIGNOFF PASS from the `signoff` command counts as signed off.
Release 1.0 is commit `ac86340` (base and ECO, runs/release-1.rst), and
release 1.1 is commit `15d3075` (with the first grade, runs/release-2.rst).

| database | build | supports | views |
|---|---|---|---|
| base | `make final` | engineering samples, revision A, clk_core at 1.0 GHz | `build/views/base/` |
| production ECO | `make eco` | production stepping, revision A, clk_core at 1.0 GHz | `build/views/eco/` |
| speed grade | `make fast` | production stepping, revision A, clk_core at up to 1.09 GHz (915 ps) | `build/views/fast/` |
| revision B | `make revb` | production stepping, revision B (edge mode), with 26 spare cell groups, clk_core at 1.0 GHz | `build/views/revb/` |
| revision C | `make revc` | production stepping, revision C (carried record flags), metal-only on revision B: M1 to M5 and V1 to V4 change, clk_core at 1.0 GHz | `build/views/revc/` |

All five share the outline, the macros, the pin order and the supply straps,
and each has its own Liberty and SDC. Revision C's LEF is revision B's.

**RTL freeze.** The RTL of revision A (rtl/, models/ and design.json) is
frozen at `1c29f64`, the last commit that changed it. Neither the ECO nor the
speed grade changed it. Revision B's RTL, model and bench changes are
patches in eco/revb/ that `make revb-sources` applies to copies in
build/revb/, which revision B's design description (eco/revb/design.json)
names. Revision C's patches in eco/revc/ apply after revision B's to copies
in build/revc/ (eco/revc/design.json). rtl/ and the locked tb/ stay as
released.

## Targets

Base and ECO figures come from sign-off run 6 (`make signoff` on a clean
checkout of `ffb4382`), the speed grade's from sign-off run 8 (commit
`f2d9d8f`, runs/signoff-8.rst) and revision B's from sign-off run 9 (commit
`d46a46f`, runs/revb-1.rst). The release runs of `2e0e4ae`
(runs/release-3.rst) repeated all four within the record's 2%. The ECO, the
grade and revision B are timed with the production rules: 10 ps of hold
uncertainty and a 120 ps data-net limit. Timing, power and IR drop rest on
the SRAM macros' typical-only views and the specification's macro power, so
they are estimates.

| target | specification | base | production ECO | speed grade | revision B |
|---|---|---|---|---|---|
| clk_core | 1.0 ns; 0.909 ns asked for the grade | 1.0 ns | 1.0 ns | 0.915 ns (1.09 GHz); 1.1 GHz missed on throughput, listed in signoff/pending | 1.0 ns |
| clk_core setup, func | 30 ps uncertainty, 5% OCV, SS | +31.0 ps (TT +173.4, FF +228.1) | +31.0 ps (TT +173.4, FF +228.2) | +24.7 ps (TT +130.3, FF +177.8) | +19.4 ps (TT +173.3, FF +228.2) |
| hold, func and shift | 5 ps uncertainty; 10 ps for the ECO, the grade and revision B; FF and SS | +9.7 ps at FF, +22.9 ps at SS | +7.0 ps at FF, +22.0 ps at SS | +5.3 ps at FF, +19.4 ps at SS | +6.7 ps at FF, +22.0 ps at SS |
| shift mode | 10 ns | setup +279.3 ps at SS | setup +279.3 ps at SS | setup +354.6 ps at SS | setup +275.2 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,723 cycles | 7,723 cycles | 8,191 cycles at 915 ps; 8,225 at 909 ps | 7,723 cycles |
| clock insertion | at most 350 ps | 253.1 ps mean clk_core arrival at SS; 246 to 268 ps at all 13,652 sinks, the 20 SRAM clock pins included (project check) | the base's tree, frozen: the same figures | 274.6 ps mean at SS; 268.1 to 290.2 ps at all sinks, SRAM clock pins latest 284.6 ps (project check) | 253.2 ps mean at SS; 246.3 to 268.1 ps at all 13,660 sinks (project check) |
| clock skew | at most 80 ps | 22.9 ps; 22.1 ps between all clk_core sinks at SS (project check) | the same | 21.6 ps; 22.1 ps at SS (project check) | 22.3 ps; 21.8 ps at SS (project check) |
| clock-net transition | 80 ps | 42.7 ps at registers (TT); 60.6 ps worst tree pin at SS (project check) | the same | 42.9 ps (TT) | 42.7 ps (TT); 60.6 ps worst tree pin at SS (project check) |
| data-net transition | 160 ps; 120 ps for the ECO, the grade and revision B | worst 114.2 ps at SS | worst 114.2 ps at SS | worst 87.3 ps at SS | worst 114.3 ps at SS |
| ECO size | at most 2% of instances added or resized (removed too, for revision B) | -- | 100 added and 5 resized, 0.15% of 71,868 (project check) | -- | 547 added, 250 removed, 0 of the start's resized: 797, 1.11% of 71,968 (project check and sign-off goal) |
| hold buffers | under 10% of cell area for an ECO | 470 buffers | 570 buffers, 44.3 um2, 0.41% of the cell area (project check) | -- | 597 buffers, 46.3 um2, 0.42% (project check) |
| SLVT share | at most 35% of cells | 4.8% (project check) | 4.7% (project check) | 6.7% (project check) | 4.7% (project check) |
| outline, utilization | 1.6:1, 52% at start; die at most 45,000 um2 | 268.3 x 167.7 um (44,981 um2), 51.8% at the floorplan, 53.9% after routing | the same outline | the same outline, 52.0% at the floorplan | the same outline, 54.0% after the ECO |
| pins and straps | the same for every database | doc/pin_order.rst | the same (pin order check) | the same (pin order check) | the same (pin order check) |
| static IR drop | 3% per rail | 1.00% (6.3 mV) | 1.00% (6.3 mV) | 1.03% (6.5 mV); 1.10% (6.9 mV) with the macros' power at 1.1 GHz (`make fast-ir-macros`, run 7) | 1.00% (6.3 mV) |
| DRC, LVS | clean | 0 markers beyond the stock rules, LVS clean | the same | the same | the same |
| equivalence | netlist equal to the RTL | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv and rtl against revision B's RTL, and the equivalence checker, pass |
| coverage | 90% of lines and branches | 97.8% and 97.5% | the same bench | the same bench | 98.5% and 98.3% (revision B's bench, twelve runs) |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 | the same | the same | 27 of 30, 17 of 20 |
| size | 60,600 cells planned | 60,568 cells after synthesis, 60,124 without buffers and ties | the same netlist, 105 cells changed | the same netlist, 82,896 cells after repair | 60,800 cells in revision B's synthesis; 72,245 placed |
| power | | 171.6 mW on the workload, 157.1 mW of it the macros | 171.6 mW, 157.1 mW of it the macros | 177.7 mW at 915 ps, 161.2 mW of it the macros | 171.7 mW, 157.1 mW of it the macros |

The planned size is above the specification's first estimate of about 50,000
cells, because the estimate came before synthesis and 64 lanes is the
smallest lane count that meets 8,192 cycles a slice. The first full synthesis
at 64 lanes gave the planned 60,600. The grade's repair for the faster clock,
the 120 ps limit and the 10 ps of hold uncertainty adds about 20,000 buffers
to the same netlist (runs/fast-1.rst).

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst, revision B's findings R14 to R17 included), the full
RTL at 64 lanes and its freeze, the reference model and testbench,
synthesis, floorplan, power grid, scan, the clock tree with its designed
pin-channel structure, routing, GDS, every sign-off check in both modes at
every corner on the base, on the ECO, on the speed grade at 915 ps and on
revision B, the project checks on all four, revision B as a scripted ECO on
the production database with its patches, bench runs, budget, chain list and
[frozen] table (runs/revb-1.rst), the grade's clock skew traced and fixed in
the flow (runs/skew-1.rst), the hand-off views of all four with models of
both modes that are never optimistic and at most 20 ps pessimistic at any
port, the reset pins included (`make views`, `make check-views`,
runs/views-3.rst), the pin order table (doc/pin_order.rst) and its check in
`make signoff` on every database, one shared include for the four sign-off
configurations (signoff/slx_common.toml), the integration notes
(doc/integration.rst), and CI with the bench of both revisions, coverage and
mutants.

Open:

- 1.1 GHz for the speed grade. Timing closes at 909 ps, but the workload
  takes 8,225 core cycles a slice there, over 8,192, because the mapper waits
  on the 400 MHz output port. The grade signs off at 915 ps instead. Doubling
  the output FIFO would bring the workload to about 8,181 cycles at 909 ps,
  but it is an RTL change to every database and takes the starting
  utilization to about 53% (runs/fast-2.rst). The miss stands in
  signoff/pending.
- `make signoff` as a whole was not run on a clean checkout for release 1.2.
  A clean checkout of `2e0e4ae` with an empty build folder rebuilt all four
  layouts from synthesis (`make final eco revb fast`, 10 minutes), and each
  final DEF came out byte for byte that of the working build. The other parts
  ran one by one in the working build: sign-off runs 8 and 9, the project
  checks, the equivalence checker and the pin order check on the grade and
  revision B, the views of all four with their read-back, and the four
  release runs (runs/release-3.rst).

Known weaknesses, seen and left as they are:

- Revision B's patch takes 300 nets of the production netlist in place of
  copies. Each was simulated from fresh patterns and proved equal by a SAT
  miter, and the final netlist is proved equal to revision B's RTL, but the
  endpoints that the script judged unchanged rest on simulation until that
  final proof (runs/revb-1.rst).
- Revision B's closest setup path is in the mapper's pipeline, where pixel 0
  now selects among ten samples: +19.4 ps at SS in sign-off, +6.3 ps on the
  flow's own extraction.
- The east corners of the core hold little logic. A placement that spread
  logic into them lengthened wires and gained nothing (doc/plan.rst,
  Floorplan and clocking), so they stay as room for later changes.
- The ECO's hold repair pads endpoints that meet hold by only a few ps, so it
  added 100 buffers where none was failing. The padding is kept, as margin
  for the top level's own hold figures.
- The timing models hold a fixed 5 ps margin on top of the derates, chosen
  from the measured differences rather than derived (doc/integration.rst,
  Timing models).
- The grade's rebuilt tree costs 24 ps more mean insertion than release
  1.1's, and the top level must take the grade's new Liberty.
- The three SPEF files of each database are one extraction, because the
  platform's rules hold one set of resistance and capacitance.
- With test_mode held at 1, OpenROAD passes no edge through the three clock
  gates, so the project's own shift timing leaves 9,347 registers untimed
  (runs/shift-1.rst). Sign-off times them.
- Five mutants survive in revision A's draw and six in revision B's. Mutants
  19 and 94, in the tracker that both revisions share, are proved to change
  no output (`make check-mutant-proofs`). For 18, 26, 97 and 101 only
  reasoning says that no port shows them, and 97 changes the cycle of a
  queue word, which the interface leaves free (run record Mutants 1).
- The rtl check rests 776 of 42,890 compare points in the mapper on random
  cycles, and the DRC deck ran on 92 of the die's 459 windows.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off command, revision B's bench, synthesis, layout through global placement with its checks, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/slx_top.v` |
| `make place` | floorplan, power grid, scan and placement to `build/flow/` |
| `make final` | clock tree, routing, fill and GDS to `build/flow/final.def` and `final.gds` |
| `make eco` | the production-stepping ECO on a copy of the routed base, to `build/flow/results/asap7/slx/eco/` |
| `make fast` | the speed grade, a layout of its own from the base's netlist, to `build/flow/results/asap7/slx/fast/` |
| `make revb` | revision B: its patched sources and synthesis, the patch worked out from the two netlists, then placed, routed and repaired on a copy of the production ECO's database, to `build/flow/results/asap7/slx/revb/` |
| `make views` | the hand-off views of the four databases to `build/views/base/`, `eco/`, `fast/` and `revb/`: GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF and stand-alone SDC |
| `make signoff` | the base, the ECO, revision B and the speed grade from synthesis, their views, the whole sign-off run on each, the project's own checks, equivalence and the pin order check on each, and the views' read-back (`SIGNOFF_FLAGS=--record` records the figures, `SIGNOFF_FLAGS=--release` makes the release runs); `make -n signoff` only prints it |
| `make checks` | the project's own checks: scan shift, unknowns after reset, clock tree, cell mix |
| `make check-eco`, `make check-revb`, `make check-fast`, `make check-views` | the ECO's budget and the project checks on the ECO, revision B's budget (removals counted), [frozen] table and project checks, the project checks on the grade, and the views' read-back |
| `make revb-equivalence`, `make revb-picture` | revision B's final netlist against its RTL, and its layout with the changed cells marked |
| `make path-classes`, `make shift-paths` | setup slack by path class of a routed variant, and the worst shift paths |
| `make clock-branches` | clk_core's insertion at SS by clock gate and pin-channel column, with the earliest and latest sinks, of a routed variant or of its tree stage (`BRANCHES_STAGE=4_cts`, from `make cts` or `make fast-cts`) |
| `make check-mutant-proofs` | proofs that surviving mutants change no output of their unit, on revision B's RTL |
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
- doc/testbench.rst: the testbench runs, revision C's carried-flag phases included
- runs/: run table and records, and runs/revb.png, revision B's layout with the cells that the ECO added marked
