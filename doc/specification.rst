============================
Chamomile-ERA specification
============================

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. One
block serves one 400G egress port group. It takes four fabric lanes of 106.25
Gb/s, each delivering one 128-bit word per cycle, rebuilds packets from their
64-byte cells, trims packets when buffer space runs short, and streams the
packets to the egress traffic manager in 512-bit words. The block is built in
ASAP7 at 1.0625 GHz (period 941.176 ps) as four identical hardened reassembly
slices (``era_slice``, instances ``u_slice0`` to ``u_slice3``) and a top level
(``era_top``) with the shared logic and SRAMs. It holds 31 SRAM macros and
138,691 cells with the clock trees, repair buffers and hold cells, taps,
fill and decap left out: 24,224 in each slice and 41,795 at the top, which
synthesis gives as 20,458 and 26,627 (run release_1_1). *Cell counts* below
gives them by kind.

The ports, formats, register maps and protocols are given in *Chamomile-ERA
interface*. This document describes how the block works, how it is floorplanned
and clocked, and where its sizes and budgets come from.

Targets
=======

Timing is checked at SS, 0.63 V and 100 C, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Clock
     - 1.0625 GHz, one domain
   * - Clock uncertainty
     - 28 ps setup, 8 ps hold
   * - Modes
     - func, and shift at 100 MHz
   * - Scan chains
     - at most 250 flip-flops, each within one slice or the top
   * - Lane input and credit output delay
     - 380 ps outside the block
   * - Egress output and ready input delay
     - 470 ps outside the block
   * - Slice utilization
     - 52%, standard cells and macros over the slice core
   * - Plain channels between slices
     - at most 12 um
   * - SLVT cells
     - at most 32% of cells
   * - Clock insertion delay
     - at most 595 ps from the block's clk pin
   * - Clock skew
     - at most 100 ps across both levels
   * - Static IR drop
     - at most 3% per rail, 1% in the slice and 2% at the top
   * - Slice port budgets after the rebudget
     - each covers its worst placed instance's flat arrival by 30 ps or more
   * - Ingress
     - one word per cycle on every lane under any interleaving of sources
       and classes
   * - Egress
     - three cells every four cycles

