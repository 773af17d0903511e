Sedge-SLX slice extractor: testbench
====================================

The testbench (slx_tb) drives slx_top through its ports alone and checks every
output beat and every pose record against an untimed, bit-exact reference
model (slx_model_pkg). The model takes each input beat when the design accepts
it, so it frames slices and packets by the same rules, and it works out a
slice's record and output pixels when the slice's last beat is accepted. Output
beats are compared in order, with the zero fill after a core reset and the
slices that a display reset may lose allowed for. A pose record is compared
field by field when it is taken. It is found by its slice count, and the
records ahead of it that never appeared count as dropped.

Revision A's model and bench are in tb/, which is locked. The own imbalance
of each template, the tracker that keeps a template until its match lies near
a whole sample, and the runs still_scene, still_flat and drift come as a patch
(verif/tb.patch) that is applied to a copy in the build folder. Revision B's
patch (eco/revb/tb.patch) goes on a copy of that, and revision C's
(eco/revc/tb.patch) on a copy of revision B's. A run is chosen with
``+test=NAME``.

The sign-off command allows twelve runs at most. Revision C adds its tests as
phases of two existing runs, and reset_disp goes on with the phases of
reset_both. To leave room for still_flat and drift, identity goes on with the
phases of config, and match with those of malformed. Before each of these two
the bench holds both resets low for 64 ns and clears its slice counts, so the
phases start as their own runs would. Config and malformed can still be chosen
alone.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - what it covers
   * - workload
     - Twelve slices of both planes at full rate, with sub-sample drift and
       slow rotation about an off-centre point. It measures the core cycles
       per slice (at most 8,192), prints the mean to 0.1 cycle and gives the
       activity for power. At 1,000, 917 and 909 ps it also fails above the
       figure from before the last re-cut waited for map_done (7,722.5,
       8,184.3 and 8,231.6 cycles).
   * - identity
     - The identity pose reproduces the slice, and an excursion past the
       correction range returns with no lasting offset. It goes on with the
       phases of config.
   * - backpressure
     - Small grids behind a stalled output, grid changes, random and long
       back-pressure on both sinks, and more dropped records than the count
       holds. In revision C it goes on with the carried-flag phases below.
   * - config
     - Configuration packets at every legal point, single position writes,
       and all templates of a plane at one place (fit error). The run list
       leaves it out because identity runs its phases.
   * - match
     - SAD ties, and minima at the first and last candidate of the scan. It
       goes on with the phases of malformed.
   * - malformed
     - Every malformed input case, each followed by normal processing. The
       run list leaves it out because match runs its phases.
   * - reset_core
     - Core resets in mid-input, mid-tracking, mid-handshake, in a resumed
       slice and over the cycles of an output transfer. In revision C it goes
       on with carried flags against a core reset.
   * - reset_disp
     - Display resets in mid-handshake, over an output transfer, and long,
       followed by the phases of reset_both.
   * - reset_both
     - Both resets at the minimum length, in every order. It can still be
       chosen alone, but the run list leaves it out because reset_disp runs
       its phases.
   * - still_scene
     - Still scenes, described below: a square ramp on plane 0 and a noisy
       texture on plane 1, whose records must keep the zero pose.
   * - still_flat
     - Noisy still scenes with a flat region, all flat, and with tissue along
       x alone, described below.
   * - drift
     - A slow drift of smooth tissue on both planes, and the slope example of
       the specification (Tracker, Sub-sample refinement).
   * - edge_points
     - Edge mode (revisions B and C) at fixed poses, with grids past every
       edge and corner.
   * - edge_pose
     - Edge mode at the largest corrected pose.
   * - edge_mode
     - Edge mode changed between slices of both planes and by packets while a
       slice is in flight, and cleared by a core reset.

Still scenes
------------

A template whose tissue changes slope across it has an own imbalance
(``ex``, ``ey``), and a tracker that fails to take it out reports the same
fraction on every copy of a still slice, which ``M`` then adds up. The run
first sends a packet of two beats that sets the gain of plane 0 to 256 and the
grid to 8 x 1, and then the same slice 64 times on plane 0, every row holding
``round(255 (x / 127)^2)``. Every record must carry the zero pose and no flag
but the first flag of record 1. The model's imbalance of template 0 must be
-16 in x and 0 in y, as in the specification's example.

