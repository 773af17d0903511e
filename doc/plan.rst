Sedge-SLX slice extractor: specification
========================================

The slice extractor receives the live biplane image from the beamformer, one
128 x 128 slice of 8-bit samples at a time, and measures how the tissue in each
of the two planes has moved since the previous slice of that plane. Eight
16 x 16 templates per plane are matched against the new slice, a rigid pose
(rotation and x/y offset) is fitted to their eight displacements and smoothed,
and the slice is resampled through the smoothed pose onto the output grid with
bilinear interpolation. The corrected slice leaves on clk_disp, and a 64-bit
pose record goes to the system controller.

The block is hardened flat on ASAP7 at 1.0 GHz, with about 50,000 standard
cells and 20 SRAM macros. What is seen at the ports is specified in the
Interface specification. This document covers the internals: units, memories,
schedule, arithmetic, clocks, scan, floorplan and timing.

Units
-----

==============  ==========================================================  =========
module          job                                                         clock
==============  ==========================================================  =========
slx_top         ports, unit wiring, reset gating of the handshake outputs   both
slx_in          AXI4-Stream slave, TUSER decode, framing, fill writes       clk_core
slx_cfg         staged, next and per-buffer configuration sets              clk_core
slx_ctrl        buffer ownership, track, pose and map order, clock gates    clk_core
slx_fb          16 bank wrappers, interleave, buffer select, read data      clk_core
slx_tmem        4 template wrappers, tracker reads and re-cut writes        clk_core
slx_trk         window fetch, 64 lanes, adder tree, minimum, fit, re-cut    clk_core
slx_pose        rigid fit, cumulative and corrected pose, record            clk_core
slx_map         grid walk, inverse map, six-bank read, four interpolators   clk_core
slx_out         asynchronous FIFO and AXI4-Stream master                    both
slx_sram_bank   fakeram_256x64 with falling-edge input registers            clk_core
slx_sram_tmpl   fakeram7_128x64 with falling-edge input registers           clk_core
slx_clock_gate  ICG cell with test enable                                   any
slx_sync        two-stage synchronizer                                      any
slx_reset_sync  reset synchronizer (assertion and release)                  any
==============  ==========================================================  =========

The lane count is the parameter ``LANES`` of slx_top (default 64). A lane
group covers ``LANES/16`` template rows, so a template takes
``G = 16 / (LANES/16)`` row groups. The RTL supports 32 and 64 lanes. 64 is
the smallest count that meets the throughput target on this schedule (see
below), so it is the built configuration.

Memories
--------

=====================  ==================================  ===============  ===========================================
role                   instances                           macro            organisation
=====================  ==================================  ===============  ===========================================
slice buffers 0 and 1  u_fb_b0_k0..k7, u_fb_b1_k0..k7      fakeram_256x64   eight banks of 256 words of 8 samples each
templates              u_tm_p0_m0, u_tm_p0_m1,             fakeram7_128x64  four templates of 32 words per macro
                       u_tm_p1_m0, u_tm_p1_m1
=====================  ==================================  ===============  ===========================================

A slice row is 16 words. Sample ``x`` of a row lies in word ``x / 8`` at byte
``x % 8`` (byte 0 in bits 7:0). Row ``r`` and word ``w`` go to bank
``k = 2*(r % 4) + (w % 2)`` at address ``8*(r / 4) + w / 2``. Four consecutive
rows and two consecutive words therefore fall in eight different banks, and
any three-row, two-word neighbourhood in six.

Template ``k`` of plane ``p`` lives in macro u_tm_p{p}_m{k % 2} at addresses
``32*(k / 2)`` to ``32*(k / 2) + 31``. Template row ``j`` occupies addresses
``32*(k / 2) + 2*j`` (samples 0 to 7) and ``+ 2*j + 1`` (samples 8 to 15).

Every macro is single-port, so each cycle has at most one access per macro.
Each wrapper registers address, enables and write data on the falling edge of
clk_core beside the macro pins, so a request registered at rising edge ``t``
is captured by the macro at edge ``t+1``, and its read data is registered
after the buffer-select mux at edge ``t+2``. The read data register loads only
when a read was made, so unread banks hold their last value. fakeram7_128x64
ships without a behavioural model, so ``models/fakeram7_128x64.sv`` is our own
model of it. Both macros have only a typical timing view, so every timing or
power figure that rests on them is an estimate.

Schedule and throughput
-----------------------

One buffer fills from the input while the other is processed. Each slice
buffer carries the configuration that was current when its first beat was
accepted. Processing is sequential: track, then pose, then map. The buffer is
released when the mapper has written its last word into the FIFO and the last
re-cut is done. The scheduler then swaps the buffers as soon as the other one
holds a complete slice.

=========================================================  ============
phase (64 lanes, 128 x 128 grid)                           core cycles
=========================================================  ============
tracker, 8 templates x 9 dy x 4 row groups x 9 dx          2,592
first window fetch and pipeline fill                       about 16
pose loop                                                  at most 20
mapper, limited by the output port (16,384 pixels)         5,120
FIFO drain and start-up                                    about 40
total per slice                                            about 7,790
=========================================================  ============

