Sign-off run 6: the base and the production-stepping ECO
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of ffb4382,
with an empty build folder and HOME, and exited 0 after 83 minutes 31 seconds. It built the
base from synthesis to GDS, the production ECO on a copy of the routed base,
and the hand-off views of both. It then ran sign-off, the project checks and
equivalence on the base, the same on the ECO, and read the views back.

Verdicts
--------

::

    SIGNOFF PASS slx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on both: scan shift on all 16 chains, the
four-state run, the clock check in both modes at both corners, the cell mix,
the ECO's budget and the views' read-back. The equivalence checker proved
both final netlists equal to the RTL, with exit 0 on each.

The views' read-back passed on both databases. The models came within 4.0 ps
of the block's own slacks at every corner, the stand-alone SDC within
0.0 ps of the project's constraints::

    views: eco func ss, model against block: 414 slacks compared, largest difference hold s_axis_tdata[51] +3.3 ps, setup s_axis_tdata[51] -4.0 ps
    views: base eco passed

The base is the layout of sign-off run 5. Its DEF (md5
47b233be140845118eb17cfb7abb6622) and every recorded figure came out the
same.

The ECO
-------

The ECO reads the base's database, holds the clock nets and tree cells with
dont-touch and bars every flop master, extracts the routed base, and repairs
data slew to 2% under 120 ps and hold to 2 ps over the ECO's 10 ps of
uncertainty at both corners. New and resized cells are legalized with every
other cell locked, only the nets whose pins changed are routed again, and
fill is placed again. The script's own timer, on its extraction of the base::

    ECO before: hold fast 5.1 ps
    u_fb.u_fb_b0_k7.wdata_q[34]$_DFF_N_/SE  120.0  111.8    8.2 (MET)
    [INFO RSZ-9495] 131 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 100 hold buffers.
    ECO: 100 cells added, 5 resized, 0 removed
    ECO: 210 nets to route again
    ECO after: hold fast 7.4 ps

No endpoint failed hold and no data pin was over the limit, so the repair
changed nothing for slew. The hold repair padded 131 endpoints that met hold
by only a few ps, with 100 new buffers and 5 resized ones. We keep that
padding as margin for the top level's own hold figures, which runs/views-1.rst
and run 6 found up to 3.3 ps more optimistic than the block's at the stream
inputs.

Sign-off's timer, with the ECO's constraints, on the base before the ECO (a
partial run of slack and electrical at 381ff45 on the same base) and on the
ECO of this run:

=====================================  ===============  ===============
figure, ECO constraints                base             ECO
=====================================  ===============  ===============
setup, func, SS / TT / FF              +31.0 / +173.4   +31.0 / +173.4
                                       / +228.1 ps      / +228.2 ps
setup, shift, SS                       +279.3 ps        +279.3 ps
hold, func and shift, FF               +4.7 ps          +7.0 ps
hold, func and shift, TT               +11.0 ps         +13.9 ps
hold, func and shift, SS               +17.9 ps         +22.0 ps
worst data slew, SS (limit 120 ps)     114.2 ps         114.2 ps
cells added / resized / removed        --               100 / 5 / 0
share of the base's 71,868 instances   --               0.15% (limit 2%)
hold buffers                           470              570, 44.3 um2
hold-buffer share of cell area         --               0.41% (limit 10%)
SLVT share                             4.8%             4.7% (limit 35%)
=====================================  ===============  ===============

The worst data pin (``u_fb.u_fb_b1_k2.wdata_q[58]$_DFF_N_/SE`` at 114.2 ps)
is a scan-enable input, which the ECO left as it was. The worst hold path at
FF ran from ``u_pose.wy_negated[13]`` to ``u_pose.tx_low[25]`` before the ECO
(+4.7 ps), and from ``u_map.across_bottom[3][10]`` to
``u_map.group_delay[1][27]`` after it (+7.0 ps). Sign-off's frozen check found
no change to ports, clock tree, logic, placement, pins, pin order or outline,
and counted 100 cells added, 5 resized, none moved or removed, and 206 nets
routed again. The goals check gave 105 changed cells against the ECO's goal
of 1,212, which is 2% of the planned 60,600 cells.

Not run: the release bars, which runs/release-1.rst records. The DRC deck ran
on 92 of the die's 459 windows on each database, as the sign-off command
samples them.
