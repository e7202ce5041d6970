============================================
Trim on the top's queue level (rtl_trim_top)
============================================

Release 1.3 kept one word per cycle on every lane only while each lane sent
one class at a time. With four lanes of two-cell packets back to back, each
drawing from 64 source-class pairs (sources 0 to 254, classes 0 to 7, so
that ``class_priority`` 8'hF0 makes about half of them high), four packets
open and interleaved on each lane, every register at reset and
``egress_ready`` high, the slowest lane accepted 0.82 to 0.94 words per cycle
over 12,000 cycles after 3,000.

Each row below is the slowest lane's words per cycle over eight draws
(seeds 1 to 8; at depths 16 and 8 four draws, of the first load alone for
release 1.3 and of the first load, source pool 8 and low classes for the
others), measured by a copy of the bench's
traffic in the build folder that is not kept in the tree. The bench of
record's sustained workload now sends the same kind of load over a shorter
window (4,000 cycles after 2,000) and gives ``FIGURE
ingress_words_per_cycle``; on release 1.3's RTL it reads 0.867 to 0.988 over
seeds 1 to 8 (0.9345 at the bench's seed 1), and 1.0000 for each seed on the
RTL of release 1.4.

=====================================  ===============  ===============  ===============
Load                                   Release 1.3      Half-turn only   Release 1.4
=====================================  ===============  ===============  ===============
classes 0 to 7                         0.881 to 0.992   0.972 to 0.991   1.000
classes 0 to 3 (low)                   0.992 to 1.000   0.994 to 0.998   1.000
classes 4 to 7 (high)                  0.995 to 0.999   0.992 to 1.000   1.000
classes 0 to 7, 8,000 cycles           0.886 to 0.989   0.978 to 0.998   1.000
source pools of 1, 2, 8, 32, 255       0.876 at worst   0.964 at worst   1.000
``DESC_DEPTH`` 16                      0.926 to 0.961   0.937 to 0.985   1.000
``DESC_DEPTH`` 8                       0.735 to 0.817   0.666 to 0.857   1.000
=====================================  ===============  ===============  ===============

Cause
=====

Sampled every 10 cycles, release 1.3 showed one slice's low queue at 2 to 6
free entries while the others stayed near 30. While the top's low queue was
full, the intake took one descriptor per slice in turn whatever its size, so
a slice's own trims did not speed the drain of its own queue, and a slice
with more than a quarter of the low packets reached the credit stop.

A first change made a turn of the intake's arbiters worth two cells, so that
a slice whose descriptor was of one cell (single, trimmed or timed out) kept
the turn for one more. It removed the one-sided queue, but then the four
slices' low queues swung together from about 30 free entries down to 3 over
2,000 to 3,000 cycles. A trim decided in a slice reaches egress only behind
the top's 65 descriptors and the slice's own queue, about 600 cycles, and the
queues overshot the 10 entries between the trim level and the credit stop.
At depth 8 the reset level is 0 and only the credit rule acted.

Fix
===

The top flags each priority whose queue holds ``TOP_TRIM_LEVEL`` (32)
descriptors or more, through one register per slice and priority, on the new
slice inputs ``desc_trim_high`` and ``desc_trim_low``. The slice registers
them at its boundary and ORs them into the descriptor trim compare of that
priority, which a ``descriptor_watermark`` of 0 still turns off. The register
now resets to at least 1 (12 at depth 32, 4 at 16, 1 at 8), so the top's term
is on at reset at every depth. The half-turn rule stays.

At depth 32 the top's low queue then peaked at 55 to 61 of its 65
descriptors in seven draws and was full for 12 cycles in the eighth, which
the slices' queues took, and no slice queue held more than one descriptor.
Egress carried 0.882 to 0.889 cells per cycle and 21.5 to 22.7% of the
packets left trimmed. A trial at a level of 24 peaked at 45 to 51 and also
kept every lane at 1.000; 32 was kept, half of the queue.

Synthesis of the slice added 18 cells and 2 registers. The trim compare's
data input kept 288.3 ps of slack at SS with ideal clocks, against 300.8 ps
before. The bench of record passed at both levels, as did ``make
bench-depths`` (12 of 12 runs at depths 8 and 16, the workload at 1.0000 at
both).

Not checked
===========

- The sweep's harness is not in the tree, so its figures can be repeated
  only with the bench of record's workload, which is shorter.
- The slice's own trim term is now reached only once the top's queue is
  full, so no run other than the directed cases at levels 0 and 63 and the
  reference model's bound exercises it across several free counts.
- The bench's bound on whole packets while egress is held counts the top's
  queue up to its trim level (152 packets of one priority); the
  specification derives 146.
