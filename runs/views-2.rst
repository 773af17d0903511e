Views 2: timing models that are never optimistic, both modes, every variant
===========================================================================

The release 1.0 views left three things to the top level. Their timing models
had nominal clock-to-output arcs, so the top had to derate the block's
instance by 5%. They were 42 to 67 ps optimistic at the reset pins and up to
3.3 ps optimistic for hold at the stream inputs, and they covered functional
mode only. This run closes those points and builds the views of each variant
from its own mode constraints, for the base, the ECO and the 1.1 GHz grade.
The changes are in d706d89 (the stand-alone
SDC copies in the project files that a variant's constraints source),
008c845 (models and read-back) and fdd37e2 (the make rules).

What was run
------------

At fdd37e2, with the routed base of sign-off run 6 (DEF md5
47b233be140845118eb17cfb7abb6622) and the ECO on it (DEF md5
303ea8c900900864d96b5e49c4c9ba1a):

=============================================================  ==========
command                                                        wall time
=============================================================  ==========
``make views-base`` (every view, from an empty folder)         2 min 29 s
``make views-base`` again, the six models with the margin      37 s
``make views-eco`` (every view, from an empty folder)          3 min 1 s
``make check-views VIEWS_VARIANTS="base eco"``                 9 min 27 s
``make check-views-case``                                      1 s
=============================================================  ==========

The grade's database appeared during the run, and at 46b31c1 its views were
built and read back as well (DEF md5 812be48bff8513a2ca3d4c48512650e9):

=============================================================  ==========
command                                                        wall time
=============================================================  ==========
``make views-fast`` (every view, from an empty folder)         2 min 54 s
``make check-views VIEWS_VARIANTS=fast``                       5 min 2 s
=============================================================  ==========

``VIEWS_FLOW`` named the folder of the two databases on each command line.
The read-back passed on both variants. Its lines for the models at SS, where
"largest excess" is the model slack minus the block's at the port where that
difference is largest::

    views: base func ss, model against block: 412 slacks compared, largest excess hold s_axis_tdata[51] -1.68 ps, setup pose_data[14] -4.89 ps
    views: base shift ss, model against block: 476 slacks compared, largest excess hold s_axis_tdata[51] -1.68 ps, setup pose_data[14] -4.89 ps
    views: eco func ss, model against block: 412 slacks compared, largest excess hold s_axis_tdata[51] -1.68 ps, setup pose_data[14] -4.89 ps
    views: eco shift ss, model against block: 476 slacks compared, largest excess hold s_axis_tdata[51] -1.68 ps, setup pose_data[14] -4.89 ps
    views: base eco passed

and for the grade::

    views: fast func ss, model against block: 412 slacks compared, largest excess hold s_axis_tdata[36] -3.25 ps, setup s_axis_tdata[59] -4.86 ps
    views: fast shift ss, model against block: 476 slacks compared, largest excess hold s_axis_tdata[36] -3.25 ps, setup s_axis_tdata[59] -4.86 ps
    views: fast passed

The three cases of ``check-views-case`` failed on their planted faults, the
new one with::

    views: FAIL optimistic_hold: hold slack at s_axis_tdata[51] is 42.10 ps, against 40.80 (+1.30, optimistic)

The models of release 1.0 were rebuilt from the same base at 8edd26f and
read back with that commit's check, which gives the "before" figures below.

Derates
-------

The writer puts the derates into the setup and hold arcs only. Written once
with the mode's derates and once with every derate at 1.0, the clock-to-output
and clock tree tables of the two models were the same to the last digit,
while the setup and hold tables changed. Each clock-to-output arc comes as
a late copy and an early copy (the group with an ``sdf_cond``), so the model
script now scales the late copy by the largest late derate of the mode
(1.05) and the early copy by the smallest early one (0.95), and the clock
tree arcs likewise. The top must then leave the instance out of its own cell
derate. A derate of any other form, or a port path through a macro, stops
the script.

Reset pins
----------

The block bounds rst_core_n and rst_disp_n with ``set_max_delay
-ignore_clock_latency``. The writer turns that into a setup arc to each
clock and takes the capturing register's clock latency off it, so the first
models were 66.9 and 67.2 ps optimistic at SS. The script now adds back the
latest early arrival of each clock at any of its flops, taken on the active
edge and without the macros, which no reset reaches::

    /* Setup arcs of rst_core_n hold the clock latency again: clk_core +231.20 ps, clk_disp +58.87 ps. */

The synchronizer flop of rst_core_n sees clk_core at 216.8 ps, so the arc is
about 14 ps longer than the block's own path there. With the margin below,
the models are 11.1 to 18.0 ps pessimistic at the reset pins.

Margin
------

With the derates carried, the models still stood up to 3.32 ps optimistic for
hold at s_axis_tdata[51] and 1.1 ps at the output stream, and 0.11 ps for
setup at pose_data, exactly as the release models did under a 5% instance
derate. Those differences come from where the model meets the top, not from
the derates. At s_axis_tdata[51] at SS the constraints' port buffer drives
9.91 fF in both, but as a lumped load on the model's pin and through the
port net's resistance in the block, and the two disagree on the buffer's
delay, on the slew and so on the point at which the hold table is read::

    model   9.91   37.82   16.65  246.25 v s_axis_tdata[51] (in)
            library hold time 170.25, slack 65.90
    block   9.91   43.47   20.70  250.30 v s_axis_tdata[51] (in)
            hold against u_in.beat_data[51], slack 62.58

Every check arc and every delay copy now moves 5 ps towards the pessimistic
side (``VIEWS_MARGIN_PS``), and values are rounded away from the optimistic
side.

Shift mode
----------

In shift mode test_mode holds the three clock gates open, and openroad then
passes no edge through them. Under the shift constraints it timed only 161
of the 243 ports of the block, and none of pose_data, pose_ready, seven bits
of scan_in and eight of scan_out, while the model timed 241. The read-back
now lifts the case analysis on test_mode in the block, as the clock check
does, and times 240, all but the two clocks and scan_en. The ports that the
mode holds constant (test_mode, scan_en) are left out of the comparison.
Note that any timing of shift mode in openroad with the mode's constraints
as they stand has the same gap, and that we have not checked whether
sign-off's shift timing has it too.

Variant constraints
-------------------

The release views of the ECO were written from the base's constraints,
because the make rule named ``constraints/slx_MODE.sdc`` for every variant.
The ECO's stand-alone SDC therefore held 5 ps of hold uncertainty and a
160 ps transition limit, not the production stepping's 10 and 120 ps. Each
variant now takes its own files through ``VIEWS_SDC_VARIANT_MODE``, and the
ECO's SDC ends with::

    set_clock_uncertainty -hold 10 [all_clocks]
    set_max_transition 120 [current_design]

Results
-------

Model slack minus block slack on the base in func, lowest to highest over the
ports of each group, in ps. Before is the release model read back with a 5%
derate on its instance, after is this run's model with none:

=============  =====  ==============  ==============  ==============  ==============  ==============  ==============
ports          check  SS before       SS after        TT before       TT after        FF before       FF after
=============  =====  ==============  ==============  ==============  ==============  ==============  ==============
stream inputs  setup  -4.0 to -0.1    -9.0 to -5.1    -3.4 to 0.0     -8.4 to -5.0    -3.2 to 0.0     -8.2 to -5.0
stream inputs  hold   0.0 to +3.3     -5.0 to -1.7    -0.1 to +3.1    -5.1 to -1.9    -0.1 to +2.8    -5.0 to -2.2
ready inputs   setup  -3.6 to -2.0    -8.6 to -7.0    -2.3 to -1.8    -7.3 to -6.8    -1.6 to -1.5    -6.6 to -6.5
ready inputs   hold   -0.8 to +1.4    -5.8 to -3.6    -0.9 to +1.3    -5.9 to -3.7    -0.9 to +1.1    -5.9 to -3.9
reset pins     setup  +66.9 to +67.2  -11.4 to -11.1  +50.6 to +50.9  -13.0 to -12.7  +41.5 to +41.9  -14.1 to -13.7
output stream  setup  -1.6 to -1.2    -6.6 to -6.2    -1.7 to -1.3    -6.8 to -6.3    -1.5 to -1.4    -6.5 to -6.4
output stream  hold   +0.8 to +1.1    -4.2 to -3.9    +1.1 to +1.2    -3.9 to -3.8    +1.0 to +1.1    -4.0 to -3.9
pose record    setup  -0.4 to +0.1    -5.4 to -4.9    -0.5 to -0.1    -5.5 to -5.2    -0.4 to -0.1    -5.4 to -5.0
pose record    hold   -0.4 to +0.1    -5.4 to -4.9    -0.1 to +0.1    -5.2 to -4.9    -0.2 to +0.1    -5.2 to -4.9
s_axis_tready  setup  -0.2 to -0.2    -5.2 to -5.2    -0.3 to -0.3    -5.3 to -5.3    +0.1 to +0.1    -4.9 to -4.9
s_axis_tready  hold   -0.1 to -0.1    -5.1 to -5.1    0.0 to 0.0      -5.0 to -5.0    -0.1 to -0.1    -5.1 to -5.1
=============  =====  ==============  ==============  ==============  ==============  ==============  ==============

Every variant, mode and corner of this run, lowest to highest over all
timed ports. The ECO's differences are within 0.01 ps of the base's. The
grade's widest hold difference is at pose_ready (-11.3 ps at SS), and its
reset arcs hold 243.7 ps of clk_core and 57.1 ps of clk_disp at SS:

=======  =====  ======  =============  =============
variant  mode   corner  setup          hold
=======  =====  ======  =============  =============
base     func   SS      -11.4 to -4.9  -5.8 to -1.7
base     func   TT      -13.0 to -5.0  -5.9 to -1.9
base     func   FF      -14.1 to -4.9  -5.9 to -2.2
base     shift  SS      -18.0 to -4.9  -5.8 to -1.7
base     shift  TT      -14.0 to -5.0  -5.9 to -1.9
base     shift  FF      -15.7 to -4.9  -5.9 to -2.2
eco      func   SS      -11.4 to -4.9  -5.8 to -1.7
eco      func   TT      -13.0 to -5.0  -5.9 to -1.9
eco      func   FF      -14.1 to -4.9  -5.9 to -2.2
eco      shift  SS      -18.0 to -4.9  -5.8 to -1.7
eco      shift  TT      -14.0 to -5.0  -5.9 to -1.9
eco      shift  FF      -15.7 to -4.9  -5.9 to -2.2
fast     func   SS      -11.7 to -4.9  -11.3 to -3.2
fast     func   TT      -10.5 to -4.8  -9.0 to -3.5
fast     func   FF      -10.8 to -4.3  -6.2 to -3.7
fast     shift  SS      -18.5 to -4.9  -11.3 to -3.2
fast     shift  TT      -16.1 to -4.8  -9.0 to -3.3
fast     shift  FF      -14.8 to -4.3  -6.2 to -2.9
=======  =====  ======  =============  =============

Not run
-------

Sign-off was not run, on any variant, and the views were not compared with
what sign-off's own timer reports. The grade's database had no sign-off run
behind it. ``make signoff`` builds the base and the ECO but not the grade,
while ``make views`` now builds all three variants, so it needs the grade's
database, or ``VIEWS_VARIANTS="base eco"``, until sign-off builds the grade
as well. Pin capacitance, slew limits and the clock tree arcs of the models
were not compared with the block, and the reset pins' arcs were compared
only through each pin's worst slack.

Later, on the grade at 915 ps
-----------------------------

The tables above are the grade's first layout at 909 ps. Its layout at
915 ps (fast 2, a tree skewed by 41 ps against 17 ps) was read back at
fc4da63 with ``make views-fast`` and ``make check-views VIEWS_VARIANTS=fast``,
and failed. No model slack was larger than the block's, but the reset pins'
setup was up to 36.6 ps pessimistic (shift, SS), over the 20 ps bound:

::

    views: FAIL fast shift ss, model against block: setup slack at rst_core_n is 270.64 ps, against 307.26 (-36.62, pessimistic)

The reset arcs add the latest clock arrival at any flop, so their pessimism
grows with the skew. 15d3075 bounds the reset pins' pessimism at 80 ps, the
specification's skew limit, and keeps 20 ps at every other port and 0 ps of
optimism everywhere. The read-back then passed on the grade, and on all
three variants in release 2. Making the reset arcs exact, from the block's
own slack at each pin, was not tried. Since release 2, ``make signoff``
builds the grade, so the note above on ``VIEWS_VARIANTS`` no longer applies.
