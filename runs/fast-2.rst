Fast 2: the output port sets the grade's period
===============================================

Fast 1 closed timing at 909 ps, but its sign-off run (every check on the
grade's layout of commit 750aa2a, DEF md5 812be48b...) failed power and IR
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
so the eight-word FIFO fills and the mapper waits on it. That wait is fixed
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

Both fixes are RTL changes to the schedule, and neither was made, because
either one changes the base and the ECO as well and needs their sign-off
again. A deeper output FIFO lets the mapper end sooner and the next slice's
tracking start while the port drains. Each extra word saves about 2.75 core
cycles at 909 ps, so about 24 more words (32 in all) would bring the workload
to about 8,160 cycles, for some 1,600 more flops. Tracking the next slice while the
mapper still reads the current one would hide the port altogether, but it
needs a third slice buffer of 8 more SRAM macros, while the grade keeps the
base's macros and outline.
