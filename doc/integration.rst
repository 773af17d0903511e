Sedge-SLX slice extractor: integration notes
============================================

The slice extractor is the block slx_top, hardened flat on ASAP7 with a
die of 268.272 x 167.670 um. It takes slices from the beamformer's image
assembler on an AXI4-Stream slave at the west edge, sends the corrected slices
to the display compositor on an AXI4-Stream master at the east edge, and
gives the system controller one pose record per slice, also at the east edge.
It runs on two asynchronous clocks, clk_core at 1.0 GHz and clk_disp at
400 MHz, and holds 20 SRAM macros. What the ports do is given in the
Interface specification. These notes cover what the top level has to provide
and respect around the block.

Five databases are handed over. The base is the one that engineering
samples tape out on, and the production-stepping ECO is a script on the
routed base that signs off against tighter hold and slew rules (see `Base and
ECO databases`_). The speed grade (fast) is a layout of its own from the
base's netlist, on the same outline, macros, pins and supply straps, for the
product bin that runs clk_core faster. It runs clk_core at 917 ps
(1.09 GHz) under the production rules (see `Speed grade`_). Revision B, which
production parts ship, is a functional ECO on the production database, and
revision C a metal-only change on revision B's spares (see `Revision B`_ and
`Revision C`_). Unless a figure is marked
otherwise, it was measured on the base, and the table in `Runs behind the
figures`_ says which run made it.

Hand-off views
--------------

``make views`` builds the views of every variant, into ``build/views/base/``,
``build/views/eco/`` and ``build/views/fast/``, and ``make views-base`` (or
``views-eco``, ``views-fast``) builds those of one:

=========  =============================================================
view       contents
=========  =============================================================
GDS        the merged layout
LEF        the abstract, with pins and obstructions
Liberty    timing models of func and shift at the SS, TT and FF corners
           (``slx_top_func_ss.lib`` and so on)
netlist    the final Verilog netlist
SPEF       extracted parasitics, one file per corner
SDC        stand-alone constraints of func and shift at each corner
           (``slx_func_ss.sdc`` and so on)
=========  =============================================================

Each variant's SDC and models come from its own mode constraints, which the
make variables ``VIEWS_SDC_VARIANT_MODE`` name:

=======  ===========================  =============================
variant  func                         shift
=======  ===========================  =============================
base     constraints/slx_func.sdc     constraints/slx_shift.sdc
eco      eco/slx_eco_func.sdc         eco/slx_eco_shift.sdc
fast     fast/slx_fast_func.sdc       fast/slx_fast_shift.sdc
revb     eco/slx_eco_func.sdc         eco/slx_eco_shift.sdc
revc     eco/slx_eco_func.sdc         eco/slx_eco_shift.sdc
=======  ===========================  =============================

The ECO's and the grade's files source the base's. The stand-alone SDC has
those files copied in, and the port budgets, which the project's constraints
count from the mean clock arrival through the sign-off helper, written as
plain numbers for the corner. It reads in any timer without a file of ours.

The pin order for the top level is the table "Pin order of slx_top" in
``doc/pin_order.rst``. It is generated from the routed DEF by ``make
pin-order``, and ``make check-pin-order`` fails when the committed table no
longer matches the DEF. Every database must share that table, so ``make
signoff`` runs the check on the final DEF of each of the five. The tools
behind synthesis, the router and the simulator are listed in
tools/README.rst.

Pins
----

Every signal pin sits on the west or the east edge, on M4, one track wide
(0.024 um) and 0.192 um long. The west edge carries the test inputs, clk_core
with rst_core_n, and the input stream (90 pins). The east edge carries the
pose record, clk_disp with rst_disp_n, the output stream and the scan outputs
(153 pins). The north and south edges carry no pins. Within an edge the pins
are spread evenly between the macros near that edge, and the top level must
bring its wires in on M4 from outside the die at the pitch that the pin order
table gives.

Clocks
------

=========  ===========  =========  ===============
clock      frequency    pin edge   shift mode
=========  ===========  =========  ===============
clk_core   1.0 GHz      west       100 MHz (10 ns)
clk_disp   400 MHz      east       100 MHz (10 ns)
=========  ===========  =========  ===============