The mapper makes four pixels a cycle (4.0 per ns) but the 64-bit output port
at 400 MHz takes 3.2 per ns, so the FIFO fills and the mapper stalls on it.
With 48 lanes the tracker alone would need 3,888 cycles and the slice about
9,100, over the target of 8,192. The input needs 2,048 beats a slice and never
limits. The throughput figure ``slice_cycles`` is the mean number of clk_core
cycles between the tlast beats of consecutive output slices in a sustained
run, with the input always valid, both sinks always ready and clk_disp at
400 MHz, over at least four slices after the first two.

Tracker
-------

Matching
~~~~~~~~

Template ``k`` has its top-left sample at position ``(x_k, y_k)``, with both
coordinates in [4, 108], so the whole search window lies inside the slice. For
each displacement ``(dx, dy)`` in [-4, 4] x [-4, 4] the tracker forms::

    SAD(dx, dy) = sum over i, j in 0..15 of | T_k[j][i] - S[y_k + dy + j][x_k + dx + i] |

where ``T_k`` is the stored template and ``S`` the new slice. A SAD fits in 16
bits (at most 65,280). The candidates are compared by a key. That of every
candidate but the centre is its SAD, and that of the centre ``(0, 0)`` is its
SAD less half of it or 256, whichever is less::

    key(0, 0) = floor(C0 / 2)      if C0 < 512
    key(0, 0) = C0 - 256           otherwise          (C0 = SAD(0, 0))

The minimum is the candidate with the smallest key. Ties go to the smaller
``|dx| + |dy|``, then to the earlier candidate in scan order (dy from -4 to 4,
and within it dx from -4 to 4). Where the tissue has no texture, or none along
one direction, the SADs of the candidates differ by noise alone. With +-2
levels of noise ``C0`` is about 410, and noise alone never takes a candidate
below half of it, so a flat region reports no whole-sample motion, with or
without noise. For a larger ``C0`` the margin is 256, one level a sample.
Tissue that has moved by a whole sample or more leaves its match
far below the centre's SAD, even where it has turned as well (a turn of 13
degrees leaves 1,980 at the match against 3,922 at the centre for a template
12 samples from the slice centre).

The loops run template ``k`` from 0 to 7, then ``dy``, then row group ``q``,
then ``dx``. For each ``(dy, q)`` the tracker fetches the ``LANES/16`` window
rows ``y_k + dy + q*LANES/16`` onward, four words each starting at word
``(x_k - 4) / 8``, into one half of a double-buffered line buffer (two cycles
at 64 lanes), and loads the matching template rows into a double-buffered
template register (eight cycles at 64 lanes). It then spends one cycle per
``dx``: a barrel shift of 0 to 15 samples selects the 16 samples of each row
at ``x_k + dx``, the lanes form the absolute differences, an adder tree sums
them, and the sum is added to the accumulator of that ``dx``. After the last
row group the nine SADs of the pass are compared with the running minimum.

Sub-sample refinement
~~~~~~~~~~~~~~~~~~~~~

Near its minimum the SAD of smooth tissue is V-shaped rather than parabolic,
so the minimum is refined by the equiangular (V) fit. On the x axis, with
``C = SAD(dx*, dy*)``, ``L = SAD(dx* - 1, dy*)`` and ``R = SAD(dx* + 1, dy*)``::

    den = max(L, R) - C
    n   = L - R - ex_k
    fx  = 0                                                        if dx* = -4 or 4, den = 0 or 2*den < C
    fx  = sign(n) * min(8, floor((16*|n| + den) / (2*den)))        otherwise

which is ``8 n / den`` rounded half away from zero and limited to 8, in 1/16
sample, in [-8, 8]. ``ex_k`` is the template's own imbalance, described below.
A curve that rises by less than half of ``C`` over one sample is flat along
that axis: its ``L`` and ``R`` differ by noise, and so would the fraction.
The y axis is the same with ``SAD(dx*, dy* -+ 1)`` and ``ey_k``. For this the
tracker keeps the nine SADs of the previous ``dy`` pass and the neighbours of
the running minimum. The displacement of template ``k`` is::

    D_k = (16*dx* + fx - cx_k, 16*dy* + fy - cy_k)      (1/16 sample, 8-bit signed, within [-88, 88])

where ``(cx_k, cy_k)`` is the fraction that the template carries from its
last match, described under Re-cut. It is 0 after every cut.

For example, a template on a slope of 10 counts a sample moved 0.2 sample
gives ``C = 512``, ``L = 3,072`` and ``R = 2,048``, so ``den = 2,560`` and
``fx = floor((16,384 + 2,560) / 5,120) = 3`` (0.1875 sample). A parabolic fit
would read 0.125 sample. The next slices of that drift are measured against
the same template (see Re-cut) and give ``D_0`` = 3, 4, 3 and 3 in x, so the
five slices add up to 16, the one sample that the tissue moved.

Own imbalance
~~~~~~~~~~~~~

A template is cut at a whole-sample position, yet ``L`` and ``R`` of the very
slice it was cut from need not be equal. There ``C = 0``, and ``L`` and ``R``
share every difference inside the template but differ in its two edge
columns, which meet the slice at ``x - 1`` and ``x + 16``. Where the slope of
the tissue changes across the template they differ. A still scene would then
report the same fraction on every slice, because the next slice holds the same
content, and ``M`` would add it up without limit. So the tracker keeps, after
each cut at ``(x, y)`` from slice ``S``, the difference ``L - R`` of the new
template against ``S`` (and ``U - D`` likewise), in which only the edges
remain::

    ex = sum over j in 0..15 of ( | S[y + j][x] - S[y + j][x - 1] | - | S[y + j][x + 15] - S[y + j][x + 16] | )
    ey = sum over i in 0..15 of ( | S[y][x + i] - S[y - 1][x + i] | - | S[y + 15][x + i] - S[y + 16][x + i] | )

