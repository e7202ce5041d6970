=======================================================
Egress with 60-cell packets on most lanes (egress_sixty)
=======================================================

Two loads of legal input leave egress below three cells in four cycles in
release 1.5. Both run the block from reset with every register at its reset
value and ``egress_ready`` high, four packets open and interleaved on each
lane from 64 source-class pairs, counted over 12,000 cycles after 3,000:

- ``load_sixty``: 60-cell packets on every lane;
- ``load_single_sixty``: one-cell packets on lane 0, 60-cell packets on
  lanes 1 to 3.

Both are cases of the case bench (``era_cases_tb +case=NAME +seed=N``). They
fail on the design of record and stand as listed misses: ``make
listed-misses`` runs them over seeds 1 to 10, outside CI, and on the RTL of
release 1.5 (commit 6033be3) ``load_sixty`` failed in 5 of 10 draws and
``load_single_sixty`` in 10 of 10. They are not among the bench runs that
sign-off's mutant check needs to pass.

No trim rule tried here met the target in both loads while every lane kept
one word per cycle, so the design is unchanged and both loads stay open.

Variants
========

``make trim-variants`` (``tests/trim_variants/``) copies ``rtl/``, changes
its trim rule into each variant below by exact text edits, builds each with
the case bench and runs both loads at seeds 1 to 20. The table is its
output (18 variants) on the RTL of release 1.5 and the bench of this run: the lowest lane's
words per cycle and the draws below 1.0, egress cells per cycle and the
draws below 0.75, and the most cells that egress carried in any 1,000-cycle
window of the measured window. Its row for each draw is
``runs/egress_sixty_variants.csv``, written by ``make trim-variants``
(8 min 39 s with 14 runs at a time).

=====================  ===================  ===========  ======  =================  ========  =======
Variant                Case                 Lowest lane  Below   Egress             Below     Best
                                                         1.0                        0.75      1,000
=====================  ===================  ===========  ======  =================  ========  =======
release                load_sixty           1.0000       0       0.7350 to 0.7542   13        758
release                load_single_sixty    1.0000       0       0.6482 to 0.7258   20        760
cost_4                 load_sixty           1.0000       0       0.7300 to 0.7534   15        759
cost_4                 load_single_sixty    1.0000       0       0.6794 to 0.7402   20        761
cells                  load_sixty           1.0000       0       0.7281 to 0.7538   13        757
cells                  load_single_sixty    0.8221       20      0.7478 to 0.7570   1         761
cells_384              load_sixty           1.0000       0       0.7443 to 0.7538   6         758
cells_384              load_single_sixty    0.7153       20      0.7451 to 0.7569   1         761
cells_desc_56          load_sixty           1.0000       0       0.7281 to 0.7538   13        757
cells_desc_56          load_single_sixty    0.9992       1       0.7401 to 0.7548   9         761
cells_desc_56_384      load_sixty           1.0000       0       0.7443 to 0.7538   6         758
cells_desc_56_384      load_single_sixty    0.9762       11      0.7362 to 0.7568   12        761
priority_split_40      load_sixty           1.0000       0       0.7281 to 0.7538   13        757
priority_split_40      load_single_sixty    0.8764       20      0.7332 to 0.7545   14        764
header_64              load_sixty           1.0000       0       0.6949 to 0.7464   20        758
header_64              load_single_sixty    0.9989       1       0.7040 to 0.7492   20        763
middle_half            load_sixty           1.0000       0       0.7418 to 0.7542   5         759
middle_half            load_single_sixty    0.9780       13      0.7311 to 0.7567   15        761
cell_watermark_8       load_sixty           1.0000       0       0.7430 to 0.7542   1         758
cell_watermark_8       load_single_sixty    0.9776       13      0.7330 to 0.7568   11        762
low_cost_8             load_sixty           1.0000       0       0.7177 to 0.7542   15        757
low_cost_8             load_single_sixty    1.0000       0       0.6482 to 0.7264   20        761
low_cost_8_384         load_sixty           1.0000       0       0.7422 to 0.7542   9         758
low_cost_8_384         load_single_sixty    1.0000       0       0.6942 to 0.7415   20        763
low_cost_4_384         load_sixty           1.0000       0       0.7485 to 0.7541   4         758
low_cost_4_384         load_single_sixty    0.9752       10      0.7424 to 0.7571   6         762
low_cost_8_384_cw8     load_sixty           1.0000       0       0.7502 to 0.7542   0         758
low_cost_8_384_cw8     load_single_sixty    1.0000       0       0.6946 to 0.7415   20        763
guard_32               load_sixty           1.0000       0       0.7281 to 0.7538   13        757
guard_32               load_single_sixty    0.9992       1       0.7341 to 0.7550   15        760
guard_32_384           load_sixty           1.0000       0       0.7443 to 0.7538   6         758
guard_32_384           load_single_sixty    0.9914       4       0.7334 to 0.7554   13        762
guard_32_384_cw8       load_sixty           1.0000       0       0.7430 to 0.7542   1         758
guard_32_384_cw8       load_single_sixty    0.9934       6       0.7398 to 0.7561   12        760
guard_16_384_cw8       load_sixty           1.0000       0       0.7430 to 0.7542   1         758
guard_16_384_cw8       load_single_sixty    1.0000       0       0.7079 to 0.7532   19        761
=====================  ===================  ===========  ======  =================  ========  =======

