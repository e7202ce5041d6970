Directed cases: block reset with lane reset, and trimming limits
================================================================

The directed cases block_reset and short_packets of ``era_cases_tb`` were
rewritten for the lane reset indication (``laneN_reset``) and for the trim
rules of *Chamomile-ERA specification*, section "Trimming". Every run below
uses the block's clock period (``+period_ns=0.941176``) in Verilator, with the
bench built as ``make listed-misses`` builds it. The old RTL is commit
``8fded9d`` with ``laneN_reset`` tied low in a scratch copy of ``era_top``,
because the port does not exist there and the simulator refuses a bench that
connects a missing port. The new RTL is the merge ``19e5c94``, which carries
``laneN_reset`` and the pending trims (run rtl_change_1).

What the cases check
--------------------

block_reset sends packets of one to four cells, a third of them high
priority, on every lane at full rate. After 400 cycles ``rst_n`` is sampled
low at the end of cycle 427 (e) and high at the end of cycle 444 (f). The link
layers are not reset. While ``laneN_reset`` is high they drop every credit,
including one given in the same cycle, and the rest of any cell they have
begun, and they send nothing until a new credit comes. Each lane settles the
packet that the reset cut in one of the ways that *Chamomile-ERA interface*,
section "Reset of the block", allows: lanes 0 and 2 send it again from its
first cell, lane 1 drops its other cells, and lane 3 sends them, so that the
slice counts them as orphans. ``egress_ready`` is low from cycle 435 to 1944,
while the lanes send two- and three-cell packets of class 0, and then high for
800 cycles of mixed traffic and the drain. The case checks:

* ``laneN_reset`` is high exactly from e + 3 to f + 4 and low in every other
  cycle after the first reset, on every lane.
* ``laneN_credit`` is low from e + 5 to f + 4, and the first credit after the
  reset comes in f + 5. Every lane sends its first header in f + 6, the first
  cycle that the credit allows.
* A packet begun before f + 4 that had not left egress whole is lost and must
  never appear on egress. Every other packet leaves once, whole or trimmed, in
  order within its pair, with the data and header that it was sent with.
* Each trimmed packet had a cell decided while a trim was possible: more than
  ``DESC_DEPTH`` - ``TRIM_LEVEL`` - ``CREDIT_MAX`` = 12 descriptors of its
  slice and priority possibly queued (closed and not yet left egress), or
  free cells or contexts possibly below their watermarks.
* Of the packets with two cells or more that begin and close while egress
  takes nothing, at most 176 of one priority leave whole, the bound that the
  trimming section derives. The check also requires more than 176 such low
  packets, so that the queues did reach the trim level.
* Every lane and slice holds eight credits at the end, ``malformed_cells`` is
  as predicted from the words sent (0), ``discarded_packets`` is 0, the levels
  are idle, ``orphan_cells`` lies between the bounds below, and the trim
  counters of all 160 sources and lanes used after the reset equal the
  trimmed packets seen on egress.

short_packets sends two-cell packets of class 0 on every lane at full rate
with ``egress_ready`` high, and measures from cycle 4,026 to 10,026. It
checks that every lane takes 1.000 words per cycle, that egress carries at
least 0.75 cells per cycle while a packet is queued (from 24 cycles after
word 3 of its last cell until its last word leaves), and that the trimmed
share of the packets begun in the window, per slice and over the block, is at
most 2 x (1 - e) + 0.10, where e is that egress rate. It then applies the
per-packet trim check of block_reset and checks the same counts, with the
trim counters of 200 sources and lanes.

Results
-------

=========================================  ==============================  ==============================
Figure                                     Old RTL (8fded9d)               New RTL (19e5c94)
=========================================  ==============================  ==============================
block_reset                                fail, 18 errors from cycle 430  pass
``laneN_reset`` high, every lane           never                           cycles 430 to 448 (e + 3 to f + 4)
First credit, every lane                   449 (f + 5)                     449 (f + 5)
First header, every lane                   447, on kept credits            450 (f + 6)
Packets lost in the reset                  47                              40
Trims over the run                         192                             193
Low packets in the stall, whole of all     132 of 200                      129 of 196 (bound 176)
``orphan_cells``, slices 0 to 3            85, 88, 87, 87                  86, 88, 87, 86
Bounds on ``orphan_cells``                 1-85, 3-89, 1-89, 1-88          0-87, 0-89, 0-87, 3-86
short_packets                              fail at cycle 10026             pass
Lowest lane, words per cycle               1.000                           1.000
Egress cells per cycle, packet queued      0.5001                          0.8735 (5,242 in 6,001 cycles)
Trimmed, slices 0 to 3                     1.000 each                      0.2533, 0.2600, 0.2413, 0.2080
Trimmed, block                             1.000 (bound 1.0998)            0.2407 (bound 0.3530)
=========================================  ==============================  ==============================

