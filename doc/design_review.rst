Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second reading of the plan added cases S1 to S5, and
the reading of revision B added R14 to R17, that of revision C R18 to R22,
and that of the own imbalance R23 to R28, of which the held templates fixed
R25, R26 and R28. Every finding below held for the plan as it then stood, and
the specification now carries its fix. The last column names the bench run
(``+test=NAME``) or sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Tissue drifting 0.4 sample a slice matches at dx = 0 every time, and
       since the template is cut again every slice, the cumulative motion is
       still 0 after 40 slices (16 samples of real motion).
     - high
     - The minimum is refined to 1/16 sample on each axis, and the pose uses
       the fractional displacements.
     - workload (model's M against the true drift)
   * - R2
     - Templates centred near (36, 36) turning 4 degrees give a mean
       displacement of 0. The mapper rotates about (63.5, 63.5), so every
       pixel lands about 2.8 samples off.
     - high
     - The fitted offset is moved to the slice centre, ``t = mean(d) +
       theta J (s - c)``.
     - workload (rotation about an off-centre point)
   * - R3
     - With the identity pose, output column 127 needs neighbour x = 128,
       which the first rule made zero although its weight is 0, so 255 pixels
       were wrong.
     - medium
     - A pixel is zero only when its source point is outside [0, 127]. A
       neighbour past the edge is read from the edge.
     - identity
   * - R4
     - m_axis_tuser bit 1 must carry the plane, but no crossing carried it
       into clk_disp.
     - medium
     - A descriptor word with grid size and plane goes through the FIFO ahead
       of each slice, marked by a 65th bit.
     - backpressure (plane checked beat by beat)
   * - R5
     - Displacements of +4 for five slices and then -4 for five clamp M at 16
       and then leave it at -4 while the tissue is back at 0.
     - medium
     - M is held wide and saturates only at its own limits. Only P is clamped
       to the correction range.
     - identity (excursion past 16 samples and 10 degrees and back)
   * - R6
     - With the FIFO empty at pointer 13, a core reset cleared the write
       pointer while the read side still ran, which then saw 19 entries and
       sent a stale slice and a phantom one.
     - high
     - The FIFO has its own reset, requested by either pin and synchronized
       into each side, and neither side clears its pointer before it has seen
       the other stop.
     - reset_core and reset_disp (resets swept over ten start offsets while
       a slice is output)
   * - R7
     - Two 8 x 8 slices fit in the FIFO behind a stalled output. The core
       made the next grid active while the output side still framed the old
       one, and every later slice was misframed.
     - high
     - The output side frames each slice from its descriptor word. No
       configuration register crosses.
     - backpressure (small grids, grid change under back-pressure)
   * - R8
     - From a random start state with a gate's enable at 0, gated flops saw no
       edge during reset, and a stale valid bit wrote a word ahead of the next
       slice.
     - medium
     - Every clock gate is open while its domain's reset is asserted.
     - bench runs from a random start state and in four states, sign-off
       gatesim from random states
   * - R9
     - A reset arriving 0.3 ns after an edge with tvalid and tready high let
       the beat be accepted while the input logic was being cleared.
     - medium
     - Each handshake output is ANDed beside its pin with the synchronized
       reset of its domain, so it is low from the edge before the logic is
       cleared (changed by S3 from the asynchronous reset).
     - reset_core, reset_disp and reset_both (a reset during each handshake,
       outputs low from the second edge)
   * - R10
     - Only the pointers, resets and grid were bounded, so the FIFO storage to
       the output register was timed as a synchronous path and the read
       pointer into the core failed hold by about 190 ps.
     - medium
     - Every path between the domains gets a maximum delay of one core period
       with the hold check removed, each with its reason.
     - sign-off crossings, constrained and exceptions
   * - R11
     - M6 and M7 straps at a fixed pitch missed two of the five pin channels,
       whose rows the macros cut off, leaving about 590 registers unsupplied.
     - medium
     - M5 straps across the whole core and through every channel, placed from
       the macro positions.
     - CI unconnected-supply check, sign-off grid and ir
   * - R12
     - The pose register must reach the pin by 420 ps after the edge, which a
       clock insertion of up to 368 ps plus launch cannot meet.
     - none
     - No change. The budgets count from the mean clock arrival, since the
       controller shares our clock source, so the insertion cancels.
     - sign-off slack and clocks (port-register skew)
   * - R13
     - The falling-edge launch into a macro has about 250 ps of setup slack
       at the slow corner, not 350, and about 190 ps with adverse skew.
     - low
     - Plan text corrected, no design change.
     - sign-off slack at the slow corner
   * - S1
     - Near its minimum a SAD curve on smooth tissue is V-shaped. On a slope
       of 10 counts a sample with 0.2 sample of motion the parabolic fit reads
       0.125, the re-cut makes the loss permanent, and after 80 slices M says
       10 samples where the tissue moved 16.
     - high
     - Equiangular (V) fit, ``8 (L - R) / (max(L, R) - C)`` in 1/16 sample,
       zero for a zero denominator.
     - workload (accumulated drift against the truth)
   * - S2
     - Tissue shifted by 16 samples and then turned 10 degrees about the
       slice centre. The measured offset at the centre is zero each slice, so
       the image is left 2.8 samples off.
     - medium
     - The offset is measured at the moved centre, ``t = mean(d) + theta J
       (s + Mt - c)``, with the old Mt, so P stays linear in the last
       displacement.
     - identity (excursion with rotation after a shift) and workload
   * - S3
     - A reset of one domain drove an asynchronous edge into logic still
       running in the other (FIFO pointers, the running framer, and the
       handshake gates), so a beat could be loaded without being counted.
     - high
     - Reset assertion is synchronized as well as release, in each domain
       and at the handshake gates, and each FIFO side holds its pointer until
       the other side has stopped, then clears it.
     - reset_core and reset_disp sweeps
   * - S4
     - After a core reset in mid-slice the input had no defined way to find
       the next slice. Counting lines from reset joins two slices for ever.
     - medium
     - A slice is taken only with line starts at every 16th beat and tlast on
       its 2,048th beat. Anything else is dropped up to its tlast. A broken
       configuration packet is dropped whole.
     - malformed, reset_core (a slice resumed at line 57)
   * - S5
     - Loading new template positions during live imaging lost one slice of
       motion, because that slice only cut templates, so M stayed 3 samples
       short for good.
     - medium
     - On that slice the old templates are matched at their old positions and
       M is updated as usual, then the templates are cut at the new
       positions. Only the first slice after reset reports no motion.
     - config (new positions during motion, M against the model)
   * - R14
     - Edge mode, no rotation, offset -1.5 samples, grid origin x = 0. The
       first group of a line has X = -1.5, -0.5, 0.5 and 1.5. Clamped before
       the window is placed, the window starts at word 0 instead of -1, and
       pixels 2 and 3 fall left of their ten-sample selects, so they come out
       dark on every line although pixel 3 lies inside the slice.
     - high
     - The window is placed from the unclamped points, with its first word
       saturated to [-1, 15] and its first row to [-1, 127]. Only each
       point's own column, row and weights are clamped.
     - edge_points (groups from -3 to -1 samples in x and in y, every edge
       and corner), edge_pose
   * - R15
     - A range test on all eight coordinates and a select ahead of the
       window would sit in the bank-request path, which starts at the
       configuration and pose registers, where an ECO can only size and
       buffer.
     - high
     - The bank requests gain only the saturation, as a final select of
       fixed rows and words. The per-point clamp reuses the range tests of
       the zero pixels, and the mapper keeps its own copy of the mode,
       loaded when it starts a slice.
     - setup by path class before and after revision B (run record Revision B 1)
   * - R16
     - The production ECO holds every clock net and tree cell, the [frozen]
       clock-tree and placement keeps fail on new sinks and removed cells,
       the ECO's budget check rejects any removal, and revision A's chain
       list is one stage short on a chain that gains a flop.
     - medium
     - The leaf nets that the new registers join are freed and held again,
       the new sinks and removed cells are named under the [frozen]
       exceptions with a reason, start cells are locked while the patch is
       legalized, revision B has its own chain list, and its budget check
       counts removals against the patch's own list.
     - sign-off frozen check, make check-revb (budget and scan shift)
   * - R17
     - Editing the RTL and the locked testbench in place, behind a define,
       changes the frozen design and breaks the lock.
     - high
     - rtl/ and tb/ stay as released. The RTL, model and bench changes of
       revision B are patches that make applies to copies, which revision
       B's design description names.
     - sign-off lock check, and the released databases rebuilt byte for byte
   * - R18
     - The pose filter's clock is gated off when no record is pending,
       loaded or in reset. A carried flag on a spare flop of an ungated leaf
       would load a cleared value while the RTL holds it, so equivalence
       fails, and the frozen clock tree of revision C could not move it.
     - high
     - A spare flop joins the leaf net of a rising-edge register of its own
       unit, gated or not, and the four flags are registers of the pose
       filter on its own clock. Revision C's flags sit on the pose record
       groups' flops, on the leaf nets of u_pose.pose_data[49] and [19].
     - sign-off equiv and rtl on revision C
   * - R19
     - One spare flop a group, and the pose_ready path timed only after
       revision B's masks are fixed, would leave the four flags on x1 cells
       40 um away, where a metal-only change can neither size nor move.
     - high
     - Two pose record groups have two flops each, and two more groups stand
       by the record. A trial revision C was mapped, routed and extracted on
       a copy of revision B with its spares and timed by sign-off at SS and
       FF before revision B was signed off again.
     - trial run (runs/spares-1.rst), setup by path class on revision C
   * - R20
     - Spares added after revision B's repair bring shift paths and clock
       loads that nothing repairs, and a spare stitched into the nearest
       chain can land on the other clock or ahead of a falling-edge head.
     - high
     - The spares go in after the patch and before the repair. Each follows
       a rising-edge register on its own leaf net, and the repair's cells
       count in the budget.
     - make check-revb (scan shift through the chain list, budget by kind),
       sign-off slack in shift at FF
   * - R21
     - Flags carried without their plane show a plane 0 clamp on the next
       record of plane 1.
     - high
     - Each plane carries its own two flags, which only the next loaded
       record of that plane reports and clears.
     - backpressure (drops of one plane with a load of the other between),
       reset_core
   * - R22
     - The bench already has the sign-off command's twelve runs, so new runs
       for revision C would fail the bench check.
     - high
     - Revision C's cases are further phases of the back-pressure and
       core-reset runs, and every earlier check of those runs stands.
     - sign-off bench on revision C (twelve runs)
   * - R23
     - A slice identical to the one its templates were cut from reports
       motion. Rows of ``round(255 (x / 127)^2)`` give template 0 at x = 20
       ``C = 0``, ``L = 208`` and ``R = 224``, so ``fx = -1``, and because the
       template is cut again at the integer minimum the next slice gives the
       same fraction. ``Ptx`` falls by 4 on every record.
     - high
     - Every cut keeps the template's own imbalance ``L - R`` and ``U - D``
       against its own slice, and the next slice's fraction takes it out.
     - own_fraction (64 copies of the ramp, every record at the zero pose)
   * - R24
     - A rounded own fraction subtracted after the division keeps a still
       scene still only while every slice is bit-identical. With +-2 levels
       of noise ``C`` rises to about 410, ``den`` shrinks and the same
       imbalance reads larger, and a still texture drifts by up to 7.4
       samples and 0.08 rad over 240 slices (27 of 28 textures).
     - high
     - The imbalance is taken out of ``L - R`` before the division, and the
       fraction is limited to 8. All 28 textures then stay within 0.57
       sample and 0.0055 rad.
     - own_fraction (240 noisy copies of a texture, within one sample and
       0.01 rad)
   * - R25
     - With +-2 levels of noise a flat or one-dimensional region leaves the
       centre of its search on almost every slice, because ties are broken
       only when SADs are equal, and the pose reaches its clamps.
     - high
     - The centre competes with its SAD less half of it or 256, whichever
       is less, so noise alone never moves a match, and a fraction whose
       curve rises by less than half of ``C`` over one sample is 0. A
       template whose match has not moved is not cut again, so the noise of
       a still scene is never added up. Over 240 noisy slices the half-flat,
       flat and one-profile scenes peak at 0.0019, 0 and 0.0018 rad and 0.46
       sample.
     - still_flat (three still scenes with noise, within one sample and
       0.01 rad)
   * - R26
     - A slow drift of 0.2 sample a slice is followed along its axis, but the
       other axis gathers up to 4.5 samples over 100 slices and the rotation
       up to 0.14 rad, because every slice's error of the fit is added to
       ``M``. The slope example reads 3/16 against a true 3.2/16.
     - high
     - Each template is held, and measured against the same content, until
       its match lies within 1/16 sample of a whole sample, has moved four
       samples, or is held back two samples by the clamp. ``D_k`` is the
       change between two measurements, with the fraction that the template
       carries, so only the error at each cut reaches ``M``. The drift of
       0.2 sample a slice stays within 0.23 sample across its axis and
       0.0032 rad, and the slope example reads 3, 3, 4, 3 and 3 sixteenths,
       one sample over five slices.
     - drift (two textures over 75 slices, and the slope example)
   * - R27
     - Rows ``y - 1`` and ``y + 16`` have no room in the cut buffer, and no
       order of reads and writes is given that avoids storing them.
     - low
     - Each edge row's word is read just ahead of the template word that it
       meets, and only that one word is held.
     - own_fraction, the bench's model comparison on every run
   * - R28
     - With the template 7 re-cut inside the pose loop, the cut buffer must
       hold all 32 words of a template. With the own imbalance added to it,
       synthesis gives 21,964 um2 and the floorplan 53.3%, outside the
       starting utilization's 52% +-1 in the fixed outline.
     - medium
     - Template 7 is cut when its decision is made, like the others, and
       its bank reads take the cycles in which the mapper reads nothing
       while it waits on the output port. The cut buffer holds two entries
       of four words, the floorplan is at 51.5%, and the workload takes
       7,722.5 cycles a slice at 1,000 ps, as before the own imbalance.
     - floorplan check, workload (slice_cycles, held to the earlier figures)