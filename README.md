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

**Release 1.3 is commit `61fc4c2`** (runs/release-4.rst). It adds 26 groups
of spare cells to revision B, which supersedes release 1.2's revision B, and
revision C (variant `revc`), a metal-only change on those spares. `make
signoff SIGNOFF_FLAGS=--release` ran on a clean checkout of `6648683` with an
empty build folder. It rebuilt all five final DEFs byte for byte (base
47b233be..., ECO 303ea8c9..., grade bc701036..., revision B 93a08da7...,
revision C 276ff680...), and the release runs of the base, the ECO, revision B
and the grade passed, with every project check, the equivalence checker, the
pin order check and the views' read-back of all five. Revision C's release
run failed there, because `make revc` did not write revision C's bench
copies. `61fc4c2` fixes that, and revision C's part of `make signoff` then
passed on a clean checkout of it: SIGNOFF PASS with 30 checks, the project
checks, the equivalence checker, the pin order check and the views' read-back. The commits between the
two change no input of the other four databases. A single `make signoff`
at `61fc4c2` over all five was not run. The equivalence checker proved
revisions B and C equal to their RTL, revision C on a copy of its netlist in
which the four spare flops that hold its carried flags bear their registers'
names (tools/README.rst). Only SIGNOFF PASS from the `signoff` command
counts as signed off.

Release 1.2 is commit `2e0e4ae` (base, ECO, grade and revision B without
spares, runs/release-3.rst), and stays buildable there. Release 1.0 is
commit `ac86340` (base and ECO, runs/release-1.rst), and release 1.1 is
commit `15d3075` (with the first grade, runs/release-2.rst).

| database | build | supports | views |
|---|---|---|---|
| base | `make final` | engineering samples, revision A, clk_core at 1.0 GHz | `build/views/base/` |
| production ECO | `make eco` | production stepping, revision A, clk_core at 1.0 GHz | `build/views/eco/` |
| speed grade | `make fast` | production stepping, revision A, clk_core at up to 1.09 GHz (917 ps) | `build/views/fast/` |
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
released. The speed grade's design description (fast/design.json) is a copy
of design.json with clk_core at the grade's period, so that its bench runs
at that period.

## Targets

Base and ECO figures come from sign-off run 6 (`make signoff` on a clean
checkout of `ffb4382`), the speed grade's from sign-off run 8 (commit
`f2d9d8f`, runs/signoff-8.rst), revision B's with its spares from sign-off
run 10 (commit `8c6b15e`, runs/spares-1.rst) and revision C's from sign-off
run 11 (commit `d0f45fc`, runs/revc-1.rst). The release runs of release
1.3 (runs/release-4.rst, commits `6648683` and `61fc4c2`) repeated every
figure of all five within the record's 2%. The grade is rated at 917 ps.
Its throughput comes from the bench on the RTL at that period (run record
Grade rating 1), and its other figures from its layout at 915 ps. The
ECO, the grade and revisions B and C are timed with the production rules: 10
ps of hold uncertainty and a 120 ps data-net limit. Timing, power and IR drop
rest on the SRAM macros' typical-only views and the specification's macro
power, so they are estimates.