The variants:

- ``release``: the rule of record, a backlog of each queued descriptor's
  cells on egress plus ``TOP_DESC_COST`` = 8 over both queues, trimming at
  the last cell from 256.
- ``cells``: the backlog without the descriptor cost, and counted until each
  cell is read (a push adds the descriptor's cells, each read request takes
  one away), so that a one-cell descriptor weighs one cell and the packets
  in the scheduler count too. ``cost_4`` keeps a cost of 4 per queued
  descriptor. ``cells_384`` raises the level to 384.
- ``cells_desc_56``, ``cells_desc_56_384``: ``cells``, and the flag also
  stands while either queue holds 56 descriptors or more.
- ``priority_split_40``: ``cells`` with one flag for each priority (a second
  slice input), the low one also from 40 descriptors in the low queue.
- ``header_64``: ``cells_desc_56``, and a first cell is trimmed at its
  header while the slice has fewer than 64 free cells.
- ``middle_half``, ``cell_watermark_8``: ``cells_desc_56_384``, with middle
  and last cells trimmed by the cell watermark only below half of it, or
  with ``cell_watermark`` reset to 8.
- ``low_cost_8``, ``low_cost_8_384``, ``low_cost_4_384``: ``cells``, with
  the descriptor cost (8 or 4) on low descriptors alone, at levels 256 or
  384, since the high queue goes first and its descriptors wait behind high
  work only. ``low_cost_8_384_cw8`` adds ``cell_watermark`` reset to 8.
- ``guard_32``, ``guard_32_384``, ``guard_32_384_cw8``, ``guard_16_384_cw8``:
  ``cells`` with one flag for each priority; the high flag also stands while
  the low queue holds 32 (or 16) descriptors, since whole high packets are
  what keeps low descriptors waiting, and each flag while its own queue
  holds 56; level 256 or 384, ``cell_watermark`` 16 or 8.

Cause
=====

Egress carries at most three cells of one slice in four cycles, because the
slice's cell buffer is written in one slot of every four and the cells of a
packet leave without another packet's cells between them. With 60-cell
packets on every lane egress therefore carries about 0.754 cells per cycle
when it is never idle (a trimmed packet's header cell can go between two
packets). The one-cell packets of ``load_single_sixty`` all come from slice
0, so they too leave at most three in four cycles, not one a cycle as with
one-cell packets on all four lanes, and take a third of egress's cycles: the
long lanes then get two thirds, 0.5 cells per cycle, and egress carries at
most about 0.757. In both loads no 1,000-cycle window of any draw and any
variant carried more than 764 cells. The target of 0.75 thus needs egress
busy in almost every cycle: some 60 idle cycles in the 12,000 of a draw
bring ``load_sixty`` below it.