The two clocks are asynchronous to each other in functional operation, and
the block crosses between them itself. In shift mode both run at 10 ns and in
phase, as the shift constraints assume. Each has its own tree from its pin,
and every macro hangs on the register tree of clk_core.

The beamformer and the system controller share the source of clk_core, and
the compositor shares that of clk_disp. Each of them meets the block at a
synchronous port, so its port registers must be balanced to the block's clock
arrival. The figure to balance to is the mean arrival of the clock edge at the
block's registers, counted from the block's clock pin. Treat each clock pin of
the block as a tree sink with that insertion delay, at each corner:

=========  ======  =================  ==================  =======
clock      corner  mean arrival (ps)  port-register skew  run
                                      (ps)
=========  ======  =================  ==================  =======
clk_core   SS      281.9              8.1                 run 14
clk_core   TT      206.9              5.8                 run 14
clk_core   FF      164.9              5.2                 run 14
clk_disp   SS      84.1               1.0                 run 14
clk_disp   TT      61.9               0.8                 run 14
clk_disp   FF      50.2               0.9                 run 14
=========  ======  =================  ==================  =======

The port-register skew is the largest distance of a register at a
synchronous port from that mean. The block's sign-off already counts it, so
the top level need not. The arrivals in shift mode are the same. The spread
over all clk_core registers is wider, but only the port registers matter for
the budgets below:

=============================================  ==================================  =======
figure                                         value                               run
=============================================  ==================================  =======
clk_core insertion at every sink, SS           267.0 to 298.6 ps, the 20 SRAM      run 14
                                               clock pins included (latest
                                               292.8 ps)
clk_core skew, SS                              27.6 ps by sign-off, 31.6 ps by     run 14
                                               the project's clock check
=============================================  ==================================  =======

Port budgets
~~~~~~~~~~~~

The budgets of the synchronous ports count from the mean clock arrival in the
table above, so the insertion delay of the block's tree cancels. An input
budget is the time that the outside may take, after the clock edge at the
mean arrival, for its clock-to-output delay and the wire to our pin. An
output budget is the time that the outside needs before the next edge for the
wire from our pin and its own setup. The block times the rest of the period.
Every minimum is 0, so an input must not change before the edge at the mean
arrival, and an output changes no earlier than that edge.

==============================================  =========  ===  =============  ============
ports                                           clock      dir  func           shift
==============================================  =========  ===  =============  ============
s_axis_tdata, s_axis_tuser, s_axis_tlast,       clk_core   in   400 ps         500 ps
s_axis_tvalid
s_axis_tready                                   clk_core   out  400 ps         500 ps
pose_ready                                      clk_core   in   550 ps         500 ps
pose_data, pose_valid                           clk_core   out  550 ps         500 ps
m_axis_tready                                   clk_disp   in   1,100 ps       500 ps
m_axis_tdata, m_axis_tuser, m_axis_tlast,       clk_disp   out  1,100 ps       500 ps
m_axis_tvalid
scan_in[14:0]                                   clk_core   in   not timed      2,000 ps
scan_out[14:0]                                  clk_core   out  not timed      2,000 ps
scan_in[15]                                     clk_disp   in   not timed      2,000 ps
scan_out[15]                                    clk_disp   out  not timed      2,000 ps
test_mode, scan_en                              --         in   held at 0      held at 1
rst_core_n, rst_disp_n                          --         in   asynchronous   asynchronous
==============================================  =========  ===  =============  ============

For example, at SS the beamformer's port register must see the clk_core edge
281.9 ps after our clock pin does. From that edge it has 400 ps to launch a
beat and carry it to our west pins, and our port register takes the beat at
the next edge. A beamformer register that sees the edge d ps late has
400 - d ps left, and one that sees it d ps early needs at least d ps of
clock-to-output delay and wire, so that the input does not change before the
edge. For an output the budget lies at the end of the period. The block
delivers pose_data to its pin within the first 450 ps of the period (less the
30 ps setup uncertainty), and the controller, which sits across the die, has
the other 550 ps for the wire and its setup. The output stream leaves the
compositor 1.1 ns of the 2.5 ns clk_disp period in the same way.

