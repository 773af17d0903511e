Fast 2: the output port sets the grade's period
===============================================

Fast 1 closed timing at 909 ps, but a whole sign-off run on its layout (DEF
md5 812be48b..., run from the working tree of 925d22a) failed power and IR
drop on the workload. Sign-off runs the workload at the grade's period, and
on the final netlist the locked testbench stopped with::

    FIGURE slice_cycles 8225
    ERROR at 87800.3 ns (core cycle 96484), test workload: 8225.3 core cycles per slice, above 8192

Every other check of that run passed, timing included (setup +17.6 ps at SS,
hold +5.4 ps at FF), and the eight other bench runs pass at 909 ps too.

Cause
-----

A slice is tracked, then the pose is updated, then the mapper writes the
slice into the output FIFO, and the next slice is tracked only once the
mapper has written its last word. The mapper makes four pixels a core cycle,
but the output port takes eight pixels a clk_disp cycle, 3.2 pixels per ns,
so the 16-word FIFO fills and the mapper waits on it. That wait is fixed
in nanoseconds, so in core cycles it grows with the clock. Specification
section "Schedule and throughput" counts 5,120 cycles for the mapper at
1.0 GHz. At 909 ps the same 16,384 pixels take 5,632 cycles. The tracker's
2,592 cycles and the rest do not change, so the slice grows by about 500
cycles, from 7,723 to 8,225.

Taking the two measured points as a fixed part and a part in nanoseconds
(2,706 cycles plus 5,017 ns divided by the period) gives 8,192 cycles at
914.5 ps. Sign-off's power check then ran the workload on the final netlist
at 915 ps:

===========  ===============  ======================  ======================
period       clk_core         slice_cycles            source
===========  ===============  ======================  ======================
1,000 ps     1.0 GHz          7,723                   sign-off run 6
909 ps       1.1 GHz          8,225 (fails)           power check, fast-1 layout
915 ps       1.093 GHz        8,191                   power check, fast-1 layout
===========  ===============  ======================  ======================

No physical means changes a cycle count, so the grade now signs off at
915 ps, the shortest period that meets both timing and throughput. Its
constraints, limits and workload period moved from 909 to 915 ps, and its
layout was made again for 915 ps (DEF md5 8fc30a87...). The miss at 1.1 GHz
is listed in signoff/pending with these figures.

What would reach 1.1 GHz
------------------------

Both fixes are RTL changes, and neither was made. Either one changes the base
and the ECO as well, so all three databases would need their sign-off again.
A deeper output FIFO lets the mapper end sooner and the next slice's tracking
start while the port drains. Each extra word saves about 2.75 core cycles at
909 ps, so doubling the FIFO from 16 to 32 words would bring the workload to
about 8,181 cycles. That is 1,040 more scan flops, and by the cells' sizes
(1.35 x 0.27 um for SDFHx1) with their read mux about 500 um2, which would
raise the starting utilization from 51.8% to about 53.0%, at the edge of the
specification's 52% on the fixed die. Tracking the next slice while the
mapper still reads the current one would hide the port altogether. It
reorders the track, pose and map steps that the specification's schedule
sets, so the specification and the reference model would have to change
first, and it was not looked into further.

The layout at 915 ps
--------------------

``make fast`` at 4ecc778 made the grade's layout again for 915 ps in 3
minutes. The flow repairs to the looser period with fewer buffers (80,238
cells against 84,278) and the same margins. Setup at SS by path class, with
the flow's extraction (``make path-classes``, ps):

==============================================  ==============  ==========
class                                           fast 1, 909 ps  915 ps
==============================================  ==============  ==========
lane adder trees                                +16.3           +23.2
pose filter                                     +14.3           +15.7
match minimum and fraction                      +20.3           +19.3
mapper addresses and weights                    +15.7           +19.9
tracker control                                 +68.4           +51.5
input ports (pose_ready)                        +20.6           +16.3
template re-cut                                 over 150        +137.7
input, configuration, control, slice buffers    +93.0           +117.2
output ports                                    +112.1          +139.2
fill addresses and data into the SRAMs          +85.9           +101.5
SRAM read data, FIFO, clock-gate enables        over 150        over 150
==============================================  ==============  ==========

Sign-off's timing, power and IR checks on it (``--only timing,power,ir``)
passed every item: setup +17.1 ps at SS (worst path ``u_pose.a3`` to
``u_pose.map_sin``, as before), hold +5.5 ps at FF and +19.0 ps at SS, shift
setup +309.8 ps, clock skew 41.3 ps, 177.5 mW on the workload and 1.03% of
static IR drop. The project checks passed on it (all 16 scan chains, the
four-state run, the clock check with a worst tree pin of 59.7 ps, insertion
243.9 to 284.9 ps and skew 41.0 ps at SS, SLVT 7.8%), and so did the
equivalence checker and the pin order check. The tree of this layout is
skewed more than fast 1's (41.0 against 17.4 ps), still under the 80 ps
limit, and was not looked into further.

The testbench of that time ran a 915 ps clock at 916 ps and a 909 ps clock
at 910 ps, so the figures above are those of 916 and 910 ps. Run record
Grade rating 1 measures the workload at the periods themselves and rates the
grade at 917 ps.
