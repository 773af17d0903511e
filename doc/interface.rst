Sedge-SLX slice extractor: interface specification
==================================================

This is what the slice extractor shows at its ports. Slices of the biplane
image arrive on an AXI4-Stream slave from the beamformer's image assembler,
motion-corrected slices leave on an AXI4-Stream master on clk_disp towards the
display compositor, and one pose record per processed slice goes to the system
controller over a valid/ready port. Configuration travels in-band on the input
stream. The arithmetic behind the pixels and the pose is given in the
specification, sections Tracker, Pose filter and Mapper.

Ports
-----

================  ===  =====  ========  ====  ====================================================
port              dir  width  clock     edge  use
================  ===  =====  ========  ====  ====================================================
clk_core          in   1                west  core clock, 1.0 GHz
rst_core_n        in   1                west  core reset, active low, asynchronous
s_axis_tdata      in   64     clk_core  west  eight samples, sample 8w + b in bits 8b+7:8b
s_axis_tuser      in   3      clk_core  west  bit 0 plane, bit 1 line start, bit 2 configuration
s_axis_tlast      in   1      clk_core  west  last beat of a slice or a configuration packet
s_axis_tvalid     in   1      clk_core  west
s_axis_tready     out  1      clk_core  west
pose_data         out  64     clk_core  east  pose record
pose_valid        out  1      clk_core  east
pose_ready        in   1      clk_core  east
clk_disp          in   1                east  display clock, 400 MHz, asynchronous to clk_core
rst_disp_n        in   1                east  display reset, active low, asynchronous
m_axis_tdata      out  64     clk_disp  east  eight output pixels, pixel 8b + n of a line in bits 8n+7:8n
m_axis_tuser      out  2      clk_disp  east  bit 0 line start, bit 1 plane
m_axis_tlast      out  1      clk_disp  east  last beat of a slice
m_axis_tvalid     out  1      clk_disp  east
m_axis_tready     in   1      clk_disp  east
test_mode         in   1                west  0 in functional operation
scan_en           in   1                west  0 in functional operation
scan_in           in   16               west  scan chain inputs
scan_out          out  16               east  scan chain outputs
================  ===  =====  ========  ====  ====================================================

Every transfer follows the AXI4-Stream rules: a beat moves at a rising edge at
which tvalid and tready are both high, and a master holds its beat unchanged
while tvalid is high and tready low. The same rule holds for pose_valid,
pose_ready and pose_data. Port timing counts from the mean clock arrival at our
registers. The input stream has 400 ps, the pose record 550 ps and the output
stream 1.1 ns of its clock, in both directions.

Input stream
------------

A beat with s_axis_tuser bit 2 clear is a data beat. A slice is exactly 2,048
data beats: 128 lines of 16 beats, line ``r`` beat ``w`` holding samples
``8w`` to ``8w + 7`` of row ``r``. Line start (bit 1) is set on the first beat
of each line and on no other beat, tlast is set on the 2,048th beat and on no
other, and the plane (bit 0) is the same on every beat of the slice.

A beat with bit 2 set is a configuration beat. A configuration packet is a run
of configuration beats ended by one with tlast. Each beat writes one register:
``s_axis_tdata[7:0]`` is the register address and ``s_axis_tdata[63:32]`` the
value; the other bits are ignored, as are bits 0 and 1 of s_axis_tuser. The
writes are staged and take effect together at the packet's last beat, in
packet order, so a later write to one register wins. A configuration is used
by the first slice whose first beat is accepted after the packet's last beat,
and every slice keeps the configuration it was taken with until its output and
pose record are done.

=========  ============================  ===============================================  ==========================
address    register                      value bits                                       reset value
=========  ============================  ===============================================  ==========================
0x00-0x07  position of template k,       6:0 x, 14:8 y, each clamped to [4, 108]          see below
           plane 0 (k = address)         on write
0x08-0x0f  position of template k,       as above                                         see below
           plane 1 (k = address - 8)
0x10       gain, plane 0                 8:0 g in 1/256; values above 256 read as 256     64
0x11       gain, plane 1                 as above                                         64
0x12       output grid                   6:0 origin x, 14:8 origin y, 19:16 W/8 - 1,      origin (0, 0), 128 x 128,
                                         30:24 H - 1, 31 edge mode (revision B only)      edge mode 0
other      none                          the write is ignored
=========  ============================  ===============================================  ==========================

The reset positions of template ``k`` in both planes are
``x = 20 + 28 * (k % 4)`` and ``y = 36 + 40 * (k / 4)``. A packet that writes
any position register of a plane marks that plane's positions as new, and the
mark goes with the next slice of the plane to be processed. That slice matches
its old templates at their old positions and then cuts them at the new
positions, so no motion is lost across the change.