The budgets hold for the neighbouring blocks that the constraints assume: every
input is driven as by a BUFx4_ASAP7_75t_R, and every output drives 10 fF,
which stands for a port buffer's input and about 50 um of wire. A weaker
driver or a longer wire between the blocks takes time out of the outside's
share. In shift mode the functional ports get a nominal 500 ps, and the tester
has 2 ns at each end of a scan chain.

Resets
------

====================  =========  ===========================  ========================
pin                   domain     kind                         minimum length
====================  =========  ===========================  ========================
rst_core_n            clk_core   active low, asynchronous     64 ns (64 core cycles)
rst_disp_n            clk_disp   active low, asynchronous     64 ns (25 display cycles)
====================  =========  ===========================  ========================

Both clocks must run for the whole of a reset, whichever reset it is. In
functional operation each pin enters its domain through a synchronizer of its
own for both assertion and release, so the pins need no timing relation to
either clock, and the two resets can be asserted and released alone, together
or in either order. A pulse shorter than 64 ns is outside the specification.
Inside the block the wire from each pin to its synchronizers is bounded at
1 ns.

The handshake outputs (s_axis_tready, pose_valid and m_axis_tvalid) stay low
while their domain is in reset, so no transfer completes into logic that is
being cleared. After rst_core_n rises, the first beat that the beamformer
sends must be the first beat of a slice or of a configuration packet. The
Interface specification, section Resets, gives the behaviour cycle by cycle.
In shift mode (test_mode high) each synchronized reset asserts with its pin
and is released at the second rising edge of its clock after the pin rises.
The handshake outputs have no function in shift mode. The project's scan
check shifts with both reset pins held high.

Test mode and scan chains
-------------------------

==============  ===  ===========================================================
pin             dir  use
==============  ===  ===========================================================
test_mode       in   1 in test: opens every clock gate and asserts the resets
                     directly
scan_en         in   1 while shifting
scan_in[15:0]   in   chain inputs, west edge
scan_out[15:0]  out  chain outputs, east edge
==============  ===  ===========================================================

In functional operation test_mode and scan_en must be 0. To shift, both are
set to 1 and both clocks run in phase at 10 ns. Chains 0 to 14 shift on
clk_core and chain 15 on clk_disp, so the tester must clock both pins. The
scan flop of the kit has only an inverted output, so every stage inverts, and a
chain of odd length returns its pattern inverted. A chain that starts with
falling-edge flops (the macro input registers) shifts in one cycle less than
its length. The block's constraints time two modes, func and shift, and no
capture mode, so a capture at speed is not covered by the hand-off SDC.

==========  ========  =====  ============  ===============  =======
chains      clock     flops  shift cycles  pattern returns  run
==========  ========  =====  ============  ===============  =======
0, 1, 13    clk_core  866    865           as sent          run 14
2 to 12     clk_core  866    866           as sent          run 14
14          clk_core  859    858           inverted         run 14
15          clk_disp  105    105           inverted         run 14
==========  ========  =====  ============  ===============  =======

The lengths are those of the chain list that placement wrote for the layout of
run 14, and the project's scan check passed every chain in that run.

Supply and power grid
---------------------

The supply pins are VDD and VSS, 25 straps of each on M7, which run from
south to north over the core at a pitch of 10.8 um. Each VDD strap lies
0.672 um east of a VSS strap, and the pin order table gives every strap's
rectangle. The top level's grid connects to them from M8 through V7 vias.
The block's own grid is laid out by flow/pdn.tcl:

=====  =======================================  ==========  ============  ==========
layer  use                                      width (um)  VDD to VSS    pitch (um)
                                                            spacing (um)
=====  =======================================  ==========  ============  ==========
M1     rails along the cell rows                0.018       --            row pitch
M2     rails along the cell rows                0.018       --            row pitch
M5     straps over the core, every macro and    0.120       0.072         5.4
       every pin channel
