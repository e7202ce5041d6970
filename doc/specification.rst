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
(``era_top``) with the shared logic and SRAMs. It holds about 102,000 cells and
31 SRAM macros.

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
   * - Egress
     - three cells every four cycles

The testbench's sustained workload prints ``FIGURE ingress_words_per_cycle X``
(the lowest lane's accepted words per cycle in the measured window) and
``FIGURE egress_cells_per_cycle X`` (egress words per cycle while
``egress_ready`` is high and a packet is queued).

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
       buffer, reservation counter and credit return.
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
       each.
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
     - One row per context: head, tail, second cell, running length, start
       time and pair.
   * - Cell links
     - fakeram7_256x34
     - One entry per cell: the next cell, its valid bytes and its last flag.

A link entry is written once, in the slot 0 that commits its successor, at the
address of the context's old tail. The head cell's bytes travel in the
descriptor. A packet's original length stays in the header of its stored first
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
table. Malformed input is handled by a small state machine with the states
idle, receiving and discarding.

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

The map is a single-port SRAM without a write mask, so the pipeline reads the
whole row at h + 1 and writes the whole row at h + 4. Eight pairs share a row,
and because no two cells of a slice are in these cycles at once, all slot
updates are kept. At one cell every four cycles the table is used in cycles
h + 2 and h + 4, and the sweep has the other two cycles of each cell.

The decision at h + 3 takes one of these paths.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Condition and action
   * - single
     - First and last cell. Descriptor at once, no context.
   * - start
     - First cell, not last, not below a watermark, a context free. Context
       allocated (or reused after a discard), map slot written.
   * - header trim
     - First cell, not last, below a watermark or no context free. Cell kept,
       descriptor with trimmed set, map slot set to 8'hFF.
   * - append
     - Later cell with a trusted context. Linked behind the tail, length
       updated, closed on the last cell.
   * - trim
     - Later cell with a trusted context below a watermark. Cell dropped,
       payload chain walked, context freed, descriptor with trimmed set.
   * - discard
     - First cell with a trusted context. The open chain is walked from its
       head, and the new packet takes the start, single or header trim path.
   * - orphan
     - Later cell without a trusted context. Cell dropped and counted.

Trimming
--------

A packet of more than one cell is trimmed when any of its cells is decided
while free cells are fewer than ``cell_watermark`` or free contexts are fewer
than ``context_watermark``. The header cell is kept, so the traffic manager
still sees the packet's header and original length. The payload already stored
is freed at once by the walk, and later payload cells become orphans. A new
packet trimmed at its header writes "no context" into its pair's map slot, so
that its payload cannot join a stale open context of the same pair. A one-cell
packet loses nothing and is never trimmed or counted as trimmed.

The context row keeps the address of the packet's second cell. The walk of a
trimmed or timed-out packet starts there and does not need the head's link
entry. This matters because the top can read the head cell, free it, and see
its address reused before the walk has run.

Walk
----

A walk queue of eight entries holds the chains to free, each as its first and
last cell. The reader frees one cell of the oldest walk in each read slot that
carries no request from the top, reading that cell's link entry to find the
next. Each read or walked cell is freed one cycle after its read.

Age sweep
---------

The top sends each slice a sweep strobe at most every 32 cycles and a 12-bit
time base. The slice records the time base in a context when its packet starts.
On a strobe, the sweep takes the next context number (0 to 254 in turn). A free
context is skipped at once. For an allocated one, the sweep waits for a cycle
in which the table is free, a descriptor slot and a walk entry are spare beyond
the reservations, and the close would not fall in slot 0. It reads the row,
compares the age, (time - start) mod 4096, with ``age_limit`` in the next
cycle, and closes the context in the cycle after that like a trim, with the
timed-out flag. A close is abandoned when a cell of the same context lies
between its decision (h + 3) and its commit, and the context is checked again
when the pointer comes round. A cell that follows a close finds the context
free and takes the orphan path.

Reservation counter
-------------------

One counter R holds the credits outstanding plus the cells in flight. A cell is
in flight from its word 0 until its commit or drop. The slice returns a lane
credit only while R is smaller than the free cells, the free entries of each
descriptor queue, the free walk entries and ``CREDIT_MAX`` (8). Any cell can
close a packet of either priority or start a walk, and the rule keeps a cell, a
slot in each queue and a walk entry for each credited cell. A sweep check
counts in R while it runs and starts only with one entry to spare in each,
decided in the same cycle as the credit. A close then cannot take an entry that
a credited cell needs. Throughput does not depend on ``DESC_DEPTH`` while eight
entries cover the credit loop of the link layer, which is why 8 to 32 are
accepted.

Descriptor flow
---------------

A slice sends a descriptor of a priority only while it holds a credit of that
priority. It starts with two per priority, which is the top's staging for each
slice and priority. The top's intake takes descriptors from the staging in
round-robin order among the slices, writes them into its high and low queues,
and returns one credit for each. A descriptor is pushed at the commit of its
last cell, after the cell and its link entry are written. The top cannot
request a cell before it is stored.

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
       into the queues, descriptor credits back to the slices, counter events.
   * - top_desc_queue (two)
     - High and low queues, one fakeregfile_64x64 each. An entry holds the
       descriptor and its slice number.
   * - top_egress_sched
     - Strict priority between the queues at packet boundaries, one cell
       request per cycle over the block, slot rule of each slice, egress
       buffer credits.
   * - top_merge (two)
     - Registered join of the outer and inner slice cell buses of a side,
       placed above the inner slice.
   * - top_egress_out
     - Egress buffer (eight 512-bit entries in flip-flops), header rewrite,
       skid register and valid-ready output register.
   * - top_counters
     - Event FIFO, per-source counters, row-valid bits.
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
arbitration. It serves one packet at a time, takes the high queue first at each
packet boundary, and sends a request to a slice only in a cycle whose following
cycle is not that slice's slot 0. It holds one credit per egress buffer entry
and spends one per request, so cells in flight always have room, and
``egress_ready`` can stay low for any time without loss.

A grant reaches the egress port seven cycles later for all four slices, and
words come back in request order.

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
alike. Eight buffer entries cover the loop from a grant to the release of its
entry, so the scheduler can keep one request per cycle going while
``egress_ready`` is high. ``egress_ready`` feeds a skid register and drives
only a few enables instead of the whole output stage.

For a trimmed or timed-out packet, the top reads only the head. For a
configuration packet, it reads all its cells, sends none of them, and inserts
the response word in the packet's place.

Counters
--------

Each descriptor with trimmed or timed_out set from slice s adds one to row
source, column {s, kind} of the counter array. Events enter a 16-entry FIFO.
The array is single-port, so each update is a read and a write two cycles
apart, with a bypass for back-to-back updates of one source. The array is not
cleared after reset. Instead, a row-valid bit per source in flip-flops makes a
row read as zero until its first event. Trims need packets of two cells or more
and timeouts are paced by the sweep, so events stay below one every two cycles
except in bursts, which the FIFO absorbs. Intake waits only while the FIFO is
full, strobes pause while it holds more than eight entries, and configuration
reads take the array's free cycles.

Configuration
-------------

When the scheduler serves a configuration packet, ``top_config`` takes the
command from bits [127:64] of its head cell's word 0. It reads a top register,
accesses a slice register over that slice's ``cfg_`` interface (answer two
cycles later), or reads the counter array, and then places the one-cell
response in the egress stream. Only one configuration access is in flight at a
time.

