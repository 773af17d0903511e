# Sedge-SLX slice extractor

The slice extractor of a matrix-probe ultrasound SoC takes the live biplane
image from the beamformer, one 128 x 128 slice of 8-bit samples at a time,
tracks how the tissue in each plane has moved since the last slice of that
plane, and resamples each slice through a smoothed rigid pose (rotation and
x/y offset) so that the display shows the tissue held still. Eight 16 x 16
templates per plane are matched over a +-4 sample search on 64 lanes, refined
to 1/16 sample with each template's own imbalance against the slice it was
cut from taken out, fitted to a rotation and offset, filtered, and applied by
a bilinear mapper that makes four pixels a cycle. The block is hardened flat
on ASAP7 at 1.0 GHz, with about 62,100 standard cells and 20 SRAM macros,
and a speed grade of the same netlist and outline runs clk_core at 1.08 GHz
(924 ps). Production parts ship revision B, whose edge mode repeats the
slice's edge samples where the pose or grid takes a source point outside the
slice. It is taken as a functional ECO on the routed production database,
and it carries 23 groups of spare cells. Revision C, whose pose record keeps
the flags of dropped records of each plane, is a metal-only change on those
spares.

![Routed layout](runs/route.png)

**Current state.** The tracker keeps each template's own imbalance and takes
it out of the next slice's fraction, so a still scene stays still
(runs/still-1.rst). That is an RTL change of every revision, so all five
databases were laid out again from synthesis. The base, the ECO and the
grade, with the inputs of `3e39705`, have SIGNOFF PASS in sign-off run 12
(runs/signoff-12.rst). Revision B without its three grid groups of spares,
and revision C with its cone mapped by hand, with the inputs of `57e071c`,
have SIGNOFF PASS in sign-off run 13 (runs/signoff-13.rst). Only SIGNOFF
PASS from the `signoff` command counts as signed off. The grade is rated at
924 ps (1.08 GHz), where the workload meets 8,192 cycles a slice at every
clk_disp phase (run record Grade rating 1).

Release 1.3 is commit `61fc4c2` (runs/release-4.rst), and release 1.2 is
commit `2e0e4ae` (runs/release-3.rst). Their databases have the tracker
without the own imbalance, and are superseded. Release 1.0 is commit
`ac86340` (runs/release-1.rst), and release 1.1 is commit `15d3075`
(runs/release-2.rst). The ECO scripts of every database still run: the
production ECO, revision B's patch and revision C's metal-only change are
made again on the new layouts by `make eco`, `make revb` and `make revc`.
Revision C's cone was mapped by synthesis up to `19b067f` and is now mapped
by hand. The synthesis mapping stays in the tree, outside the build and CI,
and `make revc REVC_REMAP='$(SPARE_REMAP)'` runs it again (tools/README.rst).

| database | build | supports | views |
|---|---|---|---|
| base | `make final` | engineering samples, revision A, clk_core at 1.0 GHz | `build/views/base/` |
| production ECO | `make eco` | production stepping, revision A, clk_core at 1.0 GHz | `build/views/eco/` |
| speed grade | `make fast` | production stepping, revision A, clk_core at up to 1.08 GHz (924 ps) | `build/views/fast/` |
| revision B | `make revb` | production stepping, revision B (edge mode), with 23 spare cell groups, clk_core at 1.0 GHz | `build/views/revb/` |
| revision C | `make revc` | production stepping, revision C (carried record flags), metal-only on revision B: M1 to M5 and V1 to V4 change, clk_core at 1.0 GHz | `build/views/revc/` |

All five share the outline, the macros, the pin order and the supply straps,
and each has its own Liberty and SDC. Revision C's LEF is revision B's.

