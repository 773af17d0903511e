# Sedge-SLX slice extractor

The slice extractor of a matrix-probe ultrasound SoC takes the live biplane
image from the beamformer, one 128 x 128 slice of 8-bit samples at a time,
tracks how the tissue in each plane has moved since the last slice of that
plane, and resamples each slice through a smoothed rigid pose (rotation and
x/y offset) so that the display shows the tissue held still. Eight 16 x 16
templates per plane are matched over a +-4 sample search on 64 lanes, refined
to 1/16 sample with each template's own imbalance taken out, fitted to a
rotation and offset, filtered, and applied by a bilinear mapper that makes
four pixels a cycle. A template is kept, and its motion measured against the
same content, until its match lies near a whole sample, so the errors of the
fraction do not add up slice after slice. The block is hardened flat on ASAP7
at 1.0 GHz, with about 63,600 standard cells and 20 SRAM macros, and a speed
grade of the same netlist and outline runs clk_core at 1.09 GHz (917 ps).
Production parts ship revision B, whose edge mode repeats the slice's edge
samples where the pose or grid takes a source point outside the slice. It is
taken as a functional ECO on the routed production database, and it carries
23 groups of spare cells. Revision C, whose pose record keeps the flags of
dropped records of each plane, is a metal-only change on those spares.

![Routed layout](runs/route.png)

**Current state.** The tracker holds each template until its match lies near
a whole sample, takes the centre's SAD with a margin so that noise never
moves a match, and cuts template 7 beside the mapper (run record Hold 1).
That is an RTL change of every revision, so all five databases were laid out
again from synthesis with the inputs of `0148909` and signed off in sign-off
run 14 (runs/signoff-14.rst): SIGNOFF PASS on the base, the production ECO,
the speed grade, revision B and revision C. Only SIGNOFF PASS from the
`signoff` command counts as signed off. `make signoff` was not run from a
clean checkout on these layouts: each database's flow and sign-off ran in
the working build folder, one sign-off at a time. The grade is rated at
917 ps (1.09 GHz), where the workload meets 8,192 cycles a slice at every
clk_disp phase (run record Hold 1).

Release 1.3 is commit `61fc4c2` (runs/release-4.rst), and release 1.2 is
commit `2e0e4ae` (runs/release-3.rst). Their databases have the tracker
without the own imbalance, and are superseded, as are the layouts of
sign-off runs 12 and 13 (`3e39705` and `57e071c`), whose tracker cut every
template on every slice. Release 1.0 is commit `ac86340`
(runs/release-1.rst), and release 1.1 is commit `15d3075`
(runs/release-2.rst). The ECO scripts of every database still run: the
production ECO, revision B's patch and revision C's metal-only change are
made again on the new layouts by `make eco`, `make revb` and `make revc`.
Revision C's cone is mapped by hand for each layout of revision B, and the
mapping of an earlier layout is eco/revc/cone_map.v at its commit (such as
`57e071c`). The synthesis mapping stays in the tree too, and `make revc
REVC_REMAP='$(SPARE_REMAP)'` runs it (tools/README.rst).

| database | build | supports | views |
|---|---|---|---|
| base | `make final` | engineering samples, revision A, clk_core at 1.0 GHz | `build/views/base/` |
| production ECO | `make eco` | production stepping, revision A, clk_core at 1.0 GHz | `build/views/eco/` |
| speed grade | `make fast` | production stepping, revision A, clk_core at up to 1.09 GHz (917 ps) | `build/views/fast/` |
| revision B | `make revb` | production stepping, revision B (edge mode), with 23 spare cell groups, clk_core at 1.0 GHz | `build/views/revb/` |
| revision C | `make revc` | production stepping, revision C (carried record flags), metal-only on revision B: M1 to M5 and V1 to V4 change, clk_core at 1.0 GHz | `build/views/revc/` |

All five share the outline, the macros, the pin order and the supply straps,
and each has its own Liberty and SDC. Revision C's LEF is revision B's.

