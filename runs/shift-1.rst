Shift 1: the worst shift paths and the change from sign-off run 4 to run 5
==========================================================================

In scan shift both clocks run at 10 ns with test_mode and scan_en at 1, and
the reset pins reach every synchronous reset through the test mux of their
reset synchronizer. Sign-off run 5 reported a shift setup slack of +279.3 ps
at SS, against +154.7 ps in run 4, so the slack rose by 125 ps. Run 4's shift
paths had not been kept, and the cause was not known. This record names the
worst shift paths of the current base and compares them with run 4's layout.

What was run
------------

Two layouts were timed:

- The current base, which is the layout of sign-off runs 5 and 6 and of the
  release, built at 4932f4d (DEF md5 47b233be140845118eb17cfb7abb6622).
- Run 4's layout, rebuilt with ``make floorplan`` and ``make final`` in a
  checkout of 471b48e with a build folder of its own. It took about four
  minutes from synthesis to GDS. The flow's final setup figure was +14.26 ps,
  the figure that route 4 gives for this placement with the old clock-tree
  script (+14.3 ps), and the DEF has md5 40c5440217d143b4a8e24b8954afe178.

Each layout was read as DEF and SPEF in OpenROAD 26Q2 with the SS
libraries, and again with FF for hold, by ``scripts/shift_paths.tcl``. The
script reads ``constraints/slx_shift.sdc`` with the tree marked as built and
propagated clocks, and reports the ten worst setup and hold paths of each path
group. ``make shift-paths`` runs it on the final layout (``SHIFT_DEF``,
``SHIFT_SPEF`` and ``SHIFT_CORNER`` choose another). Every figure below comes
from this script unless it is marked as sign-off's.

Worst shift paths of the current base
-------------------------------------

Setup is at SS. The group "path delay" holds the reset pins and the FIFO
crossings, which ``set_max_delay -ignore_clock_latency 1000`` bounds, so
their capture clock is not counted.

=======  ========  ====================  ==================================  =============  ==========================================
check    slack     start                 end                                 clocks         what sets it
=======  ========  ====================  ==================================  =============  ==========================================
setup    +272.2    rst_core_n            u_cfg.act_pos[61] (D)               none, bound    reset bypass, 20 cells from the pin
                                                                                            through the test mux and the reset tree,
                                                                                            700.6 ps of the 1,000 ps bound
setup    +282.3    rst_core_n            u_pose.pose_x[1][8] (D)             none, bound    the same tree into the pose filter,
                                                                                            689.0 ps
setup    +412.5    u_out.storage[7][64]  u_out.line[4] (D)                   core to disp,  crossing into clk_disp under the same
                                                                             bound          bound, so the skew between the clocks
                                                                                            takes no part
setup    +2,838.9  scan_in[13]           u_tmem.u_tm_p1_m1.addr_q[4] (SI)    clk_core,      2,000 ps scan budget, captured by a
                                                                             rise to fall   falling-edge SRAM input register at 5 ns
setup    +4,604.1  u_ctrl.proc_buf       u_fb.u_fb_b1_k0.addr_q[0] (D)       clk_core,      half a cycle into a falling-edge SRAM
                                                                             rise to fall   input register, 315 ps of logic
setup    +7,716.9  scan_in[15]           u_out.m_axis_tdata[12] (SI)         clk_disp       2,000 ps scan budget over a whole cycle
setup    +7,739.3  u_out.height[4]       scan_out[15]                        clk_disp       2,000 ps scan budget at the chain's end
setup    +8,984.3  m_axis_tready         u_out.line[4] (D)                   clk_disp       500 ps budget of a functional port
hold     +29.3     u_fb.fill_wdata_b0    u_fb.fill_wdata_b0[1][53] (SI)      clk_core       scan neighbours on a short wire, captured
                   [1][27]                                                                  41 ps later than launched
hold     +49.3     u_out.u_wr_halted     u_out.u_wr_halted_sync.q (D)        clk_disp       the two stages of a synchronizer
                   _sync.first
=======  ========  ====================  ==================================  =============  ==========================================

So shift setup is set by the reset pins alone. The reset tree is long
because the pin drives the synchronous reset of every register. In the worst
path the input buffer and four inverters take 139 ps, the test mux of
``u_rst_core`` (``_082483_`` to ``_082486_``) 120 ps, and the tree and the
register's own reset logic the rest. The scan ports and the functional ports
have several ns in hand at 10 ns, and no clock skew enters the reset or FIFO
bounds. At FF the worst hold is +11.9 ps, from ``u_fb.fb_rdata[264]`` to
``u_fb.fb_rdata[260]`` (SI).

Run 4 against the current base
------------------------------