Next the gain of plane 1 is set to 256, and a texture is sent 240 times on
plane 1. The texture holds random values from 30 to 225 on a grid whose pitch
(6 to 12 samples) and values are drawn from the seed, with Catmull-Rom
interpolation to 128 x 128. Every slice adds fresh noise of -2 to +2 levels,
clipped to 0 to 255. Over the 240 records ``|Ptx|`` and ``|Pty|`` must stay
within 256 (one sample) and ``|Ptheta|`` within 655 (0.01 rad). The input is
valid throughout and both sinks are always ready.

With the default seed (pitch 9) the records peak as below. The first row is
the tracker without the imbalance, the second a fraction of the imbalance
subtracted after the division, which the noise defeats because it raises
``C``.

==============================================  ============  ==========  ==========  ==================
tracker                                         ``|Ptheta|``  ``|Ptx|``   ``|Pty|``   ramp, record 64
==============================================  ============  ==========  ==========  ==================
no own imbalance                                4,395         131         212         Ptx = -252
own fraction subtracted after the division      4,299         153         217         Ptx = 0
imbalance taken out before the division         196           60          123         Ptx = 0
==============================================  ============  ==========  ==========  ==================

The first and last rows are the RTL before and after the change. The middle
row is the model alone, with the fraction of the imbalance formed like the
refinement with ``C = 0``.

Flat regions and slow drift
---------------------------

Where the tissue is flat, or flat along one axis, the candidates' SADs differ
by noise alone. A tracker that takes the smallest SAD then moves its
templates by whole samples at random, and one that takes the fraction of such
a curve adds noise to ``M`` on every slice. The runs still_flat and drift
share their set-up. Both resets are held low for 64 ns, and the first input
is a packet of two beats that sets the grid to 8 x 1 at (60, 60) and the gain
of plane 0 to 256. The templates stay at their reset positions, and the input
is valid and both sinks ready throughout.

The tissue holds values drawn from 30 to 225 on a square grid whose pitch (6
to 11 samples) and values come from a fixed seed, with smoothstep weights
between the grid points. still_flat sends three scenes of 240 slices on
plane 0, each after a reset of both domains and the same packet:

* rows 0 to 59 hold the tissue and rows 60 to 127 the level 100, so templates
  4 to 7 lie on the flat region,
* every sample is 100,
* every row holds the same profile of the tissue, which varies along x only.

Every sample of every slice gets fresh noise of -2 to +2 levels, clipped to
0 to 255. In each scene every record must keep ``|Ptheta|`` within 655
(0.01 rad) and ``|Ptx|`` and ``|Pty|`` within 256 (one sample).

drift sets plane 1's gain to 256 as well and sends 75 slices on each plane,
without noise. Slice ``n`` is the plane's tissue (seeds 1 and 2) moved by
``0.2 n`` samples in x and sampled bilinearly. Every record must keep
``|Pty|`` within one sample, ``|Ptheta|`` within 0.01 rad and ``Ptx`` within
1.5 samples (384) of ``51.2 n``. The run then resets again and sends six
slices whose rows hold ``10 (x - 15) - 2 n + 2``, a slope of 10 levels a
sample moved 0.2 sample a slice, and the model's ``D_0`` must be 3, 3, 4, 3
and 3 in x and 0 in y, as in the example of the specification.

The peaks of the records, in rad / 65,536 and 1/256 sample (Ptx in drift
against ``51.2 n``):

=====================================  ========================  ========================
scene                                  RTL of 5ec2aec            RTL of f001114
=====================================  ========================  ========================
tissue over a flat region              11,438, 4,096, 2,433      122, 108, 117
flat                                   11,438, 4,096, 4,096      0, 0, 0
one profile in every row               11,438, 422, 4,096        115, 106, 95
drift, seed 1 (pitch 11), plane 0      2,742, 202.6, 551         209, 40.6, 59
drift, seed 2 (pitch 10), plane 1      3,002, 170.8, 350         120, 72.6, 46
=====================================  ========================  ========================