M6     straps over the core                     0.288       0.096         5.4
M7     straps over the core, the supply pins    0.544       0.128         10.8
=====  =======================================  ==========  ============  ==========

The M5 straps are offset so that each pin channel between two macros holds
one strap of each net, because the macros cut those rows off from the rails on
both sides. The macros take their supply from their M4 pins through the M5
straps that cross them.

The specification allows a static drop of 3% per rail, and the drops of the
block and of the top level add. The block uses under half of it:

======================================  ==============================  =======
figure                                  value                           run
======================================  ==============================  =======
static IR drop in the block, SS         1.00% (6.31 mV)                 run 14
left for the top level's grid           2.00% (12.6 mV at 0.63 V)       run 14
block power on the workload             171.7 mW, 157.1 mW of it in     run 14
                                        the macros
======================================  ==============================  =======

So the top level must keep the drop from its supply to the block's M7 straps
under 2.0% of the supply. The drop and the power rest on the specification's
macro power (6 mW for each 256x64 and 3 mW for each 128x64 macro) and on the
macros' typical-only views, so they are estimates.

Keep-outs and layers
--------------------

The block routes its signals on M2 to M7, and its grid takes M1, M2 and M5 to
M7. M8 and M9 carry nothing of the block, so they are free for the top level
over the whole die.

=========  ===================================================  =======
layers     over the block                                       run
=========  ===================================================  =======
M1 to M7   taken by the block's cells, wires and grid, closed   --
           to the top level
M8, M9     free for the top level's wires and grid, with no     run 14
           wire of the block above M7
=========  ===================================================  =======

Inside the die every macro has a 2 um keep-out, and the core is inset 1.08 um
from each die edge, so no cell of the block lies in that margin. Nothing of the
top level may be placed or routed inside the die below M8. Outside the die the
block sets no keep-out beyond the design rules against its edge shapes: the
signal pins reach the west and east edges on M4, and the M7 straps end
1.071 um inside the north and south edges.

Timing models
-------------

The Liberty models are written from the routed and extracted block, one for
each mode and corner, under the variant's stand-alone constraints without
their driving cells. Every arc holds the on-chip variation of the mode's
constraints (5% early and late on cells and nets, 10% on the macros):

===============  =============================================================
arcs             how they hold the derates
===============  =============================================================
setup, hold      the writer times them with the derates, the macros' included
clock-to-output  each arc comes as a late copy and an early copy (the timing
                 group with an ``sdf_cond``), which the writer leaves nominal,
                 so the late copy is scaled by 1.05 and the early one by 0.95
clock tree       the max path is scaled by 1.05 and the min path by 0.95
===============  =============================================================

No port path passes through a macro, and the model script stops if one
does, because such an arc would need the macros' 10%. On top of the derates,
every setup and hold arc is made 5 ps longer, every late delay 5 ps longer
and every early delay 5 ps shorter (``VIEWS_MARGIN_PS``). A Liberty pin has
a lumped capacitance where the block has an RC net, and the top interpolates
between the tables' index points, so without the margin the models came out
up to 3.3 ps optimistic for hold at the stream inputs and 0.1 ps for setup
at pose_data (views 2). The clock tree arcs get no margin, because the top
balances its tree to them.

Because the arcs carry the derates, the top level must not derate the
block's instance again. Its cell derate is set to 1.0 on the instance, for
example::

    set_timing_derate -early -cell_delay 1.0 [get_cells u_slx]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_slx]

A top that leaves the instance under its own 5% only times the block more
pessimistically.

The reset pins are bounded inside the block by a maximum delay of one core
period that ignores the clock latency. The writer keeps that bound as a
setup arc to each clock and takes the capturing register's clock latency
off it, which made the release models 42 to 67 ps optimistic there. The
model script therefore writes these arcs from the block's own timing. For
each clock, the arc is the longest path from the pin to a register of that
clock plus the register's setup time, with no clock latency, as the block's
bound counts it. The arc keeps the writer's slope along the pin's slew, does
not change with the clock's slew, and holds the 5 ps margin like every
other check. At SS on the base, for example, rst_core_n needs 208.8 ps to
clk_core in func, where it reaches only its synchronizers, and 713.3 ps in
shift, where it also reaches the registers through the synchronizers'
bypass (views 3).

