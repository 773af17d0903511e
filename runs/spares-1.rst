Spares 1: spare cell groups in revision B, and the trial of revision C
======================================================================

Revision B changes every mask, so its layout now carries spare cells for later
metal-only changes. ``make revb`` puts 26 groups of a fixed mix into revision
B's database after the patch and before the repair (stage ``6_1_spares.odb``),
so the repair also sees their shift paths and clock loads. The layout below
is that of ``make revb`` at commit 8c6b15e (DEF md5
93a08da75b8f34907f2a81f33abf7a21), on which sign-off run 10 ran.

The groups
----------

Every group has two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, OAI22x1,
AND2x2, OR2x2 and BUFx4f, one SDFHx1 scan flop (two in record0 and record1)
and one TIELOx1 that holds every spare input, all of RVT. Each group starts as
one row at its anchor and the legalizer packs it into the nearest free sites
with every other cell locked. The largest group spans 7.5 x 1.4 um, well
inside the 10 um that a change may reach. The anchors and their reasons are in
eco/revb/spares.csv, and ``scripts/spare_plan.py`` picks each flop's register.

A spare flop joins the leaf net of the nearest rising-edge scan register of
its group's unit and follows it in that register's chain, D tied low. The
leaf net may be behind a clock gate, as the unit's own registers are.

=======  ========================  ===========  ===========  =========================  =====
group    unit of the flop          anchor (um)  spread (um)  leaf net of the flop       chain
=======  ========================  ===========  ===========  =========================  =====
in       u_in (west pins)          (12, 75)     5.4 x 0.5    clk_core                   8
tmem     u_tmem                    (17, 100)    5.7 x 0.8    tracker's gated clock      4
cfg      u_cfg                     (208, 84)    5.4 x 1.6    clk_core                   7
lanes0   u_trk.u_lanes, quarter 1  (44, 104)    5.3 x 0.8    tracker's gated clock      3
lanes1   u_trk.u_lanes, quarter 2  (70, 104)    4.6 x 1.4    tracker's gated clock      3
lanes2   u_trk.u_lanes, quarter 3  (95, 104)    4.5 x 1.6    tracker's gated clock      3
lanes3   u_trk.u_lanes, quarter 4  (120, 104)   4.8 x 1.1    tracker's gated clock      3
cut      u_trk.u_cut               (72, 56)     4.0 x 0.8    tracker's gated clock      11
min      u_trk.u_min               (175, 103)   5.4 x 1.9    tracker's gated clock      3
frac     u_trk.u_frac              (184, 118)   7.0 x 1.4    tracker's gated clock      1
ctrl     u_ctrl                    (190, 96)    6.8 x 1.6    clk_core                   5
bank01   bank pair 0/1 read data   (49, 68)     5.1 x 1.1    clk_core                   9
bank23   bank pair 2/3 read data   (92, 68)     4.5 x 1.6    clk_core                   9
bank45   bank pair 4/5 read data   (136, 68)    5.5 x 1.6    clk_core                   8
bank67   bank pair 6/7 read data   (180, 68)    6.1 x 1.6    clk_core                   9
pose     pose filter state         (240, 86)    5.9 x 1.4    pose filter's gated clock  7
map      u_map                     (200, 55)    5.6 x 1.1    mapper's gated clock       12
fifo     output FIFO (write side)  (243, 40)    5.3 x 1.4    clk_core                   13
out      output registers          (256, 55)    5.4 x 1.9    clk_disp                   15
record0  pose record, 2 flops      (254, 110)   7.5 x 0.8    pose filter's gated clock  2
record1  pose record, 2 flops      (254, 120)   7.2 x 1.4    pose filter's gated clock  0
record2  pose record               (248, 114)   4.3 x 1.4    pose filter's gated clock  2
record3  pose record               (261, 124)   5.4 x 0.3    pose filter's gated clock  0
grid_sw  grid, south-west          (24, 50)     5.4 x 0.3    tracker's gated clock      13
grid_se  grid, south-east corner   (232, 14)    5.4 x 0.3    clk_core                   14
grid_ne  grid, north-east corner   (236, 137)   5.6 x 0.8    pose filter's gated clock  0
=======  ========================  ===========  ===========  =========================  =====

By kind, the groups hold 52 INVx2, 52 NAND2x1, 52 NOR2x1, 26 each of
AOI22x1, OAI22x1, AND2x2, OR2x2 and BUFx4f, 28 scan flops and 26 tie cells:
340 cells. ``make check-revb`` reads the final DEF and finds every group of
the whole mix within 7.5 um, and no spare in a pin channel, a placement
blockage or the 2 um keep-out of a macro (``scripts/check_spares.py``, which
fails on the two bad inputs of ``make check-revb-case``).

Budget
------

``make check-revb`` counts the changes against the start, the production
ECO's database, by kind:

===============================  =======
kind                             cells
===============================  =======
patch, added                     501
patch, removed                   250
spares                           314
tie cells                        26
repair, added                    33
repair, resized                  0 of the start's (11 of the patch's)
all                              1,124 of at most 1,212, 88 in hand
===============================  =======

The repair after the spares added 33 cells and resized 11 of the patch's,
against 46 and 11 for release 1.2's revision B without spares.

The trial of revision C
-----------------------

Revision C was mapped, routed and extracted on a copy of revision B with its
spares, and timed with the production rules, before revision B was signed
off again. The trial moved the groups twice:

- With the first 24 groups, the cone needed 29 to 33 gates and the four
  groups within reach of the pose record had too few AND2, AOI22 and NAND2,
  so gates came from groups 60 to 97 um away and the worst path failed by
  207.8 ps on the flow's extraction. Two more groups by the record (record2
  and record3) and a timing-driven mapping of the cone brought it to +28.7
  ps.
- A whole sign-off run on revision B with grid_ne still at (228, 148), at
  c2419b6, ended SIGNOFF PASS (setup +19.1 ps, hold +6.7 ps, 1,124 changes),
  but revision C's trial on it then left the fit-error register's output 16 ps
  over the 120 ps slew limit, because its nearest spares were 18 um away.
  grid_ne moved to (236, 137), beside that register, and run 10 signed off
  the moved layout.

On the final spares, sign-off's slack, electrical and frozen checks on the
trial passed (``signoff run signoff/slx_revc.toml --only
slack,electrical,frozen``, on revision C's DEF 276ff680...):

========================================  ===========
figure                                    trial
========================================  ===========
setup, func, SS                           +18.3 ps
hold, FF, 10 ps uncertainty               +6.7 ps
electrical (slew, load), 120 ps on data   pass
frozen, every mask from V5 up held        pass
========================================  ===========

Revision C's record (runs/revc-1.rst) has the path classes, the pose port's
included.

What was not checked
--------------------

The groups' places follow the data flow and a coarse grid, and only revision
C's change has been tried on them. A change elsewhere, in the lanes say,
finds one group a quarter. The spares' leakage is counted in the power
figure of run 10 but was not looked at on its own.