| target | specification | base | production ECO | speed grade | revision B | revision C |
|---|---|---|---|---|---| --- |
| clk_core | 1.0 ns; 0.909 ns asked for the grade | 1.0 ns | 1.0 ns | 0.917 ns (1.09 GHz), laid out so far at 0.915 ns; 1.1 GHz missed on throughput, listed in signoff/pending | 1.0 ns | 1.0 ns |
| clk_core setup, func | 30 ps uncertainty, 5% OCV, SS | +31.0 ps (TT +173.4, FF +228.1) | +31.0 ps (TT +173.4, FF +228.2) | +24.7 ps (TT +130.3, FF +177.8) | +19.1 ps (TT +174.6, FF +229.2) | +18.3 ps (TT +161.3, FF +221.6) |
| hold, func and shift | 5 ps uncertainty; 10 ps for the ECO, the grade and revision B; FF and SS | +9.7 ps at FF, +22.9 ps at SS | +7.0 ps at FF, +22.0 ps at SS | +5.3 ps at FF, +19.4 ps at SS | +6.7 ps at FF, +21.2 ps at SS | +6.7 ps at FF, +21.1 ps at SS |
| shift mode | 10 ns | setup +279.3 ps at SS | setup +279.3 ps at SS | setup +354.6 ps at SS | setup +275.1 ps at SS | setup +232.7 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,723 cycles | 7,723 cycles | 8,184.0 to 8,184.3 cycles at 917 ps over every clk_disp phase; 8,231.6 at 909 ps | 7,723 cycles | 7,723 cycles |
| clock insertion | at most 350 ps | 253.1 ps mean clk_core arrival at SS; 246 to 268 ps at all 13,652 sinks, the 20 SRAM clock pins included (project check) | the base's tree, frozen: the same figures | 274.6 ps mean at SS; 268.1 to 290.2 ps at all sinks, SRAM clock pins latest 284.6 ps (project check) | 253.3 ps mean at SS; 246.3 to 268.1 ps at all 13,687 sinks, the 28 spare flops included (project check) | revision B's tree, frozen: the same figures |
| clock skew | at most 80 ps | 22.9 ps; 22.1 ps between all clk_core sinks at SS (project check) | the same | 21.6 ps; 22.1 ps at SS (project check) | 22.3 ps; 21.8 ps at SS (project check) | the same |
| clock-net transition | 80 ps | 42.7 ps at registers (TT); 60.6 ps worst tree pin at SS (project check) | the same | 42.9 ps (TT) | 42.7 ps (TT); 60.6 ps worst tree pin at SS (project check) | the same |
| data-net transition | 160 ps; 120 ps for the ECO, the grade and revision B | worst 114.2 ps at SS | worst 114.2 ps at SS | worst 87.3 ps at SS | worst 114.3 ps at SS | worst 114.3 ps at SS |
| ECO size | at most 2% of instances added or resized (removed too, for revision B) | -- | 100 added and 5 resized, 0.15% of 71,868 (project check) | -- | 501 added and 250 removed by the patch, 340 spares and ties, 33 repair cells, 0 of the start's resized: 1,124 of at most 1,212, 88 in hand (project check and sign-off goal) | 0 cells added, removed, resized or moved; 41 of the 314 spares used, 64 nets routed again on M1 to M5 (project check and sign-off frozen) |
| hold buffers | under 10% of cell area for an ECO | 470 buffers | 570 buffers, 44.3 um2, 0.41% of the cell area (project check) | -- | 584 buffers (14 new), 45.3 um2, 0.41% (project check) | none added |
| SLVT share | at most 35% of cells | 4.8% (project check) | 4.7% (project check) | 6.7% (project check) | 4.7% (project check) | 4.7% (the same cells) |
| outline, utilization | 1.6:1, 52% at start; die at most 45,000 um2 | 268.3 x 167.7 um (44,981 um2), 51.8% at the floorplan, 53.9% after routing | the same outline | the same outline, 52.0% at the floorplan | the same outline, 54.0% after the ECO | the same cells in the same places |
| pins and straps | the same for every database | doc/pin_order.rst | the same (pin order check) | the same (pin order check) | the same (pin order check) | revision B's LEF, byte for byte (views check) |
| static IR drop | 3% per rail | 1.00% (6.3 mV) | 1.00% (6.3 mV) | 1.03% (6.5 mV) at 915 ps; 1.10% (6.9 mV) with the macros' power at 1.1 GHz (`make fast-ir-macros`, run 7) | 1.00% (6.3 mV) | 1.00% (6.3 mV) |
| DRC, LVS | clean | 0 markers beyond the stock rules, LVS clean | the same | the same | the same | the same |
| equivalence | netlist equal to the RTL | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv, rtl and the equivalence checker pass | equiv and rtl against revision B's RTL, and the equivalence checker, pass | equiv against revision C's resynthesized RTL and rtl against its Verilog pass; the equivalence checker passes on a copy with the four carried-flag spares named as their registers |
| coverage | 90% of lines and branches | 97.8% and 97.5% | the same bench | the same bench | 98.5% and 98.3% (revision B's bench, twelve runs) | 98.6% and 98.4% (revision C's bench, twelve runs) |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 | the same | the same | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| size | 60,600 cells planned | 60,568 cells after synthesis, 60,124 without buffers and ties | the same netlist, 105 cells changed | the same netlist, 82,896 cells after repair | 60,800 cells in revision B's synthesis; 72,572 placed | 60,464 cells in revision C's synthesis; revision B's 72,572 placed |
| power | | 171.6 mW on the workload, 157.1 mW of it the macros | 171.6 mW, 157.1 mW of it the macros | 177.7 mW at 915 ps, 161.2 mW of it the macros | 171.7 mW, 157.1 mW of it the macros | 171.7 mW, 157.1 mW of it the macros |

The planned size is above the specification's first estimate of about 50,000
cells, because the estimate came before synthesis and 64 lanes is the
smallest lane count that meets 8,192 cycles a slice. The first full synthesis
at 64 lanes gave the planned 60,600. The grade's repair for the faster clock,
the 10 ps of hold uncertainty and a data slew aim of 90 ps adds about 20,000
buffers to the same netlist (runs/fast-1.rst). That aim came from the base's
slew margins, which are percentages of the limit. The grade's flow now sets
its own margins, so that it aims at the base's 120 and 112 ps.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst, revision B's findings R14 to R17 and revision C's R18
to R22 included), the full RTL at 64 lanes and its freeze, the reference
model and testbench, synthesis, floorplan, power grid, scan, the clock tree
with its designed pin-channel structure, routing, GDS, every sign-off check
in both modes at every corner on the base, on the ECO, on the speed grade at
915 ps, on revision B with its spares and on revision C, the project checks
on all five, revision B as a scripted ECO on the production database
(runs/revb-1.rst) with 26 spare groups placed by the data flow, inserted
between its patch and its repair, and checked for their mix, spread and
keep-outs (runs/spares-1.rst), revision C's RTL, model and bench patches,
its trial on revision B before revision B was signed off again, and its
metal-only ECO with every cell, filler and held mask unchanged
(runs/revc-1.rst), the grade's clock skew traced and fixed in the flow
(runs/skew-1.rst), the hand-off views of all five with models of both modes
that are never optimistic and at most 20 ps pessimistic at any port, the
reset pins included, and revision C's abstract shown to be revision B's
(`make views`, `make check-views`), the pin order table (doc/pin_order.rst),
one shared include for the sign-off configurations
(signoff/slx_common.toml), the integration notes (doc/integration.rst),
`make -n signoff`, which prints the whole plan of all five databases from an
empty build folder and runs nothing, the release runs of all five databases
on clean checkouts (runs/release-4.rst), proofs for four of the six
surviving mutants (runs/mutants-1.rst to mutants-3.rst), and CI with the bench of all three revisions, coverage
and mutants.