**Sources.** The RTL of revision A is rtl/, last changed at `d2b3427` for the
own imbalance. The locked bench and model in tb/ are not edited: make copies
them to build/bench/tb/ and applies verif/tb.patch, which carries the model's
own imbalance and the still_scene run, and design.json names the copies.
Revision B's RTL, model and bench changes are patches in eco/revb/ that `make
revb-sources` applies to copies in build/revb/ (eco/revb/design.json), the
bench and model after verif/tb.patch. Revision C's patches in eco/revc/ apply
after revision B's to copies in build/revc/ (eco/revc/design.json). The
speed grade's design description (fast/design.json) is a copy of design.json
with clk_core at the grade's period, so that its bench runs at that period,
and `make check-fast-design` holds the two in step.

## Targets

The figures of the base, the ECO and the grade come from sign-off run 12 on
the layouts of `3e39705` (runs/signoff-12.rst), and those of revisions B and
C from sign-off run 13 on the layouts of `57e071c` (runs/signoff-13.rst),
with the project checks of the same layouts. The grade's throughput comes
from the bench on the RTL at its period (run record Grade rating 1). The ECO, the grade and revisions B and C are timed
with the production rules: 10 ps of hold uncertainty and a 120 ps data-net
limit. Timing, power and IR drop rest on the SRAM macros' typical-only views
and the specification's macro power, so they are estimates.

| target | specification | base | production ECO | speed grade | revision B | revision C |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (run with `--record`, after a first run that failed the record check alone, on the old layout's figures) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (run 13) | SIGNOFF PASS (run 13) |
| clk_core | 1.0 ns; 0.909 ns asked for the grade | 1.0 ns | 1.0 ns | 0.924 ns (1.08 GHz); 1.1 GHz missed on throughput, listed in signoff/pending | 1.0 ns | 1.0 ns |
| clk_core setup, func | 30 ps uncertainty, 5% OCV, SS | +29.8 ps (TT +181.6, FF +231.1) | +29.8 ps (TT +181.7, FF +230.9) | +19.5 ps (TT +122.6, FF +173.1) | +29.8 ps (TT +182.3, FF +230.8) | +27.3 ps (TT +154.7, FF +216.7) |
| hold, func and shift | 5 ps uncertainty; 10 ps for the ECO, the grade and revisions B and C; FF and SS | +10.0 ps at FF, +24.5 ps at SS | +5.3 ps at FF, +20.1 ps at SS | +6.0 ps at FF, +19.5 ps at SS | +5.3 ps at FF, +19.4 ps at SS | +5.3 ps at FF, +19.4 ps at SS |
| shift mode | 10 ns | setup +285.2 ps at SS | setup +285.3 ps at SS | setup +311.7 ps at SS | setup +262.0 ps at SS | setup +250.9 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,763 cycles | 7,763 cycles | 8,179.7 to 8,180.4 cycles at 924 ps over every clk_disp phase, 8,180 in sign-off; 8,270.9 at 909 ps | 7,763 cycles | 7,763 cycles |
| clock insertion | at most 350 ps | 251.6 ps mean clk_core arrival at SS; 244.5 to 275.1 ps at all 12,652 sinks, the 20 SRAM clock pins included (project check) | the base's tree, frozen: the same figures | 292.7 ps mean at SS; 277.8 to 306.8 ps at all 12,652 sinks, SRAM clock pins latest 297.3 ps (project check) | 252.0 ps mean at SS; 244.8 to 275.1 ps at all 12,684 sinks, the spare flops included (project check) | revision B's tree, frozen: the same figures |
| clock skew | at most 80 ps | 27.4 ps; 30.6 ps between all clk_core sinks at SS (project check) | 27.4 ps; 30.5 ps (project check) | 25.2 ps; 29.0 ps at SS (project check) | 26.7 ps; 30.3 ps at SS (project check) | the same |
| clock-net transition | 80 ps | 39.5 ps at registers (TT); 62.4 ps worst tree pin at SS (project check) | the same | 43.6 ps (TT); 62.0 ps worst tree pin at SS (project check) | 49.8 ps (TT); 64.0 ps worst tree pin at SS (project check) | the same |
| data-net transition | 160 ps; 120 ps for the ECO, the grade and revisions B and C | worst 110.5 ps at SS | worst 110.5 ps at SS | worst 106.9 ps at SS | worst 111.8 ps at SS | worst 111.8 ps at SS |
| ECO size | at most 2% of instances added or resized (removed too, for revision B) | -- | 124 added and 56 resized, 0.24% of 74,515 (project check; 180 of at most 1,212 in the sign-off goal) | -- | 488 added and 255 removed by the patch, 301 spares and ties, 108 repair cells: 1,152 of at most 1,212, 60 in hand, at least 50 kept (project check and the sign-off goal) | 0 cells added, removed, resized or moved; 55 nets routed again on M2 to M5 (project check and sign-off frozen) |
| hold buffers | under 10% of cell area for an ECO | -- | 653 buffers (124 new), 52.6 um2, 0.48% of the cell area (project check) | -- | 684 buffers (31 new), 54.9 um2, 0.50% (project check) | none added |
| SLVT share | at most 35% of cells | 10.0% (project check) | 10.0% (project check) | 10.7% (project check) | 9.9% (project check) | 9.9% (the same cells) |
| outline, utilization | 1.6:1, 52% at start; die at most 45,000 um2 | 268.3 x 167.7 um (44,981 um2), 51.5% at the floorplan, 54.0% after routing | the same outline | the same outline, 51.6% at the floorplan | the same outline, 54.2% after the ECO | the same cells in the same places |
| pins and straps | the same for every database | doc/pin_order.rst | the same (pin order check) | the same (pin order check) | the same (pin order check) | the same (pin order check) |
| static IR drop | 3% per rail | 1.29% (8.1 mV) | 1.29% (8.1 mV) | 1.34% (8.5 mV) | 1.29% (8.1 mV) | 1.29% (8.1 mV) |
| DRC, LVS | clean | 0 markers beyond the stock rules, LVS clean | the same | the same | the same | the same |
| equivalence | netlist equal to the RTL | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv and rtl against revision B's RTL, and the equivalence checker, pass | equiv and rtl pass; the equivalence checker passes on a copy with the four carried-flag spares named as their registers |
| coverage | 90% of lines and branches | 97.9% and 97.7% | the same bench | the same bench | 98.6% and 98.4% (revision B's bench) | 98.6% and 98.4% (revision C's bench) |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | the same | 27 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 |
| size | 60,600 cells planned | 62,107 cells after synthesis | the same netlist, 180 cells changed | the same netlist, 84,378 cells after repair | 62,030 cells in revision B's synthesis; 75,281 placed | 62,171 cells in revision C's synthesis; revision B's 75,281 placed |
| power | | 184.2 mW on the workload, 164.3 mW of it the macros | 184.2 mW, 164.3 mW of it the macros | 190.6 mW at 924 ps, 168.8 mW of it the macros | 184.3 mW, 164.3 mW of it the macros | 184.3 mW, 164.3 mW of it the macros |

The planned size is above the specification's first estimate of about 50,000
cells, because the estimate came before synthesis and 64 lanes is the
smallest lane count that meets 8,192 cycles a slice. The own imbalance adds
about 1,500 cells to the 60,600 of the first full synthesis. The grade's
repair for the faster clock, the 120 ps limit and the 10 ps of hold
uncertainty adds about 22,000 buffers to the same netlist.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst, revision B's findings R14 to R17, revision C's R18 to
R22 and the own imbalance's R23 to R28 included), the full RTL at 64 lanes
with the own imbalance, the reference model and testbench with the
still-scene run (verif/tb.patch on the locked bench), synthesis, floorplan,
power grid, scan, the clock tree with its designed pin-channel structure,
routing, GDS, the layouts of the base, the ECO and the grade made again at
`3e39705` and of revisions B and C at `57e071c`, revision B as a scripted
ECO on the production database (runs/revb-1.rst) with 23 spare groups placed
by the data flow (runs/spares-1.rst) and 60 of its 1,212 changes in hand,
revision C's metal-only ECO with every cell, filler and held mask unchanged
and its cone mapped by hand onto 31 spares (runs/revc-1.rst,
runs/signoff-13.rst), the grade's rating at its own period (run record
Grade rating 1) and its slew repair aimed at its own 120 ps limit, the
project checks and the equivalence checker on all five, the pin order check
on all five, the hand-off views of all five and their read-back (`make
views`, `make check-views`), the pin order table (doc/pin_order.rst), the
integration notes (doc/integration.rst), `make -n signoff`, which prints
the whole plan of all five databases from an empty build folder and runs
nothing, the mutant proofs of survivors 9, 18, 19, 25 and 94 of the present
draw on the RTL with the held templates (run record Mutants 4), and CI with
the bench of all three revisions, coverage and mutants.

Open:

- `make signoff` as one target, and the release runs, on these layouts. The
  flows and checks of runs 12 and 13 ran in the working build folder, and
  each sign-off run was started by hand.
- 1.1 GHz for the speed grade. Timing closed at 909 ps on the earlier
  layout, but the workload takes 8,270.9 core cycles a slice there, because
  the mapper waits on the 400 MHz output port and the last re-cut follows it.
  The grade is rated at 924 ps instead. The miss stands in signoff/pending.
- Mutants 98 and 103 of the present draw change outputs of slx_map and stay
  survivors. They are listed misses of `make check-mutant-proofs`, which
  fails on them (run record Mutants 4).
- Design review R25 and R26. With +-2 levels of noise a flat region leaves
  the centre of its search, and a slow drift gathers error across its axis.
  Both lie in the matching, which the own imbalance leaves as it is.

Known weaknesses, seen and left as they are:

- The still texture of the bench stays within its limits, but not by much
  on every seed: seed 7 reaches 595 of the 655 allowed in Ptheta over 240
  slices, because the noise still leaves a random walk in `M`.
- The grade's rating leaves clk_disp 0.2% of tolerance (399.20 MHz at
  924 ps), which the top level must hold, spread-spectrum included.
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
- The spare groups follow the data flow, and no grid group is left, since
  the budget leaves none after the units' and the pose record's groups. Only
  revision C's change has been tried on them, and its cone is mapped by
  hand for revision B's present layout. A layout of revision B that renames
  the cone's nets makes the mapping's proof refuse the cone until it is
  mapped again.
- The east corners of the core hold little logic (doc/plan.rst, Floorplan
  and clocking), so they stay as room for later changes.
- The ECO's hold repair pads endpoints that meet hold by only a few ps, so
  it adds buffers where none is failing (124 on these layouts). The padding
  is kept, as margin for the top level's own hold figures.
- The timing models hold a fixed 5 ps margin on top of the derates, chosen
  from the measured differences rather than derived (doc/integration.rst,
  Timing models).
- The three SPEF files of each database are one extraction, because the
  platform's rules hold one set of resistance and capacitance.
- With test_mode held at 1, OpenROAD passes no edge through the three clock
  gates, so the project's own shift timing leaves the gated registers
  untimed (runs/shift-1.rst, on an earlier layout). Sign-off times them.
- The rtl check rests 805 of 39,890 compare points in the mapper on random
  cycles, and the DRC deck ran on 92 of the die's 459 windows.
- Mutant 18's proof assumes that a template's go or hold finds the re-cut
  idle. The RTL asserts this for a go and the bench runs with it, but the
  bound on a re-cut's length is not proved (doc/checks.rst, Mutant proofs).
  `make check-mutant-proofs` proves the cases of mutants 9, 18, 19, 25 and
  94 on the RTL with the held templates and fails on the listed misses 98
  and 103, and its bad-input case fails all four planted variants.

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
- runs/: run table and records, the base's and the grade's layouts of sign-off run 12 (runs/route.png, runs/fast.png), and revisions B and C of sign-off run 13 (runs/revb.png, runs/revc.png and runs/revc-record.png) with the cells that the ECO added and the spares marked