The testbench's sustained workload prints ``FIGURE ingress_words_per_cycle X``
(the lowest lane's accepted words per cycle in either measured window) and
``FIGURE egress_cells_per_cycle X`` (cells that leave egress per cycle over
12,000 cycles after 3,000 from a block reset, with 16-cell packets on all four
lanes at full rate and ``egress_ready`` high, a load in which egress is the
limit).
Egress falls below the target in one load, one-cell packets on one lane
beside 60-cell packets on the other three (`Trimming`_).

Data flow
=========

A cell is four 128-bit words, and the first word carries a 64-bit cell header.
A packet belongs to a source-class pair (8 bits of source, 3 of class, 2,048
pairs). Source 255 is reserved for in-band configuration packets.

Each slice owns one lane. It collects the four words of a cell, looks up the
pair's reassembly context, links the cell behind the context's tail and stores
it in its cell buffer. When the last cell arrives, when the slice trims the
packet, or when the age sweep times it out, the slice closes the context and
pushes a descriptor into one of its two priority queues. Descriptors move to
the top on credits. The top queues them by priority, picks a packet, and
requests its cells from the owning slice one at a time. The slice walks the
packet's link chain, returns one whole cell (512 bits) per request, and frees
each cell as it leaves. The top rewrites the first cell's header from the
descriptor and drives the egress port.

Reassembly slice
================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - slice_ingress
     - Lane input register, word count, malformed input, cell assembly, write
       buffer, reservation counter, credit return and descriptor trim levels.
   * - slice_context
     - Context pipeline: map lookup, context read, trust check, update of
       tail, length and age, trim decision, close.
   * - slice_free_list
     - Free-cell list (256) and free-context list (255), each a bitmap with a
       find-first encoder.
   * - slice_buffer
     - Frame counter, bank and link access per slot, SRAM wrappers.
   * - slice_reader
     - Read engine: link walk for the top's requests, cell output register,
       freeing of read cells, and the walk queue that frees closed chains in
       read slots without a request.
   * - slice_desc_queue (two)
     - High and low descriptor queues in flip-flops, ``DESC_DEPTH`` entries
       each, shifting toward a fixed head entry. A staging register between
       the queues and the port register picks the high queue first.
   * - slice_sweep
     - Age check of one context per sweep strobe.
   * - slice_config
     - Watermarks, age limit, class-to-priority map and the drop counters,
       read and written over the ``cfg_`` interface.

Memories
--------

Each slice holds seven macros.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Memory
     - Macro
     - Content
   * - Cell buffer banks 0 to 3
     - fakeram_256x128
     - Word k of each cell is in bank k. One address holds one whole cell.
   * - Context map
     - fakeram_256x64
     - One row per source (pair[10:3]), eight 8-bit context numbers, one per
       class. 8'hFF means no context.
   * - Context table
     - fakeram_256x64
     - One row per context (below).
   * - Cell links
     - fakeram7_256x34
     - One entry per cell: the next cell, its valid bytes and its last flag.

A context row holds these fields (``context_entry_t`` in ``era_pkg``).

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Content
   * - head
     - 8
     - Buffer address of the packet's first cell.
   * - tail
     - 8
     - Buffer address of the last cell stored.
   * - second
     - 8
     - The head's successor, or the head itself while the packet has one
       cell.
   * - length
     - 14
     - Running length.
   * - start
     - 12
     - ``sweep_time`` at the first cell.
   * - pair
     - 11
     - {source, class} of the packet.
   * - spare
     - 3
     - Written as 0.

The row needs no head bytes, because the head cell of a packet that has a
context is never its last and always holds 64 bytes. A one-cell packet takes no
context, and its head bytes travel in the descriptor.

A link entry is written once, in the slot 0 that commits its successor, at the
address of the context's old tail. A packet's original length stays in the header of its stored first
cell, where the top reads it for a trimmed or timed-out packet. The kit's
behavioural SRAM models OR new data into the old word. The project's models of
all five macro types replace the word instead.

A map entry is trusted only while its context is allocated in the free-context
list and the context row's pair matches the cell's pair. The SRAMs therefore
need no clearing after reset, and the map entry of a closed context is left as
it is.

Frame and slots
---------------

A two-bit frame counter in each slice and in the top is 0 in the first cycle
after reset and counts up each cycle. Slot 0 of ``u_sliceN`` falls in the cycle
with frame N, so the four slices write in different cycles. In slot 0 a slice
writes one cell into all four banks and one link entry. In slots 1 to 3 it
reads one whole cell and its link entry for a request, or one link entry for
the walk. A slice therefore stores one cell and sends up to three every four
cycles, and because the write slots are staggered, the block can send one cell
in each cycle when consecutive cells come from different slices.

Ingress
-------

The lane word is registered at the slice's south edge. Words 0 to 2 of a cell
are collected in a 384-bit assembly register. In the cycle in which word 3 is
in the input register (cycle h below), the cell is complete. It takes a buffer
address from the free-cell list and moves with word 3 into the 512-bit write
buffer, which writes it at the next slot 0. A new cell can start in any cycle.

The context pipeline starts only when a cell is complete, because a cell that
is cut short by a new word 0 is dropped and must leave no trace in the context
table. Malformed cells therefore never enter the pipeline. Malformed input is
handled by a small state machine with the states idle, receiving, passing the
rest of a cell without credit and discarding the rest of a cut cell, and is
counted as given in *Chamomile-ERA interface*, section "Malformed input". A
header counts as having a credit only from the cycle after the link layer saw
that credit, so a header in the first cycle after reset is dropped as a cell
without credit.

Context pipeline
----------------

The pipeline reads, updates and writes back the pair's context within the four
cycles of one cell. The next cell completes in cycle h + 4 at the earliest, so
its map read in cycle h + 5 and its table read in cycle h + 6 see the writes of
cycle h + 4, and no bypass is needed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - h
     - Cell complete. Buffer address taken, cell moved to the write buffer.
   * - h + 1
     - Context map read at row pair[10:3].
   * - h + 2
     - Context number selected from slot pair[2:0]. Context table read.
   * - h + 3
     - Trust check, watermark comparison (levels registered in cycle h + 2),
       decision, new map row, new context row and descriptor built.
   * - h + 4
     - Map and table written. Free lists updated, orphan and discard counted.
   * - first slot 0 in h + 1 to h + 4
     - Cell written into the four banks from the write buffer.
   * - first slot 0 from h + 4 on
     - Commit: link entry of the old tail written, descriptor pushed, walk
       queued, reservation released.

The commit waits for slot 0 so that a descriptor never leaves before its cell
and its link entry are stored. The cell is written in the same or an earlier
slot 0, because the write buffer is filled at h.

The map is a single-port SRAM without a write mask, so the pipeline reads the
whole row at h + 1 and writes the whole row at h + 4. Eight pairs share a row,
and because no two cells of a slice are in these cycles at once, all slot
updates are kept. At one cell every four cycles the table is used in cycles
h + 2 and h + 4, and the sweep has the other two cycles of each cell.

The trust check at h + 3 takes the pair from the table read at h + 2 and the
allocation of the mapped context from the free-context list, sampled at h + 2
as the group of 16 that holds it. A context that the sweep closed in cycle
h + 2 is not yet visible in that sample, so the check also compares the
context with the sweep's last close. The running length is added at h + 4,
off the table's read path.

The class slot of the new map row is replaced through constant selects in a
loop over the eight slots. A variable part-select on the left of the
assignment was read differently by synthesis and by the simulator. The
netlist kept only slot 0 of every row, and the testbench's workload run on the
synthesized netlist failed.

The decision at h + 3 takes one of these paths.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Condition and action
   * - single
     - First and last cell. Descriptor at once, no context.
   * - start
     - First cell, not last, not below a trim level, a context free. Context
       allocated (or reused after a discard), map slot written.
   * - header trim
     - First cell, not last, below a trim level or no context free. Cell kept,
       descriptor with trimmed set, map slot set to 8'hFF.
   * - append
     - Later cell with a trusted context. Linked behind the tail, length
       updated, closed on the last cell.
   * - trim
     - Later cell with a trusted context below a trim level. Cell dropped,
       payload chain walked, context freed, descriptor with trimmed set.
   * - discard
     - First cell with a trusted context. The open chain is walked from its
       head, and the new packet takes the start, single or header trim path.
   * - orphan
     - Later cell without a trusted context. Cell dropped and counted.

Trimming
--------

A packet of more than one cell is trimmed when any of its cells is decided
below a trim level of its slice, which means one of these:

* free cells are fewer than ``cell_watermark``,
* free contexts are fewer than ``context_watermark``,
* the descriptor queue of the packet's priority has fewer than
  ``descriptor_watermark`` free entries beyond R (`Reservation counter`_),
  while that register is not 0.

It is also trimmed when its last cell is decided while the top's backlog is
``TOP_TRIM_BACKLOG`` = 256 or more as last registered, while
``descriptor_watermark`` is not 0. The top's term acts at the last cell alone,
never at the header or a middle cell.

The header cell is kept, so the traffic manager
still sees the packet's header and original length. The payload already stored
is freed at once by the walk, and later payload cells become orphans. A new
packet trimmed at its header writes "no context" into its pair's map slot, so
that its payload cannot join a stale open context of the same pair. A one-cell
packet loses nothing and is never trimmed or counted as trimmed. A first cell
that finds no free context is trimmed at its header whatever the trim levels.

The descriptor level is the register ``descriptor_watermark`` (slice address
8). It resets to ``TRIM_LEVEL`` = (``DESC_DEPTH`` - ``CREDIT_MAX``) / 2, but at
least 1, which is 12 at the built depth of 32, 4 at 16 and 1 at 8. Each
compare takes seven bits, since R of up to ``CREDIT_MAX`` and a level of up to
63 exceed six. The two compares (one per queue) are registered in cycle h + 2
like the watermark compare, and the class of the cell picks one of them
through ``class_priority`` at h + 3. A level of 0 turns the descriptor level
and the top's term off.

The top's backlog covers both of its queues, entries and heads. Each
descriptor counts its cells on egress (one for a single, trimmed or timed-out
descriptor, otherwise its length in cells) plus ``TOP_DESC_COST`` = 8. The top
registers each push and pop before it counts them, and drives the comparison
with ``TOP_TRIM_BACKLOG`` to every slice on ``desc_trim`` through one register
per slice. The slice registers the input at its boundary, like every input,
and again as its close term beside the two compares, so the close term
registered in cycle h + 2 sees the backlog of cycle h, which holds the pushes
and pops of cycle h - 2 and before. The packet's priority plays no part in it,
because both queues share egress.

Four lanes of long packets at full rate bring one cell per cycle, and the
cells of one packet are read at most three in four cycles, with some of the
fourth cycles taken by the next packet's cells (`Egress scheduling and
latency`_), so about a fifth to a quarter of the cells must be dropped and
egress must find a packet in nearly every cycle. The top's term decides at the last cell because the slice then knows
that the packet joins the backlog at once, whole or as its header. A term that
trims at the header acts only when the packets begun after it are complete,
up to 4 x 4 x 60 = 960 cycles later with four packets of 60 cells open on a
lane, and a term that trims every cell decided while the backlog is high
trims all open packets at once, long ones that were nearly complete among
them. In both, no whole packet reached the top for hundreds of cycles after
a swing and egress stood idle (run rtl_trim_close). At the last cell, a
packet that finds the backlog high leaves as its header and the others leave
whole, so the backlog stays near its level.

Descriptors count as well as cells because a one-cell descriptor, which no
trim shortens, still needs a place in the top's queues. A lane of one-cell or
two-cell packets adds a descriptor every four or eight cycles, and these wait
while egress carries long packets of other slices. At a cost of 8, 32
descriptors reach the level by themselves, so the queues of 65 keep room for
them and the long packets are trimmed instead. The slice's own descriptor
level stays as the bound on its own queue. A level of 0 leaves only the
watermarks and the credit rule, which suits traffic that must not be trimmed
while egress is held briefly.

The case bench runs the loads below from reset with every register at its
reset value and ``egress_ready`` high, four packets open and interleaved on
each lane from 64 source-class pairs, counted over 12,000 cycles after 3,000.
In ten draws each (run rtl_fetch_ahead), every lane accepted 1.000 words per
cycle, and egress carried the cells per cycle given.

=====================  ==========================================  ===============
Case                   Packet lengths (cells)                      Egress
=====================  ==========================================  ===============
load_long              16 on every lane                            0.814 to 0.826
load_mixed             2 to 12, with a chance of 0.3 2 to 60       0.788 to 0.800
load_short_long        2 on lane 0, 30 on lanes 1 to 3             0.777 to 0.785
load_lengths           1, 2, 12 and 60 on lanes 0 to 3             0.805 to 0.812
load_two_cell          2, both priorities                          0.908 to 0.918
load_two_cell_low      2, low classes only                         0.946 to 0.949
load_two_cell_high     2, high classes only                        0.946 to 0.949
load_pools             2, all pairs of one source                  0.911 to 0.917
load_sixty             60 on every lane                            0.756 to 0.771
=====================  ==========================================  ===============

The egress figures are the same at depths of 16 and 8, and every lane keeps
1.000 at 16. At a depth of 8 the one-cell lane of ``load_lengths`` took
0.9996 words per cycle in one draw of ten, as it did in one draw of twenty
without fetching ahead. ``load_sixty`` met the target in all of 20 draws
(0.7555 to 0.7714).

One load misses the target: one-cell packets on lane 0 beside 60-cell
packets on lanes 1 to 3 (``load_single_sixty``) gives 0.650 to 0.731 cells
per cycle on egress in 20 draws, below 0.75 in every draw, while every lane
keeps one word per cycle. It stands in the case bench as a listed miss
(``make listed-misses``). The one-cell packets all come from one slice, and
the descriptor cost, which keeps the one-cell lane's descriptors from
filling the low queue behind whole high packets, trims long packets that
egress could have carried. Trim rules that count cells alone, with a level
on either queue's descriptors or a guard for waiting low descriptors, reach
0.742 to 0.772, but each left either a draw below 0.75 or a lane word lost,
and cost ``load_sixty`` a draw below 0.75 (runs egress_sixty and
rtl_fetch_ahead). In this load egress carried at most about 0.777 cells in
any 1,000 cycles.

The cell that triggers a trim is dropped, even when it is the packet's last
cell. The descriptor carries the stored running length (64 for a trim at the
header), trimmed set, single clear and head bytes 0.

The context row keeps the head's successor. The walk of a trimmed or timed-out
packet starts there and never reads the head's link entry. This matters
because the top can read the head cell, free it and see its address reused
before the walk has run, and the walk would then follow the new cell's link.

While ``egress_ready`` is low, egress takes nothing and the block fills from
its output back to the lanes. The egress buffer, the skid register and the
output register fill with ten cells, the scheduler holds its active and
waiting packets, and the top's queue of each priority fills to 65 descriptors,
its 64 entries and its head, and stops taking descriptors. While
``descriptor_watermark`` is not 0, every packet of two cells or more whose
last cell is decided after the backlog has reached ``TOP_TRIM_BACKLOG``
leaves as its header, and a one-cell packet is never trimmed. The slices'
queues then fill, and once a queue has fewer than two free entries beyond R,
the credit rule stops the lane. No packet is lost, and every packet keeps its
place in its queue.

Two bounds follow from this at the reset level, written ``TRIM_LEVEL``
below. Because R is at most ``CREDIT_MAX``, a packet decided while its slice
queue holds at most ``DESC_DEPTH`` - ``TRIM_LEVEL`` - ``CREDIT_MAX`` = 12
descriptors is never trimmed at the descriptor level. A packet that is not
trimmed saw at most ``DESC_DEPTH`` - ``TRIM_LEVEL`` = 20 entries ahead of it
at its compare, and one more can be pushed by the cell before it, so a slice
holds at most 23 such packets of one priority, counting its staging register.
A packet of two cells or more counts at least 2 + 8 = 10 in the backlog, so
the queues hold at most 25 whole ones below ``TOP_TRIM_BACKLOG`` and one more
reaches it. The flag reaches a slice's decision four cycles after the count,
in which each lane closes at most two more. The top then holds at most
26 + 4 x 2 + 4 x 2 + 2 + 10 = 54 whole descriptors of one priority: those in
its queues, two from each lane decided before the flag reaches it, the
staging of each slice, the active and waiting packets, and one for each cell
of the egress buffer and its two output registers. While egress takes
nothing, therefore, at most 4 x 23 + 54 = 146 packets of one priority with
two cells or more can be decided and leave whole, and the others leave
trimmed. Until the backlog reaches the level, the top's queues have room,
and the intake takes a descriptor of each priority in every cycle while each
slice closes at most one packet every four cycles, so a slice then holds at
most one whole descriptor of a priority in its queue and one on its port.
The whole packets left by a stall that follows such traffic are then at most
54 + 4 x 2 = 62, the bound of the case ``block_reset``.

Walk
----

The walk queue holds the chains to free, each as its first and last cell. It
has ``WALK_DEPTH`` = ``CREDIT_MAX`` + 6 = 14 entries: one for each credit and
cell in flight, two more, of which the credit rule keeps one spare for the
sweep, and four for the chains of packets that the top's term trims at their
last cell. Such a chain holds the whole payload, and with 10 entries the
credit rule stopped a lane at full rate behind one to three of them while R
was near ``CREDIT_MAX`` (run rtl_trim_close). The queue held at most four in
every load measured there. A trim or
time-out queues the chain from the stored successor to the tail, and nothing
when the head is the only cell stored. A discard queues the whole chain from
the head. The reader frees one cell of the oldest walk in a read slot that
carries no request from the top and reads that cell's link entry to find the
next, so a walk frees at most one cell every two cycles. Each read or walked
cell is freed one cycle after its read.

A stream from the top takes every read slot, so walks wait while the top reads
a long packet from the slice without gaps. A chain leaves the queue when its
walk starts, which is as soon as no other walk runs, even while no read slot is
free. The chain being walked has therefore left the queue, and the stream can
hold nine chains waiting behind it while one entry stays spare for the sweep.
Once the walk queue has no entry to spare, the credit rule stops the lane until
the stream ends. The lane slows, and no chain is lost.

Age sweep
---------

The top sends all slices a sweep strobe at most every 32 cycles and a 12-bit
time base. The slice records the time base in a context when its packet starts.
On a strobe, the sweep takes the next context number (0 to 254 in turn) and
starts its check two cycles later. A free context is skipped in one cycle. For
an allocated one, the sweep waits for a cycle x in which the table is free, R
is smaller than the free entries of each descriptor queue and of the walk
queue, and the slot of x is not 2, so that the close does not fall in slot 0.
It reads the row and samples the free-context list in x, compares the age,
(time - start) mod 4096, with ``age_limit`` in x + 1, and closes the context in
x + 2 like a trim, with the timed-out flag. A close writes neither the table
nor the map. It frees the context, and the stale map entry fails the trust
check from then on.

The age bound, time - ``age_limit`` - 1, is formed as time + ~``age_limit`` in
two registered steps of six bits, so the time that the check uses is the one
at the port two cycles before the read. A strobe that arrives while a check is
pending is merged into it.

A close is abandoned when a cell of the same context is decided but not yet
committed, from its cycle h + 3 up to and including its commit cycle, in cycle
x + 1 or x + 2, and the context is checked again when the pointer comes round.
A cell decided after a close finds the context free and takes the orphan path,
or starts a new packet if it is a first cell. Because the commit follows the
bank write, the abandon rule also covers a cell that still waits in the write
buffer. A context that receives a cell in every check's window can therefore
escape the time-out, which is acceptable because such a context is not idle.

Reservation counter
-------------------

One counter R holds the credits outstanding plus the cells in flight. A cell is
in flight from its word 0 until its commit or drop. The slice returns a lane
credit only while

* R < free cells,
* R + 1 < free entries of the high descriptor queue and of the low one,
* R + 1 < free entries of the walk queue (``WALK_DEPTH`` = 14 entries, for the
  chains waiting behind the one being walked),
* R < ``CREDIT_MAX`` (8).

Any cell can close a packet of either priority or start a walk, so the rule
keeps a cell, an entry in each queue and a walk entry for each credited cell,
and one entry of each queue to spare. The spare entry is the sweep's. The
sweep runs one check at a time and starts it only while R is smaller than the
free entries, so a close never takes an entry that a credited cell needs, and
the sweep is not counted in R. This keeps the table-free decision off the
counter's path, and a lane that holds all its credits while idle cannot
starve the sweep.

At ``DESC_DEPTH`` 8 an idle lane holds at most seven credits, and from a depth
of 10 on it holds all eight. Throughput does not depend on the depth while the
credits cover the link layer's credit loop, which is why 8 to 32 are
accepted. The depth is 32, the slice's own default, because it comes nearest
the planned 22,000 cells (15,908 cells at synthesis against 12,776 at depth 8
and 13,809 at 16, run slice_desc_depth). The top instantiates the hardened
slice without overrides. Each queue shifts its entries toward a fixed head
entry on a pop, so that its head needs no 32-way multiplexer. That
multiplexer had missed by 32.8 ps after placement (run slice_place_2), and
the shift costs about 4,000 small cells, 3% of the slice's cell area.

Four lanes at full rate bring one cell per cycle, which is more than egress
carries. Long packets bring the free cells below ``cell_watermark`` first.
Short packets fill the descriptor queues before either watermark is crossed,
and without the descriptor trim level the credit rule then slowed every lane
to the egress rate, 0.857 words per cycle for two-cell packets (*Chamomile-ERA
design review*, section "Cases from a second review"). The top's backlog term
trims packets at their last cell before the queues run short, and the lanes
keep one word per cycle (`Trimming`_).

Descriptor flow
---------------

A slice sends a descriptor of a priority only while it holds a credit of that
priority. It starts with two per priority, which is the top's staging for each
slice and priority. The top's intake takes descriptors from the staging in
round-robin order among the slices, writes them into its high and low queues,
and returns one credit for each. A turn is worth two cells. A descriptor of
one cell (single, trimmed or timed out) takes half a turn, so its slice wins
the next take again if it requests then, and that second take ends the turn
whatever its size. A slice that does not request passes the turn on without
an idle cycle. A descriptor is pushed at the commit of its
last cell, after the cell and its link entry are written. The top cannot
request a cell before it is stored.

Pushes come from commits, which fall in slot 0, and from sweep closes, which
never do, so each queue takes at most one push per cycle. A descriptor
reaches ``desc_valid`` three cycles after its push through a staging register
and the port register, which is 8 to 11 cycles after word 3 at the lane port
when no descriptor waits ahead of it and a credit is held.

Top
===

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - top_desc_intake
     - Staging of two descriptors per slice and priority, round-robin intake
       into the queues in turns of two cells, descriptor credits back to the
       slices, counter events.
   * - top_desc_queue (two)
     - High and low queues, one fakeregfile_64x64 each. An entry holds the
       descriptor and its slice number.
   * - top_egress_sched
     - An active and a waiting packet, priority between them, one cell
       request per cycle over the block, slot rule of each slice, egress
       buffer credits.
   * - top_merge (two)
     - Registered join of the outer and inner slice cell buses of a side,
       placed above the inner slice.
   * - top_egress_out
     - Egress buffer (eight 512-bit entries in flip-flops), header rewrite,
       skid register and valid-ready output register.
   * - top_counters
     - Event hold register and FIFO, pending trim bits, per-source counters,
       row-valid bits.
   * - top_config
     - Configuration packet decoder, top registers, register access to the
       slices, response generator into the egress stream.
   * - top_sweep
     - Time base and sweep strobes.
   * - top_reset
     - Reset synchronizer and reset pipelines of equal depth to each slice
       and to the top logic.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Memory
     - Macro
     - Content
   * - Counter array
     - fakeram7_256x256
     - One row per source, eight 32-bit counters (trims and timeouts of each
       slice).
   * - High and low descriptor queues
     - fakeregfile_64x64 (two)
     - 64 descriptors each, with one write and one read port.

The 31 macros of the block are 28 in the slices (16 fakeram_256x128, 8
fakeram_256x64, 4 fakeram7_256x34) and three at the top.

Egress scheduling and latency
-----------------------------

The scheduler grants at most one cell request per cycle in the whole block, so
at most one slice returns a cell in any cycle and the merge registers need no
arbitration. It sends a request to a slice only in a cycle whose following
cycle is not that slice's slot 0. It holds one credit per egress buffer entry
and spends one per request, so cells in flight always have room, and
``egress_ready`` can stay low for any time without loss.

The scheduler holds an active and a waiting packet, taken from the queue heads
one per cycle, high first. A packet that has started is never interrupted.
Before the active packet starts, the waiting one goes first if it is high and
the active one low. It also starts, when it has the same or a higher priority,
in a cycle in which the active packet is blocked because its read would fall
in its slice's slot 0. Serving one packet at a time left that cycle empty, and
four lanes of one-cell packets of mixed classes then left at three cells in
four instead of one per cycle.

The one exception to strict priority fills the cycle in which a high packet
is blocked this way. A low packet read with one request, not a configuration
packet, may take that cycle while at least two egress credits remain. The high
packet still starts in exactly the cycle in which it would have, because its
slice is blocked for one cycle only and the spare credit keeps it from waiting
for the buffer. The two packets then come from different slices, so the order
within one slice and priority is kept.

Once the active packet has started, its cells go first and its slice is
blocked in one cycle of every four, so one packet's cells are read at most
three in four cycles. With long packets this left every fourth cycle empty
and egress carried about 0.754 cells per cycle at most, the target itself.
In such a cycle the scheduler now fetches ahead: it grants a cell of the
waiting packet, whose slice is then not blocked, while at least
``FETCH_CREDITS`` = 2 egress credits are held and fewer than ``FETCH_LIMIT``
= 2 cells fetched ahead wait. A low packet starts this way
only while the high queue is empty, and no configuration packet takes part.
The egress buffer's eight entries are shared by two queues of entry numbers,
one for the active packet's cells and one for the cells fetched ahead; the
active packet's last cell is marked, and when it leaves, the output turns to
the other queue, so the next packet's first cells leave right behind it. When
the active packet's last cell is granted, the waiting packet becomes active
and its later cells follow in its own queue, and cells of the packet after it
may be fetched ahead into the first queue. The two credits keep one for the
active packet, whose cells leave first, so the cells fetched ahead can never
hold every credit, and the limit of two leaves the active packet six
credits, as many as it can use at three cells in four cycles while a credit
takes seven cycles to come back. Fetching ahead is worth up to two cells at
each change of packet. Without the limit, cells fetched while
``egress_ready`` was low could hold three credits and slow a long active
packet by one cycle in eight. The case ``fetch_ahead`` shows both sides:
four 60-cell packets of four slices after ``egress_ready`` was held low leave
in 310 cycles against 315 without fetching ahead, sixteen 16-cell packets in
295 against 332. The rules in
full are in *Chamomile-ERA interface*, section "Egress scheduling and
latency".

A grant reaches the egress buffer five cycles later for all four slices, and
words come back in request order. A cell that waits behind no other reaches
the egress port seven cycles after its grant; a cell fetched ahead waits in
the buffer for the active packet's last cell.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Stage
   * - g
     - Scheduler grant.
   * - g + 1
     - Request register in the middle drives ``rd_*`` to the slice.
   * - g + 2
     - Slice input register. SRAM read of cell and link entry.
   * - g + 3
     - Read data into the slice output register. The link entry also forms
       the next read address.
   * - g + 4
     - ``cell_*`` at the slice port, into the merge register above the inner
       slice.
   * - g + 5
     - Egress stage: buffer write and header rewrite.
   * - g + 6
     - Output register loaded.
   * - g + 7
     - Word at the egress port.

Both slices of a side feed the merge register directly, so outer and inner
slices have the same number of stages. The architecture allows eight cycles,
and if the spare cycle is ever used it must be added on all four slices' paths
alike. A buffer credit is held for seven cycles from the grant to the entry's
move towards the output, so eight entries sustain one request per cycle while
``egress_ready`` is high; a cell fetched ahead holds its credit until the
active packet's last cell has left. Behind the eight entries sit the skid register and
the output register. ``egress_ready`` drives only the two clock-gate enables
of those registers and their two valid flip-flops, instead of the whole
output stage. From a descriptor at an idle top to its first egress word takes
11 or 12 cycles: the grant comes 4 or 5 cycles after the descriptor,
depending on the slot.

For a trimmed or timed-out packet, the top reads only the head. For a
configuration packet, it reads all its cells, sends none of them, and inserts
the response word in the packet's place.

Counters
--------

Each descriptor with trimmed or timed_out set from slice s adds one to row
source, column {s, kind} of the counter array. Events enter a hold register,
at most one per cycle. The array is single-port, so it makes one update of a
row every two cycles (read, capture, add, write back), with a bypass that
gives an update right behind one on the same row that row's new sum. The array
is not cleared after reset. Instead, a row-valid bit per source in flip-flops
makes a row read as zero until its first event.

A trim whose counter has nothing pending sets a pending bit, one of 1,024 in
flip-flops (256 sources by four slices). A timeout, or a trim whose bit is
already set, enters the 16-entry event FIFO. Every update of a row adds the
FIFO event it serves, if any, and all the pending bits of its row, which it
clears in its issue cycle. In each even cycle the array serves the FIFO's
head, or else a configuration read, or else the lowest row that holds a
pending bit. That row is found one cycle ahead and registered, so the search
stays off the array's address path.

With every packet trimmed, two-cell packets on all four lanes at full rate
bring one trim every two cycles, which is exactly the array's rate. Trims of
different counters then wait neither for an array cycle nor for a FIFO entry,
so the intake keeps taking descriptors and the slices' queues drain, and the
trims fall to the share that egress needs. A repeated counter sends at most
every other trim to the FIFO, because the update that serves it also takes
its bit. Only timeouts, which the sweep paces, and repeats fill the FIFO. A
descriptor that carries an event waits only while the FIFO is full, and
strobes pause while it holds more than eight entries.

Configuration reads take an even cycle of the array while the FIFO is empty,
ahead of pending rows. A read samples its row's pending bits at issue and adds
its column's bit to the value it returns. It then includes every event issued
before it, including one still being written back, and every bit set before
its issue cycle.

The pending bits, the search and the selects take the top from 19,213 to
26,666 standard cells at synthesis, and from 3,579 to 4,492 um2 (run
rtl_change_1).

Configuration
-------------

When the scheduler serves a configuration packet, ``top_config`` takes the
command from bits [127:64] of its head cell's word 0. It reads a top register,
accesses a slice register over that slice's ``cfg_`` interface (answer two
cycles later), or reads the counter array, and then places the one-cell
response in the egress stream. Only one configuration access is in flight at a
time. The packet takes one egress credit for its response, and no packet
starts until the response is written. The response leaves 9 cycles after the
first cell's grant for a top register, 13 for a slice register and 12 or 13
for a counter read (*Chamomile-ERA interface*, section "Configuration
packets").

Time base and sweep
-------------------

``top_sweep`` counts ``tick_cycles`` cycles per tick of the 12-bit time base
and strobes all four slices in the same cycle once every ``sweep_interval``
cycles (32 at least), the first time 32 cycles after reset. Each period counts
down from the register value at its start, so a write takes effect from the
next tick or strobe. A
full pass of 255 contexts at 32 cycles per strobe takes 8,160 cycles, which is
about 32 ticks at the reset value of 256 cycles per tick, far below the 2,048
ticks of the default age limit.

Clock, reset and modes
======================

There is one clock, ``clk``. Clock gates (an ICG wrapper whose test enable is
``scan_en``) gate the write buffer, the descriptor queue entries, the egress
buffer entries and the configuration registers.

All flip-flops use synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. ``rst_n`` is asynchronous at the block pin. It passes a
two-stage synchronizer wrapper in the top and then reset pipelines of equal
depth to each slice and to the top logic, so the whole block enters and leaves
reset in the same cycle. The synchronizer feeds one flip-flop per slice, placed
next to its slice, and the slice registers its ``rst_n`` once more. The top
logic gets two flip-flops after the synchronizer to match. The latency from the
pin to the logic is therefore four cycles (``BLOCK_RESET_LATENCY``), and the
first lane credit can come five cycles after the first clock edge that samples
``rst_n`` high (``BLOCK_FIRST_CREDIT``). Inside a slice the credit comes two
cycles after ``rst_n`` is first high at its port, and the slice's outputs go
low two cycles after ``rst_n`` falls there. While any part is in reset no lane
credit is returned and ``egress_valid`` stays low. Because the block has one
clock domain, a reset always resets all of it, and packets inside the block
are lost. The SRAMs keep their contents but are no longer trusted. What each
port does during and after reset is given in *Chamomile-ERA interface*,
sections "Reset of the slice" and "Reset of the block".

Each lane has a reset indication, ``laneN_reset``, so that its link layer can
drop its credits on a reset of the block alone. A link layer that kept them
would make the slice drop cells later in the middle of packets. The
indication is a flip-flop beside the pipeline flip-flop of ``u_sliceN``. It
takes the synchronizer's output, as that stage does, and so rises in the
first cycle in which the slice ignores lane words. A second flip-flop after
the stage holds it high for two cycles more after the stage releases, so that
it falls in the first cycle in which the slice can give a credit.

There are two modes. In func, ``clk`` runs at 1.0625 GHz and ``scan_en`` is 0.
In shift, ``clk`` runs at 100 MHz and ``scan_en`` is 1, which also opens the
clock gates.

Scan
----

Scan flip-flops are swapped in after the floorplan and stitched by location
after a first global placement. A chain holds at most 250 flip-flops and never
leaves a slice or the top. The RTL declares the chains as ports and ties
``scan_out`` to 0. The counts in the package ``era_pkg`` come from the first
synthesis of each level.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 46

   * - Level
     - Flip-flops
     - Chains
     - Longest chain
   * - Slice
     - 5,799 at the first synthesis, 6,038 in the release build
     - 26
     - 233
   * - Top
     - 8,382 at the first synthesis, 9,392 in the release build
     - 40
     - 235

The release build's figures are those of its scan shift simulation (run
release_1_0), in which the block's 144 chains hold 33,544 flip-flops. The
slice needs at least 24 chains at synthesis, and 26 leave room for about 10%
growth (run slice_desc_depth). The top needs at least 34 (run
top_synth_first). In the block, bits 0 to 39 of ``scan_in`` and ``scan_out``
are the top's chains and bit 40 + 26 N + k is chain k of ``u_sliceN``, 144
chains in all.

The spare flops (`Spare cells`_) have their scan inputs and scan enables
tied low and lie on no chain. The scan checks count the function flops
alone, and fail when a spare flop is on a chain or a function flop is on
none.

``scan_en`` is held by case analysis at 0 in func and at 1 in shift. In the
layout flow it is left free, with its setup check dropped, so that it still
gets a buffer tree and hold repair. In func mode the paths from ``scan_in`` and
to ``scan_out`` have a second cycle, because with ``scan_en`` at 0 no flip-flop
takes its scan input and nothing samples ``scan_out``. The outer slices' chain
ends lie about 330 um from the mid-strip scan pins, and in one cycle those
paths missed by up to 172.6 ps although every functional path met (run
top_place_tree_views). The port delays stay at 470 ps, and the paths keep a
bound and their hold checks.

Cell counts
===========

The requirements estimate about 102,000 cells as placed. Synthesis alone gives
about 107,000 (20,458 in each slice and 26,627 at the top), since the pending
trim bits of the counters took the top past its own estimate of about 14,000
(run rtl_change_1). The layout then adds the clock trees, the buffers that
repair slew, capacitance and setup, the hold cells, and at the top the routed
ECO's port pads and chains. Each placed cell is sorted into one kind by the
name that the flow gives it, and the project's layout figures
(``make layout-figures``) count the kinds on every final build and fail if a
cell falls into none. Taps, fill and decap are left out, and the block counts
the slice four times. Function counts the cells of the synthesized netlist
with the scan flops. Spare cells are a kind of their own (`Spare cells`_),
counted apart from the placed cells and left out of the size figures. The
releases below have none. Release 1.0 is run release_1_0 (counted in run
hold_classes_1), and release 1.1 is run release_1_1.

Release 1.2 adds the cells of its ECO (the prefix ``eco_``) to the layouts of
release 1.1 and changes no other kind, except that the slice's function
cells lose the 15 cells of the constant compare that the ECO replaced. The
slice then places 24,278 cells (69 of them the ECO's), the top 41,805 (10)
and the block 138,917 (286), in run release_1_2.

.. list-table::
   :header-rows: 1
   :widths: 14 14 11 11 10 10 10 10 10

   * - Level
     - Build
     - Placed
     - Function
     - Clock tree
     - Repair
     - Hold
     - Port ECO
     - Tie
   * - era_slice
     - release 1.0
     - 27,625
     - 20,248
     - 252
     - 2,287
     - 4,816
     - 0
     - 22
   * - era_slice
     - release 1.1
     - 24,224
     - 20,279
     - 252
     - 2,257
     - 1,414
     - 0
     - 22
   * - era_top
     - release 1.0
     - 47,840
     - 26,345
     - 435
     - 12,252
     - 7,456
     - 1,176
     - 176
   * - era_top
     - release 1.1
     - 41,795
     - 25,855
     - 398
     - 11,309
     - 2,866
     - 1,191
     - 176
   * - Block
     - release 1.0
     - 158,340
     - 107,337
     - 1,443
     - 21,400
     - 26,720
     - 1,176
     - 264
   * - Block
     - release 1.1
     - 138,691
     - 106,971
     - 1,406
     - 20,337
     - 8,522
     - 1,191
     - 264

Release 1.1 has 18,198 fewer hold cells and 19,649 fewer cells in all. Its
scan chains are cut again once the tree is built, leaf by leaf, so that a
scan link mostly joins flops of one leaf, and the slice's SRAMs are clocked
60 ps ahead of its registers (run hold_recovery_1), 40 ps from release 1.5
(run release_1_5). The repair buffers are
now the largest kind beyond the function, most of them at the top.

Floorplan
=========

The block is a strip between the fabric link layer to the south and the egress
traffic manager to the north. The outline below was sized from estimates and
has held in the layout runs, whose measured figures it now gives.

Slice outline
-------------

The slice core is sized at 52% utilization, counting standard cells and macros
over the core. Macro areas come from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84
     - 4
     - 5,618
   * - fakeram_256x64
     - 16.72 x 42
     - 2
     - 1,404
   * - fakeram7_256x34
     - 8.93 x 42
     - 1
     - 375
   * - Macros
     -
     -
     - 7,398
   * - Standard cells at release (run release_1_0), area with taps
     -
     - 27,625
     - 4,239
   * - Core
     - 192.024 x 110.16
     -
     - 21,153

The banks are 84 um tall and stand along the north edge, and the ingress and
context logic needs a band of about 26 um along the south edge, so the core is
about 110 um tall, and the planned 21,150 um2 then gives 192 um of width. The
core is snapped to the 0.27 um rows and 0.054 um sites, 192.024 by 110.16 um,
and the die adds a 1.08 um margin on each side, 194.184 by 112.32 um. Placed,
the standard cells, taps and macros fill 51.5% of the core (run
slice_place_1), and 52% in the placement of run ci_1. After the clock tree,
hold repair at a 20 ps margin and routing they fill 54% (run slice_route_2)
and 55.0% in the release build (run release_1_0), above the 52% at which the
core was sized. The project's own layout checks accept 47% to 57%, five points
either side of the target, on the placed slice (``scripts/check_floorplan.tcl``
in CI) and on the final one (``scripts/layout_figures.tcl``). That band is the
project's tolerance. It is not a limit of the requirements or of the sign-off
configuration, which give the 52% and the die area. The cell count excludes taps and fill, and the slice came out near the
22,000 cells planned only after the clock tree and hold buffers, which number
over 6,000.

Inside the slice the four banks stand in one row against the north edge in
facing pairs (R180 and MX), read data toward the north edge and address and
control toward the logic, with 12 um pin channels between the partners. The
link memory (R0) stands between the pairs with its read data level with the
banks' address pins, because its read forms the next cell's read address
within one cycle. The context map (R180) and table (MX) stand in the north-east
corner with 10 um between their pins, near the context pipeline. The lane pins
lie on the south edge in bit order. The top-interface pins are centred on the
north edge, grouped by interface, so that the two instances of a side see the
same distances to the middle. The slice routes signals on M2 to M6.

Block arrangement
-----------------

The slices sit in a row in lane order, ``u_slice0`` at the west end, all in
orientation R0 at the top edge of the south band. The middle (counter SRAM,
queues, egress, configuration) sits between ``u_slice1`` and ``u_slice2``, and
plain channels separate ``u_slice0`` from ``u_slice1`` and ``u_slice2`` from
``u_slice3``. A north channel runs over the whole length above the slices.
Slice origins lie on a 0.432 um grid, the common multiple of the site width and
the M5 pitch, so that the slice pins fall on the block's M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size (run top_place_routed_views)
   * - Width
     - 4 x 194.184 + 2 x 11.016 + 74.088 = 872.856 um
   * - Height
     - 0.54 + 3.78 (south band) + 112.32 (slice) + 30.24 (north channel) +
       0.54 = 147.42 um
   * - Aspect ratio
     - 872.856 / 147.42 = 5.9
   * - Plain channels
     - 11.016 um, no rows, with a placement blockage
   * - Middle
     - 74.088 um wide, full height

The middle holds the 33.25 x 84 um counter SRAM, placed against ``u_slice2``
with its pins toward the middle, the two 8.36 x 28 um register files, stacked
against ``u_slice1`` with their pins toward the middle, and the top's logic
between them.

The south band holds only the lane port buffers, each set directly below the
slice pin that it serves, and has rows only under the lane pins. It is closed
to global placement. When it was open, the intake gates were drawn into the
band's free rows under ``u_slice0`` and ``u_slice1``, and the descriptor path
crossed the slice twice and missed by 166.2 ps (run top_place_routed_views).
An earlier trial global route had also overflowed in 1,283 places where the
middle logic had spilled into the band (run top_place_prelim).

During global placement each slice has a region above it that holds the
registers that its outputs feed and those that drive it alone, and the inner
slices' regions also hold the merge registers and their select gates. The
regions are released before legalization. Without them, global placement drew
the descriptor staging of ``u_slice3`` to the west end of the strip, and that
path missed by 94.7 ps (run top_place_tree_views).

North channel
-------------

Slices route signals on M2 to M6 and the top on M2 to M7, with M8 and M9 for
the power mesh. M7 is vertical, so the top cannot run a horizontal bus over a
slice, which is why the north channel exists. Each slice has 709 north signals
besides the clock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Group
     - Signals
   * - desc\_
     - 46
   * - rd\_
     - 11
   * - cell\_
     - 514
   * - cfg\_
     - 71
   * - sweep\_
     - 13
   * - rst_n, scan_en, scan_in, scan_out
     - 54

The outer slice's bus runs in the channel to the merge register above the inner
slice, and one merged cell bus continues to the middle. The fullest cross
section lies between that merge and the middle: one cell bus (514) and the
other signals of two slices (2 x 195), 904 signals in all. The channel was
sized from the stand-in slice's 20 scan chains, which gave 880.

The horizontal layers give 25.9 tracks per um on M2, counted at half because
the merge registers and their buffers sit in the channel's rows, 20.8 on M4
(0.048 um pitch) and 14.7 on M6 (0.064 um pitch less the straps), 48.5 tracks
per um together. At 70% use the channel carries 33.9 signals per um, so 904
signals need 26.7 um. The channel is 30.24 um (112 rows), which leaves the
cells' own M2 and M4 use some margin.

Pins
----

The lane pins of each slice lie on its south edge, 131 signals on M5 at every
other track (0.096 um), a span of about 13 um, and the block's ``laneN`` pins
are placed directly below them. A slice's north pins at the same spacing span
about 68 um of its 192 um north edge.

The block's north pins stand in one row on M5 at 0.096 um, centred on the
middle: from west to east the scan pins of ``u_slice0`` and ``u_slice1``, the
egress data and bytes, ``egress_last``, ``egress_first``, ``egress_valid``,
``egress_ready``, ``clk``, ``rst_n``, ``scan_en``, the top's scan pins and the
scan pins of ``u_slice2`` and ``u_slice3``. Each slice's scan pins therefore lie
at the end of the row nearest it. The row holds 813 pins and spans about
78 um, a little wider than the middle.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later change to the metal
layers alone finds the cells it needs near the logic it touches. The spares
are placed after global placement and kept from repair, fill and the scan
chains. They are not function cells, and the size estimates leave them out.

The kinds follow the logic of the changes made and planned so far. Release
1.2's patch of the slice took six scan flops, one clock gate and 62 gates,
most of them inverters (12), AO21 (11), NOR2 (7), XOR2 (4) and MAJ (4) (run
eco_1). The planned read-back of the descriptor levels in ``slice_config``
needs about 12 AO21 and five NOR2 or NAND2 gates. A group therefore holds the
cells below, 14 in all and 15 in every second group. Each cell is named
``spare_<group>_<kind>_<n>``, and the tie cells ``spare_<group>_tielo`` and
``spare_<group>_tiehi``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Cell
     - In a group
     - Use
   * - SDFHx1
     - 1
     - a new register, the scan flop of the function logic
   * - INVx1
     - 2
     - polarity, the most frequent gate of a patch
   * - BUFx2
     - 1
     - a repeater on a long new wire
   * - NAND2x1
     - 2
     - decode, and the merge of a read-back bit that sets a gate's output when low
   * - NOR2x1
     - 1
     - decode and enables
   * - AO21x1
     - 2
     - read-back selects and compares
   * - AO22x1
     - 1
     - a select of two sources
   * - XOR2x2, MAJx2
     - 1 each
     - sum and carry of a compare or counter
   * - ICGx2
     - 1 in every second group
     - the clock gate of new registers
   * - TIELOx1
     - 1
     - holds every input of the group low (net ``spare_<group>_low``)
   * - TIEHIx1
     - 1
     - output left open, for a change that needs a constant 1

The core is cut into squares, and every square that holds enough function
cells after global placement gets one group, as two abutting runs in
adjacent rows at the free place nearest the centre of those cells, 1 um
clear of every macro. The slice uses squares of 30 um with at least 200
function cells. The top uses squares of 36 um with at least 20, because much
of its logic is spread thinly along the north channel. Every square is then
visited again, and one whose cells lie more than two pitches from every
group gets a group among those cells. The resizer's buffers count as cells
there, because the repair after the spares can move function cells tens of
um towards them. Each level aims at
about 1% of its placed cells, and the layout figures fail a level whose
spares exceed 2%. The counts below come from the final layouts of release
1.4 (run release_1_4), whose placed cells leave the spares out.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 14 16 20

   * - Level
     - Squares
     - Groups
     - Spare cells
     - Placed cells
     - Share
   * - era_slice
     - 30 um, 200 cells
     - 23
     - 334
     - 24,384
     - 1.4%
   * - era_top
     - 36 um, 20 cells
     - 34
     - 493
     - 42,710
     - 1.2%

A slice's 23 groups hold 253 spare gates, 23 flops and 12 clock gates, and
18 of its groups lie within 95 um of the centre of the configuration block's
registers, 12 within 60 um. Release 1.2's patch and the read-back of release
1.3 together needed 23 AO21, 12 NOR2 or NAND2, 12 inverters, four XOR2, four
MAJ, six flops and a clock gate, which the groups within 95 um hold. The
patch's other 24 gates are two NAND2 and two AO22, and OR, AND, OA and AO
gates of more inputs, an XNOR2 and a full adder, which a change to the metal
layers alone would build from the NAND2, NOR2, AO21, AO22, XOR2 and MAJ
spares and inverters.

A group stands among the function cells of its square, so no function cell
of that square lies further from it than the square's Manhattan width,
twice the pitch. A centre that falls on a macro, or within the 1 um
clearance of one, moves the group to the nearest free rows beside that
macro, and the bound then holds only while those rows lie among the
square's cells, which the check confirms on each layout. The layout figures (``make layout-figures``) therefore hold
every function cell of a level to a group within 60 um in the slice and
72 um at the top, measured between cell centres to the group's nearest cell,
and check that every group holds every planned kind. In the placement of the
new base the slice's farthest function cell lies 29.9 um from a group. A top
built with squares of 40 function cells left one inverter in the north
channel 73.1 um from a group, so the top takes a group in every square of 20
or more.

The bound must lie within the reach of the spares in one cycle at SS. The
table gives the longest wire for which a path from an SDFHx1 through the
spare into the D pin of an SDFHx1 meets setup in the 941 ps cycle, with the
28 ps uncertainty and the 5% late derate, at SS (0.63 V, 100 C, RVT), while
every slew stays within the library's 320 ps. A spare beside its source
drives one wire to the load. A spare off the path, as a spare group is,
takes a wire from the source and drives one back of the same length, and
its distance is the length of each. The wires are RC ladders of 2 um
sections with the layout flow's signal-wire RC (32.3 ohm and 0.173 fF per um)
or that of M2 (46.2 ohm and 0.185 fF per um), the most resistive signal
layer, and the paths were timed with OpenSTA on a test netlist in steps of
5 um, with an ideal clock.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Spare
     - Beside its source, M2 and average wire (um)
     - Off the path, M2 and average wire (um)
   * - BUFx2, XOR2x2, MAJx2
     - 140, 165
     - 95, 105
   * - AO21x1, AO22x1
     - 95, 105
     - 95, 105
   * - NOR2x1
     - 95, 105
     - 90, 100
   * - INVx1, NAND2x1
     - 95, 105
     - 85, 95

The slew limit sets every figure. On timing alone an AO21x1 beside its
source would reach 305 um of M2 and a BUFx2 365 um. Off the path at the
bounds, the slowest spare (NOR2x1 on M2) adds 228 ps at 60 um and 277 ps at
72 um, with slews of at most 211 and 256 ps, and leaves at least 516 and
464 ps of slack in such a path. Every kind of a group within the bound can
therefore be used in one cycle, and the bound keeps 13 um of margin to the
shortest reach at the top and 25 um in the slice.

The spare flops and clock gates are off the clock tree, with their clock pins
tied low like every other spare input. The tree is then balanced to the
function registers alone. With the spare flops on ``clk`` in a first build of
the new base, the tree builder gave each a leaf, the slice took 45 more clock
buffers, and the top's registers reached 641.6 ps of insertion in flat timing
at SS, over the 595 ps limit. A change that uses a spare flop therefore joins
its clock pin to the nearest leaf net of the tree, which the sign-off
configuration of that change lists under ``[frozen] except`` for the clock
tree. A spare flop's D, SI and SE are tied low.

Each group's tie-low cell drives ``spare_<group>_low``, which holds every
input of the group, so that a change only moves the inputs it uses. The net
and the gates are kept from repair, so tie repair neither buffers nor
splits it, and in the routed new base every spare input is still on its
group's net. The tie-high cell's output is left open. The identifier of the top
has tie cells of its own, a pair for each of its 32 bits
(``u_config.gen_id[i].u_bit.u_high`` and ``u_low``), one driving the bit and
the other open, so that a change to the metal layers alone can give the block
a new identifier. These 64 cells belong to the identifier's function and are
not spares.

Power
=====

Power straps run on M8 (horizontal) and M9 (vertical) over the whole block.
Each slice has its own grid, with M1 and M2 rails and M5 and M6 straps, and its
supply pins on M6. The top joins M9 to the slices' M6 pins through M8 and M7
and has the same lower grid in its own areas, with M5 and M6 at a quarter of
the pitch over its SRAMs.

The chip feeds each rail at points on the block's M9 straps on a 40 um by 40 um
grid, with the VSS points offset from the VDD points by 20 um in both
directions (VDD at x = 30 um and y = 3.71 um, plus multiples of 40). M8 and M9
carry no signals, so each is a mesh of 2 um straps, the widest that the rules
allow, every 8 um per rail, with VDD and VSS 4 um apart. The pitch puts a
strap of the right rail under every feed point. The platform gives no sheet
resistance for M8 and M9, so the layout flow sets it from the extraction rules
for its own drop analysis.

The static IR-drop limit of 3% per rail (21 mV at the 0.7 V of the typical
corner, where the drop is analyzed) is shared between the levels, because
their drops add. The slice gets 1% (7 mV), because its current flows only from
its M6 pins down its own grid over 110 um. The top gets 2% (14 mV), because it
carries the current of all five parts from the feed points through M9, M8 and
M7 to the slice pins.

The top's drop analysis draws a macro's current at the middle of each supply
pin shape. The slice's abstract therefore cuts each of its M6 supply pins into
pieces 5.4 um long, one for each of the slice's M5 strap pairs, so that the
slice's current enters the top's grid along its straps as it does inside the
slice.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro power (estimates)
     - Each (mW)
     - Count
     - Total (mW)
   * - fakeram_256x128
     - 3
     - 4 per slice
     - 12 per slice
   * - fakeram_256x64, fakeram7_256x34
     - 2
     - 3 per slice
     - 6 per slice
   * - fakeram7_256x256
     - 5
     - 1
     - 5
   * - fakeregfile_64x64
     - 2
     - 2
     - 4
   * - Block
     -
     - 31
     - 81

The standard-cell power is taken from the activity of the sustained workload
once the testbench runs it.

Timing budgets
==============

A cycle of 941 ps less 28 ps of uncertainty leaves 913 ps. Cells and wires are
derated by 5%, and the SRAMs by 10% because their views are typical only.
Figures that rest on them are estimates.

In-slice paths
--------------

The tightest path in the slice runs from a link read to the next cell's read
address when a packet's cells are read back to back: SRAM access 240 ps, select
of two gates 40 ps, fan-out to five macros 60 ps and setup 55 ps, 395 ps before
derate and about 425 ps after it. The link memory sits beside the bank address
pins to keep it there. The map read to the table address is the next tightest.

After placement the link loop met with 168.9 ps to spare (run slice_place_1),
but it spent 275 ps in six gates of select logic rather than the two planned,
and 160 ps in two inverters that carry the address 36 um up to the link's own
address pins. The worst slice paths since then are the wrapping status
counters and the descriptor free counts.

Clock insertion
---------------

The clock insertion delay from the block's ``clk`` pin is at most 595 ps, and
the skew over the registers and SRAMs of both levels is at most 100 ps. Each
slice has its own tree from its ``clk`` pin, which its timing view gives as
241.4 to 274.1 ps at SS (run release_1_0). The top builds its clock in three
parts.

* The tree builder clocks the top's own registers, with its skew held to 20
  ps. Its clock wires are estimated on M5. With 40 ps the counter's pending
  flops were left behind weak buffers, 85 ps after the top's mean.
* The five clock pins of the top's SRAMs are taken off the clock net before
  the tree is built and hung after it, each on the nearest leaf of its own
  whose registers are clocked within 15 ps of the median leaf, so that the
  SRAMs are clocked with the registers around them and not on a tree of their
  own with the slices. Such a leaf is driven by the largest clock buffer, to
  keep the clock edges of its registers under 60 ps at TT.
* The four slice clock pins get a trunk of INVx13 inverters along the north
  channel: a root at the ``clk`` pin, a repeater to a branch midway between
  the two slices of each side, and a leaf above each slice pin. Every slice
  pin is four inverters from the root, and the inner and outer slice of a
  side are equally far from their branch. The trunk's nets from the root to
  the branches are routed at the default width and twice the spacing on M4
  to M7.
* The top's tree is fed from the ``clk`` pin through two buffers of 24
  drive, each on 120 um of wire of the default width, out along the north
  channel and back.

A quarter of the trunk's delay is wire, 71 ps to a slice pin, which keeps
its delay at every corner, while cell delay roughly halves from SS to FF.
The top's two runs give its path a like share of wire, so that the two parts
of the clock, once balanced at SS, stay together at FF. Delay buffers then go
in ahead of the earlier part until the mean clock arrival at the top's
registers lies within 10 ps of 45 ps before the slices' mean, in the estimate
that placement gives. Once routed and extracted, the trunk comes out 21 ps
faster than that estimate and the top's path 22 ps slower, so the two parts
meet within a few ps at both corners.

Two other ways were tried (run top_clock_2). The trunk at five times the
default width, the smallest wide width that the kit allows on M4 to M7, took
most of the wire out of the trunk and brought the levels within 3 ps in the
layout's own extraction, but sign-off extracts that width as the default one
and found the slices 70 ps late at FF (run signoff_5). Twice the default
width is not allowed, and the router tapers such wires back to the default.

In the release build the latest sink is reached after 590.3 ps at SS, 4.7 ps
inside the limit, the midpoints of all sinks' early and late arrivals lie
within 36.3 ps at SS and 30.7 ps at FF, and the slices' mean register clock
arrival lies 2.6 ps before the top's at both corners (run release_1_0).
``make flat-timing`` measures all three on every build.

Port budgets
------------

The slice has one constraint set, and it must hold in all four placements, so
the farthest instance sets each budget. Budgets are given as the delay outside
the slice, counted from the mean clock arrival at the slice registers, with a
minimum delay of 0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Interface
     - Outside (ps)
     - Inside (ps)
     - Basis
   * - Lane, at the slice, version 1
     - 460
     - 453
     - 380 ps in the link layer, 50 ps for the block's port buffer and wire
       to the slice pin, 30 ps of cover.
   * - North, at the slice, version 1
     - 560
     - 353
     - One register on each side. The outside share covers the run from the
       middle to the outer slice's pins along the channel.
   * - Egress, at the block
     - 470
     - 443
     - The traffic manager registers behind its buffer.
   * - Shift mode, all ports
     - 3,000
     - 7,000
     - 100 MHz.

Version 2 sets the budgets again, group by group, from flat extracted timing
of all four placements in two routed builds of the block (run flat_timing_2).
Each budget is the worst flat arrival of its group plus 60 ps, rounded up to
10 ps: 30 ps of cover, and 30 ps for the spread of arrivals from one build to
the next, which reached 45 ps. The cell group stops at 630 ps, which leaves
the slice 30 ps of its own. The lane group is the exception. Its inputs carry
hold cells on the top, which FF needs because the slices' lane registers are
clocked 80 to 100 ps after the top's reference register there, and which
take about 2.2 times as long at SS. Their flat arrival of 737 ps plus 30 ps
would leave the slice too little to meet setup, so the lane budget is the
most that the slice meets with 40 ps to spare. The top's routed ECO then
took out the hold cells that extracted timing no longer needs, the levels'
clocks were aligned (run top_clock_2), and the routed port ECO pads the
early ports and gives the late outer-slice inputs repeater chains from their
registers (run top_port_eco_1). The lane inputs' worst flat arrival is now
598.0 ps, at ``u_slice0/lane_data[74]`` (run release_1_0). Both versions are
kept in ``constraints``, the constraint set reads version 2, and the slice's
sign-off configuration states the same budgets.

The table gives, for each group, the budget of version 1, the worst flat
arrival over the four placements in the two builds that set version 2 (run
flat_timing_2), the budget of version 2 in both modes, and the cover that
version 2 leaves at the release build (run release_1_0). The late cover is
the budget less the worst arrival at SS, in whichever mode leaves less. The
early cover judges the budgets' minimum delay of
0. At the first cells inside each port it compares the flat early time with
the one that the slice's own hold closure assumed, as run flat_timing_3
defines it, and it is the worst over both modes at SS and FF. A cover of 0
or more passes.

.. list-table::
   :header-rows: 1
   :widths: 16 11 14 11 11 14 12 11

   * - Group
     - Version 1 (ps)
     - Worst flat arrival, func SS (ps)
     - Version 2 (ps)
     - Shift, v2 (ps)
     - Worst late port, release build
     - Late cover (ps)
     - Early cover (ps)
   * - Lane
     - 460
     - 737.3
     - 630
     - 3,390
     - ``u_slice0/lane_data[74]``
     - 32.0
     - 4.7 (``u_slice1``, FF)
   * - Descriptors
     - 560
     - 530.6
     - 600
     - 3,000
     - ``u_slice0/desc_credit_high``
     - 94.1
     - 3.8 (``u_slice1``, FF)
   * - Reads
     - 560
     - 564.9
     - 630
     - 3,000
     - ``u_slice3/rd_head[2]``
     - 35.9
     - 79.2 (``u_slice1``, FF)
   * - Cell data
     - 560
     - 570.5
     - 630
     - 3,000
     - ``u_slice3/cell_data[36]``
     - 50.4
     - 1.3 (``u_slice1``, FF)
   * - Configuration
     - 560
     - 548.9
     - 610
     - 3,000
     - ``u_slice0/cfg_wdata[6]``
     - 36.4
     - 4.4 (``u_slice1``, SS)
   * - Sweep
     - 560
     - 550.4
     - 620
     - 3,000
     - ``u_slice0/sweep_time[5]``
     - 45.7
     - 79.3 (``u_slice1``, FF)
   * - Reset
     - 560
     - 548.5
     - 610
     - 3,000
     - ``u_slice3/rst_n``
     - 52.3
     - 131.0 (``u_slice1``, FF)
   * - Scan, two cycles in func mode from version 2
     - 560
     - 1,110.0
     - 1,170
     - 3,700
     - ``u_slice0/scan_in[9]``
     - 67.1
     - 7.0 (``u_slice1``, FF)

Version 1 gave every group 3,000 ps in shift mode. At the release build
every group covers its late arrival by the 30 ps required and its early side
by 0 or more, in all four placements. In shift mode the lane group is covered
by 172.0 ps at SS, and the scan group by 67.1 ps as in func mode (run
release_1_0).

The worst late arrival of each group at each instance, func mode at SS (run
release_1_0), is given below in ps. The worst arrival of every group lies
at an outer slice.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - Lane
     - 598.0
     - 568.3
     - 556.5
     - 543.4
   * - Descriptors
     - 505.9
     - 424.8
     - 476.6
     - 451.6
   * - Reads
     - 568.6
     - 472.9
     - 498.7
     - 594.1
   * - Cell data
     - 506.1
     - 291.5
     - 291.7
     - 579.6
   * - Configuration
     - 573.6
     - 457.0
     - 456.5
     - 557.0
   * - Sweep
     - 574.3
     - 399.5
     - 439.9
     - 573.9
   * - Reset
     - 509.2
     - 445.5
     - 524.0
     - 557.7
   * - Scan
     - 1,102.9
     - 860.8
     - 983.8
     - 1,059.8

The scan ports have a second cycle in func mode at both levels from version
2 on. With ``scan_en`` at 0 no scan flop takes its scan input and nothing
samples ``scan_out``, which the equivalence check of each netlist with
``scan_en`` held at 0 and the scan inputs left free confirms.

Hold is repaired in the slice to a margin of 20 ps, because sign-off extracts
the layout again and flat timing across the top can take another 4 to 6 ps
inside a block. At a 10 ps margin the routed slice kept 4.6 ps of hold slack
at sign-off at FF. At 20 ps it kept 9.5 ps, and 12.9 ps on the next routed
layout, at a cost of 217 um2 and 46 ps of setup slack (run slice_hold_margin).
The released slice keeps 13.4 ps of hold slack at FF and 42.5 ps of setup
slack at SS in sign-off (run release_1_0). These figures rest on the
typical-only SRAM views and are estimates.

The top repairs hold to a margin of 10 ps, because most of its hold paths are
scan links between neighbouring flops, where 20 ps took two buffers a flop.
The repairs at global route run on estimated wires, on which the top's tree
reads far from its extracted delays, so the routed top is repaired once more
on extracted wires before its final layout. That stage sizes cells for setup
and repairs hold only where it misses 3 ps (run top_route_1).

Protocol models
===============

Two Murphi models check the slice's reassembly protocol at the smallest sizes
at which requests collide. ``make model`` runs them outside CI, each with two
threads and a limit of five minutes. For every design rule that the models
found necessary, the target also runs a variant with that rule removed, and
the variant must fail with its own assertion.

The message model describes the link layer, one slice and the top, exchanging
lane credits, cells, descriptors, descriptor credits and read requests, with
every context step taken at once. The pipeline model follows one slice cycle
by cycle: the frame slots, the context pipeline, the write buffer, the map, the
table, the free lists, the link memory, the walk queue, the reservation counter
and the sweep, with only the stalls and bypasses that the plan states.

.. list-table::
   :header-rows: 1
   :widths: 14 54 16 16

   * - Model
     - Size
     - States
     - Run time
   * - Message
     - 3 buffer cells, 2 contexts, 2 pairs in one map row (one high and one
       low priority), packets of up to 3 cells, 2 lane credits, descriptor
       queues of depth 2, 1 descriptor credit per priority, 2 walk entries
     - 1,436,467
     - 53 s
   * - Pipeline
     - 3 buffer cells, 1 context, 2 pairs in one map row, packets of up to 3
       cells, 1 lane credit, 1 descriptor queue of depth 1, 2 walk entries
     - 687,950
     - 44 to 49 s

With four buffer cells the message model reaches 23.9 million states in 511 s,
beyond the five-minute bound, so the target runs it with three. One context in
the pipeline model still lets a context pass from one pair to the other, which
the trust rule needs.

What they check
---------------

Both models check ownership: every buffer cell has one owner at a time (the
free list, a context chain, the walk or a descriptor), and every step asserts
the owner that it takes a cell from, so no cell is freed, linked or read twice.
Both check deadlock: from every reachable state the slice can drain (every
cell and context free, the queues empty, every lane credit returned), and a
state with no enabled rule is an error. The liveness property shows that the
slice can always drain, not that it always will.

The message model also checks data and order. A watched packet must leave with
all its cells in order, or as its header alone when it is trimmed or timed
out, a discarded packet must never leave, and no packet may leave before an
older live packet of its pair. It checks that the link layer never holds more
than its credit limit, that the reservation counter always covers a free cell,
a descriptor entry and a walk entry for each credit and cell in flight, that no
queue overflows and that descriptor credits are conserved.

The pipeline model stores the pair in every cell and checks each egress cell
against its descriptor, and checks that no cell or link entry is read before
it is written.

What they leave out
-------------------

Both models leave out configuration packets, the register interface, the
counters, malformed lane input, resets other than the power-on state, and the
other three slices with their staggered frames. Byte counts are not modelled,
and packets are counted in cells. Watermarks and ages are chosen freely at
each step.

The pipeline model also leaves out the full data contents (it checks the pair
of every cell), per-pair order, which the message model covers, descriptor
credits and the latency of the top, which takes a descriptor as soon as it is
idle and reads with no latency, and the sweep's pacing: the sweep may read any
allocated context in any free table cycle. A read slot may also be taken by
reads outside the model, which stands for the top streaming a long packet from
the same slice and lets the walk fall behind.

Counterexamples
---------------

The models follow the plan's pipeline, which started at the header word. Each
counterexample below is the failing run of the variant named, and each is
covered by a testbench case: a run of the main testbench (its ``+test=`` name)
or a case of the directed testbench ``era_cases_tb`` (its ``+case=`` name).

.. list-table::
   :header-rows: 1
   :widths: 4 38 38 20

   * - #
     - Counterexample (variant)
     - Resolution
     - Testbench case
   * - 1
     - The top reads a trimmed or timed-out packet's head, frees it and sees
       its address reused before the walk has read the head's link entry. The
       walk then frees a cell that it does not own (messages-no-capture,
       pipeline-no-capture).
     - The models copy the link entry on the top's read. The RTL instead
       keeps the head's successor in the context row and starts the walk
       there, so it never reads the head's link entry.
     - head_reuse
   * - 2
     - With word 3 of a cell held back, its descriptor reaches the top before
       the cell is written, and the top reads an unwritten cell
       (pipeline-early-descriptor).
     - Does not arise in the RTL, because the pipeline starts after word 3
       and commits in slot 0 after the bank write.
     - held_last_word
   * - 3
     - The sweep closes a context whose last cell still waits in the write
       buffer, and the walk follows a link that is not written
       (pipeline-sweep-ignores-write-buffer).
     - Resolved as 2. The cell is between decision and commit until after
       its bank write, so the abandon rule covers it.
     - sweep_write_buffer
   * - 4
     - The sweep closes a context that a cell in the pipeline is about to
       change, and a chain cell ends up outside its context
       (pipeline-sweep-ignores-pipeline).
     - The close is abandoned while a cell of the context is between its
       decision and its commit.
     - sweep_race_trim
   * - 5
     - A map entry is trusted without comparing the pair, and an egress cell
       comes from another pair (pipeline-trust-without-pair).
     - The trust check compares the context row's pair.
     - stale_map
   * - 6
     - A map entry is trusted without the allocation check, and a chain cell
       ends up outside its context (pipeline-trust-without-allocated).
     - The trust check also needs the context to be allocated. Both checks
       are needed.
     - stale_map
   * - 7
     - A sweep close without an entry beyond the reservation overflows a
       descriptor queue (pipeline-sweep-without-reservation). This is finding
       R4 of *Chamomile-ERA design review*.
     - The credit rule keeps one entry of each queue spare for the sweep.
     - queues_full

Decisions taken in the models
-----------------------------

The models fixed these points, which the RTL keeps.

* The next cell's map read at h + 5 and table read at h + 6 see the writes at
  h + 4, so the pipeline needs no bypass.
* The trust check at h + 3 uses the free-context list of that cycle and the
  pair from the table read at h + 2. The RTL samples the list a cycle early and
  adds the sweep's last close (`Context pipeline`_).
* The sweep reads the table and samples the free-context list in a free table
  cycle and decides one cycle later. A close writes neither the table nor the
  map.
* A first cell that finds no free context is trimmed at its header, whatever
  the watermarks.
* One write buffer is enough, because the next cell never needs it earlier.
* The walk queue needs at least two entries. With one, no credit is returned
  while a walk is pending.