The top should bound the reset pins as the block does, with its own maximum
delay of 1 ns that ignores the clock latency. Timed against the clock
instead, the arcs are pessimistic by the block's clock latency at those
registers (about 210 to 250 ps at SS in views 3), because they already hold
the whole path.

The shift models let the top level time scan without the flat netlist. Like
the shift constraints, they hold test_mode and scan_en at 1, and they carry
the scan_in setup and hold arcs, the scan_out clock-to-output arcs and the
functional ports under the shift budgets. test_mode and scan_en have no arcs
in either mode, because the block's constraints hold them constant, so the
top must hold them with the same case analysis.

The read-back times each model against the block's netlist and SPEF under
the same stand-alone constraints. It passed on all five databases in run 14.
Model slack minus block slack, over every timed port and the three corners,
in ps:

=======  =====  =============  =============  =======
variant  mode   setup          hold           run
=======  =====  =============  =============  =======
base     func   to -3.2        to -3.1        run 14
base     shift  to -1.3        to -3.1        run 14
eco      func   to -3.2        to -3.1        run 14
eco      shift  to -1.3        to -3.1        run 14
fast     func   to -3.0        to -3.0        run 14
fast     shift  to -2.8        to -3.0        run 14
revb     func   to -3.2        to -3.1        run 14
revb     shift  to -1.3        to -3.1        run 14
revc     func   to -3.2        to -3.1        run 14
revc     shift  to -1.3        to -3.1        run 14
=======  =====  =============  =============  =======

The check prints the end of each range nearest zero, and the table gives
only that end. No model slack is larger than the block's, so the models are
pessimistic at every port, in both checks, at every corner. The read-back fails a
model that is more than 20 ps pessimistic at any port, the reset pins
included.

The platform's extraction rules hold one set of resistance and capacitance,
so the three SPEF files are the same extraction, and the corners differ only
in the cells' Liberty.

SRAM timing on typical-only views
---------------------------------

The 16 slice-buffer macros (fakeram_256x64) and the four template macros
(fakeram7_128x64) have a typical timing view only. That view is loaded at
every corner, and the constraints derate it by 10% each way instead of the 5%
used for the rest of the design. Every figure that rests on these views is an
estimate: the setup and hold slack of paths into and out of the macros, the
macros' part of the power, and the IR drop. This holds for the Liberty views of
the block at all three corners.

No port path passes through a macro. The stream inputs go straight into
registers beside the west pins, the ready inputs reach their registers through
logic of their own, and every output is driven by a register beside its pin
(the three handshake outputs through an AND with a reset register). The port
timing therefore rests on the macros only through the load that their clock
pins put on the clk_core tree. When corner views of the macros arrive, the
block must be timed again and its views rebuilt.

Base and ECO databases
----------------------

Silicon correlation on the previous product raised the hold uncertainty and
cut the data-net transition limit, so the production stepping signs off under
tighter rules than the engineering samples:

==============================  ============================  ===================================
item                            base                          production ECO
==============================  ============================  ===================================
use                             engineering samples           production stepping
hold uncertainty                5 ps                          10 ps at both corners
data-net transition limit       160 ps                        120 ps
setup uncertainty, clock-net    as in the specification       the same
limit, port budgets, IR drop
RTL, macros, flops, clock tree  the signed-off design         frozen, taken from the base
changed instances               --                            at most 2% added or resized,
                                                              existing cells move only to legalize
hold buffers                    --                            under 10% of the cell area
SLVT share                      at most 35% of cells          at most 35% of cells
views                           build/views/base/             build/views/eco/
==============================  ============================  ===================================

Because the clock tree, the flops and the macros are frozen, the ECO keeps the
base's clock structure, and the clock arrivals, skews and port-register skews
above hold for both databases to within 0.1 ps. The ECO changed 144 of the
base's 75,938 instances in run 14: 120 hold buffers were added and 24 cells
resized, in the rows where they stood, and 284 nets were routed again. No
port, pin, macro, flop or clock cell moved, so the LEF, the pin order and the
clock figures are the same for both.