The traces below come from ``make trim-variants TRIM_VARIANTS="release+trace
cells+trace" TRIM_SEEDS=4``: ``NAME+trace`` adds to the copy of the top a
monitor that prints each descriptor that the top takes and each spell in
which egress has no packet, queued or in the scheduler, and
``tests/trim_variants/bursts.py`` counts them over trace cycles 3,000 to
15,000.

In ``load_single_sixty`` the rule of record leaves egress idle in many short
spells. The trace of seed 1 shows 252 spells of one or two cycles, 491
cycles in all, with no long packet waiting: one-cell descriptors
weigh 9 in the backlog, 20 of them reach the level beside one long packet,
and the long packets that complete meanwhile leave trimmed (59 of the 151
long packets completed in the window).

Counting the backlog in cells (``cells``) removes those spells (the trace of
seed 1 shows none), and egress reaches 0.748 to 0.757, but lane 0 then loses
words in every draw (0.918 words per cycle at seed 1). Its one-cell packets
of low classes wait in the top's low queue while egress serves whole long
packets of high classes, which go first; in the trace the low queue reached
its 65 descriptors (52 at most with the rule of record), lane 0's own queue
filled behind it, and the credit rule stopped the lane. Every variant that protects the lane by counting descriptors (the cost
of ``release`` and ``cost_4``, the descriptor level of ``cells_desc_56``)
trims long packets while short ones wait, and egress is idle again. Between
these, no variant kept both.

In ``load_sixty`` egress is idle in a few long spells. The trace of seed 4
shows four spells of 17 to 41 cycles, 102 cycles in all (``cells``: eight,
303 cycles). The four packets
open on a lane grow together and complete close to one another, so the
long packets completing in each 240 cycles ranged from 0 to 10 (mean 3.9),
with up to 428 cycles between two completions. To stay busy across such a
gap egress needs about 320 cells of whole packets stored when it begins, but
four open 60-cell packets already take up to 240 of a slice's 256 cells, so
the cell watermark trims packets in progress as they near completion. A
higher level (``cells_384``, ``cell_watermark_8``) keeps more whole packets
and lowers the misses to 6 and 1 draws of 20, and with one-cell packets
beside them it stops lane 0 as above. With the cost on low descriptors, a
level of 384 and ``cell_watermark`` at 8 (``low_cost_8_384_cw8``) no draw of
``load_sixty`` fell below 0.75, the lowest at 0.7502, but
``load_single_sixty`` stayed below in every draw; every variant that kept
lane 0 at one word per cycle in that load left egress below 0.75 in 19 or
20 draws of 20. Trimming new packets at the header
while the buffer is short (``header_64``) acts about 960 cycles before the
packet would complete and leaves egress idle more often.

What the target needs
=====================

Each of these is outside the trim rule and beyond the change asked for:

- an egress that reads the first cells of the next packet from another
  slice in the write slots of the packet in progress and holds them in a
  second output buffer (about 4,200 registers at eight cells), which raises
  the ceiling with long packets above three cells in four cycles;
- a larger cell buffer in each slice (the plan's memories give 256 cells),
  so that whole packets can wait beside four open 60-cell packets;
- or a target for these loads that allows for egress's ceiling.

Not checked
===========

- At ``DESC_DEPTH`` 8 and 16 (``TRIM_DEPTH=8`` or ``16``, seeds 1 to 10)
  the rule of record gives the figures of depth 32 in every draw (egress
  0.743 to 0.754 and 0.648 to 0.717, lanes 1.000), and
  ``low_cost_8_384_cw8`` keeps ``load_sixty`` at 0.7509 or more but takes
  lane 0 of ``load_single_sixty`` below one word per cycle in 3 draws at
  depth 8 and 2 at 16. The case bench's idle check expects the credits of
  depth 32, so these runs end in its errors and count as figures only.
- The variants were compared on the two loads of this run only. The other
  load cases were run with earlier forms of some of them, not with these.
- The traces are a monitor that ``variants.py`` adds to a copy of the top
  (``NAME+trace``); they are read, not judged, and were taken at the seeds
  named only.