The grid origin plus the grid size may exceed the slice. In revision A, and in
revision B with the edge mode at 0, a source point outside the slice gives a
zero pixel. In revision B with the edge mode at 1, the source point is clamped
to the slice before the pixel is formed, X to [0, 127 x 65,536] and Y likewise
(Mapper in the plan gives the formula), so a point beyond an edge or a corner
takes that edge's or corner's samples and no pixel is zero for lying outside.
Revision A ignores bit 31. The edge mode is staged and taken by a slice like
the rest of the configuration, so a packet that changes it while a slice is in
flight acts from the next slice on, and a core reset clears it. The output
stream's timing and the pose loop are the same in both modes.

Back-pressure
~~~~~~~~~~~~~

s_axis_tready is high while the fill buffer can take beats, whatever their
kind, and while a discarded slice or packet is being dropped. After the last
beat of a complete slice it stays low until the processing buffer has been
released and the buffers have swapped, no later than 40 core cycles after the
later of that last beat and the output tlast of the slice being processed. In
a sustained run the swap comes about 7,830 cycles after the previous one. A
configuration packet that arrives while s_axis_tready is low waits like any
beat.

Malformed input
~~~~~~~~~~~~~~~

A slice or packet that breaks the rules above is discarded, and every beat up
to and including the next beat with tlast is accepted and dropped. The input
then expects a new slice or packet. A discarded slice produces no output and no
pose record, and leaves the templates, the pose and the fill buffer's
configuration as they were. A discarded packet changes no register.

=======================================================  ===========================================
case                                                     outcome
=======================================================  ===========================================
first beat of a slice without line start                 slice discarded, dropped up to tlast
line start missing at beat 16n (long line)               slice discarded, dropped up to tlast
line start on a beat that is not 16n (short line)        slice discarded, dropped up to tlast
plane bit changes inside a slice                         slice discarded, dropped up to tlast
configuration beat inside a slice                        slice discarded, dropped up to tlast
tlast before the 2,048th beat                            slice discarded, the drop ends at that beat
no tlast on the 2,048th beat                             slice discarded, dropped up to the next tlast
data beat inside a configuration packet                  packet discarded, dropped up to tlast
=======================================================  ===========================================

A slice interrupted by a core reset is lost, and the input restarts at the
next beat after the reset, which must be the first beat of a slice or packet.
A beamformer that resumes in the middle of a slice has that slice discarded
by the rules above, because its first beat has no valid framing (for example,
line 57 of 128 carries line start, but its tlast comes at beat 1,136).

Output stream
-------------

Each processed slice gives ``H`` lines of ``W/8`` beats, from the grid set in
its configuration. Pixel ``i`` of line ``j`` is output pixel ``(i, j)`` and
lies in beat ``i/8`` at bits ``8(i%8)+7:8(i%8)``. Line start (tuser bit 0) is
set on the first beat of each line, tlast on the last beat of the slice, and
tuser bit 1 carries the slice's plane on every beat. Slices leave in the order
their input completed. The first slice of each plane after reset uses the
pose of zero, so it reproduces its input (for the reset grid, exactly).

Pose record
-----------

One record is made for each processed slice, when its pose update is done,
just before its first output pixel is read. The record stays on pose_data with
pose_valid high until it is taken. A newer record that finds one pending is
dropped and counted, so no slice ever waits on the controller. A record that is
taken at the edge at which the newer one is ready no longer counts as pending,
so the newer one is loaded.

======  ======================================================================
bits    field
======  ======================================================================
15:0    Ptheta, rotation of the corrected pose, rad / 65,536, signed
31:16   Ptx, x offset of the corrected pose, sample / 256, signed
47:32   Pty, y offset of the corrected pose, sample / 256, signed
48      plane
49      clamped: the unlimited Ptheta', Ptx' or Pty' lay outside the correction range
        (a value exactly at a limit is not clamped)
50      fit error: all templates at one position (on a first slice, the configured
        positions), so no rotation was fitted
51      first: the templates were cut on this slice and no motion was measured
55:52   records dropped since the last record was loaded, saturating at 15
63:56   processed slices since the core reset, this one included, modulo 256 (the first record carries 1)
======  ======================================================================