======================================  =======================  =======================  =======
figure                                  base                     production ECO           run
======================================  =======================  =======================  =======
setup, func, SS                         +26.2 ps                 +26.2 ps                 run 14
hold, FF, 10 ps uncertainty             --                       +6.5 ps                  run 14
hold, SS, 10 ps uncertainty             --                       +19.1 ps                 run 14
worst data-net transition, SS           118.3 ps                 118.3 ps (limit 120 ps)  run 14
cells added or resized                  --                       144, 0.19% (limit 2%)    run 14
hold buffers' share of the cell area    --                       0.56% (limit 10%)        run 14
SLVT share                              5.2%                     5.2% (limit 35%)         run 14
======================================  =======================  =======================  =======

Before the ECO, the ECO script's own timer found +2.2 ps of hold at FF and
+6.3 ps at SS on the base of run 14 under the ECO's constraints. Under its
own 5 ps the base has +10.0 ps at FF. The top level must time the production
stepping with the ECO's views and SDC, not the base's.

Speed grade
-----------

The speed grade is a third database of the same RTL and netlist, for the
product bin that runs clk_core faster. It keeps the die, the macro places,
the pin positions and the supply straps of the base, so its LEF and pin order
are those of the base and the top level can take it in place of the
production ECO's database without a change outside the block. Its cells,
repair buffers and clock tree are its own, because its flow repairs to its
own period:

==============================  ======================  ======================  ======================
item                            base                    production ECO          speed grade
==============================  ======================  ======================  ======================
clk_core                        1.0 GHz (1,000 ps)      1.0 GHz (1,000 ps)      1.09 GHz (917 ps)
clk_disp, shift                 400 MHz, 10 ns          the same                the same
hold uncertainty                5 ps                    10 ps                   10 ps
data-net transition limit       160 ps                  120 ps                  120 ps
port budgets                    as in `Port budgets`_   the same                the same absolute
                                                                                figures
LEF, pin order, straps          doc/pin_order.rst       the same                the same
Liberty, SDC, SPEF, netlist,    build/views/base/       build/views/eco/        build/views/fast/
GDS
==============================  ======================  ======================  ======================

The top level must take the grade's Liberty and SDC with its database,
because the arcs and the clock arrivals differ from the base's. The figures
to balance the top's tree to, and the grade's own results, are at SS unless
stated:

======================================  =====================  ========
figure                                  speed grade            run
======================================  =====================  ========
mean clk_core arrival, SS, TT, FF       288.5, 214.4, 172.9    run 14
                                        ps
mean clk_disp arrival, SS, TT, FF       83.5, 60.8, 48.8 ps    run 14
clk_core insertion at every sink        277.8 to 304.2 ps,     run 14
                                        skew 26.4 ps (project
                                        check)
setup, func                             +15.4 ps               run 14
hold, FF and SS, 10 ps uncertainty      +6.5 ps, +20.0 ps      run 14
setup, shift                            +257.2 ps              run 14
workload, core cycles a slice, 917 ps   8,184 (limit 8,192)    run 14
power on the workload                   177.4 mW               run 14
static IR drop                          1.03%                  run 14
static IR drop, macros at 1.1 GHz       1.10%, on the layout   run 7
                                        at 915 ps
SLVT share                              9.8% (limit 35%)       run 14
======================================  =====================  ========

The grade's period is set by the workload, not by timing. The mapper makes
pixels faster than the 400 MHz output port takes them, so it waits on the
port for a fixed time, and the next slice is tracked only when it ends. In
core cycles that wait grows with the clock. The grade was asked for at
1.1 GHz (909 ps). Its layout at that period passed every timing check (run
record Fast 1), but the workload takes 8,231.6 core cycles a slice there,
over the 8,192 of the specification. A deeper output FIFO would come close
to 1.1 GHz, at the cost of an RTL change in every database and about a
point of starting utilization.

