Views 3: reset arcs of the timing models from the block's own paths
===================================================================

The views of release 2 were read back with the reset pins allowed 80 ps of
pessimism, because their model arcs added the latest clock arrival at any
flop and so grew with the skew of the tree. On the grade's layout at 915 ps
they came out 36.6 ps pessimistic. This run writes those arcs from the
block's own timing and holds every port, the reset pins included, to the
20 ps bound again. The change is in 5794e46 (model script), bb5b34b (read-back
and its new bad input) and 9c2dd95 (tools notes).

The databases are those of release 2, unchanged:

=================  ================================
database           DEF md5
=================  ================================
base               47b233be140845118eb17cfb7abb6622
production ECO     303ea8c900900864d96b5e49c4c9ba1a
speed grade        8fc30a874ab6c07fcdd0d8b1d3fd8515
=================  ================================

Cause
-----

The block bounds rst_core_n and rst_disp_n with ``set_max_delay
-ignore_clock_latency`` of one core period. The model writer turns that
bound into a setup arc to each clock and takes the capturing register's
clock arrival off it. In shift mode at SS on the grade, the worst path from
rst_core_n ends at ``u_pose.pose_data[48]``, and the path end and the
written table agree to the picosecond:

==========================================  =========
figure                                      ps
==========================================  =========
data arrival at the register                649.01
setup time of the register                  15.97
block's own figure (path plus setup)        664.97
clock arrival at the register               211.10
writer's table at both slews 0              453.87
==========================================  =========

The model script of views 2 added back the latest early arrival of clk_core
at any flop of the grade (246.91 ps), which is 35.8 ps later than the
register that sets the block's slack, and then the 5 ps margin. The table
began at 705.78 ps against the block's 664.97 ps. With the read-back at 20
ps, the views of release 2 fail on the grade in both modes at SS and TT and
in shift at FF, for example:

::

    views: FAIL fast func ss, model against block: setup slack at rst_core_n is 685.27 ps, against 716.24 (-30.97, pessimistic)
    views: FAIL fast shift ss, model against block: setup slack at rst_core_n is 270.64 ps, against 307.26 (-36.62, pessimistic)
    views: FAIL fast shift ss, model against block: setup slack at rst_disp_n is 336.19 ps, against 370.95 (-34.75, pessimistic)

On the base and the ECO, whose trees are skewed by about 23 ps, the same
arcs were 11.1 to 18.0 ps pessimistic and passed.

Fix
---

The model script now takes, in the session that writes the model, every
path end from each reset pin, for a rising and for a falling edge at the
pin. For each
clock, check, clock edge and pin edge it keeps the longest data arrival
plus setup (or recovery) time, with no clock latency, which is what the
block's bound counts. Each written table of these pins is then moved so that
it starts at that figure, where both slews are 0, since the pin and the
clock are ideal in that session. Along the pin's slew it keeps the writer's
slope. Along the clock's slew it is flat, because the block's bound ignores
the clock. Every row takes the largest value of its column, and the 5 ps
margin is added as for every other check. The script stops if a table does
not start at slews of 0, if the model has an arc that no path of the block
explains, or if the block has a check without an arc. The model header
names the figures::

    /* Setup arcs of rst_core_n are the block's own paths with no clock latency, at most 673.81 ps to clk_core, 644.42 ps to clk_disp for an ideal pin. */

