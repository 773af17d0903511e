Fast 1: first layout of the speed grade
=======================================

The grade is the flow variant ``fast`` (``make fast``). It takes the base's
netlist, floorplan script, macro places, pin order and clock structure, and
changes three inputs. The functional and flow constraints set clk_core to
909 ps, with 10 ps of hold uncertainty and a 120 ps data-net limit. The hold
margin of the repair drops from 10 to 5 ps, so that hold is still repaired to
15 ps in all. Every repair step after placement, the tree and global routing
then works to the faster clock. The whole flow took 3 minutes on 4 threads.
It ran from the working tree of 925d22a, whose grade constraints found the
base files only from their own folder, and cf28448 commits the form that
the flow reads. Rebuilt at cf28448, the DEF was byte for byte the same (md5
812be48bff8513a2ca3d4c48512650e9).

Fast 0 showed that no class needed more than 65 ps and that the misses sat
inside single units, so the first attempt gave the flow's timing repair the
new period and nothing else. Its sizing, buffering and threshold swaps are
the physical means here. They took SLVT from 4.8% to 7.7% of cells, and LVT
from 14.2% to 20.7%. The placement, the floorplan and the tree structure
are those of the base.

Slack by path class
-------------------

Setup at SS with the flow's extraction, ``make path-classes`` on both layouts
(ps):

==============================================  ==============  ==========
class                                           released base   fast 1
==============================================  ==============  ==========
lane adder trees                                -64.3           +16.3
pose filter                                     -64.3           +14.3
match minimum and fraction                      -61.0           +20.3
mapper addresses and weights                    -58.1           +15.7
tracker control                                 -30.2           +68.4
input ports (pose_ready)                        -27.2           +20.6
template re-cut                                 +10.7           over 150
input, configuration, control, slice buffers    +43.7           +93.0
output ports                                    +77.6           +112.1
fill addresses and data into the SRAMs          +96.5           +85.9
SRAM read data, FIFO, clock-gate enables        over 150        over 150
==============================================  ==============  ==========

Sign-off's timing group on this layout (``--only timing``) passed every item:

====================  ==========
figure                fast 1
====================  ==========
setup func SS         +17.6 ps
setup func TT         +113.7 ps
setup shift SS        +283.5 ps
hold func FF          +5.4 ps
hold func SS          +17.9 ps
clk_core arrival SS   264.8 ps
clock skew            20.8 ps
====================  ==========

The worst setup paths at SS all lie in the pose filter, from ``u_pose.a3``
to ``u_pose.map_sin`` (+17.6 ps) and from ``u_pose.wy_negated`` to
``u_pose.tx_low`` (+18.7 ps).

Cost
----

==========================  ==========  ==========
figure                      base        fast 1
==========================  ==========  ==========
instances in the DEF        71,868      84,298
SLVT share                  4.8%        7.7%
design area                 23,574 um2  24,738 um2
hold buffers                470         1,042
slew repair buffers         397         3,584
timing repair buffers       10,503      19,287
global route overflow       1 track     2 tracks
==========================  ==========  ==========

Most of the new slew buffers come from the repair's aim, not from the 120 ps
data-net limit. The flow's slew margins (25% before routing, 30% after it)
are percentages of the limit, set to take the base's 160 ps to 120 and
112 ps. The grade kept them, so against its own 120 ps it aimed at 90 and
84 ps. Sign-off run 8 later found the grade's worst data transition at
87.3 ps at SS, against 114.2 ps on the base. The 10 ps of hold uncertainty
doubles the hold buffers. The project checks on the
grade (``make check-fast``) passed: all 16 scan chains, the four-state run,
the clock check in both modes at both corners (worst tree pin 62.7 ps,
insertion 262.1 to 279.5 ps, skew 17.4 ps, 20 SRAM clock pins latest
276.2 ps, all at SS) and the cell mix (SLVT 7.7%, floorplan utilization
51.9%). The pin order check passed on the grade's DEF.
