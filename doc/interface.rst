==========================
Chamomile-ERA interface
==========================

Chamomile-ERA rebuilds packets from the 64-byte cells of four fabric lanes and
streams them to the egress traffic manager in 512-bit words. Each lane is
served by one reassembly slice (``era_slice``), and the top level (``era_top``)
holds the shared queues, the egress port, the per-source counters and the
configuration decoder. This guide gives what you see at the ports of both
levels, fully enough to write a testbench from. How the design works inside is
in *Chamomile-ERA specification*.

Conventions
===========

There is one clock, ``clk``. All ports of both levels are synchronous to it,
except ``rst_n`` of ``era_top``. A value is said to be at a port *in cycle c*
when it is stable there before the rising edge that ends cycle c, which is the
edge that captures it. Cycle numbers below count such cycles.

Byte counts are six bits wide everywhere (the header ``bytes`` field,
``egress_bytes`` and the descriptor's head bytes). A value of 1 to 63 is taken
literally, and 0 means 64.

A packet's length counts whole cells. All cells but the last count 64 bytes, so
a packet of *n* cells whose last cell holds *b* valid bytes has the length 64
(*n* - 1) + *b*, and a packet of length *L* has (*L* + 63) >> 6 cells. A packet
holds at most 16,383 bytes, the largest 14-bit length.

Formats
=======

Cell header
-----------

A cell is four 128-bit words. Bits [63:0] of word 0 of each cell carry the cell
header. On a packet's first cell, bits [127:64] of word 0 are payload (or the
command of a configuration packet). Words are numbered 0 to 3 in arrival order.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - source
     - 0 to 254 for traffic. 255 marks a configuration packet.
   * - [10:8]
     - class
     - Traffic class. The 11-bit pair {source, class} gives 2,048 pairs.
   * - [11]
     - first
     - The cell is the first cell of a packet.
   * - [12]
     - last
     - The cell is the last cell of a packet.
   * - [18:13]
     - bytes
     - Valid bytes of the cell, including the 8-byte header (0 means 64). It is
       read only on a packet's last cell. Other cells count 64.
   * - [32:19]
     - length
     - Packet length in bytes, on the first cell. This is the original length,
       which the block keeps for trimmed and timed-out packets.
   * - [33]
     - trimmed
     - 0 on the lane. Set by the egress header rewrite.
   * - [34]
     - timed_out
     - 0 on the lane. Set by the egress header rewrite.
   * - [63:35]
     - reserved
     - Carried unchanged to egress.

The block does not check ``length`` against the cells that arrive. The length
that it reports on egress for a complete packet is the running length of the
cells it received.

Descriptor
----------

A slice hands each packet that it closes to the top as a 42-bit descriptor on
``desc_data``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - head
     - Buffer address of the packet's first cell.
   * - [21:8]
     - length
     - Running length of the packet. For a trimmed or timed-out packet it is
       the running length stored at the close (64 for a packet trimmed at its
       header), and the top takes the original length from the stored header
       instead.
   * - [24:22]
     - class
     - Class of the packet.
   * - [32:25]
     - source
     - Source of the packet.
   * - [38:33]
     - head bytes
     - Valid bytes of the head cell (0 means 64). It is 0 for every packet of
       more than one cell and for every trimmed or timed-out packet, because
       such a packet's head cell is never its last and always holds 64 bytes.
   * - [39]
     - single
     - The head cell is the packet's only cell.
   * - [40]
     - trimmed
     - The packet was trimmed. Only the head cell is kept.
   * - [41]
     - timed_out
     - The packet was closed by the age sweep. Only the head cell is kept.

At most one of single, trimmed and timed_out is set. A packet with trimmed or
timed_out set has exactly one cell to read, its head. Any other packet has
(length + 63) >> 6 cells.

Link entry
----------

The link memory holds one 34-bit entry per buffer address. The entry of cell
*c* describes the cell that follows *c* in its packet. It is written once, when
that successor is stored, and it is not visible at any port. It is listed here
because the collision rules below refer to it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - next
     - Buffer address of the next cell.
   * - [13:8]
     - next bytes
     - Valid bytes of the next cell (0 means 64).
   * - [14]
     - next last
     - The next cell is the packet's last.
   * - [33:15]
     - unused
     - Written as 0.

Configuration command and response
----------------------------------

A configuration packet is a packet of source 255 on any lane. Its first cell
carries one command in bits [127:64] of word 0. The bit numbers below are those
of word 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [65:64]
     - op
     - 1 read, 2 write. 0 and 3 make no access and are answered with error set.
   * - [66]
     - error
     - 0 in the command. Set in the response when the command was refused.
   * - [67]
     - reserved
     - Echoed in the response.
   * - [71:68]
     - target
     - 0 top registers, 1 to 4 the registers of slice 0 to 3, 5 the counter
       array. Targets 6 to 15 are answered with error set.
   * - [79:72]
     - address
     - Register number, or the counter row (a source number) for target 5.
   * - [82:80]
     - column
     - Counter column {slice[1:0], kind}, kind 0 for trims and 1 for timeouts.
       Used only by target 5.
   * - [95:83]
     - reserved
     - Echoed in the response.
   * - [127:96]
     - data
     - Write data. In the response, the read data, or the write data for a
       write.

A command is refused (error set, no access made) when op is 0 or 3, when the
target is 6 to 15, or when a slice target has an address above 15. A write to a
read-only location, and a write to the counter array, is ignored and answered
without error. A refused command is answered with its data field unchanged.

The response is a one-cell packet on egress.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Content
   * - word 0 [63:0]
     - Header with source 255, the class of the request, first 1, last 1,
       bytes 16, length 16, trimmed 0, timed_out 0 and reserved 0.
   * - word 0 [127:64]
     - The command as received, with error set when it was refused, and the
       read data in [127:96] for a read.
   * - words 1 to 3
     - Zero.
   * - egress_bytes
     - 16.

Reassembly slice (era_slice)
============================

Ports
-----

``era_slice`` has one parameter, ``DESC_DEPTH``, the depth of each of its two
descriptor queues (32 by default, 8 to 32 accepted). The block uses the
default. The number of scan chains, ``SLICE_SCAN_CHAINS`` (26), comes from the
package ``era_pkg``. All inputs are
registered inside the slice on their first clock edge, and all outputs are
driven by registers, so no handshake closes within one cycle across the slice
boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - Clock.
   * - rst_n
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline.
       Registered in the slice.
   * - lane_valid
     - in
     - 1
     - A lane word is present (south edge).
   * - lane_first
     - in
     - 1
     - The word is word 0 of a cell.
   * - lane_data
     - in
     - 128
     - Lane word. Bits [63:0] of word 0 are the cell header.
   * - lane_credit
     - out
     - 1
     - One cell credit to the link layer per cycle high.
   * - desc_valid
     - out
     - 1
     - A descriptor is sent this cycle (north edge).
   * - desc_high
     - out
     - 1
     - 1 for the high-priority queue, 0 for the low one.
   * - desc_data
     - out
     - 42
     - Descriptor.
   * - desc_credit_high
     - in
     - 1
     - One high-priority descriptor credit returned per cycle high.
   * - desc_credit_low
     - in
     - 1
     - One low-priority descriptor credit returned per cycle high.
   * - desc_trim
     - in
     - 1
     - The top's backlog was ``TOP_TRIM_BACKLOG`` or more in the cycle
       before.
   * - rd_valid
     - in
     - 1
     - Cell read request.
   * - rd_start
     - in
     - 1
     - The request is for the first cell of a packet, at ``rd_head``.
   * - rd_last
     - in
     - 1
     - The request is the last of its packet. Echoed on ``cell_last``.
   * - rd_head
     - in
     - 8
     - Head cell address, valid with ``rd_start``.
   * - cell_valid
     - out
     - 1
     - A cell is returned this cycle.
   * - cell_last
     - out
     - 1
     - ``rd_last`` of the request.
   * - cell_data
     - out
     - 512
     - Whole cell, word k in bits [128k+127:128k].
   * - cfg_valid
     - in
     - 1
     - Register access.
   * - cfg_write
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - cfg_addr
     - in
     - 4
     - Register number.
   * - cfg_wdata
     - in
     - 32
     - Write data.
   * - cfg_rvalid
     - out
     - 1
     - Answer to each access, reads and writes.
   * - cfg_rdata
     - out
     - 32
     - Read data, 0 for a write.
   * - cfg_slice_id
     - in
     - 2
     - Static lane number of the slice, tied at the top.
   * - sweep_strobe
     - in
     - 1
     - Check one context for age.
   * - sweep_time
     - in
     - 12
     - Time base in ticks.
   * - scan_en
     - in
     - 1
     - Scan shift enable, also the test enable of the clock gates.
   * - scan_in
     - in
     - SLICE_SCAN_CHAINS
     - Scan chain inputs.
   * - scan_out
     - out
     - SLICE_SCAN_CHAINS
     - Scan chain outputs. Tied to 0 in the RTL and connected when the chains
       are stitched.