The grade is rated at the shortest period in whole picoseconds at which the
workload meets 8,192 cycles at every clk_disp phase even with clk_disp 0.1%
slow, which leaves the compositor's clock room for its oscillator. The
testbench sets clk_disp in whole picoseconds, so 0.1% slow is tried as
2,503 ps. Core cycles a slice at the worst phase (run record Grade rating 1):

=========  ====================  ====================
clk_core   clk_disp 2,500 ps     clk_disp 2,503 ps
=========  ====================  ====================
916 ps     8,190.6               8,195.7 (over)
917 ps     8,184.3               8,190.1
=========  ====================  ====================

At 917 ps the workload meets 8,192 with clk_disp down to 399.36 MHz
(2,504 ps, 8,192.0 at the worst phase), and takes 8,195.3 cycles at
399.20 MHz (2,505 ps). The top level must therefore keep clk_disp at
399.36 MHz or faster, 0.16% below 400 MHz, with any spread-spectrum
modulation included, for the grade to hold the specification's throughput.
The held templates give the same figures at 917 ps with clk_disp at 2,500
and 2,503 ps and at 916 ps with 2,503 ps (run record Hold 1).

Revision B
----------

Production parts ship revision B, which adds the edge mode: bit 31 of the
output-grid register (0x12), reset value 0. With the bit at 0 the block
behaves as revision A. With it at 1, a source point outside the slice is
clamped to the slice's edge before the pixel is formed, so rotated or shifted
slices have no dark wedges at their edges (doc/interface.rst, Configuration).
Software that leaves the bit at 0 sees no difference, and revision A ignores
the bit.

Revision B is a fourth database, made by a functional ECO on the routed
production-stepping database. It keeps the die, the macros, the pins and
their order, the supply straps and the clock tree's cells and places, so its
LEF and pin order are those of the other three. Its netlist differs in the
mapper and the configuration registers, and the top level must take its own
Liberty, SDC, netlist and SPEF:

==============================  ======================  ======================  ======================  ======================
item                            base                    production ECO          speed grade             revision B
==============================  ======================  ======================  ======================  ======================
product                         engineering samples     production stepping,    production stepping,    production stepping,
                                                        revision A              revision A, fast bin    revision B
function                        revision A              revision A              revision A              revision B (edge mode)
clk_core                        1.0 GHz                 1.0 GHz                 1.09 GHz (917 ps)       1.0 GHz
hold uncertainty                5 ps                    10 ps                   10 ps                   10 ps
data-net transition limit       160 ps                  120 ps                  120 ps                  120 ps
LEF, pin order, straps          doc/pin_order.rst       the same                the same                the same
Liberty, SDC, SPEF, netlist,    build/views/base/       build/views/eco/        build/views/fast/       build/views/revb/
GDS
==============================  ======================  ======================  ======================  ======================

The ECO added eight registers, each a new sink of an existing leaf net of the
tree. Revision B also carries 23 groups of spare cells for later metal-only
changes (runs/spares-1.rst): each group has two INVx2, two NAND2x1, two
NOR2x1, an AOI22x1, OAI22x1, AND2x2, OR2x2 and BUFx4f, a scan flop (two in
two groups by the pose record) and a tie-low cell holding every spare input.
Each spare flop is a further sink on the leaf net of a register of its unit
and follows that register in its chain, D held low. The 13,051 clk_core
sinks see about the same insertion and skew as the production ECO's 13,019
(267.9 to 302.5 ps at SS and skew 34.6 ps, against 267.0 to 298.6 ps and
31.6 ps, by the project's clock checks of run 14). Revision B's chains
are longer by its own registers and the spare flops, so the test program
needs revision B's chain list (``scan_chains.txt`` in the variant's
results). Revision B of release 1.2, without spares, is superseded, and it
stays buildable at commit 2e0e4ae.

======================================  =====================  =========
figure                                  revision B             run
======================================  =====================  =========
setup, func, SS                         +28.4 ps               run 14
hold, FF and SS, 10 ps uncertainty      +6.5 ps, +19.1 ps      run 14
worst data-net transition, SS           118.3 ps (limit 120)   run 14
cells added, resized or removed         1,083 of at most       run 14
                                        1,212, 129 in hand