In revisions A and B the flags of a dropped record are lost with it, so a
controller that misses records cannot tell that the pose of a dropped slice
was clamped or its fit failed. In revision C each plane carries a clamped flag
and a fit-error flag. A dropped record sets the carried flags of its plane
where its own bits 49 and 50 would have been 1. The next record of that plane
to be loaded reports each of bits 49 and 50 as its own flag ORed with the
carried one, and clears both carried flags of its plane. A record of the
other plane neither reports nor clears them, and a core reset clears all four.
A carried flag stays set across any number of drops, beyond the drop count's
saturation at 15 too. A pending record that is taken at the edge at which the
newer one is ready makes no drop, so the newer one is loaded with its own
flags and nothing is carried. Bits 55:52 and every other bit are the same in
all revisions.

======  ==================================  =====================================================
bit     revisions A and B                   revision C
======  ==================================  =====================================================
49      clamped, of this slice              clamped, of this slice or of a record of the same
                                            plane dropped since that plane's last loaded record
50      fit error, of this slice            fit error, likewise
======  ==================================  =====================================================

For example, take a pending record A of plane 0 and pose_ready low. The next
record B, of plane 0, was clamped and is dropped, and record C, of plane 1,
has a fit error and is dropped too. The controller then takes A. Record D, of
plane 1 and with no flag of its own, is loaded with bits 50 and 49 at 1 and 0
and a drop count of 2, and clears plane 1's carried flags. The controller
takes D. Plane 0's clamped flag stayed carried across D, so record E, of plane
0 and with no flag of its own, is loaded with bits 50 and 49 at 0 and 1 and a
drop count of 0.

Shared resources and ordering
-----------------------------

===================================================  ======================================================
requests that meet                                   outcome
===================================================  ======================================================
fill against processing                              always different buffers; the input waits (tready low)
                                                     while the fill buffer holds a complete slice
tracker fetch against re-cut, on the banks           the fetch has priority and the re-cut reads in the
                                                     remaining cycles; templates are the same in any order
tracker against re-cut, on the template macros       never the same macro (template k+1 against k)
mapper against the last re-cut, on the banks         the mapper has priority and the re-cut reads in the
                                                     cycles that it leaves free
new pose record against a pending one                the new record is dropped and counted in the next one,
                                                     and in revision C its flags go to the next record of
                                                     its plane
configuration packet against slices in flight        the packet applies to the first slice that starts
                                                     after its last beat; slices in flight keep theirs
two writes to one register                           the later one wins (packet order, then packet order)
two slices of one plane in a row                     the second is tracked only after the first's last
                                                     re-cut, so it sees the updated templates
===================================================  ======================================================

Resets
------

Both clocks must run during a reset, and each reset must stay low for at least
64 ns. In shift mode (test_mode high) each synchronized reset asserts with its
pin and is released at the second rising edge of its clock after the pin
rises. The handshake outputs have no function in shift mode.

Core reset alone
~~~~~~~~~~~~~~~~

The reset is synchronized into clk_core. A beat or record transfer that
completes at the first or second rising clk_core edge after rst_core_n falls
is accepted and then lost with the slice in flight. From the second edge on,
s_axis_tready and pose_valid are low until the reset ends. The core logic,
both slice buffers' state, the configuration (back to its reset values), the
templates' valid bits, the pose state ``M`` and ``P`` of both planes, the pose
record (in revision C with its carried flags) and the FIFO are cleared. On the
output side, a slice in flight is finished with correct framing up to its
tlast, at the rate that m_axis_tready allows, and every beat of it first
offered from the third rising clk_disp edge after rst_core_n falls is zero.
The output then waits for the next slice. After rst_core_n rises,
s_axis_tready rises no later than the fourth rising clk_core edge, and the
first beat accepted must be the first beat of a slice or a configuration
packet.

Display reset alone
~~~~~~~~~~~~~~~~~~~

The reset is synchronized into clk_disp. A beat that completes at the first or
second rising clk_disp edge after rst_disp_n falls is a normal transfer, and
m_axis_tvalid is then low until the reset ends. The output side and the FIFO
are cleared, and the core side keeps working. The slice being output is cut
short, slices whose output had not begun are lost, and every slice whose pose
record is loaded from the second rising clk_core edge after rst_disp_n rises
is output whole. The first output beat after the reset is the first beat of a
whole slice.

Both resets
~~~~~~~~~~~

Both sides are cleared as above, in either order of assertion or release.

Minimum length
~~~~~~~~~~~~~~

The minimum of 64 ns (64 core cycles, 25 display cycles) covers, with more
than a factor of two to spare: two edges of each clock to synchronize the
assertion, two more of each to let the FIFO's two sides see that the other has
stopped, one edge to clear the pointers, and one edge to clear every pipeline
and handshake register. The FIFO's pointers are therefore cleared before either
side's reset ends.