Open:

- The speed grade's layout and sign-off at 917 ps, with its own slew
  margins. Those so far were made at 915 ps with the base's margins.
- 1.1 GHz for the speed grade. Timing closes at 909 ps, but the workload
  takes more than 8,192 core cycles a slice there, because the mapper waits
  on the 400 MHz output port. The grade is rated at 917 ps instead. Doubling
  the output FIFO would bring the workload to about 8,188 cycles at 909 ps,
  but it is an RTL change to every database and takes the starting
  utilization to about 53% (run records Fast 2 and Grade rating 1). The
  miss stands in
  signoff/pending.
- `make signoff` as one target at the release commit. At `6648683` it
  passed on every database but revision C, whose release run failed on the
  missing bench copies. After the fix only revision C's part was run again,
  at `61fc4c2`, because the whole target takes over four hours.
- Two mutants survive with reasons only: 97 (a word one cycle later while
  the queue is full, a timing the interface leaves free) and 101 (a bank read
  that no pixel uses; a proof must hold the slice buffers and the tracker).
  Mutants 18, 19, 26 and 94 are proved harmless by `make
  check-mutant-proofs`, which ran at `487f688` (runs/mutants-1.rst to
  mutants-3.rst).

Known weaknesses, seen and left as they are:

- Revision B's patch takes 300 nets of the production netlist in place of
  copies. Each was simulated from fresh patterns and proved equal by a SAT
  miter, and the final netlist is proved equal to revision B's RTL, but the
  endpoints that the script judged unchanged rest on simulation until that
  final proof (runs/revb-1.rst).
- Revision B's closest setup path is in the mapper's pipeline, where pixel 0
  now selects among ten samples: +19.1 ps at SS in sign-off (run 10), +6.0
  ps on the flow's own extraction.
- Revision C's carried flags close at +7.0 ps on the flow's extraction, the
  tightest class there, and its shift setup fell by 42 ps to +232.7 ps,
  because the spare flops' outputs now drive the patch as well as their
  chains. The mapping's rules for spare buffers (a weak driver whose patch
  loads lie over 15 um away) are rules of thumb that extraction and sign-off
  then judged, not derived (runs/revc-1.rst).
- The equivalence checker cannot pair revision C's four carried-flag
  registers with the spare flops that hold them, and found no relation
  under their own names. `make revc-equivalence` therefore proves a copy of
  the final netlist in which those four spares bear their registers' names,
  from the spare table of the mapping. A script checks that the copy differs
  from the netlist in those four instance names alone, and fails on four
  planted bad tables (`make eq-rename-case`). With two names swapped the
  check fails, so a wrong pairing is not passed, but the pairing itself
  comes from the mapping and not from the checker.
- The spare groups follow the data flow and a coarse grid, and only revision
  C's change has been tried on them; a change in the lanes, say, finds one
  group a quarter.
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
- Five mutants survive in revision A's draw and six in those of revisions B
  and C, the same six. Four are proved on revision B's RTL to change nothing
  (`make check-mutant-proofs`): 19 and 94 in the tracker, 18 (the tracker's
  clock gate held open; every register behind the gate holds while it would
  be closed, 896 s of z3, assuming the specified reset of at least 64 ns) and
  26 (pixel 3's bottom row at row 127, which has no weight there). The units
  of 18, 19 and 94 are the same files in every revision, and mutant 26's
  mapper is the same in revisions B and C; the proofs ran on revision B's
  copies only. Mutant 26's case writes the mutated row out by hand from the
  draw, and the step from its samples to the blend rests on the RTL's
  structure (run record Mutants 3). For 97 and 101 only reasoning says that
  no port shows them, and 97 changes the cycle of a queue word, which the
  interface leaves free (run record Mutants 1).
- The rtl check rests 776 of 42,890 compare points in the mapper on random
  cycles, and the DRC deck ran on 92 of the die's 459 windows.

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
- runs/: run table and records, runs/revb.png, revision B's layout with the cells that the ECO added and the spare groups marked, and runs/revc.png and runs/revc-record.png, revision C's with the spares it uses marked
