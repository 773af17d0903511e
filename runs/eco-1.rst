ECO 1: production-stepping ECO on the routed base
==================================================

Silicon correlation raised hold uncertainty from 5 to 10 ps at both corners
and cut the data-net transition limit from 160 to 120 ps. The clock-path limit
stays at 80 ps. The ECO keeps the RTL, macros, flops and clock tree of the
signed-off base, and may add or resize at most 2% of its instances.

``make eco`` brings the base up to date, copies its final database into the
flow variant ``eco`` and runs eco/slx_eco.tcl on it. The script reads the
ECO's constraints, holds the clock nets and tree cells with dont_touch, bars
every flop master from resizing, extracts the routed base and repairs data
slew and hold. New and resized cells are legalized with every other cell
locked, only the nets whose pins changed are routed again, and the fill is
placed again. The flow's own final report and GDS merge then write
``6_final.{odb,def,v,spef,sdc,gds}`` under the variant. On the built base this
takes under a minute. In a fresh clone of bac9181 with an empty build folder,
``make eco`` ran synthesis, the whole base layout and the ECO in 4 minutes,
and both final DEFs came out byte for byte equal to the working tree's. The
GDS files differ only in their time stamps.

What the ECO changed
--------------------

The base already met both new limits, because it was repaired with margin
for this ECO. Sign-off timed the routed base under the ECO's constraints
(``-D variant=base``) at +3.1 ps of hold at FF and 118.2 ps of worst data
slew at SS. The flow's own timer, on its extraction of the base and with the
layout constraints of both modes at once, gave::

    ECO before: hold fast 4.0 ps
    _076154_/A                            120.0  116.2    3.8 (MET)

No endpoint was under the 2 ps hold margin and no data pin over 117.6 ps, so
the slew repair changed nothing. The hold repair padded 184 endpoints that
met hold by only a few ps, with 118 new hold buffers and 26 earlier hold
buffers taken from BUFx2 to BUFx4. Legalization moved no cell, and 288 nets
were routed again with no router violation left after the fifth pass and no
antenna violation. The padding left every worst figure as it was, so the
endpoints it padded were not the worst ones.

Figures
-------

The timing rows are sign-off's, from ``--only slack,electrical`` on the base
and ``--only lock,design,frozen,slack,electrical,clocks`` on the ECO, both
with the ECO's constraints (10 ps hold uncertainty, 120 ps data slew).
The cell rows are from ``make check-eco``.

===================================  ==================  ==================
figure                               routed base         ECO
===================================  ==================  ==================
setup, func, SS / TT / FF            +25.7 / +156.0 /    +25.7 / +156.0 /
                                     +216.7 ps           +216.7 ps
setup, shift, SS                     +154.7 ps           +154.6 ps
hold, func, SS / TT / FF             +18.1 / +11.8 /     +18.1 / +11.8 /
                                     +3.1 ps             +3.1 ps
hold, shift, SS / TT / FF            +18.1 / +11.8 /     +18.1 / +11.8 /
                                     +3.1 ps             +3.1 ps
worst data slew, SS                  118.2 ps            118.2 ps
                                     (load_slew14384/Y)  (load_slew14384/Y)
cells added, resized, removed        --                  118, 26, 0
share of the base's 73,944           --                  0.19% (limit 2%)
instances
hold buffers                         784, 64.0 um2       902, 73.4 um2
hold-buffer share of cell area       0.58%               0.67% (limit 10%)
SLVT share                           5.8%                5.8% (limit 35%)
nets routed again (sign-off)         --                  284
===================================  ==================  ==================

Figures rest on the SRAM macros' typical-only views and are estimates for the
paths through them. The base's hold figures are those of sign-off run 4 less
the extra 5 ps of uncertainty, as expected.

Checks
------

The figures come from the ECO database that ``make eco`` built at 4347fbf.
Its DEF and netlist are byte for byte the ones that 3c2d31b first built,
because later commits changed only comments, checks and the sign-off
configuration. Every check below passed.

==============================================  ============================  ==========================
run                                             checks                        folder
==============================================  ============================  ==========================
``signoff run signoff/slx_eco.toml --only``     design, slack, electrical,    build/signoff/eco-partial
lock,design,frozen,slack,electrical,clocks      clocks; lock N/A
``signoff ... --only lock,design,frozen``       frozen (7 of 7 kinds)         build/signoff/eco-frozen
``signoff ... --only equiv,rtl``                equiv, rtl                    build/signoff/eco-equiv
``signoff ... --only sdc,constrained,``         sdc, constrained, exceptions  build/signoff/eco-sdc
exceptions
``signoff ... --only placement,routing,``       placement, routing, macros,   build/signoff/eco-layout
antenna,macros,grid,structure,crossings         grid, structure, crossings;
                                                antenna N/A
``signoff ... --only corners,parasitics,``      corners, parasitics, size,    build/signoff/eco-decks
size,power,ir,drc,lvs                           power, IR drop, DRC, LVS
``signoff ... --only bench,gatesim,frozen,``     bench, gatesim, frozen,       build/signoff/eco-goals
placement,goals                                 placement, goals
``signoff ... --only coverage,mutants,``        coverage, mutants (the same   build/signoff/eco-rest
rebuilt,levels,faults                           five survivors); rebuilt,
                                                levels, faults N/A
``signoff ... -D variant=base --only``          slack, electrical (the base   build/signoff/eco-before
slack,electrical                                under the ECO's limits)
equivalence target on the ECO netlist           equivalent with the RTL
``make check-eco``                              ECO budget, scan shift,
                                                four-state run, clock tree,
                                                cell mix
``make check-eco-case``                         fails as it must
==============================================  ============================  ==========================

The first run held an exception for fill cells in the frozen table, and
failed only because nothing matched it, since the frozen check does not count
fill. The exception was taken out (da806d7) and the frozen check then passed
alone. Every other sign-off run used that configuration. The lock check has
no locked copy to compare from this checkout. In a clone placed beside the
locked files, ``signoff lock`` and the lock check of this configuration
passed. The rtl check rests the same 774 of 42,890 compare points on random
cycles as the base did, and the DRC deck ran on the same 92 of 459 windows.
Static IR drop is 1.00% on VDD and 0.97% on VSS, and power 171.9 mW, as on
the base. The goals check gave 144 cells added and resized against the
ECO's goal of at most 1,212, which is 2% of the planned 60,600 cells.

What was not run
----------------

No whole sign-off run was made on the ECO. Its checks ran in the partial runs
above, all with ``-j 4``, and together they cover every check but record,
which compares the figures with runs/signoff.csv, where the ECO has no row
yet. A whole run of ``signoff/slx_eco.toml`` with ``--record`` is still
needed to sign the ECO off and record its figures.