=============================  ==========================  ==========================
figure                         run 4 (471b48e, rebuilt)    current (4932f4d)
=============================  ==========================  ==========================
setup, path delay, SS          +154.3 ps, rst_core_n to    +272.2 ps, rst_core_n to
                               u_pose.pose_y[1][13]        u_cfg.act_pos[61]
sign-off's shift setup, SS     +154.7 ps                   +279.3 ps
rst_core_n to pose_y[1][13]    819.9 ps, +154.3 ps         681.7 ps, +289.1 ps
rst_core_n to act_pos[61]      722.7 ps, +249.3 ps         700.6 ps, +272.2 ps
setup, clk_core, SS            +2,827.7 ps                 +2,838.9 ps
setup, clk_disp, SS            +7,698.1 ps                 +7,716.9 ps
hold, clk_core, SS / FF        +24.8 / +9.0 ps             +29.3 / +11.9 ps
hold, clk_disp, SS / FF        +44.2 / +16.9 ps            +49.3 / +17.2 ps
=============================  ==========================  ==========================

What moved is the reset tree. The worst path of run 4 ends in the pose
filter, and on the current base the same path from the same pin through the
same nets is 138 ps shorter:

=========================================  ==========  ==========
segment of rst_core_n to pose_y[1][13]     run 4       current
=========================================  ==========  ==========
input buffer and four inverters            188.1 ps    138.8 ps
test mux of u_rst_core                     116.6 ps    120.1 ps
reset tree of the pose filter              281.5 ps    231.5 ps
last buffers and the register's D mux      233.7 ps    191.3 ps
total                                      819.9 ps    681.7 ps
=========================================  ==========  ==========

Of its 21 cells, 17 have another size or threshold on the current base
(``input69`` BUFx3 RVT to SLVT, ``rebuffer1592`` INVx4 RVT to INVx5 SLVT, and
so on), and two of its nets lost loads to new buffers (``rebuffer6189``
drives 5 pins instead of 22). The clock tree itself takes no part, because
the bound ignores clock latency and run 4's endpoint is a gated register that
sees no rising edge in this mode (see below).

The cells changed in the setup repair after the clock tree
(``flow/post_cts.tcl``). On run 4's tree that repair started from 5 failing
endpoints at -4.0 ps and ended worse, at -27.7 ps, so the flow took the whole
repair back and the base kept its sizing from placement. On the channel clock
structure of 87935d4 the same repair started from 3 endpoints at -3.6 ps,
ended at +16.6 ps and was kept. It sizes cells across the whole design, most
of them on paths that already met, and that reached the reset tree::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0059] Removed 2721 buffers.
    [INFO RSZ-0040] Inserted 1343 buffers.
    [INFO RSZ-0051] Resized 36634 instances: 9806 up, 0 up match, 3345 down, 23483 VT

The reset pins never failed in either layout, since the flow's constraints
bound them at the same 1,000 ps. The 125 ps is therefore a side effect of a
repair that was kept this time, and not of the new tree's latency. A later
layout whose repair after the tree is taken back again can return to about
+155 ps, which still meets the bound.

Registers behind the clock gates
--------------------------------

With test_mode held at 1, this timer passes only the falling edge through the
three clock gates (``u_trk_gate``, ``u_pose_gate``, ``u_map_gate``). In both
layouts 9,347 of the 13,773 registers then see no active edge in shift (6,400
in u_trk, 1,441 in u_map, 1,242 in u_pose and 264 in u_tmem), so their scan
setup and hold checks do not exist. Only the reset bound, which needs no
clock, reaches them. With the case analysis on test_mode lifted, in a copy of
the constraints that is not committed, they are timed on the current base.
Setup stays at +272.2 ps, and no path into them is among the ten worst of
clk_core, the last of which has +4,605.5 ps. Hold at SS falls to +23.5 ps, from ``u_pose.wy_negated[13]`` to
``u_pose.tx_low[25]`` (SI), the pair that sign-off run 5 names as its worst
hold at FF. Sign-off's own timer therefore seems to clock these registers,
which was not confirmed.

Not checked
-----------

- Sign-off was not run. Its +279.3 ps for the current base is 7.1 ps above
  this script's figure on the same DEF and SPEF, while for run 4 the two
  agree within 0.4 ps. The cause of that offset was not found.
- The rebuilt run 4 DEF was not compared with the one that sign-off run 4
  built, because that run kept no checksum. It matches route 4's setup figure
  and sign-off run 4's shift setup as listed above.
- Shift hold of the gated registers at FF, and any corner but SS and FF.
- Whether the constraints should keep the clock gates open for the timer in
  shift, which would time those registers in every run.