SLVT share                              5.1% (limit 35%)       run 14
power on the workload                   171.8 mW               run 14
static IR drop                          1.00%                  run 14
======================================  =====================  =========

Revision C
----------

Revision C changes bits 49 and 50 of the pose record. Each plane carries the
clamped and fit-error flags of its dropped records, and the next record of
that plane to be loaded reports each bit as its own flag or the carried one
and clears them (doc/interface.rst, Pose record). The drop count, every other
bit, the port timing and the throughput are those of revision B. A
controller that never lets a record drop sees no difference.

Revision C is a fifth database, a metal-only ECO on revision B's routed
database with its spares (runs/revc-1.rst, runs/signoff-14.rst). It uses
43 of the 278 spares, all but an inverter pair of the configuration
registers' group by the pose record, and keeps every cell, filler
included, in its place, so its
base layers are revision B's. Its new wiring lies on M1 to M5 and vias V1 to
V4, and the masks from V5 up are revision B's. The LEF abstract, pin order
and supply straps are revision B's (the views check finds the LEF byte for
byte the same), and the top level takes revision C's own Liberty, SDC,
netlist and SPEF from ``build/views/revc/``. The scan chains are revision
B's, since the flops that revision C uses were already in them.

==============================  =======================  =======================
item                            revision B               revision C
==============================  =======================  =======================
product                         production stepping,     production stepping,
                                revision B               revision C
function                        edge mode                edge mode, carried
                                                         record flags
masks                           all                      M1 to M5 and V1 to V4
clk_core                        1.0 GHz                  1.0 GHz
hold uncertainty, data nets     10 ps, 120 ps            10 ps, 120 ps
LEF, pin order, straps          doc/pin_order.rst        revision B's
Liberty, SDC, SPEF, netlist,    build/views/revb/        build/views/revc/
GDS
scan chain list                 revision B's             revision B's
==============================  =======================  =======================

======================================  =====================  =========
figure                                  revision C             run
======================================  =====================  =========
setup, func, SS                         +28.0 ps               run 14
hold, FF and SS, 10 ps uncertainty      +6.5 ps, +19.9 ps      run 14
setup, shift, SS                        +209.0 ps              run 14
worst data-net transition, SS           118.3 ps (limit 120)   run 14
cells added, removed, resized, moved    0                      run 14
spares used                             43 of 278              run 14
power on the workload                   171.8 mW               run 14
static IR drop                          1.00%                  run 14
======================================  =====================  =========

Revision C's worst setup path at SS runs from u_pose.plane to
u_pose.diff_y[13], outside the change.

Runs behind the figures
-----------------------

Each measured figure above names one of these runs. When a newer run
replaces one, the tables above are where its figures go.

=========  ===========  ==============================================================
run        commit       what it is
=========  ===========  ==============================================================
run 14     0148909      sign-off run 14: every check and the project checks on all
                        five databases, laid out again with the held templates
                        (runs/signoff-14.rst)
views 2    fdd37e2,     ``make views`` and ``make check-views`` on the base, the ECO
           46b31c1      and the grade, models of both modes (runs/views-2.rst)
views 3    9c2dd95      ``make views`` and ``make check-views`` on the base, the ECO
                        and the grade of release 2, reset arcs from the block's own
                        paths (runs/views-3.rst)
views 4    68d289b      ``make views`` and ``make check-views`` on all four databases,
                        the grade's rebuilt tree and revision B included
                        (runs/signoff-8.rst)
views 5    264bca1      ``make views`` and ``make check-views`` on all five
                        databases, revision C's abstract equal to revision B's
rating 1   77dba28,     the workload on the RTL with clk_core at 909 to 925 ps and
           d2b3427      clk_disp at 2,500 to 2,506 ps, at phases over one whole
                        clk_disp period, before and after the tracker's own imbalance
                        (runs/grade-rating-1.rst)
run 7      4ecc778      sign-off run 7: every check on the speed grade at 915 ps,
                        SIGNOFF PASS, with the project checks, the equivalence
                        checker and the pin order check on its layout
                        (runs/signoff-7.rst and runs/signoff.csv)
=========  ===========  ==============================================================