**Sources.** The RTL of revision A is rtl/, last changed at `f001114` for the
held templates. The locked bench and model in tb/ are not edited: make copies
them to build/bench/tb/ and applies verif/tb.patch, which carries the model's
own imbalance and held templates and the still_scene, still_flat and drift
runs, and design.json names the copies. Revision B's RTL, model and bench
changes are patches in eco/revb/ that `make revb-sources` applies to copies
in build/revb/ (eco/revb/design.json), the bench and model after
verif/tb.patch. Revision C's patches in eco/revc/ apply after revision B's to
copies in build/revc/ (eco/revc/design.json). The speed grade's design
description (fast/design.json) is a copy of design.json with clk_core at the
grade's period, so that its bench runs at that period, and `make
check-fast-design` holds the two in step.

## Targets

Every figure below comes from sign-off run 14 on the layouts of `0148909`
(runs/signoff-14.rst), with the project checks of the same layouts. The
grade's throughput also comes from the bench on the RTL at its period (run
record Hold 1). The ECO, the grade and revisions B and C are timed with the
production rules: 10 ps of hold uncertainty and a 120 ps data-net limit.
Timing, power and IR drop rest on the SRAM macros' typical-only views and
the specification's macro power, so they are estimates.

| target | specification | base | production ECO | speed grade | revision B | revision C |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| clk_core | 1.0 ns; 0.909 ns asked for the grade | 1.0 ns | 1.0 ns | 0.917 ns (1.09 GHz); 1.1 GHz missed on throughput, listed in signoff/pending | 1.0 ns | 1.0 ns |
| clk_core setup, func | 30 ps uncertainty, 5% OCV, SS | +26.2 ps (TT +179.8, FF +237.3) | +26.2 ps (TT +180.7, FF +237.4) | +15.4 ps (TT +116.8, FF +166.1) | +28.4 ps (TT +182.0, FF +238.4) | +28.0 ps (TT +155.1, FF +223.3) |
| hold, func and shift | 5 ps uncertainty; 10 ps for the ECO, the grade and revisions B and C; FF and SS | +10.0 ps at FF, +20.5 ps at SS | +6.5 ps at FF, +19.1 ps at SS | +6.5 ps at FF, +20.0 ps at SS | +6.5 ps at FF, +19.1 ps at SS | +6.5 ps at FF, +19.9 ps at SS |
| shift mode | 10 ns | setup +251.6 ps at SS | setup +251.6 ps at SS | setup +257.2 ps at SS | setup +220.5 ps at SS | setup +209.0 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,723 cycles | 7,723 cycles | 8,184.0 to 8,184.3 cycles at 917 ps over every clk_disp phase, 8,184 in sign-off; 8,231.6 at 909 ps | 7,723 cycles | 7,723 cycles |
| clock insertion | at most 350 ps | 281.9 ps mean clk_core arrival at SS; 267.0 to 298.6 ps at all 13,019 sinks, the 20 SRAM clock pins included (project check) | the base's tree, frozen: the same figures | 288.5 ps mean at SS; 277.8 to 304.2 ps at all 13,019 sinks (project check) | 281.9 ps mean at SS; 267.9 to 302.5 ps at all 13,051 sinks, the spare flops included (project check) | revision B's tree, frozen: the same figures |
| clock skew | at most 80 ps | 27.6 ps; 31.6 ps between all clk_core sinks at SS (project check) | the same | 27.7 ps; 26.4 ps at SS (project check) | 31.1 ps; 34.6 ps at SS (project check) | the same as revision B |
| clock-net transition | 80 ps | 43.0 ps at registers (TT); 63.4 ps worst tree pin at SS (project check) | the same | 41.3 ps (TT); 60.4 ps worst tree pin at SS (project check) | 47.8 ps (TT); 64.0 ps worst tree pin at SS (project check) | the same as revision B |
| data-net transition | 160 ps; 120 ps for the ECO, the grade and revisions B and C | worst 118.3 ps at SS | worst 118.3 ps at SS | worst 111.1 ps at SS | worst 118.3 ps at SS | worst 118.3 ps at SS |
| ECO size | at most 2% of instances added or resized (removed too, for revision B) | -- | 120 added and 24 resized, 0.19% of 75,938 (project check; 144 of at most 1,212 in the sign-off goal) | -- | 821 added and 262 removed: ties 23, spares 278, patch 475, repair 45; 1,083 of at most 1,212, 129 in hand, at least 50 kept (project check and the sign-off goal) | 0 cells added, removed, resized or moved; 66 nets routed again on M2 to M5 (project check and sign-off frozen) |
| hold buffers | under 10% of cell area for an ECO | -- | 783 buffers (120 new), 62.9 um2, 0.56% of the cell area (project check) | -- | 804 buffers (21 new), 64.5 um2, 0.57% (project check) | none added |
| SLVT share | at most 35% of cells | 5.2% (project check) | 5.2% (project check) | 9.8% (project check) | 5.1% (project check) | 5.1% (the same cells) |
| outline, utilization | 1.6:1, 52% at start; die at most 45,000 um2 | 268.3 x 167.7 um (44,981 um2), 51.5% at the floorplan, 54.5% after routing | the same outline | the same outline, 52.2% at the floorplan | the same outline, 54.7% after the ECO | the same cells in the same places |
| pins and straps | the same for every database | doc/pin_order.rst | the same (pin order check) | the same (pin order check) | the same (pin order check) | the same (pin order check) |
| static IR drop | 3% per rail | 1.00% (6.3 mV) | 1.00% (6.3 mV) | 1.03% (6.5 mV) | 1.00% (6.3 mV) | 1.00% (6.3 mV) |
| DRC, LVS | clean | 0 markers beyond the stock rules, LVS clean | the same | the same | the same | the same |
| equivalence | netlist equal to the RTL | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv and rtl against revision B's RTL, and the equivalence checker, pass | equiv and rtl pass; the equivalence checker passes on a copy with the four carried-flag spares named as their registers |
| coverage | 90% of lines and branches | 98.0% and 97.7% | the same bench | the same bench | 98.6% and 98.5% (revision B's bench) | 98.6% and 98.5% (revision C's bench) |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | the same | 27 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 |
| size | 60,600 cells planned | 63,547 cells after synthesis | the same netlist, 144 cells changed | the same netlist, 83,209 cells after repair | 63,674 cells in revision B's synthesis; 76,597 placed | 63,538 cells in revision C's synthesis; revision B's 76,597 placed |
| power | | 171.7 mW on the workload, 157.1 mW of it the macros | 171.7 mW, 157.1 mW of it the macros | 177.4 mW at 917 ps, 161.1 mW of it the macros | 171.8 mW, 157.1 mW of it the macros | 171.8 mW, 157.1 mW of it the macros |

The planned size is above the specification's first estimate of about 50,000
cells, because the estimate came before synthesis and 64 lanes is the
smallest lane count that meets 8,192 cycles a slice. The own imbalance adds
about 1,500 cells to the 60,600 of the first full synthesis, and the held
templates about 1,400 more. The grade's repair for the faster clock, the
120 ps limit and the 10 ps of hold uncertainty places about 7,300 cells more
than the base's layout of the same netlist.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst, revision B's findings R14 to R17, revision C's R18 to
R22 and the own imbalance's R23 to R28 included, with R25, R26 and R28 fixed
by the held templates), the full RTL at 64 lanes with the own imbalance and
the held templates, the reference model and testbench with the still_scene,
still_flat and drift runs and the workload held to the cycles of release 1.3
(verif/tb.patch on the locked bench), synthesis, floorplan, power grid, scan,
the clock tree with its designed pin-channel structure, routing, GDS, the
layouts of all five databases made again at `0148909`, revision B as a
scripted ECO on the production database (runs/revb-1.rst) with 23 spare
groups placed by the data flow (runs/spares-1.rst), revision C's metal-only
ECO with every cell, filler and held mask unchanged and its cone mapped by
hand again (runs/signoff-14.rst), the grade's rating at its own period (run
record Hold 1) and its slew repair aimed at its own 120 ps limit, the pin
order table (doc/pin_order.rst), the integration notes (doc/integration.rst),
`make -n signoff`, which prints the whole plan of all five databases from an
empty build folder and runs nothing, the mutant proofs of survivors 9, 18,
19, 25 and 94 of revision B's present draw on the held templates' RTL (run
record Mutants 4), and CI with the bench of all three revisions, coverage
and mutants. The project checks (scan shift on all 16
chains, unknowns after reset, clock tree, cell mix) passed on all five
databases, with the ECO's and revision B's budgets, revision C's metal
comparison, equivalence and the pin order check. `make views` and `make
check-views` passed on all five.

Open:

- `make signoff` as one target from a clean checkout, and the release runs,
  on these layouts. Each database's flow and sign-off run was started by hand
  in the working build folder.
- Mutants 98 and 103 of revision B's present draw change outputs of
  slx_map and stay survivors. They are listed misses of `make
  check-mutant-proofs`, which fails on them (run record Mutants 4), and
  the miss stands in signoff/pending.
  Mutant 98 moves a group's bank reads and its queue word by a cycle while
  every slot is reserved, and mutant 103 lets the last group of a 128-line
  grid read every bank while it waits for a slot. Neither changes the
  output stream by the RTL's structure, but no test or proof shows it.
- 1.1 GHz for the speed grade. Timing closed at 909 ps on an earlier layout,
  but the workload takes 8,231.5 to 8,231.6 core cycles a slice there, as
  before the own imbalance, because the mapper waits on the 400 MHz output
  port. The grade is rated at 917 ps instead. The miss stands in
  signoff/pending.

Known weaknesses, seen and left as they are:

- A still scene now keeps its templates, so its records carry only the
  latest slice's noise: the bench's still texture peaks at 159 of the 655
  allowed in Ptheta over 240 slices (seed 7 reached 595 when every slice was
  cut again).
- The held templates were tried on drifts of 0.1, 0.2 and 0.3 sample a slice
  in a model outside the repository (run record Hold 1), and the testbench
  runs 0.2 alone. Faster turns than the bench's, held between cuts, meet a
  template cut up to four samples of motion before.
- The grade's rating leaves clk_disp 0.16% of tolerance (399.36 MHz at
  917 ps), which the top level must hold, spread-spectrum included. The
  figure at 2,504 ps comes from the sweep on the RTL before the held
  templates, which give the same figures at every point tried again.
- Revision B's patch takes nets of the production netlist in place of
  copies. Each was simulated from fresh patterns and proved equal by a SAT
  miter, and the final netlist is proved equal to revision B's RTL, but the
  endpoints that the script judged unchanged rest on simulation until that
  final proof (runs/revb-1.rst).
- The equivalence checker cannot pair revision C's four carried-flag
  registers with the spare flops that hold them. `make revc-equivalence`
  therefore proves a copy of the final netlist in which those four spares
  bear their registers' names, from the spare table of the mapping, and a
  script checks that the copy differs in those four names alone (`make
  eq-rename-case`). The pairing itself comes from the mapping.
- Revision C's cone is mapped by hand for revision B's present layout, and
  every layout of revision B so far has renamed the cone's nets. The
  mapping's proof then refuses the cone until it is mapped again, as it did
  for this layout. A cone input whose routed wire runs above M5 must not gain
  a pin, because the metal stage routes such a net again on M2 to M5 and
  would change a held mask. Sign-off's frozen check and the project's metal
  check catch it, but the mapping does not look for it.
- The spare groups follow the data flow, and no grid group is left, since
  the budget leaves none after the units' and the pose record's groups. Only
  revision C's change has been tried on them.
- The east corners of the core hold little logic (doc/plan.rst, Floorplan
  and clocking), so they stay as room for later changes.
- The ECO's hold repair pads endpoints that meet hold by only a few ps, so
  it adds buffers where none is failing. The padding is kept, as margin for
  the top level's own hold figures.
- The timing models hold a fixed 5 ps margin on top of the derates, chosen
  from the measured differences rather than derived (doc/integration.rst,
  Timing models).
- The three SPEF files of each database are one extraction, because the
  platform's rules hold one set of resistance and capacitance.
- With test_mode held at 1, OpenROAD passes no edge through the three clock
  gates, so the project's own shift timing leaves the gated registers
  untimed (runs/shift-1.rst, on an earlier layout). Sign-off times them.
- Sign-off's rtl check rests 805 of 40,991 compare points of the base (811
  of 41,048 in revision C), all in the mapper, on 20,000 random cycles, and
  its DRC deck ran on 92 of the die's 459 windows.
- Mutant 18's proof assumes that a template's go or hold finds the re-cut
  idle. The RTL asserts this for a go and the bench runs with it, but the
  bound on a re-cut's length is not proved (doc/checks.rst, Mutant proofs).
  `make check-mutant-proofs` proves the cases of mutants 9, 18, 19, 25 and
  94 and fails on the listed misses 98 and 103, and its bad-input case fails
  all four planted variants.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off command, revision B's and revision C's benches, synthesis, layout through global placement with its checks, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/slx_top.v` |
