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
  trim level. The rate is met, and the excess trimming is listed in the
  README.
