Route 3: data slew repaired after routing
=========================================

The production ECO tightens the data-net transition limit from 160 to 120 ps.
The flow repairs slew with a 25% margin before routing, on placement
estimates, but route 2 still kept data pins over 120 ps at the slow corner:
133.4 ps at worst by sign-off, and 67 pins over by the flow's own timer on its
extraction::

    _093718_/B1                           120.00  141.84  -21.84 (VIOLATED)
    _085288_/B1                           120.00  141.80  -21.80 (VIOLATED)

Raising the margin before routing cleared them in a trial, but moved the
placement and broke the clock tree's slew (route 2 record).

Fix
---

Commit 1edbc00 adds a step after detailed routing. It extracts the routed
parasitics, repairs slew with buffers and resizing, legalizes only the new
and resized cells, takes the wires off every net whose pins changed or moved,
and routes those nets again. The first try had the repair read placement
estimates, since the extraction reaches the timer only when asked, and found
2 violations. With the extraction in the timer and the repair aimed at 120 ps,
seven pins came out up to 1.8 ps over after the new wires. Aimed at 112 ps,
the step inserted 79 buffers, resized 58 cells and routed 241 nets again, with
0 router violations.

Results
-------

Sign-off figures come from ``signoff run signoff/slx.toml --only
slack,clocks,electrical,routing,placement,structure`` on the routed layout of
1edbc00 (all six checks pass).

=================================  ===================  ===================
item                               route 2              route 3
=================================  ===================  ===================
worst data-net transition, SS      133.4 ps             118.2 ps
data pins over 120 ps (flow)       67                   0
setup WNS, func, SS / TT / FF      +25.7 / +156.3 /     +25.7 / +156.0 /
                                   +217.0 ps            +216.7 ps
hold, func, SS / TT / FF           +23.1 / +16.8 /      +23.1 / +16.8 /
                                   +8.1 ps              +8.1 ps
mean clk_core arrival, SS          297.7 ps             297.8 ps
clock skew, port skew              34.9 ps, 11.8 ps     34.9 ps, 11.5 ps
cell area (sign-off)               10,974 um2           10,979 um2
wire length                        576,659 um           576,837 um
router violations                  0                    0
=================================  ===================  ===================

The clock tree is untouched, and the project clock check gives the same
figures as on route 2.
