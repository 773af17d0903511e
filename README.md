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

**Status: not signed off.** The routed base passes 27 of the sign-off
command's checks, and its figures are recorded in runs/signoff.csv. Mutants
(83.3% caught, bar 85%) are open, so the verdict is SIGNOFF OPEN at best, and
the project's clock-slew check finds four clock pins over 80 ps.
`signoff/pending` lists every open item. The production-stepping ECO has not
been started.

## Targets

Figures come from sign-off run 1 on commit `9e5ad00` (runs/signoff-1.rst),
repeated by run 2 on `b4773d6`, unless stated otherwise. The project checks
on the final netlist (scan shift through all 16 chains, unknowns after reset,
SLVT share 5.6%, floorplan utilization 51.8%) were run on `b4773d6`. Timing, power and IR drop rest on the SRAM macros'
typical-only views and the specification's macro power, so they are
estimates.

| target | specification | measured |
|---|---|---|
| clk_core setup, func | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | +23.3 ps (TT +177.7, FF +235.6) |
| hold, func and shift | 5 ps uncertainty, FF and SS | +9.5 ps at FF, +23.0 ps at SS |
| shift mode | 10 ns | setup +264.2 ps at SS |
| throughput | at most 8,192 core cycles a slice | 7,723 cycles (bench, workload run) |
| clock insertion | at most 350 ps | 251.5 ps mean clk_core arrival at SS; 237 to 283 ps at the registers (project check, route-1) |
| clock skew | at most 80 ps | 44.4 ps |
| clock-net transition | 80 ps | 42.4 ps at registers (TT); 4 tree pins up to 88.8 ps at SS (project check, open) |
| data-net transition | 160 ps | no miss at any corner |
| SLVT share | at most 35% of cells | 5.6% (project check on the final netlist) |
| outline, utilization | 1.6:1, 52% at start | 268.3 x 167.7 um, 51.8% at the floorplan, 54.0% after routing |
| static IR drop | 3% per rail | 1.00% (6.3 mV) |
| DRC, LVS | clean | 0 router and DRC markers beyond the stock rules, LVS clean |
| coverage | 90% of lines and branches | 97.8% and 97.5% |
| size | about 50,000 cells | 60,568 cells after synthesis (64 lanes) |
| power | | 171.7 mW on the workload, 157.1 mW of it the macros |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the full RTL at 64 lanes, the reference model and
testbench, synthesis, floorplan, power grid, scan, clock tree, routing, GDS,
and in sign-off: timing in both modes at every corner, electrical, clocks,
crossings, equivalence, placement, routing, DRC, LVS, power, IR drop, coverage
and gate-level simulation.

Open: mutants (one more catch needed over all modules, and not yet part of
CI), four clock pins over the 80 ps clock-net transition, the
project clock check's shift-mode reading behind the clock gates, and the
production-stepping ECO. RTL freeze has not been declared.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: bench through the sign-off command, synthesis, layout through global placement with its checks, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/slx_top.v` |
| `make place` | floorplan, power grid, scan and placement to `build/flow/` |
| `make final` | clock tree, routing, fill and GDS to `build/flow/final.def` and `final.gds` |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks |
| `make checks` | the project's own checks: scan shift, unknowns after reset, clock tree, cell mix |
| `make bench` | the testbench on the RTL through the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, stream formats, registers, resets
- doc/design_review.rst: review findings and their fixes
- runs/: run table and records
