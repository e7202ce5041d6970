==========================================
Egress fetches ahead (rtl_fetch_ahead)
==========================================

Release 1.5 left egress below three cells in four cycles with 60-cell
packets (run egress_sixty). A slice's cell buffer is written in slot 0, so
one packet's cells are read at most three in four cycles, and once a packet
had started, the grant cycle in which its slice was blocked stayed empty even
where the next packet's slice was free. Egress then carried at most about
0.754 cells per cycle when never idle, the target itself.

The change
==========

- The scheduler fetches ahead (``top_egress_sched``): in a cycle in which the
  started active packet's slice is blocked, it grants a cell of the waiting
  packet if that packet's slice is not blocked, neither packet is a
  configuration packet, at least ``FETCH_CREDITS`` = 2 egress credits are
  held and fewer than ``FETCH_LIMIT`` = 2 cells fetched ahead wait. A low
  packet starts so only while the high queue is empty, so strict priority
  and its one exception stay as they were. A high queue head no longer goes
  ahead of a waiting low packet that has started.
- The egress buffer (``top_egress_out``) keeps its eight entries, now shared
  by two queues of entry numbers and allocated from a free list, one queue
  for the active packet's cells and one for the cells fetched ahead. The
  grant of the active packet's last cell is marked when cells went ahead,
  and when that entry leaves, the output turns to the other queue.
- Two credits keep one for the active packet, whose cells leave first, so
  cells fetched ahead can never hold every credit; with one (variant
  ``fetch_credits_1``) they took all eight and egress stopped. The limit of
  two leaves the active packet six credits, as many as it can use at three
  cells in four while a credit takes seven cycles to return; without it,
  cells fetched while ``egress_ready`` was low held three credits and slowed a
  long packet by a cycle in eight (variant ``fetch_no_limit``).
- The trim rule, ports, registers and memories are unchanged. Top synthesis
  gave 27,242 cells for the first version, without the limit and the checks,
  against 27,124 in release 1.5 (limit 28,000); sign-off counts 27,334 for
  the release (run release_1_6).
- Checks: three assertions in ``top_egress_out`` (a cell is written only to
  a free entry, an entry leaves only while taken, the queues and the free
  list account for all eight entries) and three in ``top_egress_sched``
  (cells go ahead only behind a started packet, never beside another grant,
  and a started waiting packet never stands behind an active one that has
  not started). Each was seen to fail once on a deliberate break of the RTL,
  built outside the tree with assertions on and run on the cases
  ``fetch_ahead`` and ``load_long`` or ``load_lengths``: the allocation
  held at entry 0 (free-entry check), the allocated entry left marked free
  (check on the entry taken), a queue count that misses a pop beside a push
  (entry count), the count of cells ahead never cleared (first scheduler
  check), a fetch granted before the active packet has started (second), and
  a high head let past a started low packet (third, in ``load_lengths``); a
  fetch granted while the active packet's slice is open also tripped the
  third.

Case fetch_ahead
================

Packets queued while ``egress_ready`` is low, with every trim level at 0,
then ``egress_ready`` high in every cycle; cycles from the first with
``egress_ready`` high to the last word. Figures from each variant's build of
``make trim-variants`` (``obj/sim +case=fetch_ahead``).

=================================  ==========  =========  ==============  ========
Packets                            No fetch    This run   No fetch limit  Bound
=================================  ==========  =========  ==============  ========
Three 60-cell on lane 0            235         235        235             236
One 60-cell on each lane           315         310        323             311
Four 16-cell on each lane          332         295        296             296
=================================  ==========  =========  ==============  ========

One slice's cells still leave three in four cycles (180 cells in 235
cycles). Sixteen 16-cell packets of four slices leave at 0.868 cells per
cycle, where three in four would take 342 cycles. The case fails on the
design without fetching ahead and without the limit, and runs in the
sign-off bench.

Load cases
==========

The case bench's loads (from reset, every register at its reset value,
``egress_ready`` high, four packets open on each lane from 64 source-class
pairs, 12,000 cycles after 3,000), seeds 1 to 10, by ``make trim-variants``
with ``TRIM_VARIANTS=release`` and the cases below (the rule of record is
the variant ``release``). Release 1.5's figures are those of run
rtl_trim_close (``load_sixty`` and ``load_single_sixty``: run
egress_sixty, 20 draws). Per-draw rows at depth 32:
``runs/rtl_fetch_ahead_loads.csv``, written by ``make trim-variants``.

=====================  ==================  ================  ===========
Case                   Egress, 1.5         Egress, here      Lowest lane
=====================  ==================  ================  ===========
load_long              0.759 to 0.760      0.814 to 0.826    1.000
load_mixed             0.754 to 0.765      0.788 to 0.800    1.000
load_short_long        0.758 to 0.761      0.777 to 0.785    1.000
load_lengths           0.791 to 0.800      0.805 to 0.812    1.000
load_two_cell          0.875 to 0.882      0.908 to 0.918    1.000
load_two_cell_low      0.848 to 0.856      0.946 to 0.949    1.000
load_two_cell_high     0.848 to 0.856      0.946 to 0.949    1.000
load_pools             0.879 to 0.885      0.911 to 0.917    1.000
load_sixty             0.735 to 0.754      0.756 to 0.771    1.000
load_single_sixty      0.648 to 0.726      0.650 to 0.731    1.000
=====================  ==================  ================  ===========

At ``DESC_DEPTH`` 16 and 8 (``TRIM_DEPTH``) every egress figure is the same.
Every lane keeps 1.000 at depth 16; at depth 8 ``load_lengths`` took 0.9996
words per cycle on its one-cell lane at seed 2. That loss is not new: with
fetching ahead turned off (variant ``no_fetch``) the same case lost a word
in 1 of 20 draws at depth 8 (0.9996), and ``load_single_sixty`` in 1 of 20.
The workload's egress figure (16-cell packets on all lanes) reads 0.8161,
0.7610 in release 1.5.

