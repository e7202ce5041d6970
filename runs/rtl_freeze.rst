==========
RTL freeze
==========

The RTL is frozen at commit ``19df4ea`` (the descriptor trim level). Every
file under ``rtl/`` stands as it was there. A later change to the RTL needs a
reason from a report, a review or a failing test, and is named in this
folder's table with that reason.

The last changes before the freeze came from the reports of the first full
pass. The directed case short_packets showed 0.857 words per cycle on the
lowest lane with two-cell packets on every lane, because the descriptor
queues filled before the cell watermarks trimmed. A slice now also trims
while a descriptor queue's free entries beyond its reservations fall below
``TRIM_LEVEL`` (12 at ``DESC_DEPTH`` 32), and the case runs at 1.000 words per
cycle on every lane (*Chamomile-ERA specification*, section Trimming).

Changes after the freeze
========================

==========  ==================================================================
Commit      Change and reason
==========  ==================================================================
a50a55d     The slices' assertions start at the first reset. The block's
            sign-off run simulates the slices as RTL from random starts, and
            an assertion on the credit count fired at the first edge, before
            the reset pipeline had reached the slice (gatesim, run
            signoff_1). The synthesized netlist is unchanged, byte for byte.
b2cfdc8     Each lane has a reset indication (``laneN_reset``). A reset of
            the block alone lost cells of accepted packets, because the link
            layers could not see it and kept their credits (directed case
            block_reset, failing at cycle 1598, and the requirement that no
            port accepts a transfer while the logic behind it is in reset).
            The four-state check holds the new outputs known (44c1923).
af24e75     A trim whose counter has nothing pending sets a pending bit
            instead of waiting for the event FIFO, and every counter update
            adds its row's bits. Under short_packets all 750 packets of each
            slice were trimmed, because trims at exactly the counter array's
            rate held the intake on the full FIFO (review case C1, run
            rtl_change_1).
06f473f     Each pending bit decides its set and clear from its own value,
            which takes the 1,024-way bit select off the set path (-105.3 to
            -79.9 ps worst slack at synthesis, run rtl_change_1).
==========  ==================================================================

Outlines
========

==========  ==========================  ===========  =============
Level       Die (um)                    Area (um2)   Core (um2)
==========  ==========================  ===========  =============
era_slice   194.184 x 112.32            21,810.8     21,153
era_top     872.856 x 147.42            128,676.4    127,262.4
==========  ==========================  ===========  =============

Open at the freeze
==================

* The directed case block_reset stays a listed miss (``signoff/pending``).
* Under the short_packets load all 750 packets of each slice in the
  measured window are trimmed, where a build at ``DESC_DEPTH`` 16 trims 109
  to 200 of them. Each trim is a counter event and the counter array takes
  one every two cycles, which equals this load's packet rate, so the top's
  intake waits on the event queue and the descriptor queues stay below the
  trim level. The rate is met. The pending trims of commit af24e75 later
  took the share to 20.5 to 24.8%.