Time base and sweep
-------------------

``top_sweep`` counts ``tick_cycles`` cycles per tick of the 12-bit time base
and strobes each slice once every ``sweep_interval`` cycles (32 at least). A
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
reset in the same cycle. Each slice registers its ``rst_n`` once more, and the
top logic has the same stage. The latency from pin to logic is listed as
``BLOCK_RESET_LATENCY`` in *Chamomile-ERA interface*, section "Quantities to be
confirmed". While any part is in reset no lane credit is returned and
``egress_valid`` stays low. Because the block has one clock domain, a reset
always resets all of it, and packets inside the block are lost. The SRAMs keep
their contents but are no longer trusted. What each port does during and after
reset is given in *Chamomile-ERA interface*, sections "Reset of the slice" and
"Reset of the block".

There are two modes. In func, ``clk`` runs at 1.0625 GHz and ``scan_en`` is 0.
In shift, ``clk`` runs at 100 MHz and ``scan_en`` is 1, which also opens the
clock gates.

Scan
----

Scan flip-flops are swapped in after the floorplan and stitched by location
after a first global placement. A chain holds at most 250 flip-flops and never
leaves a slice or the top. The RTL declares the chains as ports and ties
``scan_out`` to 0. The counts in the package ``era_pkg`` (20 per slice, 32 at
the top) are estimates from about 4,700 flip-flops in a slice and 7,500 at the
top, and are set from the first synthesis.

Floorplan
=========

The block is a strip between the fabric link layer to the south and the egress
traffic manager to the north. The figures below are the first floorplan, from
estimates. The outline is fixed at RTL freeze from the measured cell area.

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
   * - Standard cells (estimate)
     -
     - 22,000
     - 3,600
   * - Core at 52%
     -
     -
     - 21,150

The cell area is an estimate (22,000 cells after scan and clock tree) until the
first synthesis. The design review expects nearer 14,000 cells, which would
shrink the core. The banks are 84 um tall and stand along the north edge, and
the ingress and context logic needs a band of about 26 um along the south edge,
so the core is about 110 um tall and 21,150 / 110 = 192 um wide. The outline is
snapped to the 0.27 um rows and 0.054 um sites.

Inside the slice the four banks stand in one row along the north edge in facing
pairs, pins toward a shared channel, flipped so that read data lies near the
north edge and address and control face the logic. The link memory stands next
to the bank address pins, because its read forms the next cell's read address
within one cycle. The context map and table stand side by side with their pins
facing, near the context pipeline. The lane pins lie on the south edge in bit
order. The top-interface pins are centred on the north edge, so that the two
instances of a side see the same distances to the middle.