The two 60-cell loads over 20 draws
===================================

``make trim-variants`` over seeds 1 to 20 (14 variants, 31 min with four
runs at a time beside the layout). Per-draw rows:
``runs/rtl_fetch_ahead_variants.csv``, written by ``make trim-variants``.
Columns as in run egress_sixty: lowest lane and draws below 1.0, egress and
draws below 0.75, most cells in a 1,000-cycle window.

==============================  ===================  ======  ===  ===============  ===  =====
Variant                         Case                 Lane    <1   Egress           <    Best
==============================  ===================  ======  ===  ===============  ===  =====
release (this design)           load_sixty           1.0000  0    0.7555-0.7714    0    779
release (this design)           load_single_sixty    1.0000  0    0.6502-0.7314    20   773
no_fetch                        load_sixty           1.0000  0    0.7350-0.7542    13   758
no_fetch                        load_single_sixty    1.0000  0    0.6482-0.7258    20   760
fetch_credits_1                 load_sixty           egress stops                            
fetch_credits_3                 load_sixty           1.0000  0    0.7386-0.7623    6    768
fetch_credits_3                 load_single_sixty    1.0000  0    0.6453-0.7272    20   766
fetch_no_limit                  load_sixty           1.0000  0    0.7555-0.7714    0    779
fetch_no_limit                  load_single_sixty    1.0000  0    0.6502-0.7314    20   773
fetch_second_late               load_sixty           1.0000  0    0.7442-0.7695    1    778
fetch_second_late               load_single_sixty    1.0000  0    0.6550-0.7258    20   765
cells                           load_sixty           1.0000  0    0.7468-0.7711    1    779
cells                           load_single_sixty    0.8508  20   0.7533-0.7667    0    777
cells_desc_48                   load_sixty           1.0000  0    0.7468-0.7711    1    779
cells_desc_48                   load_single_sixty    0.9946  1    0.7290-0.7590    6    776
guard_32                        load_sixty           1.0000  0    0.7468-0.7711    1    779
guard_32                        load_single_sixty    0.9980  1    0.7408-0.7597    6    773
ahead_low_single                load_sixty           1.0000  0    0.7555-0.7710    0    779
ahead_low_single                load_single_sixty    1.0000  0    0.6555-0.7391    20   777
ahead_low_single_cells_desc_48  load_sixty           1.0000  0    0.7468-0.7711    1    779
ahead_low_single_cells_desc_48  load_single_sixty    1.0000  0    0.7424-0.7718    2    779
ahead_low_single_guard_32       load_sixty           1.0000  0    0.7468-0.7711    1    779
ahead_low_single_guard_32       load_single_sixty    0.9992  1    0.7498-0.7719    1    778
ahead_low_single_guard_24       load_sixty           1.0000  0    0.7468-0.7711    1    779
ahead_low_single_guard_24       load_single_sixty    0.9996  1    0.7420-0.7672    4    778
ahead_low_single_guard_32_384   load_sixty           1.0000  0    0.7542-0.7708    0    778
ahead_low_single_guard_32_384   load_single_sixty    0.9942  3    0.7480-0.7713    2    778
==============================  ===================  ======  ===  ===============  ===  =====

- ``no_fetch`` turns fetching ahead off and repeats run egress_sixty's
  figures for the rule of record, so the gain is the change's own.
- ``fetch_credits_3`` fetches one cell at most (two credits stay for the
  active packet) and gains a third as much; ``fetch_second_late`` takes the
  second cell only in the active packet's last 16 cells and leaves one draw
  of ``load_sixty`` at 0.7442. ``fetch_credits_1`` lets cells fetched ahead
  take every credit: egress stopped in every draw of ``load_sixty``, and
  ``load_single_sixty`` printed no figure before the watchdog.
- ``load_sixty`` meets the target in all 20 draws with the design. It runs
  at seeds 1 to 3 in the sign-off bench and CI.
- ``load_single_sixty`` still misses in every draw: the one-cell lane's
  descriptors weigh 9 in the top's backlog and trim long packets that
  egress could have carried (run egress_sixty). The rules that count cells
  with a descriptor level or a guard for waiting low descriptors reach 0.742
  to 0.772 here, and with a one-cell low packet also fetched ahead while
  high packets wait (``ahead_low_single*``, a second exception to strict
  priority) the best reach 0.7424 to 0.7718 with every lane at 1.000 in all
  20 draws (two draws below 0.75), or 0.7498 to 0.7719 with one draw below
  and one lane word lost in one draw. None meets both bars in every draw,
  and each costs ``load_sixty`` a draw below 0.75 at the backlog level of
  256. The egress ceiling in this load stands near 0.777 (the best
  1,000-cycle windows): with eight credits at most two cells wait ahead per
  packet, and the one-cell packets all come from one slice. The load stays
  a listed miss (``make listed-misses``) and in ``signoff/pending``.

Other runs on the release's RTL
===============================

- ``make bench-depths`` (the block's bench of record at ``DESC_DEPTH`` 8 and
  16): 12 of 12 runs pass at each depth.
- ``make listed-misses``: ``load_single_sixty`` failed in 10 of 10 draws, as
  listed.
- ``.ci/run`` from a clean clone of ``5313403`` with an empty HOME: exit 0
  in 12 min 53 s.

Not run
=======

- The variants at depths 16 and 8; the load cases at depth 8 pass only as
  figures, since the case bench's idle check expects depth 32.
- A proof of the fetch ahead: its properties stand as the six assertions
  above, which every bench run checks, and as the order checks of both
  benches.