Data outputs (``desc_high``, ``desc_data``, ``cell_last``, ``cell_data`` and
``cfg_rdata``) are undefined in cycles where their valid is low.

Frame and slots
---------------

The slices and the top run a two-bit frame counter ``frame``. It is 0 in the
first cycle after the slice's internal reset ends and counts up by one every
cycle. The slot of slice N in a cycle is (frame - N) mod 4, where N is the
value of ``cfg_slice_id``. ``cfg_slice_id`` must be stable from the start of
reset on. With rst_n first high at the slice port in cycle r, frame is 0 in
cycle r + ``SLICE_RESET_DELAY`` (see `Reset of the slice`_).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Slot
     - Use of the cell buffer and the link memory
   * - 0
     - Write one assembled cell into all four banks at its buffer address, and
       write the link entry of the context's old tail.
   * - 1, 2, 3
     - Read one whole cell and its link entry for a request from the top, or,
       with no request, read one link entry for the walk that frees a trimmed,
       timed-out or discarded chain.

A slice therefore stores at most one cell and returns at most three cells every
four cycles.

Lane protocol and credits
-------------------------

A cell is four words on cycles with ``lane_valid`` high. Idles may fall between
the words of a cell. ``lane_first`` is high on word 0 only.

After reset the link layer holds no credit. Each cycle with ``lane_credit``
high gives it one cell credit, and each word 0 that it sends spends one. The
link layer must send word 0 of a cell only while it holds a credit. A credit
given in cycle y (``lane_credit`` high at the port) can be spent by a word 0 at
the port in cycle y + 1 or later. A word 0 in cycle y itself does not see that
credit, and counts as a cell without credit if no other credit is outstanding.
The slice never has more than ``CREDIT_MAX`` = 8 credits outstanding (given and
not yet spent).

Let R be the credits outstanding plus the cells in flight. A cell is in flight
from its word 0 until it commits (see `Cell timing`_) or is dropped as
malformed. The slice returns a credit in every cycle after one out of reset in
which all of these hold, and in no other:

* R < free cells,
* R + 1 < free entries of the high descriptor queue, and likewise of the low
  one,
* R + 1 < free entries of the walk queue (``WALK_DEPTH`` = 14 entries, for
  the chains waiting behind the one being walked),
* R < ``CREDIT_MAX``.

