Still 1: a still scene and the tracker's own imbalance
======================================================

A slice identical to the one that its templates were cut from reported
motion. With every row at ``round(255 (x / 127)^2)``, template 0 at x = 20
gives ``C = 0``, ``L = 208`` and ``R = 224`` against the same slice, so
``fx = -1``. The template was then cut again at the integer minimum, the next
copy of the slice gave the same fraction, and ``M`` added it on every slice.
On a textured scene the offset grew by several samples over 240 slices. The
fault was in the mechanism of the specification (Sub-sample refinement and
Re-cut), so the RTL, the model and the bench all followed it.

The fix keeps, at every cut, the new template's own imbalance ``ex = L - R``
and ``ey = U - D`` against the slice that it was cut from. Only the two edge
columns and the two edge rows differ there. The next slice's fraction is
formed from ``L - R - ex`` and limited to 8 (specification, Own imbalance).
A first form subtracted a rounded own fraction after the division. It held a
noise-free scene at exactly 0, but the model alone showed that the noisy
texture still drifted (peaks of 4,299 rad / 65,536 and 217 / 256 sample), and
the design review's model found 27 of 28 textures failing (R24). The RTL was
written for the second form only.

The still_scene run of the bench (verif/tb.patch) sends the ramp 64 times on
plane 0 and a noisy texture 240 times on plane 1, and checks the records
itself as well as against the model. Peaks over the 240 texture records, with
the bench's seed, in rad / 65,536 and 1/256 sample:

======================================  ============  ===========  ===========
bench and RTL                           ramp, Ptx at  texture,     texture,
                                        record 64     Ptheta       Ptx, Pty
======================================  ============  ===========  ===========
RTL of 6537ae0, model without the       -252          4,395        131, 212
imbalance
RTL of d2b3427, patched model           0             196          60, 123
limit                                   0             655          256
======================================  ============  ===========  ===========

On the old RTL the patched bench fails every run but reset_both on model
mismatches, and still_scene fails its own checks too. Seeds 2 to 9 of
still_scene pass on the new RTL, seed 7 with a peak of 595 of 655 in
Ptheta, because the noise still leaves a random walk.

The area decided the cut's structure. With the template 7 re-cut inside the
pose loop, the cut buffer holds all 32 words of a template. Adding the
imbalance to it gave 21,964 um2 in synthesis and 53.3% at the floorplan,
against a starting utilization of 52% +-1 in an outline that cannot grow.
Reading each edge row just ahead of the template word that it meets, instead
of storing both, brought it to 53.0% and then 53.2%, as the synthesis sized
for timing. The last re-cut now waits for the mapper's map_done, so the cut
buffer needs only two entries of four words and its reads wait for a free
entry:

==========================  =============  =============  =============
synthesis at 1.0 ns         6537ae0        32-word        two entries
                                           buffer         (d2b3427)
==========================  =============  =============  =============
cells                       60,588         66,113         62,127
registers                   13,753         14,292         12,753
area                        21,342.5 um2   21,964.5 um2   21,257.2 um2
floorplan utilization       51.8%          53.3%          51.5%
workload, cycles a slice    7,723          --             7,763
==========================  =============  =============  =============

The slice buffer is released after the last re-cut, about 40 cycles after
map_done, so the workload takes 40 cycles more. The speed grade's rating
moved from 917 ps to 924 ps for it (Grade rating 1). The pose loop no longer
carries any re-cut read, and the assertion on it passes in every run. The
layouts of all five databases and their sign-off runs follow in the run
table.

Not checked here: whether the swap bound of the interface (40 core cycles)
holds in every run. A probe on a copy of the bench measured at most 36.4 ns
after the later of the last input beat and the processed slice's output
tlast, at 1.0 ns, over the workload, identity, backpressure, config, match,
malformed and still_scene runs.
