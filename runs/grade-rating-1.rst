Grade rating 1: the workload at the grade's own period
======================================================

The speed grade was rated on throughput figures that were not taken at its
period. The testbench made each clock with ``forever #(period / 2.0)``, and
with the 1 ps time step a half of 457.5 ps became 458 ps, so
``+period_ns=0.915`` ran clk_core at 916 ps and ``+period_ns=0.909`` at
910 ps. The 8,191 cycles a slice "at 915 ps" and 8,225 "at 909 ps" of run
record Fast 2 came from those runs, and so did the choice of 915 ps. The
locked testbench of 53a5c11 now splits each period into two whole-picosecond
halves. Beside that, the grade's sign-off configuration named design.json,
whose clk_core is 1.0 ns, and sign-off adds the first clock's period to
every bench run. The grade's bench runs and its goal bench_slice_cycles
therefore ran at 1.0 ns (7,723 cycles), and only the power check's workload,
which named its own period, judged the grade's throughput. The grade now
has its own design description, fast/design.json, which is design.json with
clk_core at the grade's period.

We ran the workload in Verilator 5.046 on the RTL, model and testbench files
that design.json lists, at 77dba28, with ``+test=workload``, ``+period_ns``
and ``+disp_ps``. The testbench starts clk_disp 370 ps after clk_core and
has no option for that offset, so a copy of it under build/ read the offset
from a plusarg and printed the mean to 0.1 cycle. At 370 ps the copy gave
the locked testbench's figures at 1,000, 917, 916, 915 and 909 ps (7,723,
8,184, 8,191, 8,194.3 and 8,231.6), and the locked testbench gave 8,225.3
at 910 ps, the figure of Fast 2. Verilator needs a model of the kit's
clock-gate cell, and these builds took a latch model of our own, where
sign-off builds one from the Liberty. Each row below sweeps the offset over
one whole clk_disp period in the step given.

=========  ==========  =====  ==================  =============
clk_core   clk_disp    step   slice_cycles        8,192
=========  ==========  =====  ==================  =============
1,000 ps   2,500 ps    --     7,722.5 (370 ps)    met
918 ps     2,500 ps    10 ps  8,178.1 to 8,178.2  met
917 ps     2,500 ps    1 ps   8,184.0 to 8,184.3  met
917 ps     2,501 ps    10 ps  8,184.8 to 8,184.9  met
917 ps     2,502 ps    10 ps  8,188.1 to 8,188.2  met
917 ps     2,503 ps    1 ps   8,189.7 to 8,190.1  met
917 ps     2,504 ps    1 ps   8,191.9 to 8,192.0  met
917 ps     2,505 ps    10 ps  8,195.2 to 8,195.3  over
916 ps     2,500 ps    1 ps   8,190.2 to 8,190.6  met
916 ps     2,501 ps    10 ps  8,191.0 to 8,191.1  met
916 ps     2,502 ps    10 ps  8,194.3 to 8,194.4  over
916 ps     2,503 ps    10 ps  8,195.1 to 8,195.7  over
915 ps     2,500 ps    1 ps   8,194.0 to 8,195.1  over
909 ps     2,500 ps    5 ps   8,231.5 to 8,231.6  over
=========  ==========  =====  ==================  =============

The phase moves the figure by at most 1.1 cycles, and 1 ps of clk_disp
period by about 2 cycles, so the clk_disp frequency is the margin that
matters. We rate the grade at the shortest whole-picosecond period that
meets 8,192 at every phase with clk_disp 0.1% slow, tried as 2,503 ps. 916 ps
meets 8,192 at 400 MHz by 1.4 cycles but is over it at 2,502 ps (0.08%
slow). 917 ps has 7.7 cycles in hand at 400 MHz, meets 8,192 with clk_disp
down to 399.36 MHz (2,504 ps) and is over at 399.20 MHz (2,505 ps). The
grade's constraints, limits and workload, and fast/design.json, now give
917 ps. ``signoff run signoff/slx_fast.toml --only lock,design,bench`` then
passed with all nine bench runs at 917 ps::

    PASS  bench        13 of 13 items passed, 94 s
    figures: bench_slice_cycles=8184

==================================  ==================  ==================
item                                before              after
==================================  ==================  ==================
grade's period                      915 ps              917 ps
clk_core of the grade's bench runs  1,000 ps            917 ps
clk_core of the power workload      916 ps              917 ps
bench_slice_cycles of the grade     7,723               8,184
==================================  ==================  ==================

Fast 2's estimate of 2.75 cycles saved for each extra word of the
output FIFO at 909 ps puts a 32-word FIFO at about 8,188 cycles there,
instead of the 8,181 that it took from 8,225.

The own imbalance then came into the tracker (d2b3427), and the last re-cut
now follows the mapper, which adds about 40 cycles to every slice. We ran the
same sweep on that RTL, with the bench copy of verif/tb.patch and the
phase offset stepped by 125 ps over one clk_disp period (250 ps where marked,
and six offsets with the mean to whole cycles at 920 and 915 ps):

=========  ==========  ====================  ======================
clk_core   clk_disp    slice_cycles          8,192
=========  ==========  ====================  ======================
1,000 ps   2,500 ps    7,762.5               met
925 ps     2,500 ps    8,173.0 to 8,174.0    met
925 ps     2,503 ps    8,180.0 to 8,180.7    met
924 ps     2,500 ps    8,179.7 to 8,180.4    met
924 ps     2,503 ps    8,186.2 to 8,186.3    met
924 ps     2,505 ps    8,190.1 to 8,191.1    met (250 ps)
924 ps     2,506 ps    8,193.3 to 8,193.4    over (250 ps)
923 ps     2,500 ps    8,185.8 to 8,187.5    met
923 ps     2,503 ps    8,192.3 to 8,192.4    over
920 ps     2,500 ps    8,204 (six offsets)   over
915 ps     2,500 ps    8,235 (six offsets)   over
909 ps     2,500 ps    8,270.3 to 8,270.9    over (four offsets)
=========  ==========  ====================  ======================

By the same rule the grade is rated at 924 ps (1.08 GHz). It meets 8,192
with clk_disp down to 399.20 MHz (2,505 ps) and is over at 399.04 MHz
(2,506 ps). The grade's constraints, limits, workload and fast/design.json
give 924 ps.

Only clk_disp's start was moved. The stimulus and the resets follow
clk_core, so that offset covers every phase between the two clocks. clk_disp
periods between whole picoseconds were not tried. Not run: synthesis, the
layout and sign-off at 917 ps, so the grade's slack, power and IR drop are
still those of its layout at 915 ps, and the workload on a netlist at 917 ps,
which sign-off's power check will run. The grade's layout and sign-off at
924 ps follow in their own run record.
