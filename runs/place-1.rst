Placement 1: scan chains that end inside the design
=====================================================

This run placed the full design on the planned floorplan from commit 61c4c1a
with ``make place`` (synthesis, floorplan, scan replacement, global placement
with stitching, resizing and detailed placement, then a global route for
congestion). Every step ran on 4 threads. Timing is at the slow corner with
ideal clocks and placement parasitics, and hold at the fast corner.

Results
-------

=============================  ==========================================
item                           figure
=============================  ==========================================
synthesized cells              60,919 (13,773 registers)
placed instances               77,667 (20 macros, 6,269 taps,
                               13,741 scan flops, 32 synchronizer flops)
design area                    23,607 um2
utilization                    53.6% (cells and taps 10,926 um2, macros
                               12,680 um2, core 44,044 um2)
die                            268.272 x 167.670 um (1.600:1)
WNS / TNS, global placement    +5.8 ps / 0 ps
WNS / TNS, detailed placement  +26.2 ps / 0 ps
worst hold, ideal clocks       +10.75 ps
congestion route overflow      26 tracks on 26 gcell edges
scan chains                    16 traced, 910 flops in chains 0 to 13,
                               896 in chain 14, 105 in chain 15
=============================  ==========================================

The worst setup endpoints are in the pose filter, after detailed placement::

    u_pose.ty_low[26]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  940.5  914.3   26.2 (MET)
    u_pose.sum_y[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  928.5  899.3   29.2 (MET)
    u_pose.ty_low[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  928.0  896.5   31.5 (MET)

The global route finds one hot spot in the tracker between the first two bank
pairs::

    Tightest area (93.5, 41.0) (95.8, 43.3) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

Cause and fix
-------------

The run before this one met timing but failed the floorplan check on five
chains::

    FAIL scan chain 0 (clk_core, 910 flops): ends at 'pose_data[38]'
    FAIL scan chain 15 (clk_disp, 105 flops): ends at 'm_axis_tdata[35]'

Each chain runs back along the lower half of its band from west to east, so
its last flop was the easternmost one, and in the bands of chains 0 to 3 and
15 that is an output register. scan_out then hung on the same register as a
pose record or output stream bit. The stitch now moves the last rising-edge
flop that drives no output port to the end of each chain, and global placement
gives scan_out a port buffer of its own. The floorplan check also lists every
port that a chain's last flop reaches, so a shared end shows both ports.
Synchronizer flops are never in a chain, so no chain can end on a first stage.

Before and after
----------------

The first run of the day missed setup on two groups of paths. scan_in reached
the falling-edge input registers of the template macros in func, which a
func-mode false path on the scan ports removed, and the fill data register fed
all 16 banks (-54 ps), which now has one copy for each buffer half in slx_fb.

======================  ==============  ================  ===============
figure                  first run       second run        this run
======================  ==============  ================  ===============
commit                  before aeed939  aeed939           61c4c1a
WNS, global placement   not recorded    +18.4 ps          +5.8 ps
WNS, detailed place     -124.8 ps       +36.0 ps          +26.2 ps
TNS, detailed place     -904.7 ps       0 ps              0 ps
design area             not recorded    23,596 um2        23,607 um2
floorplan check         not run         5 chains fail     passed
======================  ==============  ================  ===============

This run lost 10 ps against the second one. It has both the new chain ends
and the tracker and configuration changes up to 2eb5486, and we have not
separated the two.

Not checked
-----------

No clock tree was built, so skew and hold are ideal. After detailed placement
708 pins are over the 160 ps slew limit, the worst at 213.6 ps, and repair
after the clock tree must clear them. The shift mode is timed only by the early
sign-off run. Nothing was routed, so there is no DRC count.
