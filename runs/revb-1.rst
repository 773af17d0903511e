Revision B 1: the edge mode as a functional ECO on the production database
==========================================================================

Revision B adds the edge mode (register 0x12 bit 31) to the mapper. It was
taken as a scripted ECO on the routed database of the production-stepping
ECO, not as a new layout: ``make revb`` synthesizes the patched RTL with the
same script, works out the patch from the two netlists, places and routes it
with every start cell locked (``6_1_patch.odb``), and repairs it with only the
patch's own cells open (``6_1_fill.odb``). The layout below is that of
``make revb`` at commit f2d9d8f (DEF md5 34cb5132aaee3d2385424fe59457c2e5),
and sign-off run 9 (``signoff run signoff/slx_revb.toml --record``, at
d46a46f, recorded in 2e0e4ae) ran every check on it.

The patch
---------

``scripts/eco_patch.py`` simulates both netlists bit-parallel from the same
random register and port values and compares every register input, macro
input and output port. Where an input differs, the cone of the resynthesized
netlist is copied in, and every net of that cone that the routed netlist
already carries (same value, or its inverse behind one inverter) is taken
from there. Registers and ports are joined by name. Every endpoint judged
unchanged and every routed net taken is simulated again from four fresh
pattern sets, and each net taken is then proved equal by a miter in Yosys's
SAT solver. A net refused by either is copied instead, and the patch is made
again.

The first patches had no proof. One took two routed nets that agreed with the
new netlist on 2,048 patterns but not in general, and the workload on the
final netlist failed on the last line of a slice. The next, validated by
simulation alone, still took nets that differed only at exact constants such
as 127 x 65,536, and words wider than 128 bits had constant patterns. Sign-off's
equiv check named 51 registers (the odd banks' addresses, pixel 0's in_slice
and samples), and the edge runs failed on the final netlist. With the solver,
simulation refused 2 of the nets taken and the solver proved the 300 that
were left, and equiv, the equivalence checker, the workload and every edge
run on the final netlist passed.

The cone, by the endpoints it reaches and the cells it holds:

==========================================  ======  ==============================================
endpoint                                    bits    why it changed
==========================================  ======  ==============================================
u_map.group_delay[0] (window and weights)   98      clamped columns, rows and weights, saturated
                                                    window phase, in_slice forced in edge mode
u_map.map_bank_addr                         64      saturated first row and word
u_map.map_bank_en                           8       saturation, and reads for an all-clamped group
u_map.selected[n][0]                        16      pixel 0's fourth column bit
new registers                               8       u_cfg staged, next and active edge mode,
                                                    u_in.cfg_data[31], u_map.edge_mode, and
                                                    pixel 0's column bit in group_delay[0..2]
==========================================  ======  ==============================================

=====================  ======================================================================
cells                  by kind
=====================  ======================================================================
added by the patch     501: INVx1 75, NOR2x1 68, AO221x1 57, AO32x1 45, AND2x2 44, OA21x2 31,
                       AO21x1 30, AND3x1 25, OR2x2 23, OA211x2 11, AND4x1 10, AO332x1 10,
                       SDFHx1 8, 17 others
removed by the sweep   250: AO32x1 49, AND2x2 33, NOR2x1 33, INVx1 32, OR4x1 12, AO21x1 11,
                       AO332x1 8, XOR2x2 8, BUFx3 7, OA211x2 7, OR3x1 7, OA21x2 5, 23 others
added by the repair    46 buffers and cells, and 11 of the patch's cells resized
=====================  ======================================================================

The budget check counts 547 cells added, none of the start's resized and 250
removed, 797 changes or 1.11% of the start's 71,968 instances (limit 2%),
and every removed cell is on the patch's list. The hold buffers take 0.42% of
the cell area. The new registers are SDFHx1 scan flops, each on the leaf net
of a register with the same clock and after it in its chain (chains 8, 10 and
12 gained flops), and ``make check-revb`` shifts all 16 chains through
revision B's own chain list.

Timing by path class
--------------------

Setup at SS under the production ECO's constraints, by ``make path-classes``
on the production ECO before and on revision B after:

================================  ===========  ===========  ==============================================
class                             before (ps)  after (ps)   worst path after
================================  ===========  ===========  ==============================================
mapper bank requests              >150         +14.6        u_pose.map_sin[17] to u_map.map_bank_addr[9]
mapper window and weights         >150         +66.0        u_pose.map_sin[17] to u_map.group_delay[0][4]
mapper walk and output queue      +32.9        +6.3         u_map.group_delay[2][95] to u_map.selected[0][2][6]
lane adder trees                  +26.7        +26.7        unchanged
pose filter                       +26.7        +26.7        unchanged
input ports                       +64.7        +63.5        pose_ready to u_pose.pose_data[42]
every other class                 +30.0 or     the same     unchanged within 1 ps (tracker +60.7 to
                                  more                      +59.7)
================================  ===========  ===========  ==============================================

The mapper's pipeline class is now the closest. Pixel 0's sample select
reads a fourth column bit and chooses among ten samples where revision A chose
among eight. Every class still meets setup at SS.

The first RTL of revision B put the saturation in front of the row and word
arithmetic of the bank requests. Patched and routed without repair, that path
read -218.6 ps at SS, because synthesis chained a compare, a select, the
adders and the range tests. The RTL now works out each bank's row and word
from the unsaturated window as before and selects fixed rows and words for a
saturated window at the end, which read -26.4 ps before repair. With pixel 0's
fourth column bit and the proved patch it read -48.0 ps before repair, and the
repair brought every path over zero with 46 cells.

Before and after
----------------

==================================  =====================  =====================
figure                              production ECO         revision B
==================================  =====================  =====================
setup, func, SS                     +31.0 ps (run 6)       +19.4 ps (run 9)
hold, FF, 10 ps uncertainty         +7.0 ps (run 6)        +6.7 ps (run 9)
hold, SS                            +22.0 ps (run 6)       +22.0 ps (run 9)
worst data-net transition, SS       114.2 ps (run 6)       114.3 ps (run 9)
worst clock-tree pin, SS            60.6 ps                60.6 ps (project check)
clk_core skew, SS, all sinks        22.1 ps                21.8 ps (project check)
clk_core sinks                      13,652                 13,660
SLVT share                          4.7%                   4.7% (project check)
==================================  =====================  =====================

Sign-off run 9 ended ``SIGNOFF PASS slx_revb: 29 passed`` in 36 minutes, with
every check of revision B's bench (twelve runs), gate-level runs, coverage and
mutants on its patched copies:

::

    PASS  frozen       7 of 7 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  slack        36 of 36 items passed, 669 s
    PASS  bench        16 of 16 items passed, 1556 s
    PASS  gatesim      24 of 24 items passed, 1691 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS slx_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage on revision B is 98.5% of lines and 98.3% of branches. The mutant
draw caught 27 of 30 (one more proved equivalent) and 17 of 20 in control
logic, against bars of 26 and 14. Six mutants survive: the five of revision
A, and 26, which makes the bottom row of a point at row 127 the window's
second row. A point at row 127 has a vertical weight of 0 in both modes, so by
reasoning no pixel shows it. No proof was run. Power on the workload is
171.7 mW, static IR drop 1.00%, and the equivalence checker proved the final
netlist equal to revision B's RTL.

Flow and sign-off differ on the closest path. The path-class report, on the
flow's extraction with its own timer, gives the mapper's pipeline +6.3 ps,
and sign-off's worst setup at SS is +19.4 ps.

The picture (runs/revb.png) marks the added cells, which lie in the mapper's
region east of the die's middle, between the top and bottom rows of frame
buffer macros.

A fault found by the bench
--------------------------

The edge runs found a fault in the first RTL of revision B. The group details
of revision A carry pixel 0's window column in three bits, because pixel 0
always lay in the window's first word. A point clamped to column 0 of a window
that starts at word -1 lies at window column 8, which three bits turned into
column 0, in a word that is never read. Byte 0 of every line came out wrong at
an offset of -1.5 samples (edge_points, slice 5). The column now has a fourth
bit, carried as the first field of the group details so that every field of
revision A keeps its register names, and the ECO added three registers for it.

Not checked here
----------------

The figures rest on the SRAM macros' typical-only views, like every other
database. The patch's validation is simulation, and only the equivalence
checks prove the final netlist.