Both are 13 bits signed, within +-4,080, and are kept with the template until
its next cut. On a still scene the next slice gives ``dx* = 0`` and
``L - R = ex``, so ``n = 0`` and ``D_k = 0``. The imbalance is taken out
before the division rather than as a rounded fraction afterwards, because a
noisy slice raises ``C`` and so shrinks ``den``. The same imbalance would then
read as a larger fraction than the template's own, and a still textured scene
with +-2 levels of noise would still drift by several samples over 240
slices. Because ``n`` can exceed ``den``, the fraction is limited to 8.

For example, with every row holding ``round(255 (x / 127)^2)``, template 0 cut
at ``x = 20`` has ``L = 208`` and ``R = 224`` against its own slice, so
``ex = -16``, and ``ey = 0`` because every row is the same. The next copy of
the slice gives ``n = 208 - 224 + 16 = 0`` and ``D_0 = (0, 0)``, where ``fx``
would otherwise be -1 on every slice. On a constant slope ``ex = 0``, so the
slow-drift example above keeps ``fx = 3``.

The imbalance comes from the cut. Its first read of each row group starts at
word ``(x - 1) / 8``, so the sample at ``x - 1`` arrives with the template's
first word, and the second read at word ``x / 8 + 1`` brings ``x + 16`` with
the second. The edge columns give their differences as the reads arrive. A
single-row read of row ``y - 1`` goes ahead of each read of rows 0 to 3, and
one of row ``y + 16`` ahead of each read of rows 12 to 15. The edge word is
held until the template word below or above it arrives, and the two are set
against each other in the next cycle, so only one edge word is stored.

Re-cut
~~~~~~

After template ``k`` has its minimum, its position moves by the whole-sample
displacement, to ``x' = clamp(x_k + dx*)`` and ``y' = clamp(y_k + dy*)`` with
``clamp`` to [4, 108], and the next slice of the plane is searched about it.
The template itself is cut again only when its match lies near a whole
sample or has gone far. Beside its position and its own imbalance, each
template keeps the whole samples ``(ox_k, oy_k)`` that its position has moved
since its cut, in [-3, 3], and the carried fraction ``(cx_k, cy_k)``, the part
of its last match that the position did not take up, in 1/16 sample within
[-24, 24]. With ``I = (ox_k + dx*, oy_k + dy*)``, the whole samples of motion
since the cut, and ``b = (x_k + dx* - x', y_k + dy* - y')``, the part that
the clamp held back, template ``k`` is cut again at ``(x', y')`` when

* ``max(|Ix|, |Iy|) >= 4``, so that no template is carried far from the
  tissue it was cut from,
* ``max(|bx|, |by|) >= 2``, so that its match stays inside the search, or
* ``max(|Ix|, |Iy|) >= 1`` and ``|fx| <= 1`` and ``|fy| <= 1``, so that it has
  moved and its match lies within 1/16 sample of a whole sample.

A cut sets ``o`` and ``c`` to 0 and gives the template a new own imbalance.
Otherwise the template is kept: ``o`` gains ``(x' - x_k, y' - y_k)``, ``c``
becomes ``(fx + 16*bx, fy + 16*by)``, and the own imbalance stays.

While a template is kept, every slice measures the tissue against the same
content, and ``D_k`` is the change between two such measurements. Their
errors therefore do not add up in ``M``: the noise of a still scene, which
never moves a match, leaves only the error of the latest slice, and ``M``
gathers only the error of the measurement at each cut. A fraction's error
grows with the offset across the other axis, because the second axis is read
at the whole sample ``dx*`` of the first. A cut is taken where the match lies
within 1/16 of a whole sample, where that error is least, unless the motion
since the cut reaches 4 samples. A slow drift is then cut about once a
sample.

A re-cut reads 16 rows of three or four words, 4 rows at a time, and rows
``y - 1`` and ``y + 16`` for the own imbalance, 12 bank reads in all, and
shifts each row into two template words. Each template read fills one entry
of a two-entry cut buffer with one word of four rows and waits until the
entry that it reuses has been written, so the 32 words go into the template
macro one a cycle while the reads go on. Its bank reads use only cycles in
which neither the tracker's fetch nor the mapper reads the banks. Template
``k + 1`` is in the other macro of the plane, so re-cut writes never meet
tracker reads. The cut of template 7 starts when its minimum is decided,
like the others. The mapper reads the banks from the end of the pose loop
on, but it leaves cycles free while it waits on the output port, and the
cut's reads take those, so the cut ends long before the mapper's map_done.

First slice and new positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane has a template state: a valid bit (cleared by reset), and for each
of the eight templates its current position, own imbalance, moved samples
``o`` and carried fraction ``c``. The configuration of a slice says whether its plane's
positions were written since the plane's last slice. The tracker handles a
slice of plane ``p`` in one of three ways:

* Templates not valid (first slice of the plane after reset): nothing is
  matched, every ``D_k`` is 0, the templates are cut at the configured
  positions, and the state becomes valid with those positions, their own
  imbalances, and ``o`` and ``c`` at 0.
* Templates valid and no new positions: match and re-cut as above.
* Templates valid and new positions: the old templates are matched at their
  old positions and the pose is updated as usual, but each template is then cut
  at its newly configured position instead of the matched one, with ``o`` and
  ``c`` at 0. Motion across the change of positions is therefore not lost.

Pose filter
-----------

Formats
~~~~~~~

======================  ==================  ===========================  =========================
quantity                unit                width                        range
======================  ==================  ===========================  =========================
D_k                     1/16 sample         8 bits signed                [-88, 88]
own imbalance (ex, ey)  SAD                 13 bits signed               [-4,080, 4,080]
angles (theta, M, P)    rad / 65,536        18 bits signed               M: +-(2^17 - 1), P: +-11,438
offsets (t)             sample / 256        19 bits signed
offsets (M, P)          sample / 256        18 bits signed               M: +-(2^16 - 1), P: +-4,096
gain g                  1/256               9 bits                       [0, 256]
cos, sin                1/65,536            18 bits signed               cos in [64,540, 65,536]
mapper coordinates      sample / 65,536     28 bits signed
======================  ==================  ===========================  =========================

All divisions by a power of two below are arithmetic right shifts, that is
floor. ``sat(v, m)`` limits ``v`` to ``[-m, m]``.

Rigid fit
~~~~~~~~~

Let ``(x_k, y_k)`` be the positions at which the templates were matched. The
template centres are ``(x_k + 7.5, y_k + 7.5)`` and their centroid is ``c``.
Scaled by 8, the centres relative to the centroid are integers::

    rx_k = 8*x_k - sum_j x_j          ry_k = 8*y_k - sum_j y_j          (at most 728 in size)
    Q    = sum_k (rx_k^2 + ry_k^2)                                       (below 2^24)
    N    = sum_k (rx_k * Dy_k - ry_k * Dx_k)                               (21 bits signed)

The least-squares rotation is ``N / (2 Q)`` radians. ``Q`` depends only on
positions known at the start of the slice, so its reciprocal is formed during
tracking::

    e     = bit length of Q (so 2^(e-1) <= Q < 2^e)
    Rm    = floor(2^(e+15) / Q)                  (17 bits, 2^15 < Rm <= 2^16)
    theta = sat(floor(N * Rm / 2^e), 2^17 - 1)   (rad / 65,536)

A zero ``Q`` (all templates at one position) gives ``theta = 0`` and sets the
fit error flag of the pose record.

The fit is about the centroid, but the mapper rotates about the slice centre
``s = (63.5, 63.5)``, moved by the cumulative offset ``Mt`` of the plane. The
offset is therefore moved there before use::

    mx = 2 * sum_k Dx_k                        my = 2 * sum_k Dy_k       (mean displacement, sample / 256)
    wx = 14,336 - 32 * sum_k x_k + Mtx         wy = 14,336 - 32 * sum_k y_k + Mty
    tx = mx + floor(-theta * wy / 2^16)        ty = my + floor(theta * wx / 2^16)

``14,336 - 32 * sum x`` is ``256 (s - c)``. Without the ``s - c`` term, a
rotation about a corner of the slice would shift the whole image (4 degrees
about (36, 36) moves every pixel by about 2.8 samples). Without the ``Mt``
term, tissue that has first shifted by 16 samples and then turns 10 degrees
about the slice centre would be left 2.8 samples off, because the shifted
tissue no longer turns about ``s``. ``Mt`` is the value before this slice's
update, so ``theta``, ``tx`` and ``ty`` stay linear in the last template's
displacement.

Cumulative and corrected pose
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane keeps the cumulative motion ``M = (Mtheta, Mtx, Mty)`` and the
corrected pose ``P = (Ptheta, Ptx, Pty)``, all zero after a core reset::

    Mtheta' = sat(Mtheta + theta, 2^17 - 1)
    Mtx'    = sat(Mtx + tx, 2^16 - 1)                  (Mty likewise)
    Ptheta' = sat(Ptheta + floor(g * (Mtheta' - Ptheta) / 256), 11,438)
    Ptx'    = sat(Ptx + floor(g * (Mtx' - Ptx) / 256), 4,096)   (Pty likewise)

``M`` is wide (about 2 radians and 256 samples) and saturates only at its own
limits, so an excursion past the correction range leaves no lasting offset.
Only ``P`` is limited to the correction range of +-10 degrees (11,438 is
9.9995 degrees) and +-16 samples, and the pose record flags when any of the
three was limited. On a first slice every ``D_k`` is 0, so ``M`` is unchanged
and ``P`` still moves towards it.

Sine and cosine
~~~~~~~~~~~~~~~

With ``a = Ptheta'`` (at most 0.1745 rad, where the dropped terms are below
0.1 LSB)::

    a2  = floor(a * a / 2^16)            a3 = floor(a2 * a / 2^16)            a4 = floor(a2 * a2 / 2^16)
    sin = a - floor(a3 * 10,923 / 2^16)
    cos = 65,536 - floor(a2 / 2) + floor(a4 * 2,731 / 2^16)