The first table of rst_core_n on the grade in shift at SS, before and after,
shows its first row here. After the fix all eight rows are equal::

    values("705.78,706.35,707.35,709.02,712.14,717.09,723.46,726.98",\
    values("669.98,670.55,671.55,673.22,676.34,681.29,687.66,691.18",\

The read-back's separate bound for the reset pins (``VIEWS_RESET_PESSIMISM_PS``)
is gone, and ``make check-views-case`` has a new bad input, a model 36.6 ps
pessimistic at rst_core_n, the grade's figure before the fix.

What was run
------------

The build folder's results folder of each variant held links to release
2's final DEF, netlist, SPEF and GDS, and only the views targets ran
(``make -n views`` listed no flow step). The databases' files were written again, with the same content,
during the first ``make views``, so the second one rebuilt every view and not
only the models.

============================================================  ==============  ==========
command                                                       commit          wall time
============================================================  ==============  ==========
``make views``, release 2's model script                      9eee523         10 min 48 s
``make check-views``, release 2's models                      9eee523         16 min 23 s
``make views``, every view again                              5794e46 draft   6 min 50 s
``make check-views``                                          bb5b34b         16 min 11 s
``make views``, the 18 models again                           9c2dd95         2 min 5 s
``make check-views``                                          9c2dd95         14 min 43 s
``make check-views-case``                                     9c2dd95         1 s
============================================================  ==============  ==========

The first check ran with the release's 80 ps at the reset pins. Its slack
tables were also compared at 20 ps, which gives the failures above. The
draft of 5794e46 wrote the model header's clocks in the order the paths came,
and the committed script sorts them. The 18 models of the two builds are the
same apart from those comment lines, and both checks gave the same figures.
The last check passed on all three variants::

    views: base shift ss, model against block: 476 slacks compared, largest excess hold s_axis_tdata[51] -1.68 ps, setup rst_disp_n -4.74 ps
    views: fast shift ss, model against block: 476 slacks compared, largest excess hold s_axis_tdata[2] -3.35 ps, setup rst_disp_n -4.91 ps
    views: base eco fast passed

Every bad input of ``make check-views-case`` failed on its planted fault,
the new one with::

    views: FAIL pessimistic_reset: setup slack at rst_core_n is 270.64 ps, against 307.26 (-36.62, pessimistic)

To see the read-back fail on a reset arc that is too short, a copy of the
base's func model at SS had every rst_core_n table lowered by 10 ps. Timed
in the wrapper by the check's own make rule and compared with the block's
table, it failed::

    views: FAIL base func ss, model with rst_core_n 10 ps short: setup slack at rst_core_n is 777.44 ps, against 772.78 (+4.66, optimistic)

Results
-------

Model slack minus block slack at the reset pins (setup) and at the most
pessimistic other port, in ps. The other ports' arcs did not change, and
their figures are the same before and after:

=======  =====  ======  ==========  =====  ==========  =====  ===============================
variant  mode   corner  rst_core_n  after  rst_disp_n  after  worst other port
                        before             before
=======  =====  ======  ==========  =====  ==========  =====  ===============================
base     func   SS      -11.5       -5.3   -11.1       -5.0   -9.0 (setup, s_axis_tdata[51])
base     func   TT      -13.0       -5.3   -12.7       -5.0   -8.4 (setup, s_axis_tdata[51])
base     func   FF      -14.1       -5.4   -13.7       -5.1   -8.2 (setup, s_axis_tdata[51])
base     shift  SS      -18.0       -5.4   -12.9       -4.7   -9.0 (setup, s_axis_tdata[51])
base     shift  TT      -11.7       -5.1   -14.0       -4.9   -8.4 (setup, s_axis_tdata[51])
base     shift  FF      -12.8       -5.2   -15.7       -5.0   -8.2 (setup, s_axis_tdata[51])
eco      func   SS      -11.5       -5.3   -11.1       -5.0   -9.0 (setup, s_axis_tdata[51])
eco      func   TT      -13.0       -5.3   -12.7       -5.0   -8.4 (setup, s_axis_tdata[51])
eco      func   FF      -14.1       -5.4   -13.7       -5.1   -8.2 (setup, s_axis_tdata[51])
eco      shift  SS      -18.0       -5.4   -12.9       -4.7   -9.0 (setup, s_axis_tdata[51])
eco      shift  TT      -11.7       -5.1   -14.0       -4.9   -8.4 (setup, s_axis_tdata[51])
eco      shift  FF      -12.8       -5.2   -15.7       -5.0   -8.2 (setup, s_axis_tdata[51])
fast     func   SS      -31.0       -5.7   -30.4       -5.1   -11.5 (hold, pose_ready)
fast     func   TT      -21.8       -5.7   -21.3       -5.1   -9.2 (hold, pose_ready)
fast     func   FF      -19.4       -5.6   -18.9       -5.1   -7.0 (hold, pose_ready)
fast     shift  SS      -36.6       -5.7   -34.8       -4.9   -11.5 (hold, pose_ready)
fast     shift  TT      -27.7       -5.6   -26.4       -5.0   -9.2 (hold, pose_ready)
fast     shift  FF      -20.5       -5.6   -22.7       -5.1   -7.0 (hold, pose_ready)
=======  =====  ======  ==========  =====  ==========  =====  ===============================

The reset pins now sit within 0.7 ps of the 5 ps margin everywhere. The
closest to the block is rst_disp_n on the base and the ECO in shift at SS,
4.7 ps pessimistic. No model slack is larger than the block's anywhere.

A second layout of the grade
----------------------------

Near the end of the run the grade's final results were replaced by another
layout (DEF md5 bc701036087013517b9d4dea0028a702), which no run record
describes yet. Its DEF, netlist, SPEF and GDS were copied into the build
folder, and ``make views-fast`` (3 min 31 s) and ``make check-views
VIEWS_VARIANTS=fast`` (5 min 9 s) ran on the copy at d60e36b, with
``VIEWS_FLOW`` and ``VIEWS_DIR`` pointing there. The read-back passed. The
reset pins came out 5.1 to 6.3 ps pessimistic, and over every port and
corner of both modes the model was 2.8 to 9.2 ps pessimistic for setup and
2.9 to 12.3 ps for hold, the widest again at pose_ready. The views in
``build/views/fast/`` remain those of release 2's grade.

Not checked
-----------

Sign-off was not run, and the models were not compared with sign-off's own
timer. The read-back compares the worst slack at each pin, so only the arc
that sets it is checked against the block. The other arcs of the reset pins
(the second clock, the other pin edge and clock edge) are built the same way
but are not compared one by one. The block's bound also ends at a few gate
inputs that the case analysis on test_mode cuts off (in func on the base at
SS, the worst at 828.6 ps of slack from rst_core_n, against 787.7 ps at its
worst register). No clock relates to them, so the model has no arc for them.
Had one of them set the pin's worst slack, the read-back would have failed
the model as optimistic. The tables were compared only at the slews
of the read-back, those of the constraints' port buffer. Where the clock
reaches the block with a slower edge, the arc now stays flat where the
writer's fell (by up to 19.1 ps at 80 ps of clock slew on the base at SS).
That is exact for a bound that ignores the clock latency, as the block's
does, and only more pessimistic for a check against the clock. The variant
revb has no views yet. CI and ``make signoff`` were not run.
