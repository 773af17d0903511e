Views 1: hand-off views of the routed base, read back
=====================================================

The block goes to chip integration as GDS, LEF abstract, netlist, timing
models and SPEF at SS, TT and FF, and stand-alone constraints for each mode
and corner. ``make views VIEWS_VARIANTS=base`` wrote them from the final
results of route 3 into ``build/views/base/`` in 2 minutes 32 seconds, and
``make check-views VIEWS_VARIANTS=base`` read them back in 3 minutes 28
seconds, both on 4 cores at c510486. Commit 41be11f adds the GDS to the check
and gave the same figures. The check passed, and ``make check-views-case``
failed on both of its bad inputs, as it must.

For a trial of both variants, the base's final DEF, netlist, GDS and SPEF were
copied into the eco variant's results folder. ``make views`` then built only
the eco views (2 minutes 43 seconds), whose LEF, Liberty, SDC and pin order
equal the base's byte for byte, and ``make check-views`` passed on both in
6 minutes 53 seconds. The copy was removed afterwards.

Results
-------

===============================  ============================================
view                             read back
===============================  ============================================
netlist                          21 ports, 7 of them buses, 243 bits, linked
                                 with its SPEF in openroad at each corner
LEF                              the same 21 ports, names, directions and
                                 widths, VDD and VSS, obstructions on M1 to M7
GDS                              one top cell, slx_top, 268.272 by 167.670 um
                                 as in the LEF
Liberty, SS, TT, FF              the same 21 ports, 454 arcs each, related to
                                 clk_core and clk_disp only
SDC, both modes, three corners   port slacks within 0.05 ps of the project's
                                 own constraints (416 in func, 320 in shift)
model against block, func        414 slacks a corner within 4.0 ps, reset
                                 pins listed apart
===============================  ============================================

The model was timed as one instance in a wrapper netlist, under the
stand-alone constraints, and the block as its netlist and SPEF under the same
file. These lines are from the SS comparison::

    views: base func ss, model against block: 414 slacks compared, largest difference hold s_axis_tdata[58] +3.0 ps, setup s_axis_tdata[6] -4.0 ps
    views: base func ss, view SDC against own: 416 slacks compared, largest difference hold m_axis_tdata[0] +0.0 ps, setup m_axis_tdata[20] +0.0 ps

Model slack minus block slack, in ps, over the ports that are timed in func:

======  ===================  ===================  ===================  ===================
corner  input setup          input hold           output setup         output hold
======  ===================  ===================  ===================  ===================
SS      -4.0 to 0.0          -2.6 to +3.0         -1.6 to -0.2         -0.3 to +1.1
TT      -3.3 to +0.2         -0.8 to +2.9         -1.7 to -0.1         -0.2 to +1.2
FF      -3.1 to +0.3         -0.9 to +2.5         -1.6 to -0.1         -0.3 to +1.1
======  ===================  ===================  ===================  ===================

The model is slightly pessimistic for setup everywhere, and up to 3 ps
optimistic for hold at the inputs, on the stream data in particular
(``s_axis_tdata``).

Findings
--------

The first stand-alone constraints counted each budget from the mean clock
arrival. They stood about 24 ps from the project's own at SS, on every port
and in both directions, because the timer takes the late arrival of sign-off's
reference register with ``-max`` and the early one with ``-min``. The
constraints now carry both arrivals of that register (de84a1b).

Written by the router's own timer, the constraints still stood 3 to 4 ps off
in shift mode, because its copy of sign-off's helper picked another reference
register there. They are now written in openroad, as sign-off reads them
(c510486).

The model's setup and hold arcs hold the block's derates, but its
clock-to-output arcs are nominal. Read back with no derate on the instance,
the outputs' setup slack came out 10.7 to 30.4 ps better than the block's at
SS (median 14.8) and their hold slack 12.1 to 27.7 ps better (median 15.1).
The largest was ``s_axis_tready``, whose path is 650 ps long. Derated by 5%
like any cell of the top, the outputs match within 1.7 ps, so the top must
derate the block's instance as its own cells.

=================================  ====================  ====================
largest difference, SS             before                after
=================================  ====================  ====================
SDC from the mean only             24.0 ps               0.0 ps
SDC written by the router, shift   3.8 ps                0.0 ps
outputs, instance not derated      30.4 ps               1.6 ps
=================================  ====================  ====================

The reset pins are bounded by ``set_max_delay -ignore_clock_latency``, which
the model can only keep as a setup arc to the clock. That arc takes off the
register's clock latency, so the model's setup slack there is 67 ps larger at
SS than the block's (781.1 against 714.3 ps at ``rst_core_n``), 51 ps at TT
and 42 ps at FF. The check lists both pins without comparing them. A top
that times the model must hold these pins with its own bound.

A model written by stock openroad from the same DEF at SS was up to 47 ps from
the block, with 345 slacks over 5 ps, so the router writes the models.

Not checked
-----------

The eco variant was only tried on a copy of the base results. The three SPEF
files are the same extraction, because the platform's rules hold one set of
resistance and capacitance. The model covers the functional mode only. Pin
capacitance, slew limits and the Liberty's clock tree arcs were not compared
with the block, and neither were the LEF's pin shapes with the GDS, beyond its
outline.
