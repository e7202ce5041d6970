===========================================================
Trim on the top's backlog at the last cell (rtl_trim_close)
===========================================================

Release 1.4 kept every lane at one word per cycle with two-cell packets, but
its top term, which trimmed every cell decided while the top's queue of a
priority held 32 descriptors or more, left egress below three cells in four
cycles with long packets, and a lane of short packets beside lanes of long
ones below one word per cycle. The loads below run the block from reset with
every register at its reset value and ``egress_ready`` high, four packets
open and interleaved on each lane from 64 source-class pairs, counted over
12,000 cycles after 3,000. They are the case bench's load cases, each run at
seeds 1 to 10 (``era_cases_tb +case=NAME +seed=N``).

Figures are the lowest lane's words per cycle and egress cells per cycle over
the ten draws, release 1.4 at commit 1a3ab05 with the cases' first version,
release 1.5 at the RTL of record with the bench of record.

=====================  ====================  ===============  ===============  ===============  ===============
Case                   Lengths (cells)       Lowest lane,     Egress,          Lowest lane,     Egress,
                                             release 1.4      release 1.4      release 1.5      release 1.5
=====================  ====================  ===============  ===============  ===============  ===============
load_long              16 on every lane      1.000            0.744 to 0.755   1.000            0.759 to 0.760
load_mixed             2 to 12, at 0.3       1.000            0.717 to 0.749   1.000            0.754 to 0.765
                       2 to 60
load_short_long        2 on lane 0, 30 on    0.960 to 1.000   0.713 to 0.744   1.000            0.758 to 0.761
                       lanes 1 to 3
load_lengths           1, 2, 12, 60          0.988 to 1.000   0.776 to 0.793   1.000            0.791 to 0.800
load_two_cell          2, both priorities    1.000            0.886 to 0.892   1.000            0.875 to 0.882
load_two_cell_low      2, low classes        1.000            0.847 to 0.854   1.000            0.848 to 0.856
load_two_cell_high     2, high classes       1.000            0.847 to 0.854   1.000            0.848 to 0.856
load_pools             2, one source         1.000            0.886 to 0.892   1.000            0.879 to 0.885
=====================  ====================  ===============  ===============  ===============  ===============

Release 1.5 trims 26 to 34% of the packets in the long loads, 13 to 16% in
load_lengths and 23 to 31% in the two-cell loads. The same cases at
``DESC_DEPTH`` 16 give the same figures in every draw. At depth 8 they give
them too, but the case bench's idle check expects the eight credits of depth
32 and fails every run there, so depth 8 rests on the driver below and on
``make bench-depths``.

Cause
=====

With 16-cell packets, sampled every 50 cycles, the top's queues reached 32
descriptors holding about 500 cells. Every cell then decided trimmed its
packet, the sixteen open packets left as sixteen one-cell descriptors that
kept the count above 32, and the packets begun after that needed 256 cycles
(16 cells, four open, four cycles a cell) to complete. Both queues stood
empty for 40 to 130 cycles at a time.

With a short lane beside long ones, the level counted descriptors, so up to
31 long packets could be queued whole. Each held egress for 40 to 80 cycles,
the short lane added a descriptor every 4 to 8 cycles trimmed or not, and the
top's low queue stayed at 65 while the short lane's own queue ran down to one
free entry, where the credit rule stopped the lane. Egress served high
packets first, so a full low queue waited behind whole long packets of the
other priority.

Variants
========

A driver outside the tree, with the same loads and lengths and without the
reference model, compared these top terms over 8 to 16 draws each before the
bench's cases were written. Only the last kept every load.

============================================================  ==========================================
Top term                                                      Result
============================================================  ==========================================
Cells queued per priority >= 256, every cell                  egress 0.757 to 0.766, but the one-cell
                                                              lane fell to 0.48 and two-cell lanes to
                                                              0.97 (queues full of descriptors)
Same, at the header only                                      short lane beside long ones 0.82
Cells queued per priority >= 64 to 128, every cell            egress 0.62 to 0.75 with mixed lengths
Cells over both queues >= 256 at every cell, or                egress 0.70 to 0.73 beside a short lane
descriptors >= 32 at the header
Admission at the header by backlog and the packet's length    egress 0.69 to 0.76, one-cell lane 0.51
                                                              to 0.88
Cells over both queues >= 64, at the last cell                egress below 0.75 in 6 of 16 draws of
                                                              mixed lengths, one-cell lane below 1.0
                                                              in 11 of 16 at depth 8
Cells + 8 per descriptor over both queues >= 256, at the      every load in 16 draws at depths 32, 16
last cell                                                     and 8
============================================================  ==========================================

Fix
===

The top counts its backlog over both queues: each descriptor adds its cells
on egress and ``TOP_DESC_COST`` = 8, counted two cycles after its push or
pop. One register per slice drives backlog >= 256 on the new slice input
``desc_trim``, which replaces ``desc_trim_high`` and ``desc_trim_low``. The
slice registers it at its boundary and beside its descriptor compares, and a
packet whose last cell is decided while it stands is trimmed at that cell
(the cell dropped, the stored payload walked). The top's term no longer acts
at the header or at a middle cell. The slice's own terms are unchanged.

With the trims at the last cell, each trimmed packet queues its whole payload
for the walk, two cycles a cell. Sampled on slice 0 with lengths up to 60
cells, the credit rule's walk term (R + 1 below the walk queue's free
entries) stood false for 130 to 470 cycles in 12,000 while R was near
``CREDIT_MAX``, behind one to three queued chains, and load_mixed lost a
word on lane 0 at seed 4. The walk queue now has ``CREDIT_MAX`` + 6 = 14
entries. It held at most four chains in every load, and the term no longer
stood false in any of them.

Synthesis gives the slice 20,773 cells, 6,110 of them registers (release 1.4:
20,557 and 6,046), and the top 27,165 cells, 9,447 of them registers (26,789
and 9,402).

Not checked
===========

- The variant comparison above was made with a driver that is not in the
  tree. The load cases of the case bench repeat the loads of record for the
  chosen rule and the rule it replaces.
- Probes of loads outside the bench, with the same driver over 16 draws:
  60-cell packets on all four lanes gave 0.736 to 0.754 cells per cycle on
  egress, and one lane of one-cell packets beside three of 60-cell packets
  0.650 to 0.724 (release 1.4, six draws: 0.747 to 0.754 and 0.627 to
  0.669). At ``DESC_DEPTH`` 8 the one-cell lane of the second load took
  0.9955 words per cycle in one of six draws. Four open 60-cell packets take up to 240 of a slice's 256
  cells, so the cell watermark trims packets in progress. These loads are
  now the case bench's listed misses load_sixty and load_single_sixty (run
  egress_sixty).