For example ``a = 11,438`` gives ``a2 = 1,996``, ``a4 = 60`` and
``cos = 64,540`` (0.98480).

Carried record flags (revision C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last stage of the pose pipeline (stage_valid[7]) decides what happens to
the slice's record. A record that finds the previous one still pending is
dropped (``record_drop = stage_valid[7] & pose_valid & !pose_ready``), and any
other is loaded (``record_load = stage_valid[7] & !record_drop``), so a
pending record taken at that very edge makes room for the new one. In revisions A and B a dropped
record is only counted, and its clamped and fit-error flags are lost.

Revision C keeps those flags per plane, in four registers of slx_pose. A drop
ORs the record's own flags into its plane's carried flags. A load reports each
flag ORed with its plane's carried one in bits 49 and 50, and clears its
plane's carried flags. With ``p`` the slice's plane (``plane``), for the
clamped flag::

    on a core reset:    carried_clamped[0], carried_clamped[1] = 0
    on record_drop:     carried_clamped[p] = carried_clamped[p] | angle_clamped | offset_clamped
    on record_load:     pose_data[49]      = angle_clamped | offset_clamped | carried_clamped[p]
                        carried_clamped[p] = 0

and the fit-error flag likewise with ``fit_error``, ``carried_fit_error`` and
bit 50. The flags are kept per plane because a record of one plane that
reported the other plane's flags would make the controller act on the wrong
plane, and would show a good fit as failed. The drop count, every other bit,
the port timing, the throughput and the pose loop are unchanged.

=========================  =====  =============================================  ==============================
register                   width  set by                                         cleared by
=========================  =====  =============================================  ==============================
``carried_clamped[p]``     2      a dropped record of plane ``p`` that clamped   a loaded record of plane
                                                                                 ``p``, a core reset
``carried_fit_error[p]``   2      a dropped record of plane ``p`` with a fit     as above
                                  error
=========================  =====  =============================================  ==============================

The change reuses ``record_drop``, ``record_load``, ``plane``, the clamp
signals and ``fit_error`` as they are. Besides the four registers it adds, for
each flag, the set and clear terms selected by the plane, and an OR of the
carried flag into the D input of pose_data[49] and pose_data[50]. Synthesis of
revision C gives about 20 gates for the four registers and the two bits,
against 4 for the two bits in revision B. The cone is kept this small
because revision C is taken as a metal-only change on the spare cells that
revision B placed beside the pose record. Note that ``record_drop`` carries pose_ready,
whose 550 ps of input delay leaves the least time of any path into the new
registers, which is why those spares sit by the pose record.

The four registers are on ``clk`` of slx_pose, the pose filter's gated clock,
and are reset like the other record registers. They must share that clock
with the registers that decide them (stage_valid[7], pose_valid and
``plane``). With the gate shut and stage_valid[7] high, a state that the
equivalence check must consider, a flop on the free-running clock would act
on the held stage_valid[7] at every edge and change a carried flag that the
RTL holds, so revision C could not be proved equivalent to its RTL (design
review R18). The gate is
open at every edge at which a flag can change, because it opens while a record
is pending, while the pose filter runs and during a reset.

Mapper
------

The output grid has origin ``(ox, oy)``, width ``W`` (8 to 128 in steps of 8)
and height ``H`` (1 to 128), with unit step. Output pixel ``(i, j)``, with
``i`` in [0, W) and ``j`` in [0, H), reads the source point (sample / 65,536)::

    x0 = floor(((2*ox - 127) * cos - (2*oy - 127) * sin) / 2) + 4,161,536 + 256 * Ptx
    y0 = floor(((2*ox - 127) * sin + (2*oy - 127) * cos) / 2) + 4,161,536 + 256 * Pty
    X(i, j) = x0 + i*cos - j*sin
    Y(i, j) = y0 + i*sin + j*cos

which is the rotation by ``Ptheta`` about the slice centre (4,161,536 is 63.5
in this unit) plus the offset. The mapper walks these sums incrementally along
a line and down the grid, and the result is exact because every step is an
integer addition. With ``xi = floor(X / 65,536)`` and ``fx = floor(X / 1,024) % 64``
(and ``yi``, ``fy`` likewise) the pixel is::

    0                                                      if X < 0, X > 127*65,536, Y < 0 or Y > 127*65,536
    (  (64-fx)(64-fy) S[yi][xi]  + fx(64-fy) S[yi][xr]
     + (64-fx) fy     S[yb][xi]  + fx fy     S[yb][xr] + 2,048) / 4,096      otherwise

with ``xr = min(xi + 1, 127)`` and ``yb = min(yi + 1, 127)``. A neighbour
beyond the last row or column is read from that row or column, so the
identity pose reproduces the slice exactly, its last row and column included.

Revision B adds an edge mode, bit 31 of the output-grid register. With it at 1
the source point is clamped first::

    X' = min(max(X, 0), 127*65,536)        Y' = min(max(Y, 0), 127*65,536)

and the pixel is the interpolation above at ``(X', Y')``, never the zero case.
A point left of the slice therefore reads column 0 with ``fx = 0``, and one
beyond the last column reads column 127. With the mode at 0 every pixel is as
in revision A.

The read window is still placed from the unclamped points. Its first word is
saturated to [-1, 15] and its first row to [-1, 127], and only each point's own
column, row and weights are clamped. A clamped point then lies at the window's
edge column or row, inside the ten samples that its pixel selects from. For
example, with no rotation and the first point of a group at X = -1.5 samples,
the points are -1.5, -0.5, 0.5 and 1.5, the window starts at word -1, and the
clamped points 0, 0, 0.5 and 1.5 lie at window columns 8, 8, 8 and 9. Had the
points been clamped before the window was placed, the window would start at
word 0 and pixels 2 and 3 would fall left of their selects. The bank requests
gain only the saturation, and a group whose points are all clamped reads the
banks like any other group. The clamp reuses the range tests that decide the
zero pixels of revision A, and the mapper keeps its own copy of the mode,
loaded when it starts a slice, so the mode has a whole cycle from the
configuration registers. Pixel 0's window column needs a fourth bit in edge
mode (column 8 for a point clamped to column 0 of a window that starts at
word -1), which is carried beside the group's other details.

Four adjacent output pixels are made per cycle. At most 10 degrees of rotation
keeps the four source points and their neighbours within three rows and two
adjacent words, so one cycle reads six banks. The read words pass a 48-to-16
sample select into four interpolators. Eight pixels make one output word
(pixel ``i`` in byte ``i % 8``). The mapper writes one descriptor word into the
FIFO ahead of each slice's pixels, holding ``W``, ``H`` and the plane, and the
FIFO's 65th bit tells descriptors from pixels.

Pose loop
---------

The pose loop is counted from the clock edge that registers the last
template's minimum to the edge at which a bank macro captures the mapper's
first read address. It must be at most 20 cycles, because the next slice waits
on it. Everything that the first seven templates, the positions and the old
state give is computed while template 7 is matched, so after the last minimum
only the refinement, the last template's terms, the update and the mapper's
start remain.

========================================================  ========  ==========
step                                                      unit      cycles
========================================================  ========  ==========
fraction of the last minimum, displacement registered     slx_trk   at most 4
last template's terms, theta, t, M and P with clamps      slx_pose
sine and cosine of Ptheta', start of the mapper           slx_pose  at most 9
start point of the grid                                   slx_map
source address, bank interleave, registered request       slx_map   at most 5
falling-edge launch and macro capture                     slx_fb    1
total                                                               at most 19
========================================================  ========  ==========

An assertion in slx_top checks the bound of 20 in every simulation.

Unit interfaces
---------------

All units but slx_out run on clk_core (or a gated branch of it) and take
``rst``, the synchronized core reset, active high. Every output below is a
register unless marked.

Bank requests and read data. A requester drives, per bank ``k``,
``*_bank_en[k]`` and ``*_bank_addr[8k+7:8k]``. slx_fb merges the tracker's
and the mapper's requests (they never request in the same cycle) and returns
``fb_rdata[64k+63:64k]`` two cycles later, from the buffer that is being
processed. Fill writes from slx_in go to the other buffer.

============================================  =====  ====================================================
signal                                        from   meaning
============================================  =====  ====================================================
fill_we, fill_row[6:0], fill_word[3:0],       in     one input beat into the fill buffer
fill_data[63:0]
slice_start, slice_plane                      in     first beat of a slice accepted
slice_done                                    in     2,048th beat with tlast accepted, slice complete
slice_abort                                   in     a started slice was discarded
cfg_we, cfg_addr[7:0], cfg_data[31:0]         in     one configuration beat (staged)
cfg_commit, cfg_abort                         in     packet ended with tlast, or was broken
fill_free                                     ctrl   the fill buffer may take a new slice
fill_buf, proc_buf                            ctrl   buffer indices
trk_start                                     ctrl   pulse, start processing of the proc buffer
act_plane, act_pos[111:0], act_new_pos,       cfg    configuration of the proc buffer; act_pos holds
act_gain[8:0], act_grid_x[6:0],                      template k at [14k+13:14k] as {y[6:0], x[6:0]}
act_grid_y[6:0], act_width[3:0],                     act_width is W/8 - 1, act_height is H - 1
act_height[6:0]
trk_pos_valid, trk_pos[111:0], trk_first      trk    positions used for matching (within 4 cycles of
                                                     trk_start), and no matching on this slice
disp_valid, disp_index[2:0], disp_x[7:0],     trk    displacement of one template, 8 per slice, in order
disp_y[7:0]
trk_last_min                                  trk    pulse at the edge that registers the last minimum
recut_reads_done                              trk    the last template is matched, so the mapper may start
trk_busy                                      trk    matching or re-cut still in progress
trk_bank_en[7:0], trk_bank_addr[63:0]         trk    bank requests (fetch and re-cut)
tm_en[3:0], tm_we[3:0], tm_addr[27:0],        trk    one access per template macro m = 2p + (k % 2)
tm_wdata[255:0]
tm_rdata[255:0]                               tmem   read data, two cycles after the request
fb_rdata[511:0]                               fb     read data, two cycles after the request
map_start, map_cos[17:0], map_sin[17:0],      pose   pulse, and the corrected pose held until the next
map_tx[17:0], map_ty[17:0]                           pulse
pose_data[63:0], pose_valid                   pose   pose record register (valid gated in slx_top)
map_bank_en[7:0], map_bank_addr[63:0]         map    bank requests
ff_wr_valid, ff_wr_data[64:0]                 map    FIFO write, held until ff_wr_ready
ff_wr_ready                                   out    write side can take a word (or is dropping)
map_issue                                     map    the mapper reads the banks in this cycle, so the
                                                     re-cut does not
map_done                                      map    pulse after the last pixel word was taken
============================================  =====  ====================================================

The tracker emits its first displacement no earlier than 48 cycles after
``trk_pos_valid``, and the pose filter has ``Q`` and ``Rm`` ready within 40
cycles of it. The mapper issues no bank request before ``recut_reads_done``.

Clocks, resets and modes
------------------------

======  ========  ==============================  ==========
clock   port      func                            shift
======  ========  ==============================  ==========
core    clk_core  1.0 ns                          10 ns
disp    clk_disp  2.5 ns, asynchronous to core    10 ns
======  ========  ==============================  ==========

The modes are func and shift. In shift, test_mode and scan_en are 1 and every
clock gate is open. Each synchronized reset then asserts with its pin and is
released at the second rising edge of its clock after the pin rises. The
handshake outputs have no function in shift mode. Uncertainty is 30 ps for
setup and 5 ps for hold in both modes.

Each reset pin enters its domain through an slx_reset_sync that, in func,
synchronizes both assertion and release, so no reset edge reaches running
logic at an arbitrary phase. Every functional flop has a synchronous reset or
none, because ASAP7's scan flops have no asynchronous reset, and only
synchronizer flops are left out of scan. Both clocks run during a reset, and
every clock gate is open while its domain's reset is asserted, so gated flops
are cleared too.

The three handshake outputs (s_axis_tready, pose_valid and m_axis_tvalid) are
their unit's register ANDed beside the pin with the inverted synchronized reset
of their domain, which is itself a register. A handshake output is therefore
low from the edge at which the synchronized reset asserts, which is the edge
before the logic behind it is cleared, so no transfer completes into logic
that is being cleared.

The FIFO has a reset of its own, requested while either pin is low. Its request
enters each side through an slx_reset_sync beside the FIFO. Each side stops
moving its pointer as soon as its request arrives, and clears its pointer only
once it has seen (through an slx_sync) that the other side has stopped too, so
no pointer changes while the other side is running. A core reset alone clears
the core logic and the FIFO, and the output side then finishes the slice in
flight with zero pixels up to its tlast, from its own counters. A display reset
alone clears the output side and the FIFO, and the FIFO's write side discards
the mapper's words until the next descriptor after the release, so the output
never starts in the middle of a slice. The Interface specification gives the
cycle-level behaviour and the minimum reset length.

The crossings between the domains are the FIFO words (qualified by the
synchronized write pointer), the Gray pointers, the FIFO reset request and the
two stop acknowledgements. Each is bounded by a maximum delay of one core
period with the hold check removed, and each has its reason in the
constraints.

Scan
----

Scan flops replace the flops after the floorplan, and 16 chains are stitched
by placement after the first global placement. Chains 0 to 14 hold clk_core
flops and chain 15 the clk_disp flops. ASAP7's scan flop has only an inverted
output, so every chain inverts at each stage. The falling-edge macro input
flops stand at the scan-in end of their chains, where a falling-edge flop
followed by a rising-edge one shifts correctly without a lockup latch. Clock
gates take test_mode on their test enable. No chain ends on a synchronizer's
first stage.

Floorplan and clocking
----------------------

The outline is 1.6:1 (width to height) at 52% starting utilization, counting
standard cells, taps and macros over the core as the sign-off figure does. The
20 macros take 12,680 um2 (16 x 16.72 x 42.0 plus 4 x 16.72 x 21.6). At RTL
freeze the first full synthesis (60,900 cells, about 10,900 um2 of cells and
taps, flops at the size of their scan twins) gave a core of 266.112 x
165.510 um inside a 1.08 um margin, and a die of 268.272 x 167.670 um
(44,981 um2, under the 45,000 um2 goal). The outline is now fixed at those
numbers in the layout settings, so a later synthesis cannot move it, and the
floorplan check reads 51.8% at the floorplan stage.

Each of the four bank pairs and the template pair is 33.4 um wide, with a
10 um pin channel, so the north row of macros takes about 220 um of the
266 um core width and leaves the east end for the pose filter, mapper and
output. A 2 um keep-out rings every macro.

==================================  ====================================================================
region                              contents
==================================  ====================================================================
north edge                          slice buffer 0, banks 0 to 7 in four mirrored pairs (MY, R0) whose
                                    pins face a shared channel of about 10 um
south edge                          slice buffer 1 in the same columns, so bank k of both buffers shares
                                    an x position
north-west and south-west corners   template pairs of plane 0 and plane 1
pin channels                        the falling-edge input registers of the macros
horizontal centre line              buffer select and read registers of each bank pair
west of the centre                  input unit near the west pins, then tracker
east of the centre                  pose filter, mapper, FIFO and output registers near the east pins
==================================  ====================================================================

The east corners, beyond bank 7 of both rows (x 204 to 267 um, above y 125
and below y 43 um), hold little logic: 15.8% and 15.1% of their 2,642 um2
each, against 46.7% in the centre band, at placement. This is where the
placer leaves the core's spare room. The placement density of 0.60 caps
every bin, and the 10,860 um2 of placed cells fill only 58% of the room
outside the macros at that density, so about 13,000 um2 stays free. The
placer leaves it where wires pull least. Most logic connects to the banks'
pins and to each other along the centre band, and only the pose filter and
the output FIFO have ports on the east edge. Their registers already stand
beside those ports (mean positions x 236, y 107 um and x 250, y 49 um), at
the inner edges of the two corners.

A placement with a density of 0.55 spread the logic into the corners
(29.1% and 22.5%) and thinned the centre band to 44.4%, but the wire length
rose by 2.3%, setup after routing fell from +22.6 to +21.2 ps in the flow's
report, the cell area grew by 230 um2, and global routing overflowed as much
(21,365 against 20,712 tracks in the first pass, clean at the end in both).
Spreading the east units into the corners lengthens their wires to the
centre without easing it, so the density stays at 0.60 and the corners stay
free. They are the room for the production ECO's cells.

clk_core enters on the west edge and clk_disp on the east. The tree must keep
insertion at most 350 ps and skew at most 80 ps, with 80 ps slew on clock
nets. The macros hang on the register tree, and their clock pins count as
sinks for insertion and skew, because the read paths out of the macros have
no skew to borrow.

The pin channels get a clock structure of their own, placed before the tree
is built. The two template channels of a stack meet end to end, so the ten
channel columns are found from the channel regions. Each column gets a root
buffer (BUFx16f) at its mouth, the end towards the middle row of the core,
and a spine along its axis with a BUFx12f register driver every 7 um (six to
a column). Each register hangs on the driver nearest to it. A macro clock pin
loads about 25 fF, as much as 40 registers, so each gets a BUFx12f of its own
beside it on the spine. The root buffers are the tree builder's sinks, and
the builder balances them by the delay behind them, which it reads from these
dont-touch cells. No wire inside a channel then depends on placement: the
longest is the spine of about 42 um from a BUFx16f to eight inputs, and a
driver's leaf net spans at most its 7 um slot and the channel's 6 um width.
Only the wire from the builder's cell to the root input, one pin at the
mouth, follows placement, and the builder's slew aim and 80 um distance bound
hold it.

=======================  ===============  ===============  ===============  ===============
routed, SS, own check    density 0.60,    density 0.60,    density 0.55,    density 0.55,
                         leaves moved     channel drivers  leaves moved     channel drivers
=======================  ===============  ===============  ===============  ===============
worst tree pin slew      68.6 ps          60.6 ps          72.1 ps          61.0 ps
insertion                276.0-314.2 ps   246.0-268.0 ps   239.2-292.9 ps   240.5-273.4 ps
skew                     38.3 ps          22.1 ps          53.7 ps          32.9 ps
latest SRAM clock pin    299.0 ps         261.8 ps         278.3 ps         267.8 ps
=======================  ===============  ===============  ===============  ===============

The first placement is that of sign-off run 4. The second, at a placement
density of 0.55, was made to test the east corners (above), and moves every
channel register and most of the tree. The channel structure held both under
the 80 ps limit with about 19 ps to spare, and kept skew lower than the moved
leaves did on either.

The builder balances the tree without looking at the data paths on the speed
grade. On the grade's placement, a build that timed the data paths kept most
registers early and left the two template columns about 20 ps behind, for
41 ps of routed skew, where the build without them gives 22.1 ps (run record
Skew 1). The base keeps the build of sign-off run 6.

Timing plan
-----------

Every macro input is launched from a falling-edge register beside its pin.
That gives the macros' hold half a period of margin, so neither the base nor
the production ECO needs hold buffers there, and setup still has about 250 ps
at the slow corner (about 190 ps if skew works against it). The paths into
those registers also have half a period, so they come from registers through
at most a request merge. Macro read data goes through the buffer-select mux
into a rising-edge register with no other logic, which leaves about 650 ps for
about 60 um of wire after the macro's 240 ps (218 ps with the 10% derate for
its typical-only view). The crossbars start on the next cycle. Input ports go
straight into registers beside the west pins, and every output port is driven
by a register beside its pin, except the three handshake gates described
above.

Port budgets count from the mean clock arrival at our registers, because the
beamformer, the controller and the compositor share our clock sources and
balance to them. The insertion cancels, and only the launch, the wire and the
port register's skew against the mean must fit in the 400 ps (input stream),
550 ps (pose record) and 1.1 ns (output stream, on clk_disp) budgets.

Power
-----

The macros take 108 mW (6 mW for each bank, 3 mW for each template macro),
and the logic about 30 mW, so about 140 mW in about 0.038 mm2. Static IR drop
must stay within 3% of the supply on each rail at the slow corner. The grid
has M1 and M2 rails, M5 straps across the whole core, over every macro to
reach its M4 pins and through every pin channel (whose rows the macros cut off
on both sides), and M6 and M7 straps that carry the supply pins. Strap
positions are found from the macro positions, so that each channel gets both
nets.

Production-stepping ECO
-----------------------

The routed base is frozen (RTL, macros, flops and the clock tree). The ECO is a
script on it that raises hold uncertainty to 10 ps and tightens the data-net
slew limit to 120 ps, with at most 2% of instances added or resized, hold
buffers under 10% of cell area and the SLVT cap kept. The base is therefore
repaired with margin on slew and hold where that costs little, and its
floorplan leaves room for the ECO's cells.