| `make place` | floorplan, power grid, scan and placement to `build/flow/` |
| `make final` | clock tree, routing, fill and GDS to `build/flow/final.def` and `final.gds` |
| `make eco` | the production-stepping ECO on a copy of the routed base, to `build/flow/results/asap7/slx/eco/` |
| `make fast` | the speed grade, a layout of its own from the base's netlist, to `build/flow/results/asap7/slx/fast/` |
| `make revb` | revision B: its patched sources and synthesis, the patch worked out from the two netlists, then placed, routed and repaired on a copy of the production ECO's database, to `build/flow/results/asap7/slx/revb/` |
| `make revc` | revision C: its patched sources and synthesis, the patch mapped onto revision B's free spares, then reconnected and routed on M1 to M5 on a copy of revision B's database, to `build/flow/results/asap7/slx/revc/` |
| `make views` | the hand-off views of the five databases to `build/views/base/`, `eco/`, `fast/`, `revb/` and `revc/`: GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF and stand-alone SDC |
| `make signoff` | the base, the ECO, revisions B and C and the speed grade from synthesis, their views, the whole sign-off run on each, the project's own checks, equivalence and the pin order check on each, and the views' read-back (`SIGNOFF_FLAGS=--record` records the figures, `SIGNOFF_FLAGS=--release` makes the release runs); `make -n signoff` only prints it |
| `make checks` | the project's own checks: scan shift, unknowns after reset, clock tree, cell mix |
| `make check-eco`, `make check-revb`, `make check-revc`, `make check-fast`, `make check-views` | the ECO's budget and the project checks on the ECO, revision B's budget by kind (removals counted), [frozen] table, spare groups and project checks, revision C's metal-only comparison with revision B and project checks, the project checks on the grade, and the views' read-back |
| `make revb-equivalence`, `make revc-equivalence`, `make revb-picture`, `make revc-picture` | revision B's and revision C's final netlists against their RTL, and their layouts with the changed cells and the spares marked |
| `make path-classes`, `make shift-paths` | setup slack by path class of a routed variant, and the worst shift paths |
| `make clock-branches` | clk_core's insertion at SS by clock gate and pin-channel column, with the earliest and latest sinks, of a routed variant or of its tree stage (`BRANCHES_STAGE=4_cts`, from `make cts` or `make fast-cts`) |
| `make check-mutant-proofs` | proofs that surviving mutants change no output of their unit, on revision B's RTL |
| `make pin-order`, `make check-pin-order` | the pin order table from the routed DEF, and its comparison with the committed one |
| `make bench-sources`, `make bench` | the copies of the locked bench and model with verif/tb.patch in build/bench/tb/, and the testbench on the RTL through the sign-off command |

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
- runs/: run table and records, and the layouts of sign-off run 14: the base and the grade (runs/route.png, runs/fast.png), and revisions B and C (runs/revb.png, runs/revc.png and runs/revc-record.png) with the cells that the ECO added and the spares marked