Block arrangement
-----------------

The slices sit in a row in lane order, ``u_slice0`` at the west end, all in
orientation R0. The middle (counter SRAM, queues, egress, configuration) sits
between ``u_slice1`` and ``u_slice2``, and plain channels of at most 12 um
separate ``u_slice0`` from ``u_slice1`` and ``u_slice2`` from ``u_slice3``. A
north channel runs over the whole length above the slices.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Estimate
   * - Width
     - 4 x 192 + 2 x 12 + 74 = 866, about 870 um with the edge margins
   * - Height
     - 110 (slice) + 30 (north channel) + 5 (south band) = 145 um
   * - Aspect ratio
     - 870 / 145, six to one
   * - Middle
     - about 74 um wide, full height

The middle holds the 33.25 x 84 um counter SRAM, the two 8.36 x 28 um register
files and about 40 um of logic width beside them.

North channel
-------------

Slices route on M1 to M6 and the top on M1 to M7. M7 is vertical, so the top
cannot run a horizontal bus over a slice, which is why the north channel
exists. Each slice has 697 north signals besides the clock.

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
     - 42

The outer slice's bus runs in the channel to the merge register above the inner
slice, and one merged cell bus continues to the middle. The fullest cross
section lies between that merge and the middle: one cell bus (514) and the
other signals of two slices (2 x 183), 880 signals in all.

The horizontal layers give 1 / 0.036 = 27.8 tracks per um on M2, 1 / 0.048 =
20.8 on M4 and 1 / 0.064 = 15.6 on M6, 64.2 tracks per um together. At 70% use,
880 signals need 880 / 0.7 = 1,257 tracks, or 19.6 um. The channel also holds
the two merge registers (514 flip-flops each), the registers of the outer
slices' control signals and its own M2 rails and M6 straps, so it is 30 um
tall. It then has 1,927 tracks, of which the fullest section uses 46%.

Pins
----

The lane pins of each slice lie on its south edge directly above the block's
``laneN`` pins, 131 signals on M5 at every other track (0.096 um), a span of
about 13 um. A slice's 697 north pins at the same spacing span about 67 um of
its 192 um north edge. The block's egress pins (522 signals), ``clk`` and
``rst_n`` sit mid-strip on the north edge, with the 224 scan pins beside them,
about 72 um in all, within the middle's width.

Power
=====

Power straps run on M8 (horizontal) and M9 (vertical) over the whole block.
Each slice has its own grid, with M1 and M2 rails and M5 and M6 straps, and its
supply pins on M6. The top joins M9 to the slices' M6 pins through M8 and M7
and has the same lower grid in its own areas.

The chip feeds each rail at points on the block's M9 straps on a 40 um by 40 um
grid, with the VSS points offset from the VDD points by 20 um in both
directions. No point of the block is then more than 20 x 1.414 = 28 um from a
feed point of either rail.

The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is shared between
the levels, because their drops add. The slice gets 1% (6.3 mV), because its
current flows only from its M6 pins down its own grid over 110 um. The top gets
2% (12.6 mV), because it carries the current of all five parts from the feed
points through M9, M8 and M7 to the slice pins.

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

Clock insertion
---------------

The clock insertion delay from the block's ``clk`` pin is at most 595 ps. It is
shared as about 250 ps of top trunk from the mid-strip pin to each slice's
``clk`` pin (about 340 um to the outer slices) and about 250 ps inside the
slice, which leaves about 95 ps. The top's own registers are balanced to the
same total. Skew over both levels is at most 100 ps.

Port budgets
------------

The slice has one constraint set, and it must hold in all four placements, so
the farthest instance sets each budget. Budgets are given as the delay outside
the slice, counted from the mean clock arrival at the slice registers.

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

The slice's budgets are set once more from flat extracted timing of all four
placements (version 2), and both versions are kept. The second version is to be
filled in from those runs.

Protocol models
===============

Two Murphi models in ``model/`` check the slice's protocols at the smallest
sizes at which requests collide. ``make model`` runs them. They are not part of
CI.

The message model covers the link layer, one slice and the top, exchanging lane
credits, cells, descriptors, descriptor credits and read requests. A cell
carries only its pair, packet tag and position. It checks that each cell has
one owner at a time (the free list, a context, the walk or a descriptor), that
the egress cells of a packet are complete, in order and from that packet, that
packets of one pair keep their order, that no queue or credit count goes past
its bound, and that the system never deadlocks.

The pipeline model follows the slice cycle by cycle, with the map, table, free
lists, link memory, walk queue and reservation counter, and only the stalls and
bypasses described above. It checks the same ownership and order, the sweep
racing a cell of its context, and the head of a trimmed packet read and reused
before its walk.

Both leave out byte counts and lengths beyond cell counts, payload data, the
other three slices and the top's arbitration between them, the counter array,
configuration and the egress header rewrite. Watermarks and ages are chosen
freely at each step instead of being computed.
