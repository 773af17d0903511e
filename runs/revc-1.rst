Revision C 1: carried record flags as a metal-only ECO on revision B's spares
=============================================================================

Revision C makes pose record bits 49 and 50 carry the clamped and fit-error
flags of dropped records of the same plane (doc/interface.rst, Pose record).
It was taken as a metal-only change on revision B's routed database with its
spares: ``make revc`` synthesizes the patched RTL with the same script, works
out the patch from revision B's routed netlist and the new one, maps it onto
free spares, and reconnects and routes it in one stage (``6_1_fill.odb``). No
cell is added, removed, moved or resized. The layout below is that of ``make
revc`` at commit d0f45fc (DEF md5 276ff680ca37773bcad0199fe3a5f50d), on
revision B's DEF 93a08da7..., and sign-off run 11 ran every check on it.

The cone
--------

``scripts/eco_patch.py`` compared the 15,397 endpoints of both netlists and
found two changed, pose_data[49] and [50], and four new registers, the
carried flags. Its patch held 19 logic cells (6 AO21, 4 OAI21, 2 AO32, 2
OA211, 2 OR2, 2 INV, one AND3) and left four cells of revision B without load
(two AO32, an OR3 and a buffer).

``scripts/spare_map.py`` then maps that cone again onto the spare mix alone.
The cone is written as assignments, and synthesis maps it with the arrivals
of its 15 input nets on revision B (from 325 to 1,033 ps, the clamp and drop
signals latest) as input delays, and the endpoints' required time less 30 ps
as output delays. Each cell's area is weighed by how few of its kind are free
within 30 um, so the mapping uses what lies by the pose record. A SAT miter
in Yosys proved the mapped cone equal to the patch's. Gates then take the
nearest free spare of their kind, those on the latest paths first, and the
four registers the flops of record0, record1 and record2 on the pose filter's
gated clock.

A routed driver of x1 or x2, or a spare flop, whose patch loads lie far away
hands them to a spare buffer, a spare inverter pair, or an AND2 or OR2 with
joined inputs near the driver. Without these the worst data-net slew was
184.9 ps, over the 120 ps limit.

===========  ====  ======================================================
kind         used  use
===========  ====  ======================================================
SDFHx1       4     the four carried flags
AND2x2       5     4 logic, 1 with joined inputs as buffer
AOI22x1      4     logic
OAI22x1      4     logic
NAND2x1      4     logic
OR2x2        4     3 logic, 1 with joined inputs as buffer
NOR2x1       1     logic
INVx2        12    4 logic, 4 pairs as buffers
BUFx4f       3     buffers
all          41    of 314 spares, 273 left free
===========  ====  ======================================================

The used spares come from six groups: record0 11, record2 9, record1 8, pose
6, record3 5 and grid_ne 2. The farthest pin of a used spare lies 33.1 um
from it (record3's AND2, on a net to the pose filter). runs/revc.png marks
the used spares on the die and runs/revc-record.png the pose record's corner,
with the free spares in a second colour.

Wires and masks
---------------

The stage reconnects pins only. A net that only gained pins keeps its wire
and the router adds branches, and a net that lost a pin is routed anew. All
64 changed nets are kept to M2 to M5. The router moves other wires to make
way, so the 7,801 other nets with wire near the changed pins are made special
for the route, with their shapes as special wires, and put back afterwards.

``make check-revc`` compares the final DEF with revision B's:

- components (cells and fill), pins and supply nets: 191,722, 245 and 2, none
  changed
- nets: 64 of 77,179 with changed pins, 0 held nets with changed wiring
- shapes changed: M1 502, M2 1,382, M3 1,008, M4 614, M5 186, V1 251, V2
  301, V3 167, V4 112

So the masks that change are M1 to M5 and V1 to V4, and V5, M6, V6 and up are
held, which revision C's [frozen] table lists. Sign-off's frozen check keeps
base_layers, ports, pins, pin order, outline and the clock tree with no
exception.

Timing
------

Setup by path class at SS on the flow's extraction, revision B before and
revision C after (``make path-classes CLASSES_SDC=eco/slx_eco_func.sdc``):

========================================  ==========  ==========
class                                     revision B  revision C
========================================  ==========  ==========
input ports, all from pose_ready          +65.7 ps    +31.0 ps
pose filter                               +26.7 ps    +21.8 ps
spare flops (the carried flags)           --          +7.0 ps
mapper walk and output queue              +6.0 ps     +6.0 ps
mapper bank requests                      +14.6 ps    +14.6 ps
lane adder trees                          +26.6 ps    +26.6 ps
========================================  ==========  ==========

The closest new path runs from u_pose.plane through the clamp to the carried
clamped flag of plane 0. pose_ready's worst path now ends at a carried
fit-error flag. Other classes are unchanged.

Sign-off, revision B's run 10 before and revision C's run 11 after, both at
1.0 GHz with the production rules:

====================================  =================  =================
figure                                run 10 (B)         run 11 (C)
====================================  =================  =================
setup, func, SS                       +19.1 ps           +18.3 ps
setup, func, TT and FF                +174.6, +229.2 ps  +161.3, +221.6 ps
hold, FF and SS, 10 ps uncertainty    +6.7, +21.2 ps     +6.7, +21.1 ps
setup, shift, SS                      +275.1 ps          +232.7 ps
worst data-net transition, SS         114.3 ps           114.3 ps
cells added, removed, resized, moved  --                 0, 0, 0, 0
nets routed again (frozen figure)     --                 64
power on the workload                 171.7 mW           171.7 mW
static IR drop                        1.00%              1.00%
coverage, lines and branches          98.5%, 98.3%       98.6%, 98.4%
mutants, all and control              27/30, 17/20       27/30, 17/20
====================================  =================  =================

Run 11 ended SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels,
faults and record not applicable): frozen with base_layers and the held
masks, equiv against the resynthesized revision C RTL, rtl against revision
C's Verilog, the twelve bench runs and the 24 gate-level runs of revision C's
bench. The equivalence checker first found no relation between the
registers from any power-up state, since the four flags sit on spare flops
whose names it cannot pair with the RTL's, and from both resets it ended
INCONCLUSIVE after 2,351 s. ``make revc-equivalence`` now gives it a copy of
the final netlist in which those four spares (the flops of record0, the
first of record1 and the first of record2) bear their registers' names,
taken from the spare table that the mapping writes. A script checks that the copy differs from
the netlist in those four instance names alone. On the copy the checker
proved the netlist equal to revision C's RTL from any power-up state in 33 s
(commit 6e8ba40, working build), and with two of the names swapped it found
no relation and failed. The shift setup fell by 42 ps, because the
spare flops' outputs, which are also their chains' shift paths, now drive the
patch as well. The worst data-net transition is a pin of revision B's patch,
not of revision C.

Before the change
-----------------

The first mappings were made by ABC, which took no arrivals. They needed 29
to 38 gates, mostly NAND2, which the groups by the record did not hold, and
put the late clamp through five gates and two 30 um hops: -207.8 ps. Synthesis
with the arrivals and availability weights needed 24 gates and left the flags
+28.7 ps, and the spare buffers then cleared the slew limit. The trial on a
copy of revision B moved two groups there first (runs/spares-1.rst).

What was not checked
--------------------

The mapping's slew rules (a buffer where a weak driver's patch loads lie over
15 um away) are rules of thumb checked by the router's extraction and
sign-off, not derived. A gate that the change left without load keeps its
inputs and drives nothing.
