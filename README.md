# Sedge-SLX slice extractor

The slice extractor of a matrix-probe ultrasound SoC takes the live biplane
image from the beamformer, one 128 x 128 slice of 8-bit samples at a time,
tracks how the tissue in each plane has moved since the last slice of that
plane, and resamples each slice through a smoothed rigid pose (rotation and
x/y offset) so that the display shows the tissue held still. Eight 16 x 16
templates per plane are matched over a +-4 sample search on 64 lanes, refined
to 1/16 sample, fitted to a rotation and offset, filtered, and applied by a
bilinear mapper that makes four pixels a cycle. The block is hardened flat on
ASAP7 at 1.0 GHz, with about 61,000 standard cells and 20 SRAM macros.

![Placed layout](runs/place.png)

**Status: not signed off.** The design is placed on its floorplan. The clock
tree, routing, GDS and the full sign-off run are open.

## Targets

Figures come from the runs named in the last column, on commit `aeed939`
unless stated otherwise. Results marked "estimate" rest on the SRAM macros'
typical-only timing views.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at the slow corner | 1.0 ns, 30 ps setup uncertainty, 5% OCV | worst setup slack +36 ps after detailed placement, ideal clocks (estimate) | place-2 |
| clk_disp | 2.5 ns, asynchronous | worst setup slack +164 ps after detailed placement (estimate) | place-2 |
| throughput | at most 8,192 core cycles a slice | open (bench) | |
| SLVT share | at most 35% of cells | 6.8% after synthesis | synth, aeed939 |
| size | about 50,000 cells | 61,113 cells after synthesis (61,093 logic) | synth, aeed939 |
| starting utilization | 52% at 1.6:1 | 53.4% placed, die 267.8 x 167.4 um | place-2 |
| clock insertion, skew, slew | 350 ps, 80 ps, 80 ps | open (no clock tree yet) | |
| data-net transition | 160 ps | open | |
| static IR drop | 3% per rail | open | |
| DRC, LVS | clean | open | |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the full RTL at 64 lanes, synthesis, the floorplan
with its macro, pin and power-grid scripts, scan insertion, and placement with
setup met at the slow corner before the clock tree.

Open: the testbench against the RTL, mutants and coverage, the clock tree,
routing, GDS, the whole sign-off run, and the production-stepping ECO. Every
known miss stands in `signoff/pending`.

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
| `make bench` | the testbench on the RTL through the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, stream formats, registers, resets
- doc/design_review.rst: review findings and their fixes
- runs/: run table and records
