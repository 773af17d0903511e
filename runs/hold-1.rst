Hold 1: templates held until their match lies near a whole sample
==================================================================

The tracker with the own imbalance still failed three cases in every
revision. A still scene with a flat or one-dimensional region and +-2
levels of noise reached the pose's clamps, a slow drift of 0.2 sample a
slice gathered up to 2.2 samples across its axis and 0.096 rad, and the
last re-cut, which waited for map_done, cost about 40 cycles a slice.

Causes
------

The minimum took any smaller SAD, so where the candidates differ by noise
alone the match left the centre on almost every slice. Each template was then
cut again at its integer minimum and ``M`` added every slice's displacement,
so the noise became a random walk. The same re-cut made the drift's error
add up: a fraction measured at a whole-sample column of a two-dimensional
texture is biased by the offset across the other axis, and the next slice
made nearly the same error against a template cut at nearly the same place.
Template 7's re-cut read the banks after the mapper's map_done, because the
two-entry cut buffer lets the 12 reads go only as fast as the 32 writes.

Fix
---

* The centre competes with its SAD less half of it or 256, whichever is
  less, and a fraction whose curve rises by less than half of ``C`` over one
  sample is 0 (slx_trk_min, slx_trk_frac).
* Each template keeps the samples its position has moved since its cut and
  the fraction it carries. The position moves every slice, but the template
  is cut again only when its match lies within 1/16 sample of a whole sample,
  has moved four samples, or is held back two samples by the clamp. ``D_k``
  is the change between two measurements against the same content, so only
  the error at each cut reaches ``M`` (slx_trk).
* Template 7 is cut at its decision like the others, and its reads take the
  cycles without a mapper request (``map_issue``). ``N`` in slx_pose gains a
  bit, since ``D_k`` now reaches 88.

The rules were chosen on a model of the tracker and pose outside the
repository, over 16 textures at 0.2 sample a slice, 8 at 0.1 and at 0.3,
and three of each still scene, and then on the testbench. The testbench's
runs decided the last two choices:

=====================================  =======================================  ===============
rule                                   testbench                                kept
=====================================  =======================================  ===============
cut again after 3 samples of motion    identity: M of plane 1 ends at 0.0090    no
                                       rad against the 0.0078 allowed
cut again after 2 samples              identity: Pty ends at 0.504 sample       no
cut again after 3 samples or one a     identity: Pty ends at 0.523 sample       no
slice
cut again after 4 samples              identity: 0.0024 rad, (-0.055, -0.035)   yes
centre's key half its SAD              revision C's carried-flag phases: a      no
                                       13-degree turn measures about 6 degrees
                                       at two of four places
centre's key its SAD less half or 256  every run of the three revisions         yes
=====================================  =======================================  ===============

The tracker of 5ec2aec against the held templates of f001114, on the testbench
(``+test=still_flat``, ``+test=drift``, ``+test=workload``; peaks of
``|Ptheta|`` in rad / 65,536 and of the offsets in 1/256 sample):

=====================================  =========================  ==========================
case                                   5ec2aec                    held templates
=====================================  =========================  ==========================
tissue over a flat region              11,438, 4,096, 2,433       122, 108, 117
flat                                   11,438, 4,096, 4,096       0, 0, 0
one profile in every row               11,438, 422, 4,096         115, 106, 95
drift, texture 1                       2,742, 202.6, 551          209, 40.6, 59
drift, texture 2                       3,002, 170.8, 350          120, 72.6, 46
workload at 1,000 ps                   7,762.5 cycles a slice     7,722.5
workload at 917 ps                     8,235 (six offsets)        8,184.0 to 8,184.3
workload at 909 ps                     8,270.3 to 8,270.9         8,231.5 to 8,231.6
=====================================  =========================  ==========================

The grade's rating rule (run record Grade rating 1) gives 917 ps again:
8,189.7 to 8,190.1 cycles with clk_disp at 2,503 ps there, and 916 ps is
over at 2,503 ps (8,195.1 to 8,195.7). The sweeps stepped the clk_disp phase
by 125 ps (250 ps at 909 ps) on the RTL of f001114 and on a draft of it
with the centre's key at half its SAD, with the same figures, in a build copy of the testbench that reads the phase
from a plusarg. The layouts and their sign-off follow in run record Sign-off
14.

Not run: the grade at clk_disp periods between whole picoseconds, and the
held templates on drifts other than 0.2 sample a slice in the testbench.