Each entry gives ``|Ptheta|``, ``|Ptx|`` and ``|Pty|``. The first column is
the tracker that cut every template on every slice, with its own model. It
reaches the correction range's clamp in all three still scenes, and its
workload takes 7,762.5 cycles a slice, so that run fails too. The second
column is the tracker of held templates, whose records equal the model's in
every run of the list. Its workload takes 7,722.5 cycles a slice at 1,000 ps
and 8,184.0 at 917 ps. In the simulator still_flat takes about 13 s (1.9 ms
simulated), drift 3 s and the workload under 1 s, and the nine runs of the
list take 26 s together.

Carried flags (revision C)
--------------------------

Records with chosen flags
~~~~~~~~~~~~~~~~~~~~~~~~~

The phases need records whose flags the bench chooses one by one. All eight
templates of a plane are placed 12 samples from the slice centre, and one
slice turns the tissue by 13 degrees. That turn stays inside the search and
takes the plane's cumulative angle past the 10-degree correction range (to
13 to 14 degrees in the model). From then on the same turned slice gives a
clamped record when the plane's gain is 256 and an unclamped one when it is 0,
because with gain 0 the corrected pose stays at the limit. A packet that puts
all of a plane's templates at (56, 56) gives a fit error on the second slice
after it, since the first one still matches them at their old positions.
While pose_ready is held low, the first record after the last one taken stays
pending and every later one is dropped.

The model's carried flags are set from the records that the design dropped,
as the bench finds them when a later record is taken. On its own that would
accept any drop that the design makes, so each phase also lists which records
must be dropped and, for each record taken, its drop count and bits 49 and
50. The model's own flags for each record are checked as well, so a phase
whose slice failed to clamp or to lose its fit is reported.

Phases
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - run
     - phase
     - records
     - expected
   * - backpressure
     - clamped drop, for each plane
     - A pending record of the other plane, a clamped record of the plane
       dropped, then loads of the other plane and twice of the plane.
     - The other plane's load shows neither bit. The plane's first load
       shows bit 49, and its second shows none.
   * - backpressure
     - fit-error drop, for each plane
     - As above with a fit-error record, whose templates were put together
       by the slice before the stall and apart again by the dropped slice.
     - As above with bit 50.
   * - backpressure
     - saturated count
     - A pending record, then 17 drops: a clamped record of plane 0, fifteen
       records of both planes without flags and a clamped record of plane 1.
     - Plane 0's next load shows bit 49 and a drop count of 15, plane 1's
       next load shows bit 49 and a count of 0, and the load after them
       shows neither.
   * - backpressure
     - take at the ready edge
     - A pending record of plane 1, taken one edge before, at, and one edge
       after the edge at which a clamped record of plane 0 is ready.
     - Before and at that edge the newer record is on the port in the cycle
       that the latency gives, with its own flags and a count of 0, and the
       next record of plane 0 shows neither bit. After it the newer record
       is dropped, and the next record of plane 0 shows bit 49 and a count
       of 1.
   * - reset_core
     - carried flag, then a reset
     - Templates of both planes together, so every record has a fit error. A
       clamped drop of plane 1 and its next load. Then a pending record and
       two drops, of both planes with both flags, and a core reset.
     - Plane 1's load shows bits 49 and 50 with a count of 1. The first
       records of both planes after the reset show neither bit, with a count
       of 0.

Ready edge
~~~~~~~~~~

For the take at the ready edge, pose_ready is high for exactly one core edge.
While a record is pending, the edge at which a newer one is ready cannot be
seen at the ports, so it is found from two like slices sent with pose_ready
high and the core idle. Their records appear on the port the same number of
cycles after each slice's last input beat (2,625 core cycles in revision C),
and the run fails if the two differ. The slice under test is sent the same
way, with the pending record of plane 1 already output, so its record is
ready at the edge before the cycle that this latency gives.

On revision B's RTL the back-pressure and core-reset runs fail in these
phases. Only the takes one edge before and at the ready edge pass there,
because revision B already loads the newer record in both cases.
