RTL change 1: lane reset indication and pending trims
=====================================================

Two changes to the top's RTL after the freeze, both on the directed cases of
``era_cases_tb`` at the block's clock period. The slice is unchanged.

Lane reset indication
---------------------

The block_reset case lost cells at cycle 1598 because a link layer that keeps
its credits through a reset of the block alone has no way to see that reset.
Each lane now has an output ``laneN_reset`` from a flip-flop beside the reset
pipeline stage of ``u_sliceN``, high from cycle e + 3 through f + 4 and low
from f + 5, the first cycle in which ``laneN_credit`` can be high
(*Chamomile-ERA interface*, section "Reset of the block"). A probe bench outside
the repository, with rst_n sampled low at the end of cycle 50 and high at the
end of cycle 56, printed the expected cycles::

    cycle 52 rst_n 0 lane_reset 0000 credit 0000
    cycle 53 rst_n 0 lane_reset 1111 credit 0000
    cycle 60 rst_n 1 lane_reset 1111 credit 0000
    cycle 61 rst_n 1 lane_reset 0000 credit 1111

block_reset still fails at cycle 1598, because its link layer model keeps its
credits and does not yet read ``laneN_reset``.

Pending trims
-------------

Under short_packets (two-cell packets on all four lanes at full rate) every
packet was trimmed. With every packet trimmed the load brings one trim every
two cycles, exactly the counter array's rate. The intake waited on the full
event FIFO for each trimmed descriptor, so the slices' descriptor queues never
drained above ``TRIM_LEVEL``. A trim whose counter has nothing pending now
sets one of 1,024 pending bits (source by slice) instead of taking a FIFO
entry, and every update of a row adds the row's bits. The review of the
change is in *Chamomile-ERA design review*, section "Review of the counter
path".

The trimmed share and the egress rate below count the packets that left
egress in the measured window (cycles 4,026 to 10,026), with two cells for a
complete packet and one for a trimmed one, over the 6,000 cycles. They come
from the case's egress log, not from the bench's egress figure.

=================================  ======================  ======================
Figure                             Before (8fded9d)        After (06f473f)
=================================  ======================  ======================
Trimmed, slice 0                   750 of 750 (1.000)      180 of 741 (0.243)
Trimmed, slice 1                   750 of 750 (1.000)      184 of 741 (0.248)
Trimmed, slice 2                   750 of 750 (1.000)      172 of 741 (0.232)
Trimmed, slice 3                   750 of 750 (1.000)      152 of 741 (0.205)
Egress cells per cycle             0.500                   0.873
Lowest lane, words per cycle       1.000                   1.000
=================================  ======================  ======================

After the change every slice is inside 2 x (1 - 0.873) + 0.10 = 0.354.

Synthesis
---------

``make top-synth`` with the slice's abstract views of the signed-off slice,
three threads. The figures are at ideal clocks before any repair.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Standard cells                     19,213          26,666
Standard cell area (um2)           3,579.1         4,491.9
Registers                          8,341           9,392
Worst slack (ps)                   -118.1          -79.9
Total negative slack (ps)          -19,376         -8,260
=================================  ==============  ==============

The worst paths now run in the counter unit, from the hold register through
the 1,024-way bit select to the event FIFO's entries (-79.3 ps), and from the
issue row through the row's bit select to the captured bits (-79.9 ps). A
first version, in which the bit select also drove the 1,024 set enables,
reached -105.3 ps on the pending bits themselves.

Other checks
------------

=========================================================  ==========================
Check                                                      Result
=========================================================  ==========================
Lint of the top, default warnings                          clean
Lint of the top, all warnings                              24, as before the change
head_reuse, held_last_word, sweep_write_buffer,            pass, before and after
sweep_race_trim, stale_map, trim_burst, idle_timeout,
slice_phase
block_reset                                                fail at cycle 1598, listed
Sign-off lock, design and bench of the block               pass (13 of 13 bench items)
``make four-state`` with ``laneN_reset`` checked           pass, 3 seeds, 0 unknown
Four-state check on a copy with an unreset indication      fail from cycle 3, as it must
=========================================================  ==========================

Not run or not covered
----------------------

* The layout of the changed top. Its timing is only the synthesis estimate.
* A case with header trims of many interleaved pairs, which can bring one
  event per cycle (case C2 of the review), and a counter wrap.
* No case drives a trim into the cycle in which an update takes the same
  row's bits. The bench's counter checks pass, but this corner is covered
  only if its traffic happens to reach it.
* The egress figure above is counted from the case's log and is not the
  bench's own figure.