The entry of each queue that the rule keeps spare is the age sweep's (`Age
sweep and time base`_). With the slice idle and nothing stored, it gives out
one credit per cycle up to eight at the default ``DESC_DEPTH`` of 32 (seven at
a depth of 8) and holds them until cells arrive. Once the link layer stops
sending and the top has taken all packets, the credits outstanding return to
that number.

A slice sustains one word per cycle on its lane under any interleaving of
sources and classes, as long as the top takes its descriptors and leaves read
slots for the walk.

The walk frees a trimmed, timed-out or discarded chain only in read slots that
carry no request from the top. While the top reads a packet from the slice in
every read slot, closed chains wait in the walk queue, and once the queue has
no entry to spare beyond R the slice returns no credit until the stream ends.
The lane then slows, and no chain or cell is lost.

With all four lanes at full rate the block receives one cell per cycle, which
is more than egress carries unless packets are trimmed. Short packets fill the
descriptor queues before the free cells reach ``cell_watermark``, so the slice
also trims while the packet's descriptor queue has fewer than
``descriptor_watermark`` free entries beyond R, and a packet whose last cell
arrives while the top's backlog is high (`Packets and contexts`_). Trimmed
packets leave egress as their header cell alone, and the queues drain. The
top's term acts on the backlog that egress must carry, without room in the
slice's queue, so the lanes keep one word per cycle at every ``DESC_DEPTH``
and egress finds a packet in nearly every cycle. The loads and figures are
listed in the specification's section on trimming (*Chamomile-ERA
specification*, Trimming).

Malformed input
---------------

Input that breaks the lane protocol is dropped and counted in
``malformed_cells``. A cell that is dropped this way stores nothing, and its
credit, if it spent one, is returned like that of any other cell.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Input
     - Action
     - Count
   * - A valid word without ``lane_first`` while no cell is in progress.
     - The word is dropped.
     - 1 per word
   * - Word 0 of a cell while no credit is outstanding.
     - The whole cell is dropped. Its words 1 to 3 are dropped uncounted,
       and words after them without ``lane_first`` count as stray words.
     - 1
   * - Word 0 of a new cell before the cell in progress has four words.
     - Both cells are dropped. The words that follow are discarded up to the
       next word with ``lane_first``, which starts a cell normally.
     - 2

The words discarded after a cut cell are not counted again. A cut cell whose
new word 0 also had no credit outstanding counts 2, not 3. A word 0 that
arrives before a cell without credit has four words starts a new cell by the
rules above, and the cell without credit counts 1.

Each count falls in the cycle after the word that makes it (word 0 of a cell
without credit, the new word 0 of a cut cell, a stray word) is at the lane
port.

Packets and contexts
--------------------

The slice maps each pair to one of 255 reassembly contexts. The context map row
is pair[10:3], and its slot within the row is pair[2:0]. A map entry counts
only while its context is allocated and the context holds the same pair, so the
slice needs no clearing of its memories after reset. A cell with a valid map
entry is said to have a *trusted context*.

Complete cells are handled in the order they arrived on the lane, each in the
cycle in which it is decided (cycle h + 3 in `Cell timing`_). The rules below
use the free cells, free contexts, free descriptor queue entries and R as they
stand in cycle h + 2. "Below a trim level" means any of these:

* free cells are fewer than ``cell_watermark``,
* free contexts are fewer than ``context_watermark``,
* ``descriptor_watermark`` is not 0, and the free entries of the descriptor
  queue that ``class_priority`` picks for the cell's class, less R, are fewer
  than ``descriptor_watermark``. The compare is exact for every level from 1
  to 63 and every R, so it never wraps.
* for the packet's last cell alone (a later cell with ``last`` set),
  ``descriptor_watermark`` is not 0 and the top's backlog was
  ``TOP_TRIM_BACKLOG`` or more in cycle h, as ``desc_trim`` at the slice port
  in cycle h + 1 shows. This term never trims a first cell or a cell that is
  not the last.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Outcome
   * - first and last (one-cell packet)
     - Stored. A descriptor with single set is sent at once. It takes no
       context and is never trimmed, whatever the trim levels.
   * - first, not last, not below a trim level
     - Stored. A context is allocated and the pair's map slot names it. The
       running length is 64 and the start time is ``sweep_time``.
   * - first, not last, below a trim level or with no free context
     - Trimmed at the header. The cell is stored and a descriptor with trimmed
       set, single clear, length 64 and head bytes 0 is sent at once. A first
       cell that finds no free context is trimmed even when no trim level is
       crossed. No context is taken,
       and the pair's map slot is set to "no context" (8'hFF), so the later
       cells of the packet are orphans.
   * - later cell, trusted context, not below a trim level
     - Stored and linked behind the tail. The running length grows by 64, or
       by ``bytes`` on the last cell. On the last cell the context is closed
       and its descriptor sent.
   * - later cell, trusted context, below a trim level
     - The packet is trimmed. This cell is dropped without being counted,
       even when it is the packet's last cell. The head cell is kept, the
       rest of the stored chain is freed by the walk, the context is freed,
       and a descriptor is sent with trimmed set, single clear, head bytes 0
       and the running length before this cell. Later cells of the packet
       are orphans.
   * - later cell, no trusted context
     - Orphan. Dropped and counted in ``orphan_cells``.
   * - first cell while the pair's packet is open
     - The open packet is discarded. All its cells, the head included, are
       freed by the walk, no descriptor is sent and ``discarded_packets``
       counts one. The new packet then proceeds as a first cell by the rules
       above, in the same context. If it is a one-cell packet or is trimmed at
       the header, the context is freed instead.

Setting ``cell_watermark`` to 0 turns off trimming on free cells. A packet that
fills the buffer then holds the lane without credits until the sweep times it
out.

The descriptor level is the register ``descriptor_watermark`` from release 1.2
(block identifier 32'h4552_4102). Before, it was the constant
(``DESC_DEPTH`` - ``CREDIT_MAX``) / 2, which is 12 at the built depth of 32.
The register resets to ``TRIM_LEVEL``, the same value but at least 1 (12 at a
depth of 32, 4 at 16 and 1 at 8), so the top's term acts at every depth. While
the top's backlog is ``TOP_TRIM_BACKLOG`` or more, the packets of two cells or
more whose last cell is decided are trimmed, and while the slice's descriptor
queue is full or nearly so, for example while ``egress_ready`` is low, every
packet of two cells or more that is decided is trimmed. Setting
``descriptor_watermark`` to 0 turns both terms off. A
held egress then stops the lanes through the credit rule instead
(`Lane protocol and credits`_): once a queue has no more than R + 1 free
entries the slice returns no credit, the lane waits, and every packet is delivered whole once
egress resumes, as long as free cells and contexts stay at or above their
watermarks and egress resumes before an open packet is older than
``age_limit``. A level above ``DESC_DEPTH`` - R can never be met, so every packet
of two cells or more is then trimmed at its header, while one-cell packets
stay whole. The level of 63 does this at every R.

A write to ``descriptor_watermark`` takes effect from cycle c + 2
(`Configuration registers`_). A cell is decided with the level that stands in
its cycle h + 2, so a cell whose word 3 is in the input register in cycle
h = c or later is decided with the new level, and one with h = c - 1 or earlier
with the old one. A reset of the slice loads ``TRIM_LEVEL``, also when it meets
a write, since the access in flight is dropped with the reset.

Cell timing
-----------

Let h be the cycle in which word 3 of a cell is in the slice's input register,
one cycle after it was at the lane port. Only a complete cell enters the
context pipeline, so a cell dropped as malformed leaves no trace in the map or
the context table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Step
   * - h
     - Buffer address taken from the free-cell list. The cell moves to the
       write buffer.
   * - h + 1
     - Context map row read.
   * - h + 2
     - Context row read. Levels compared with the watermarks and the
       descriptor trim level.
   * - h + 3
     - Decision (the cell is *decided*).
   * - h + 4
     - Map row and context row written. Free lists updated. Orphans and
       discarded packets counted.
   * - first slot 0 in h + 1 to h + 4
     - Cell written into the four banks.
   * - first slot 0 in h + 4 to h + 7
     - Commit: link entry of the old tail written, descriptor pushed, walk
       queued, reservation released.

The next cell can complete in cycle h + 4 at the earliest, so its reads in
h + 5 and h + 6 see these writes. Because the commit follows the bank write, a
descriptor never leaves before its cells and link entries are stored.

Descriptors and descriptor credits
----------------------------------

The slice keeps two descriptor queues of ``DESC_DEPTH`` entries. The class of a
packet selects the queue through ``class_priority``, read at the close. At most
one descriptor leaves per cycle, with ``desc_high`` naming its queue, and a
high descriptor that can leave goes before a low one.

A descriptor pushed at a commit in cycle k is at the port in cycle k + 3 when
no other descriptor waits ahead of it and a credit of its priority is held. For a cell
that closes a packet this is 8 to 11 cycles after word 3 was at the lane port,
depending on the slot.

After reset the slice holds ``DESC_CREDITS_TOP`` = 2 credits for each priority.
It spends one per descriptor of that priority and sends a descriptor only while
it holds a credit of its priority. Each cycle with ``desc_credit_high`` (or
``desc_credit_low``) high returns one credit. The top must never return more
credits than it has received descriptors, because the slice does not check
this.

The top counts its backlog over both queues, entries and heads: each
descriptor adds its cells on egress (1 with single, trimmed or timed_out set,
otherwise its length in 64-byte cells, rounded up) plus ``TOP_DESC_COST``.
A push or pop in cycle c is in the count from cycle c + 2. The top drives
``desc_trim`` high in each cycle after one in which the count was
``TOP_TRIM_BACKLOG`` or more. The slice trims by this input (`Packets and
contexts`_) and uses it for nothing else.

Descriptors of one priority leave in the order their packets closed. A
descriptor leaves only after the cells that it names and the link entries of
its chain have been written. The top may request its cells as soon as it has
the descriptor.

Read requests and cell timing
-----------------------------

The top reads a packet with one request per cell. The first request has
``rd_start`` set and names the head in ``rd_head``. Each later request reads
the cell that follows the previous one in the same packet. The last request has
``rd_last`` set. A trimmed or timed-out packet is read with one request, which
has both set. Requests of one packet may come back to back or with gaps, but
requests of two packets must not interleave.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - c
     - ``rd_valid`` is high at the slice port.
   * - c + 1
     - The cell and its link entry are read. Slot (c + 1) must not be 0.
   * - c + 3
     - ``cell_valid``, ``cell_data`` and ``cell_last`` at the slice port.

The top must assert ``rd_valid`` only in a cycle c for which the slot of cycle
c + 1 is not 0, and the slice does not check this. If it does, the slot's
write goes ahead and the returned cell is unspecified. A cell is freed as it is
read, and its address can be taken by a new cell from the next slot 0 on. The
slice does not check that a request names a stored cell or that a packet is
read with the right number of requests.

Configuration registers
-----------------------

An access with ``cfg_valid`` high in cycle c is answered with ``cfg_rvalid``
high in cycle c + 2, for reads and writes alike. A write takes effect from
cycle c + 2. Only one access may be in flight. The next ``cfg_valid`` must come
no earlier than the cycle after ``cfg_rvalid``. Bits of a register beyond its
width are ignored on a write and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 48

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - cell_watermark
     - rw [8:0]
     - 16
     - Trim while free cells are fewer than this.
   * - 1
     - context_watermark
     - rw [8:0]
     - 8
     - Trim while free contexts are fewer than this.
   * - 2
     - age_limit
     - rw [11:0]
     - 2048
     - Time-out age in ticks of ``sweep_time``.
   * - 3
     - class_priority
     - rw [7:0]
     - 8'hF0
     - Bit c set sends class c to the high-priority queue.
   * - 4
     - orphan_cells
     - ro [31:0]
     - 0
     - Orphan cells, wrapping.
   * - 5
     - malformed_cells
     - ro [31:0]
     - 0
     - Malformed input as counted above, wrapping.
   * - 6
     - discarded_packets
     - ro [31:0]
     - 0
     - Open packets discarded by a new first cell of their pair, wrapping.
   * - 7
     - levels
     - ro
     - 32'h00FF_0100
     - [8:0] free cells (0 to 256), [24:16] free contexts (0 to 255).
   * - 8
     - descriptor_watermark
     - rw [5:0]
     - ``TRIM_LEVEL`` (12 at ``DESC_DEPTH`` 32, 4 at 16, 1 at 8)
     - Trim while the free entries of the class's descriptor queue, less R,
       are fewer than this, and a packet at its last cell while
       ``desc_trim`` flags the top's backlog. 0 turns both off.
       From release 1.2, and read as 0 before.
   * - 9
     - descriptor_levels
     - ro
     - ``DESC_DEPTH`` in each field (32'h0020_0020 at 32)
     - [5:0] free entries of the high-priority descriptor queue, [21:16]
       of the low-priority queue (0 to ``DESC_DEPTH`` each). From release
       1.3, and read as 0 before.
   * - 10 to 15
     - none
     - ro
     - 0
     - Read as 0.

A write to a read-only register is ignored and answered like any write.

A read of ``levels`` with ``cfg_valid`` in cycle c returns the free cells and
contexts as they stand in cycle c + 1, after every take and free of cycle c.

A read of ``descriptor_levels`` with ``cfg_valid`` high in cycle c returns
each queue's free entries as they stand in cycle c + 1, after every push and
send of cycle c and before those of cycle c + 1. A descriptor is sent from its
queue two cycles before it is at ``desc_valid``, so one that is at the port in
cycle c + 2 or earlier is counted as free, and one that is at the port in cycle
c + 3 or later is not. A descriptor pushed at a commit or a sweep close in
cycle c or earlier is counted as taken. When a push and a send of one queue
fall in cycle c, both are counted and the level is unchanged. The counts are
those of the queues alone, and the entries reserved for credited cells (R) are
not taken off. A read in the first cycle after a reset of the slice returns the
reset value.

Age sweep and time base
-----------------------

``sweep_time`` is a 12-bit tick count from the top, wrapping at 4096. A context
records as its start time the ``sweep_time`` that was at the port in cycle
h + 2 of its packet's first cell. Each cycle with ``sweep_strobe`` high checks
one context, in the order 0, 1, and so on to 254, then 0 again, starting from 0
after reset. An allocated context whose age, (time - start) mod 4096, is larger
than ``age_limit`` is closed like a trim, with timed_out set instead of
trimmed. The head cell is kept and the rest of its chain is freed by the walk.
The descriptor carries the stored running length, single clear and head bytes
0.

A check runs as follows, for a strobe at the port in cycle s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Step
   * - s + 2
     - The check starts. A context that is not allocated is skipped in this
       cycle, and the check ends.
   * - x, the first cycle from s + 2 on that meets the conditions below
     - Context row read.
   * - x + 1
     - Age compared, with time = ``sweep_time`` as it was at the port in
       cycle x - 2.
   * - x + 2
     - Close, unless abandoned (below). Descriptor pushed and walk queued.
   * - x + 5
     - Earliest cycle of the descriptor at the port.

The row is read in a cycle x in which no cell reads or writes the context
table (no cell in its cycle h + 2 or h + 4), the slot of x is not 2 (so that
the close never falls in slot 0), and R (`Lane protocol and credits`_) is
smaller than the free entries of each descriptor queue and of the walk queue
(the chains waiting behind the one being walked). Only one check runs at a
time, and it takes the entry of each queue that the credit rule keeps spare. A
strobe that arrives while a check is pending is merged into it. Strobes must
be at least 32 cycles apart.

A close races a cell of the same context when that cell is decided but not
yet committed (from its cycle h + 3 up to and including its commit cycle) in
cycle x + 1 or x + 2. The close is then abandoned, and the context is checked
again on the next pass. A cell of the context that is decided after the close
(from x + 3 on) finds no trusted context, so a later cell becomes an orphan
and a first cell starts a new packet. As a result, a context that receives a
cell in every check's window may never be timed out.

Because the age wraps, one pass (255 strobes) must take fewer than 4096 -
``age_limit`` ticks, or an old context can look young.

Scan
----

In the functional mode ``scan_en`` must be 0. With ``scan_en`` at 1 (shift
mode, ``clk`` at 100 MHz) the flip-flops of the slice shift from ``scan_in[k]``
to ``scan_out[k]`` along chain k. A chain holds at most 250 flip-flops (at
most 233 in the release build, run release_1_0). You must reset the slice
after shifting, because its functional state is then arbitrary.

Reset of the slice
------------------

Reset of the slice clears its control state: the credit and reservation
counts, the descriptor queues and credits (back to two per priority), the free
lists (all 256 cells and 255 contexts free), the walk queue, the sweep pointer,
the counters and the registers. Data registers keep their contents and are
not used until they are written again. The SRAMs keep their contents, which are no longer trusted. Packets
that were open or waiting to be read are lost, and their cells are free. The
link layer and the top must be reset with the slice.

Let rst_n be low at the slice port in cycle a (after being high) and first high
again in cycle r. ``SLICE_RESET_DELAY`` is the single register that the slice
puts on rst_n, so the internal reset is active from cycle a + 1 to cycle r.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycles
     - Behaviour
   * - a + 1
     - Outputs may still carry the last result from before reset.
   * - a + 2 to r + 1
     - ``lane_credit``, ``desc_valid``, ``cell_valid`` and ``cfg_rvalid`` are
       0.
   * - a to r
     - Input transfers are ignored and counted nowhere: lane words,
       descriptor credits, read requests, register accesses and sweep
       strobes.
   * - r + 1
     - First cycle out of reset. frame is 0. An input transfer in this cycle
       is handled by the normal rules, and a register access is answered in
       cycle r + 3. A cell that starts before the first credit is malformed.
   * - r + ``SLICE_FIRST_CREDIT``
     - First cycle in which ``lane_credit`` can be high.

Reset does not touch the scan path. ``scan_en``, ``scan_in`` and ``scan_out``
behave the same in and out of reset. In the four-state simulation
``lane_credit``, ``desc_valid``, ``cell_valid`` and ``cfg_rvalid`` must be
known from cycle a + 2 on, whatever the state before reset.

Assembled block (era_top)
=========================

Ports
-----

``era_top`` has no parameter, and its four slices keep their own default
``DESC_DEPTH`` of 32. The lane ports connect straight to the lane ports of
``u_slice0`` to ``u_slice3``, with no register in the top.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - Clock.
   * - rst_n
     - in
     - 1
     - Reset, active low, asynchronous at the pin and synchronized inside.
   * - laneN_valid (N = 0 to 3)
     - in
     - 1
     - Lane N word present. Behaves as ``lane_valid`` of slice N.
   * - laneN_first
     - in
     - 1
     - Word 0 of a cell on lane N.
   * - laneN_data
     - in
     - 128
     - Lane N word.
   * - laneN_credit
     - out
     - 1
     - Cell credit to lane N's link layer.
   * - laneN_reset
     - out
     - 1
     - Slice N is in reset. The link layer drops its credits and any partial
       cell (`Reset of the block`_).
   * - egress_valid
     - out
     - 1
     - An egress word is offered.
   * - egress_first
     - out
     - 1
     - The word is the first cell of a packet.
   * - egress_last
     - out
     - 1
     - The word is the last cell of a packet.
   * - egress_bytes
     - out
     - 6
     - Valid bytes of the word with ``egress_last`` (0 means 64). 0 on other
       words.
   * - egress_data
     - out
     - 512
     - One whole cell, word k in bits [128k+127:128k].
   * - egress_ready
     - in
     - 1
     - The traffic manager takes the offered word in this cycle.
   * - scan_en
     - in
     - 1
     - Scan shift enable, also the test enable of the clock gates.
   * - scan_in
     - in
     - BLOCK_SCAN_CHAINS
     - Scan chain inputs.
   * - scan_out
     - out
     - BLOCK_SCAN_CHAINS
     - Scan chain outputs.

Lanes
-----

Each lane behaves exactly as the lane of its slice (`Lane protocol and
credits`_, `Malformed input`_ and `Packets and contexts`_). Lane N is served by
``u_sliceN``, whose registers are configuration target N + 1 and whose trims
and timeouts are counted in columns {N, kind} of the counter array.

Egress protocol
---------------

Egress uses valid and ready. A word moves in a cycle in which ``egress_valid``
and ``egress_ready`` are both high. Once ``egress_valid`` is high it stays
high, with all egress outputs unchanged, until the word is taken. The block may
raise ``egress_valid`` whatever ``egress_ready`` does.

Each word carries one whole cell. The words of one packet leave in order and
without words of another packet between them, although ``egress_valid`` may be
low between any two words. ``egress_first`` marks a packet's first cell and
``egress_last`` its last, and a one-word packet has both.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Packet
     - Words
     - egress_bytes on the last word
   * - complete, one cell
     - 1
     - head bytes of the descriptor
   * - complete, n cells
     - n
     - length of the descriptor, bits [5:0]
   * - trimmed or timed out
     - 1 (the head cell)
     - 0 (64)
   * - configuration response
     - 1
     - 16

``egress_bytes`` is 0 on every word without ``egress_last``. Configuration
packets are not sent on egress. Their response takes the packet's place in the
egress order (`Configuration packets`_).

Packets of one slice and one priority leave in the order that the slice closed
them, so packets of one pair keep their order. The order between slices, and
between the two priorities of one slice, is free within the scheduling rules
below. A packet is never interrupted.

While ``egress_ready`` is high and packets are queued, egress sustains at least
three cells every four cycles; one load stays below it, one-cell packets on
one lane beside 60-cell packets on the other three (*Chamomile-ERA
specification*, section "Trimming"). Packets read with one request leave at up
to one per cycle when consecutive ones come from different slices, and longer
packets from different slices leave faster than three cells in four, because
cells of the next packet are read in the cycles in which the slice of the
packet in progress is blocked. The top requests a cell from a slice only when its
egress buffer has room for it, counting the cells already in flight, so
``egress_ready`` may stay low for any number of cycles without loss. The words
in flight then wait in the egress buffer, and no word is dropped or repeated.

Egress scheduling and latency
-----------------------------

The top grants at most one cell request per cycle in the whole block. A grant
in cycle g puts ``rd_valid`` at the slice port in cycle g + 1 and the cell at
the slice's ``cell_`` port in g + 4, and the word is at the egress port in
g + 7 when the egress buffer is empty and ``egress_ready`` is high. With the
top otherwise idle, a descriptor at a slice's port in cycle d has its credit
returned in d + 2, its first cell granted in d + 4 or d + 5, and its first word
at the egress port in d + 11 or d + 12.

A slice is *blocked* in a cycle g in which a read granted in g would fall in
its slot 0 (the slot of g + 2 is 0). The egress buffer has eight entries and
gives eight credits, one taken by each granted cell and by each configuration
packet, and each returned when an entry moves towards the output register. Its
entries are shared by two queues, one for the cells of the active packet and
one for cells fetched ahead (rule 7), and the output takes the cells of the
active packet up to its last one before those fetched ahead. The scheduler
holds at most two packets from the top's queues, an *active* and a *waiting*
one, and grants by these rules.

1. It takes at most one queue head per cycle, the high queue's first. When the
   active place is free, the waiting packet is low and has not started, and
   the high queue holds a packet, that high packet becomes active and the low
   one keeps waiting.
2. Once a packet's first cell is granted, the packet becomes the active one,
   or stays the waiting one if it was fetched ahead (rule 7), and its later
   cells are granted one per cycle in which its slice is not blocked and a
   credit is held, before any cell of a packet that has not started. The later
   cells of a configuration packet need no credit.
3. A first cell is granted only while a credit is held and no configuration
   response is pending.
4. Before either has started, the waiting packet goes first if it is high and
   the active one is low. Otherwise the active packet goes first.
5. In a cycle in which the packet that goes first is blocked, the other one
   may start in its place if its own slice is not blocked and it has the same
   or a higher priority.
6. The exception to strict priority: in a cycle in which a high packet that
   goes first is blocked, a low packet may start in its place if it is read
   with one request (one-cell, trimmed or timed out), is not a configuration
   packet, and at least two credits are held. The high packet still starts in
   exactly the cycle in which it would have started otherwise.
7. Fetch ahead: in a cycle in which the active packet has started and is
   blocked, a cell of the waiting packet is granted if its slice is not
   blocked, neither packet is a configuration packet, at least
   ``FETCH_CREDITS`` = 2 credits are held and fewer than ``FETCH_LIMIT`` = 2
   cells fetched ahead wait behind the active packet. A waiting packet that has not
   started also needs no configuration response pending and, if it is low,
   an empty high queue. Its cells wait in the egress buffer and leave after
   the active packet's last cell, in the order granted. When the active
   packet's last cell is granted, the waiting packet becomes active and goes
   on from where it stood. A waiting packet whose last cell is fetched ahead
   has left the scheduler, and the next queue head becomes the waiting
   packet and may be fetched ahead in turn.

A blocked packet and an unblocked one always come from different slices, so
rules 5, 6 and 7 never reorder the packets of one slice. A packet's cells leave
egress together, without another packet's cells between them. Because a cell
is fetched ahead only while two credits are held, at least one credit always
stays for the active packet, whose cells leave the buffer first and return
their credits, so cells fetched ahead never hold every credit. At most two
cells wait ahead, each holding its credit until the active packet ends, so
the active packet keeps six credits, as many as a packet read three cells in
four cycles can use in the seven cycles that a credit takes to come back.
Four 60-cell packets of four slices, queued while ``egress_ready`` was low,
leave in 310 cycles against 315 without fetching ahead, and sixteen 16-cell
packets in 295 against 332 (case ``fetch_ahead``).

Egress header rewrite
---------------------

The top rewrites bits [63:0] of word 0 of a packet's first cell. All other bits
of that cell, and the later cells, leave as they were stored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value on egress
   * - source, class
     - From the descriptor.
   * - first
     - 1.
   * - last
     - 1 for a one-cell, trimmed or timed-out packet, else 0.
   * - bytes
     - Head bytes of the descriptor.
   * - length
     - The descriptor's length, or for a trimmed or timed-out packet the
       original length from the stored header.
   * - trimmed, timed_out
     - From the descriptor.
   * - reserved
     - From the stored header.

Configuration packets
---------------------

A configuration packet travels like any other packet. Its slice queues it by
``class_priority``, and it can be trimmed, timed out or discarded by the same
rules, with its trims and timeouts counted in row 255. When the top serves it,
the top reads all its cells and sends none of them. It executes the command of
the head cell, which a served configuration packet always keeps, and puts the
response on egress in the packet's place.

The packet takes one egress buffer credit, for its response, at its first
cell. Its later cells are still read and dropped, and no other packet starts
until the response is written into the egress buffer. The table gives the
cycles from the grant of the first cell to the response word at the egress
port, with the egress buffer empty and ``egress_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command
     - Cycles
   * - Top register, refused command, counter write
     - 9
   * - Slice register
     - 13
   * - Counter read, event FIFO empty
     - 12 or 13, plus 2 for each event queued ahead of it

A write to a slice register takes effect before the response is sent. Writes
to ``tick_cycles`` and ``sweep_interval`` take effect from the next tick or
strobe.

Top registers
-------------

The top registers are reached only by configuration packets, with target 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 10 52

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - id
     - ro [31:0]
     - 32'h4552_4106
     - Block identifier. Release 1.6 reads 32'h4552_4106, release 1.5
       32'h4552_4105, release 1.4
       32'h4552_4104, release 1.3 32'h4552_4103, release 1.2 32'h4552_4102,
       releases 1.0 and 1.1 32'h4552_4101.
   * - 1
     - tick_cycles
     - rw [15:0]
     - 256
     - Cycles per tick of ``sweep_time``. 0 acts as 1.
   * - 2
     - sweep_interval
     - rw [15:0]
     - 32
     - Cycles between sweep strobes to each slice. Values below 32 act as 32.
   * - 3
     - status
     - ro
     - 0
     - [6:0] high queue level, [14:8] low queue level (0 to 65 each),
       [20:16] event FIFO level.
   * - 4 to 255
     - none
     - ro
     - 0
     - Read as 0.

A slice target (1 to 4) reaches that slice's registers at the address given,
which must be 0 to 15.

Counter array
-------------

The counter array (target 5) holds 256 rows, one per source, of eight 32-bit
columns. Column {s, kind} of row x counts the descriptors of source x from
slice s that had trimmed set (kind 0) or timed_out set (kind 1). A descriptor
with both set counts as a timeout. The counters wrap and are read-only. A row
reads 0 until its first event after reset. One-cell packets are not trimmed
and do not count.

Counter events pass through a hold register. At most one event enters per
cycle, so a low descriptor that carries an event waits one cycle while a high
one with an event is taken. From the hold register a trim (kind 0) whose
counter has no pending trim becomes a pending bit, one for each source and
slice. Every other event, which is a timeout or a trim whose counter already
has a pending bit, enters an event FIFO of 16 entries. The array makes one
update of a row every two cycles. An update adds its FIFO event, if it has
one, and every pending bit of its row, and clears those bits. In each even
cycle the array serves the FIFO first, then a configuration read, then the
lowest row that holds a pending bit. A descriptor that carries an event waits
only while the FIFO is full, and the sweep strobes pause while the FIFO holds
more than eight entries. No event is lost.

Trims of different counters therefore take no FIFO entry. Two-cell
packets on all four lanes at full rate, all of them trimmed, bring one trim
every two cycles, which is the array's rate, and the pending bits hold them
without stopping the intake, so the slices' descriptor queues drain and the
share of trimmed packets falls to what egress needs. A trim of a counter
whose bit is already set takes a FIFO entry, and its update takes the bit as
well. Trims at the header of the first cells of many interleaved pairs can
bring one event per cycle, and once 1,024 counters hold pending bits or the
repeats fill the FIFO, the intake waits and the lanes slow.

A read returns the counter's value in the array plus its pending bit, sampled
in the read's issue cycle, so the value read does not depend on whether the
trim has reached the array yet.

Time base and sweep
-------------------

``sweep_time`` is 0 after reset and counts up by one every ``tick_cycles``
cycles, wrapping at 4096. The top strobes all four slices in the same cycle,
first 32 cycles after the first cycle out of reset and then once every
``sweep_interval`` cycles. A strobe that falls due while the event FIFO holds
more than eight entries waits until it holds eight or fewer.

Reset of the block
------------------

The block has one clock domain and one reset, so a reset always resets the
whole block. ``rst_n`` passes a two-flip-flop synchronizer and a reset pipeline
of equal depth to each slice and to the top logic, so all of the block enters
and leaves reset in the same cycle. Reset clears the same state as in each
slice and, at the top, the descriptor queues, the egress buffer, the event
FIFO, the pending trim bits and the row-valid bits of the counter array (so
all counters read 0), the time base, and the top registers. Packets inside the
block are lost.

Let e be the cycle ending with the first rising edge of ``clk`` that samples
``rst_n`` low, and f the cycle ending with the first edge that samples it high.
Because ``rst_n`` is asynchronous, a change close to a clock edge may be
sampled one cycle later. ``rst_n`` must stay low for at least four cycles. The
whole block is in reset from cycle e + ``BLOCK_RESET_LATENCY`` to cycle
f + ``BLOCK_RESET_LATENCY`` - 1, and the rules of `Reset of the slice`_ apply with
a = e + ``BLOCK_RESET_LATENCY`` - 1 and r = f + ``BLOCK_RESET_LATENCY`` - 1.

``BLOCK_RESET_LATENCY`` is 4: the two synchronizer flip-flops, one pipeline
flip-flop for each slice and the slice's own register. The top logic has two
flip-flops after the synchronizer, so it leaves reset in the same cycle as the
slices. ``frame`` is 0 in cycle f + 4, and ``BLOCK_FIRST_CREDIT`` is 5, so the
first lane credit can come in cycle f + 5.

``laneN_reset`` tells lane N's link layer of the reset. It is driven by a
flip-flop beside the pipeline flip-flop of ``u_sliceN`` and is high from cycle
e + ``BLOCK_RESET_LATENCY`` - 1, the first cycle in which lane words are
ignored, through cycle f + ``BLOCK_FIRST_CREDIT`` - 1. It is low from cycle
f + ``BLOCK_FIRST_CREDIT`` on, the first cycle in which ``laneN_credit`` can be
high, and stays low while the block works. The four indications rise and fall
in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cycles
     - Behaviour
   * - up to e + ``BLOCK_RESET_LATENCY`` - 2
     - The block works normally. ``laneN_reset`` is 0.
   * - e + ``BLOCK_RESET_LATENCY`` - 1 to f + ``BLOCK_FIRST_CREDIT`` - 1
     - ``laneN_reset`` is 1.
   * - e + ``BLOCK_RESET_LATENCY`` - 1 to f + ``BLOCK_RESET_LATENCY`` - 1
     - Lane words are ignored and counted nowhere.
   * - e + ``BLOCK_RESET_LATENCY`` + 1 on
     - ``laneN_credit`` and ``egress_valid`` are 0 until the first credit. A
       packet on egress is cut short.
   * - f + ``BLOCK_RESET_LATENCY``
     - First cycle out of reset. Lane words are accepted from this cycle on.
   * - f + ``BLOCK_FIRST_CREDIT``
     - First cycle in which ``laneN_credit`` can be high. ``laneN_reset`` is
       0 from this cycle on.

``egress_ready`` is ignored while the block is in reset. ``laneN_credit`` and
``egress_valid`` must be known from cycle e + ``BLOCK_RESET_LATENCY`` + 1 on in
the four-state simulation, and ``laneN_reset`` from cycle
e + ``BLOCK_RESET_LATENCY`` - 1 on.

The traffic manager must drop a packet whose ``egress_last`` it has not seen
when the block enters reset. The first word after reset has ``egress_first``
set.

A link layer need not be reset with the block, because it sees the reset at
its lane port. In every cycle with ``laneN_reset`` high the link layer must
drop all its credits, including one given by ``laneN_credit`` in the same
cycle, and drop the rest of any cell that it has begun. It then sends nothing
on lane N until it receives a new credit, which comes in cycle
f + ``BLOCK_FIRST_CREDIT`` at the earliest. Words that it sends from cycle
e + ``BLOCK_RESET_LATENCY`` - 1 to f + ``BLOCK_RESET_LATENCY`` - 1 are ignored,
so a link layer may take a few cycles to stop. A word in cycle
f + ``BLOCK_RESET_LATENCY``, where ``laneN_reset`` is still high, is dropped
and counted in ``malformed_cells``, because no credit has been given yet.

Packets that were partly sent when the reset came are lost, with every
packet inside the block. After the reset the slice holds no context, so the
first word that the link layer sends must be word 0 of a cell
(``laneN_first`` high), and that cell should be the first cell of a packet. A
word without ``laneN_first`` is dropped as malformed, and a later cell of a
packet begun before the reset finds no context and is dropped as an orphan
and counted in ``orphan_cells`` (`Malformed input`_, `Packets and contexts`_).
The link layer therefore resends such a packet from its first cell or drops
it.

A link layer that ignores ``laneN_reset`` and keeps its credits breaks the
credit protocol. The slice drops every cell that arrives while none of its
own credits is outstanding and counts it in ``malformed_cells``, so it never
accepts more cells than it has given credits since the reset. The link layer,
however, keeps its surplus until the slice next holds credits back, and the
cells that it then sends are dropped in the middle of packets. Such a packet
leaves with a cell missing, or stays open until the sweep times it out or the
next packet of its pair discards it.

Scan of the block
-----------------

The block has ``BLOCK_SCAN_CHAINS`` = ``TOP_SCAN_CHAINS`` + 4
``SLICE_SCAN_CHAINS`` = 40 + 4 x 26 = 144 chains. Bits 0 to 39 of ``scan_in``
and ``scan_out`` are the top's own chains, and bit 40 + 26 N + k is chain k of
``u_sliceN``. No chain leaves a slice or the top, and none holds more than 250
flip-flops (the top's chains hold at most 235 in the release build, run
release_1_0).
Shift mode, the functional value of ``scan_en`` and the need for a reset after
shifting are as in the slice.

Where requests meet
===================

Each table below takes one resource and gives the outcome wherever two
requests can meet on it. Where a row says that the order is free, a
testbench must accept either order. Cycles h, x and c are those of `Cell
timing`_, `Age sweep and time base`_ and `Configuration registers`_.

A buffer cell
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - The write slot and a read slot of one slice
     - They never share a cycle. A read request whose read would fall in
       slot 0 is a protocol error of the top. The slot's write is made, the
       slice still returns a cell three cycles after the request, and that
       cell is unspecified.
   * - A read of a cell and the next use of its address
     - The cell is freed in the cycle after its read, and a new cell can be
       written to the address no earlier than the next slot 0. The returned
       cell is the one that was read.
   * - A cell freed by a read or a walk step and a cell dropped by the
       context pipeline, in one cycle
     - Both are freed, and the free count rises by two. The two addresses
       always differ.
   * - A cell taken for a new cell and a cell freed, in one cycle
     - Both count. The address taken is never the one freed.
   * - The bank write of a cell and its drop as an orphan or by a trim
     - The cell is written into the banks at the first slot 0 in h + 1 to
       h + 4 and freed in h + 4, so a later cell that reuses the address is
       written after it.
   * - The top's read of a trimmed or timed-out packet's head and the walk of
       its payload
     - The walk starts from the head's successor, which the context row
       keeps, and never reads the head's link entry. The top may read, free
       and reuse the head before or after the walk, and the walk frees
       exactly the payload cells.
   * - A link write and the walk of a trimmed, timed-out or discarded chain
     - A link write goes only to the tail of an open packet, and every link
       entry of a closed chain is written before its walk is queued, at the
       close's commit. The walk never reads an entry that is still to be
       written.

A read slot
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A read request from the top and a walk step
     - The request takes the slot. The walk uses only read slots that carry
       no request, so a stream of requests in every read slot holds the walk
       back until it ends.
   * - Walks of several closed chains
     - They wait in the walk queue and run one after the other, in the order
       of their closes.

A context map row
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Cells of up to eight classes of one source, which share a row
     - The row is read whole in h + 1 and written back whole in h + 4. The
       next cell completes in h + 4 at the earliest and reads the row in
       h + 5, after the write. Every slot update is kept, whatever the order
       of the classes.
   * - A map write and a map read in one cycle
     - Cannot happen, for the same reason.
   * - A first cell while its pair's packet is open
     - The open packet is discarded and counted, and the new one proceeds in
       the same context (`Packets and contexts`_). The map slot keeps
       naming that context.
   * - A close by the sweep and the map slot that names its context
     - The sweep does not write the map. The slot keeps its value, and a
       later cell of the pair does not trust it, because the context is no
       longer allocated to the pair.

A context row
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - The pipeline's read (h + 2), the pipeline's write (h + 4) and the
       sweep's read
     - The pipeline's read and write never share a cycle, because cells
       complete at least four cycles apart. The sweep reads a row only in a
       cycle in which the pipeline does neither, so it waits.
   * - Two cells of one context
     - A cell's row is written in its h + 4, before the next cell reads it
       in its h + 2 (at the earliest h + 6 of the first). Each cell sees the
       update of the cell before it.
   * - A sweep close and a cell of the same context
     - If the cell is decided but not yet committed (from its h + 3 up to
       and including its commit cycle) in cycle x + 1 or x + 2 of the check,
       the close is abandoned and the context is checked again on the next
       pass. Otherwise the context is closed as timed out in x + 2, and a
       cell decided from x + 3 on finds no trusted context: a later cell is
       an orphan, and a first cell starts a new packet. A cell is never linked into a closed
       chain.
   * - A sweep check and a cell that closes the same context first
     - A context that the pipeline frees up to cycle x is read and then not
       closed, and the sweep sends no descriptor for it. A later free comes
       from a cell that the rule above covers.
   * - A sweep close and a cell still in the write buffer
     - The cell commits only after its bank write, and the close is
       abandoned while the cell is between decision and commit, so the walk
       of a closed chain never meets a cell that is not yet stored.
   * - A context freed by the pipeline and one freed by the sweep, in one
       cycle
     - Both are freed. They are never the same context, because a close of
       a context with a cell in the pipeline is abandoned.
   * - A context taken for a new packet and a context freed, in one cycle
     - Both count. The context taken is never the one freed.

A descriptor slot
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A push and a send from one queue of a slice, in one cycle
     - Both take place, and the pushed descriptor goes behind every
       descriptor already queued.
   * - A commit and a sweep close, in one cycle
     - Cannot happen. Commits push in slot 0 and closes never fall in
       slot 0, so each queue takes at most one push per cycle.
   * - A sweep check and a lane credit
     - A credit is returned only while one entry of each descriptor queue
       and of the walk queue stays spare, and only one check runs at a time,
       so a close never takes an entry that a credited cell may need. No
       queue of a slice is ever pushed while full.
   * - A descriptor sent and a descriptor credit returned, of one priority
       and in one cycle
     - Both count, and the slice's credit count stays the same.
   * - Descriptors from four slices in one cycle
     - Each slice has a staging of its own at the top (two entries per
       slice and priority), so all are taken. Each of the top's queues takes
       one descriptor per cycle from the staging heads, in round-robin order
       among the slices starting after its last winner (slice 0 first after
       reset), and the credit returns to the slice in the next cycle. A turn
       is worth two cells. After a descriptor of one cell (single, trimmed or
       timed out) that opens a turn, the search starts at the same slice once
       more, and the next take ends the turn whatever its size. The order
       between slices is free, and the order within one slice and priority
       is kept.
   * - A descriptor for a full queue of the top
     - It stays in its staging and its credit is not returned until the
       queue has room. Nothing is lost.
   * - A push into a queue of the top and a refill of its head, in one cycle
     - Both take place. A descriptor pushed into an empty queue reaches the
       head two cycles after its push. A queue entry is never written and
       read in one cycle.

A counter row
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Counter events of a high and a low descriptor in one cycle
     - The high one is taken. The low descriptor with an event waits in its
       staging while any high descriptor with an event can be taken. Both
       are counted.
   * - Two counter events of one row in consecutive updates
     - Both are counted. The second update takes the first one's sum through a
       bypass.
   * - A configuration read of a counter and counter events
     - FIFO events go first. The read takes an array cycle when the event
       FIFO is empty, ahead of pending rows, and it includes every event
       issued before it, even one still being written back, and every
       pending bit set before its issue cycle. Events still in the FIFO or
       the hold register when the read is made are not included. With the
       lanes idle and the FIFO empty (status [20:16] = 0) the read is exact.
   * - A trim and an update of its row in the same cycle
     - The update takes the row's pending bits as they stood before that
       cycle. A trim whose bit was set then goes to the FIFO, and a trim
       whose bit was clear sets it for a later update. Both are counted once.
   * - A row with no event since reset
     - It reads 0, and its first event counts from 0, whatever the SRAM
       holds.
   * - A counter event while the event FIFO is full
     - The descriptor that carries it waits in its staging. No event is
       lost.

An egress credit
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A grant that takes a credit and an entry that returns one, in one
       cycle
     - Both count, and the credit count stays the same.
   * - A first cell, a later cell and a configuration packet
     - A first cell is granted only while a credit is held, and a later cell
       only while a credit is held, except the later cells of a
       configuration packet, which take none. A configuration packet takes
       one credit at its first cell, for its response.
   * - A one-cell low packet in the cycle of a blocked high packet
     - It may start only while at least two credits are held, so the high
       packet never waits for a credit (rule 6 of `Egress scheduling and
       latency`_).
   * - A cell fetched ahead and the active packet
     - A cell is fetched ahead only while at least two credits are held and
       fewer than two cells wait ahead, so one credit stays for the active
       packet, whose cells leave first, and six while it runs (rule 7 of
       `Egress scheduling and latency`_).
   * - A configuration response and a cell arriving at the egress buffer,
       in one cycle
     - Cannot happen. No packet starts while a response is pending, and the
       configuration packet's own cells are not written into the buffer.
   * - ``egress_ready`` low with cells in flight
     - No cell is requested without a credit. The cells in flight land in
       the buffer, the skid register takes one more, and ``egress_valid``
       stays high with the word unchanged. Nothing is lost or repeated.

A configuration access
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Two configuration packets
     - One is served at a time. No packet starts on egress until the first
       one's response is written into the egress buffer.
   * - A slice register read and a count in the same cycle
     - The order is free for an event in cycle c or c + 1 of a read with
       ``cfg_valid`` in cycle c. Events up to cycle c - 1 are included and
       events from cycle c + 2 on are not.
   * - A read of ``descriptor_levels`` and a push or send of a descriptor
     - The order is fixed. For a read with ``cfg_valid`` in cycle c, a push
       or send in cycle c or earlier is counted and one in cycle c + 1 or
       later is not.
   * - A slice register write and cells in the pipeline
     - A write with ``cfg_valid`` in cycle c changes the register from cycle
       c + 2. A close decided from c + 2 on uses the new ``class_priority``,
       a cell decided from c + 3 on uses the new watermarks (the levels are
       compared a cycle before the decision), and a sweep check whose row is
       read from c + 3 on uses the new ``age_limit``. A configuration
       packet's write takes effect between its grant and its response, and
       its order against other traffic is free.

Lane credits and reset
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A credit given in cycle y and a word 0 in cycle y
     - The word does not see that credit. It counts as a cell without
       credit if no other credit is outstanding.
   * - A cell in flight when reset is asserted
     - It is lost, with all other packets inside the block (`Reset of the
       slice`_, `Reset of the block`_).

Quantities
==========

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Name
     - Value
     - Meaning
   * - SLICE_RESET_DELAY
     - 1
     - Registers on ``rst_n`` inside a slice.
   * - SLICE_FIRST_CREDIT
     - 2
     - Cycles from rst_n first high at the slice port to the first cycle in
       which ``lane_credit`` can be high.
   * - BLOCK_RESET_LATENCY
     - 4
     - Cycles from the first edge that samples ``rst_n`` low (or high) to the
       first cycle with the whole block in reset (or out of it). It counts the
       synchronizer, the reset pipeline and the slice's own register.
   * - BLOCK_FIRST_CREDIT
     - 5
     - Cycles from the first edge that samples ``rst_n`` high to the first
       cycle in which ``laneN_credit`` can be high.
   * - CREDIT_MAX
     - 8
     - Lane credits outstanding at most.
   * - DESC_CREDITS_TOP
     - 2
     - Descriptor credits per priority after reset.
   * - WALK_DEPTH
     - 14
     - Entries of a slice's walk queue (``CREDIT_MAX`` + 6).
   * - DESC_DEPTH
     - 32
     - Entries of each descriptor queue of a slice.
   * - TRIM_LEVEL
     - 12
     - Reset value of ``descriptor_watermark`` ((``DESC_DEPTH`` -
       ``CREDIT_MAX``) / 2, but at least 1), and the fixed descriptor level
       of releases 1.0 and 1.1 at a depth of 32.
   * - TOP_TRIM_BACKLOG
     - 256
     - Backlog of the top's two queues from which the slices trim packets at
       their last cell.
   * - TOP_DESC_COST
     - 8
     - Backlog that each queued descriptor adds beyond its cells.
   * - FETCH_CREDITS
     - 2
     - Egress credits held at least when a cell is fetched ahead.
   * - FETCH_LIMIT
     - 2
     - Cells fetched ahead that wait behind the active packet at most.
   * - SLICE_SCAN_CHAINS
     - 26
     - Scan chains per slice.
   * - TOP_SCAN_CHAINS
     - 40
     - Scan chains of the top.
   * - BLOCK_SCAN_CHAINS
     - 144
     - Scan chains of the block.