The first errors on the old RTL::

    ERROR [430] lane 0: lane0_reset is 0 in cycle 430, must be high from e + 3 (cycle 430) to f + 4
    ERROR [939] lane 2: cell 1 of packet 4460 sent with no credit outstanding at the slice, dropped
    ERROR [1944] lane 0 sent its first header in cycle 447, expected 450
    ERROR [10026] egress 0.5001 cells per cycle with packets queued, below 0.75

On the old RTL short_packets fails only on the egress rate. Its share bound
alone passes there, because egress, starved by the counter intake, carried
0.5 cells per cycle, and 2 x (1 - 0.5) + 0.10 = 1.0998 admits every packet
trimmed.

Bad inputs
----------

Each copy below is the new RTL with one edit, run with the same bench.

=============================================  =====================================================================
Edit                                           First failure
=============================================  =====================================================================
``laneN_reset`` falls in f + 4                 block_reset, cycle 448: ``lane0_reset`` is 0, must be high to f + 4
``laneN_reset`` rises in e + 4                 block_reset, cycle 430: ``lane0_reset`` is 0, must be high from
                                               e + 3
A slice's ``lane_credit`` held high in reset   block_reset, cycle 432: ``lane0_credit`` is 1, must be low from
                                               e + 5
``TRIM_LEVEL`` 0 (no descriptor trims)         block_reset: 200 low packets left whole from the stall, above 176.
                                               short_packets: lowest lane 0.857 words per cycle
``TRIM_LEVEL`` 31 (every packet trimmed)       block_reset: a packet trimmed with no descriptor queued ahead.
                                               short_packets: no cycle with a packet queued
Every cell trimmed in alternate spans of       short_packets: share 0.488 on every slice, above 0.350.
1,024 cycles (``now[2]`` of the time base)     block_reset: a packet trimmed with no descriptor queued ahead
``orphan_cells`` counts each orphan twice      both cases: ``orphan_cells`` above its bound
=============================================  =====================================================================

``TRIM_LEVEL`` at 16, 20 and 24 passed short_packets with 0.245 to 0.258 of
the packets trimmed, because the top's 64-entry queue keeps egress busy and
the share follows egress, whatever the level.

Sign-off
--------

``signoff run signoff/era_top.toml --only lock,design,bench`` gave PASS for
lock (2 of 2), design (14 of 14) and bench (13 of 13), SIGNOFF PARTIAL. The
bench check runs the ten runs of ``era_tb`` only. The directed cases, with
block_reset now among them, run under the mutant and coverage checks.
``--only coverage`` ran all ten cases and passed them (lines 99.8%, branches
99.7%), with the figures above. ``--only mutants`` passed with 27 of 30
mutants caught (90%, at least 85) and 16 of 20 in control logic (80%, at
least 70), in 17.5 minutes on three threads. block_reset caught the mutant
that holds ``lane_reset[3]`` at 0. The survivors lie in the counter unit's
pending bits (``issue_row``, ``pending[row]``, and the pending bits' reset),
the slices' walk end compare, and the queue's write clock::

    note: survivor 97 (control): rtl/top_counters.sv:138: 'issue_row == 8'(row)' stuck at 1, in the logic of u_counters.pending
    note: survivor 99 (control): rtl/top_counters.sv:158: 'pending[row] != 4'd0' stuck at 1, in the logic of u_counters.drain_row

Not checked
-----------

* ``orphan_cells`` is checked only between bounds. The ports do not show which
  cell of a trimmed packet caused its trim, and nearly every cell can have, so
  the lower bound is little more than the orphans of the packet that the
  reset cut.
* The per-packet trim check counts descriptors at the top as possibly queued
  in the slice, so it catches trims of a nearly empty queue but not a level
  that is a few entries off. The stall bound catches too few trims only.
* The share bound follows the egress rate that the run reached. With every
  lane at 1.000 words per cycle it fails only where trims leave egress idle
  while packets are queued, and the old RTL was caught by the 0.75 floor.
* The reset came when every lane had sent three words of a packet's first
  cell. A reset in the middle of a later cell, and an ``rst_n`` edge sampled a
  cycle late, were not run.
* The cases ran in two states only, and not on a netlist.
