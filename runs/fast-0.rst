Fast 0: the released base under the speed grade's constraints
=============================================================

The 1.1 GHz speed grade runs clk_core at 909 ps in functional mode, under the
production rules (10 ps of hold uncertainty at both corners, 120 ps on data
nets). Before any change we timed the routed base of release 1.0 (DEF md5
47b233be..., the layout of sign-off run 6) under the grade's functional
constraints at SS, with its own extraction, to see which path classes the
faster clock breaks. The layout is unchanged. The port budgets keep their
absolute figures, so an input port loses 91 ps of its internal share.

``scripts/path_classes.tcl`` takes the worst path to every endpoint with less
than 150 ps of slack (2,980 endpoints) and gives each path a class. Ports come
first, then paths that start at a macro's read data, then paths into a macro
by the unit that drives them, then everything else by the unit of its end.
Run on commit 8edd26f.

==============================================  ==========  ==========  ========
class                                           worst (ps)  endpoints   failing
                                                            under 150
==============================================  ==========  ==========  ========
lane adder trees                                -64.3       573         49
pose filter                                     -64.3       628         222
match minimum and fraction                      -61.0       177         18
mapper addresses and weights                    -58.1       552         88
tracker control                                 -30.2       88          11
input ports (pose_ready)                        -27.2       71          56
template re-cut                                 +10.7       180         0
input, configuration, control, slice buffers    +43.7       292         0
output ports                                    +77.6       63          0
fill addresses and data into the SRAMs          +96.5       356         0
SRAM read data into the crossbar                over 150    0           0
mapper and tracker addresses into the SRAMs     over 150    0           0
clock-gate enables                              over 150    0           0
output FIFO                                     over 150    0           0
==============================================  ==========  ==========  ========

The worst paths of the four failing core classes run inside one unit each:
``u_trk.u_lanes.diff_q`` to ``octet_q`` (an adder tree), ``u_pose.a3`` to
``map_sin`` (the pose filter's sine polynomial), ``u_trk.u_min.best_right`` to
``u_trk.u_frac.den3_x_d`` and ``u_cfg.act_grid_y`` to
``u_map.rotated_x``. The input class fails on pose_ready, whose 550 ps budget
leaves 329 ps for the enable of the pose record registers. No class needs
more than 65 ps, about 7% of the period, and the SRAM read data, the FIFO
and the clock-gate enables keep over 150 ps. Sizing and threshold voltage
along the failing paths should reach that, since the base uses SLVT in 4.8%
of its cells against a cap of 35%. The read crossbar's own paths do not
fail, so no region around it is called for.

The same layout gave a worst setup slack of +31.0 ps at 1.0 GHz in sign-off
run 6. Taking off the 91 ps that the period lost gives -60.0 ps, 4.3 ps
better than this table. The table reads the flow's extraction and sign-off
extracts afresh, and the difference was not traced further.
