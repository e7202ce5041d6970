============================
Chamomile-ERA design review
============================

The plan in *Chamomile-ERA specification* was reviewed once before design work
started, from the requirements and the plan alone, by reading and
recomputation. Concrete cases were worked through it, its budgets were
recomputed, and only faults that could be shown with a failing case were
reported. The plan carries
the fix of each finding below, and no requirement was eased. The last column
names the testbench runs (their ``+test=`` names) and the flow run records that
cover the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Packet A then B. The link entry of A is written before B is known, so
       A's next pointer needs a second write to a memory without a write mask,
       and the reader follows a stale pointer.
     - high
     - The entry at the old tail, holding the successor, its bytes and its
       last flag, is written once when the successor is stored. The head
       cell's own fields travel in the descriptor.
     - workload, reuse
   * - R2
     - Four lanes of one-cell packets below the watermark close as trimmed at
       one event per cycle, against one counter update every two cycles.
       Intake stalls and egress falls to two cells in four, or counts are lost.
     - high
     - One-cell packets are never trimmed or counted. An event FIFO sits in
       front of the counter array, the sweep is paced to one context per
       slice every 32 cycles and pauses while the FIFO is over half full, and
       counter reads take free cycles.
     - one_cell, trim, sweep
   * - R3
     - With valid and ready registered on both sides of the slice boundary, a
       descriptor is taken three times (its cells freed three times) and
       another is never taken.
     - high
     - No handshake closes within one cycle across the boundary. Descriptors
       move on credits, and cells move only on requests for which the egress
       buffer has room.
     - backpressure, queues_full
   * - R4
     - Slice queue at 14 of 16 with two credits out. The sweep closes a
       context, both credited cells close packets, and the second finds the
       queue full. A descriptor and its cells are lost.
     - high
     - One reservation counter of credits outstanding and cells in flight. A
       sweep close needs an entry beyond it, decided in the same cycle as the
       credit.
     - sweep, queues_full
   * - R5
     - Strict priority never serves lane 0's low queue. A trimmed 200-cell
       packet keeps its payload, and all later packets on lane 0 are cut to their headers.
     - high
     - The payload chain is walked and freed at the close in read slots
       without a request. The descriptor names only the head.
     - trim, queues_full
   * - R6
     - Packet A on pair P loses its last cell and stays open. Packet B on P is
       trimmed at its header, and its payload joins A's chain through the map.
     - high
     - A packet trimmed at its header writes "no context" into its pair's map
       slot, so its payload is orphaned and the sweep times A out.
     - trim, sweep
   * - R7
     - With aligned write slots, four lanes of one-cell packets are capped at
       0.75 words per cycle each and fail the ingress figure.
     - high
     - Slot 0 of ``u_sliceN`` falls at frame N, so the block can send a cell
       every cycle from different slices.
     - one_cell, workload
   * - R8
     - A channel register above the outer slice gave it one stage more than
       the inner one. Its last cell and the inner slice's first cell, granted
       a cycle apart, collide at the merge.
     - high
     - Both slices of a side feed the merge register directly, and any spare
       stage is added on all slices' paths.
     - workload, run top_place_tree_views (merge registers placed above the
       inner slices). The routed top and flat timing are not yet run.
   * - R9
     - The context row of head, tail, cell count, length, original length and
       pair takes 63 of 64 bits and leaves no room for a start time.
     - high
     - The original length stays in the stored header cell and the cell count
       is dropped. The row holds head, tail, second cell, running length,
       start time and pair.
     - trim, sweep, head_reuse
   * - R10
     - One descriptor queue per slice. With the top's low queue full, a low
       descriptor at its head blocks the high ones behind it and lane 0's
       credits stop.
     - high
     - Two descriptor queues per slice with the class-to-priority map in the
       slice and credits per priority.
     - queues_full
   * - R11
     - The kit's SRAM models OR new data into the old word. A counter going
       from 1 to 2 reads 3, and a reused link entry reads wrong after 256
       cells.
     - high
     - Own models of all five macro types, in which a write replaces the word.
     - reuse, config
   * - R12
     - A lane budget of 420 ps at the slice. 380 ps outside and the block's
       port buffer already reach about 400 ps, leaving less than the 30 ps of
       cover.
     - medium
     - The first lane budget at the slice is 460 ps in and out.
     - runs slice_route_1 and slice_hold_margin (slice sign-off timing with
       the 460 ps lane budget). The rebudget from flat timing is not yet
       run.

Checked without finding a fault: the context pipeline's writes at h + 4 against
the next cell's reads, the map trust rule after reset and on reuse, the link
read to the next read address, the seven-cycle egress latency with eight buffer
entries, the slice outline and the block's aspect ratio, the pin counts, the
north channel, the clock insertion, the IR-drop split and the scan chain
counts. The egress_ready fan-out was found tight and is answered with a skid
register. The run records above are made as the flow reaches each stage.

Two figures that the review accepted came out differently in the layout,
without a failing case. The slice's clock tree takes about 300 ps rather than
250 ps, which leaves the top trunk about 295 ps within the 595 ps limit, and
the first synthesis needed 26 slice and 40 top scan chains rather than the 20
and 32 estimated.

Changes after the review
========================

These changes were made while the RTL and the layout were written. They have
not yet been reviewed by an independent review. Each is covered by the tests
named: runs of the main testbench, cases of the directed testbench
``era_cases_tb`` (its ``+case=`` names) and flow run records.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Failing case that led to it
     - Covered by
   * - The context pipeline starts in the cycle in which a cell is complete
       (word 3 in the input register), not in the cycle after its header,
       and commits in the first slot 0 from h + 4 on.
     - A cell cut short by a new header would leave its update in the
       context table. In the pipeline model, a cell whose word 3 was held
       back had its descriptor reach the top before the cell was written.
     - malformed, held_last_word, sweep_write_buffer
   * - The context row keeps the head's successor in place of the head's
       bytes, and the walk of a trimmed or timed-out packet starts there.
     - The top reads a trimmed packet's head, frees it and sees its address
       reused before the walk reads the head's link entry. The walk then
       follows the new cell's link and frees a cell that it does not own
       (pipeline and message models).
     - head_reuse, trim, reuse
   * - A lane credit needs R + 1 to be smaller than the free entries of each
       descriptor queue and of the walk queue, and the sweep is no longer
       counted in R.
     - Counted in R, a sweep check put the table-free decision on the credit
       counter's path. Left out of R without a spare entry, a sweep close
       takes the entry of a credited cell and a descriptor queue overflows
       (pipeline model, the case of R4).
     - queues_full, sweep
   * - The scheduler holds a second packet, which may start in a cycle in
       which the active packet's read would fall in its slice's write slot. A
       one-cell low packet may take the cycle in which a high packet's slice
       is blocked this way, with two egress credits left, as the one
       exception to strict priority.
     - Serving one packet at a time, four lanes of one-cell packets of mixed
       classes left at three cells in four instead of one per cycle.
     - one_cell, workload, queues_full
   * - In func mode the paths from ``scan_in`` and to ``scan_out`` have a
       second cycle.
     - The outer slices' scan ports missed by up to 172.6 ps at placement,
       330 um from the mid-strip scan pins, while every functional path met.
     - runs top_place_tree_views and top_place_routed_views. The scan shift
       simulation through every chain is not yet written.
   * - A packet of more than one cell is also trimmed while its descriptor
       queue has fewer than ``TRIM_LEVEL`` = (``DESC_DEPTH`` - ``CREDIT_MAX``)
       / 2 free entries beyond R, which is 12 at the built depth. One-cell
       packets are still never trimmed.
     - Case S4, severity high because it misses the ingress requirement.
       Two-cell packets on all four lanes at full rate filled the descriptor
       queues before the free cells reached ``cell_watermark``, and every lane
       fell to 0.857 words per cycle.
     - short_packets (1.000 words per cycle on every lane), workload,
       malformed, reuse

Cases from a second review
==========================

A second reading of the plan against the design as built raised the six cases
below. Each is shown on the RTL by a case of the directed testbench
``era_cases_tb`` (its ``+case=`` name). A case that fails on the design as
built stays in the testbench and is listed here as a miss, with the cycle at
which it first fails. The figures come from the simulator run of each case at
the block's clock period.

.. list-table::
   :header-rows: 1
   :widths: 5 29 44 22

   * - #
     - Failing case
     - Outcome on the design as built
     - Test and result
   * - S1
     - The top reads and frees a trimmed packet's head, and the address is
       reused before the walk runs. Then a burst of trims arrives while the
       top streams a long packet from the same slice, which takes every read
       slot and starves the walk.
     - The walk starts from the successor kept in the context row and never
       follows the reused head. In the burst, 30 packets are trimmed behind a
       170-cell packet. Ten trims fall in the 225 cycles of its stream, the
       walk queue fills, and lane 0 gets no credit for 153 cycles, so it takes
       0.280 words per cycle meanwhile. No chain is lost. All 30 trims are
       counted, and the levels return to 256 free cells and 255 free
       contexts.
     - head_reuse and trim_burst, both pass.
   * - S2
     - A descriptor reaches the top before its packet's last cell is in the
       buffer, and the top reads an unwritten cell.
     - Cannot happen, because the context pipeline starts at word 3. A
       one-cell packet whose words 1 to 3 follow its header by 20 to 22
       cycles, a one-cell packet with word 3 held 20 cycles, a header trim,
       a three-cell packet with word 3 of its last cell held, and a five-cell
       packet whose last cell is sent like the first one-cell packet each
       leave 20 or 21 cycles after their last word 3, with the data that was
       sent into addresses that held other cells.
     - held_last_word, pass.
   * - S3
     - An idle lane holds all its credits, so R stays at ``CREDIT_MAX`` and a
       sweep close finds no spare entry. An expired context never times out.
     - The credit rule keeps an entry of each descriptor queue and of the
       walk queue beyond R, so a check can start with eight credits
       outstanding at the built depth of 32 (R = 8 against 10 walk entries).
       With every lane idle on eight credits and an age limit of 2 ticks of
       4 cycles, the open packet of each slice times out at the first check
       of its context.
     - idle_timeout, pass.
   * - S4
     - Two-cell packets of one priority on all four lanes at full rate, with
       ``egress_ready`` high. The descriptor queues fill and stop the lanes
       before either watermark trims.
     - Miss before the descriptor trim level. Over 6,000 cycles after 4,000
       cycles of filling, the lowest lane took 0.857 words per cycle against
       the required 1.0, and so did the other three. Egress carried 0.857
       cells per cycle against the one cell per cycle that the lanes bring,
       and two-cell packets never brought the free cells or contexts below
       their watermarks. With the level, every lane takes 1.000 words per
       cycle in the same window, and the packets leave trimmed.
     - short_packets, pass (failed at cycle 10026 before the fix).
   * - S5
     - The block alone is reset in mid-traffic, and the link layers keep the
       credits that they held and go on sending on them.
     - The slices drop each cell sent beyond their own new credits and count
       it. The malformed and orphan counts of all four slices match the
       testbench's prediction (7, 6, 4 and 4 malformed), and no slice has
       more than eight credits outstanding. Lanes 0 and 1 kept 7 and 6
       credits, but only the header sent in the first cycle out of reset was
       dropped at once. The rest stayed with the link layer until the slices
       held credits back with ``egress_ready`` low, and five last or middle
       cells were then dropped. One packet left with a cell missing and four
       stayed open. These figures come from the design before the
       descriptor trim level. Each lane now has a reset indication
       (``laneN_reset``) on which the link layer drops its credits
       (*Chamomile-ERA interface*, section "Reset of the block").
     - block_reset, pass, with the link layers dropping their credits on
       ``laneN_reset`` and every trim judged by the trim levels (run
       cases_reset_trim). Before ``laneN_reset`` it failed at cycle 1598,
       where lane 1 lost a middle cell of a packet that the slice had
       accepted.
   * - S6
     - The hardened slices take their frame phase from ``cfg_slice_id``,
       tied to N in the top. A slice with a wrong value writes in a slot in
       which the top reads it.
     - Covered by any run that streams packets of several cells from every
       slice, because the top then reads in three slots of four, and a read
       in the slice's real write slot returns the previous cell. The main
       testbench's workload run does this, and slice_phase checks that each
       slice returned at least 20 packets of four or more cells at full rate
       (84 each). With the ties of slices 1 and 2 swapped in a copy of the
       top, slice_phase fails at cycle 60 and head_reuse, which uses one
       slice, passes.
     - slice_phase, pass.

Review of the counter path
==========================

The short_packets case at the built ``DESC_DEPTH`` of 32 trimmed 750 of 750
packets in each slice, where about a fifth would have kept the lanes at one
word per cycle. The counter path was reviewed again before it was changed, by
working the cases below through the plan and the RTL as built. The rates
assume every lane at one word per cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Two-cell packets on all four lanes with every packet trimmed bring one
       trim per lane every 8 cycles, 0.5 events per cycle, which is exactly
       the array's rate of one update every two cycles. Once the FIFO is
       full, every trimmed descriptor waits for an entry, the intake takes
       them no faster than the slices close them, and the slice queues never
       rise back above ``TRIM_LEVEL``. The state holds as long as the load
       does. In short_packets the FIFO was full in 3,000 of 6,000 cycles and
       egress carried 0.500 cells per cycle.
     - high
     - A pending bit for each source and slice (1,024 flip-flops) takes a
       trim whose counter has no pending bit, so the event needs neither a
       FIFO entry nor an array cycle at once. Every update of a row adds the
       row's pending bits, and rows that hold bits are updated in the even
       cycles that the FIFO and configuration reads leave free. The intake
       no longer waits on trims of different counters, the slice queues
       drain, and trimming falls to the share that egress needs.
     - short_packets, pass. Trimmed 20.5 to 24.8% of the packets of each
       slice with egress at 0.873 cells per cycle, against 100% and 0.500
       before (run rtl_change_1)
   * - C2
     - The bound of R2 holds only on average. A lane that sends the first
       cells of many pairs while below a trim level has each trimmed at its
       header, one event every four cycles, and four such lanes bring one
       event per cycle for as long as they have pairs (2,048 per lane).
     - medium
     - None beyond C1. Up to 1,024 trims of different counters are held as
       pending bits. A trim whose bit is already set goes to the FIFO, and
       the update that serves it takes the bit as well, so a repeated counter
       needs at most one array cycle pair for every two events. The intake
       waits only while the FIFO is full, which keeps every count exact at
       the cost of the lane rate in this case.
     - pending_flood, pass. One header trim per cycle on 1,020 counters,
       every counter read back exactly (run mutants_2). The lane rate is not
       measured.
   * - C3
     - A trim of source x arrives in the cycle in which an update of row x
       is issued and takes the row's pending bits. If the clear wins, the
       trim is lost. If the event is counted from both, it counts twice.
     - high
     - An update takes and clears its row's bits in its issue cycle. A bit
       set in the same cycle survives the clear, and an event that finds its
       bit set goes to the FIFO. The bypass that gives an update right behind
       one on the same row that row's sum now also serves pending-row
       updates.
     - trim_burst, head_reuse, sweep_race_trim (counters against the
       testbench), trim and reuse (counters against the reference model).
       pending_race, pass. It reaches this cycle on 965 of the 1,020 trim
       counters, each read back exactly (run mutants_2).
   * - C4
     - A configuration read of a counter whose latest event is still a
       pending bit returns one less than the reference model.
     - medium
     - A read samples its row's pending bits at issue and adds its column's
       bit to the value returned. Reads still wait only for the FIFO, and
       take priority over pending-row updates, so a read includes the same
       events as before.
     - config, reuse, trim
   * - C5
     - Exactness at reset and on wrap. Pending bits left from before a reset
       would count into the new counters, and a column can gain two in one
       update (a FIFO event and its pending bit).
     - low
     - Reset clears the pending bits with the row-valid bits. The two are
       added modulo 2^32, the same result as two separate updates, so the
       wrap matches the model.
     - reset, and pending_reset with bits pending on 251 of 255 rows at the
       reset (run mutants_2). The wrap is not tested, since it needs 2^32
       events.
   * - C6
     - Pending rows are found by a fixed-priority search from row 0, so a
       high row can wait while lower rows keep getting bits.
     - low
     - None needed. A waiting bit is never lost, a read adds it, and a
       second trim of its counter goes through the FIFO, whose update takes
       the bit. The array's port order in an even cycle is a FIFO event, a
       configuration read, then a pending row.
     - trim, config, and pending_flood, in which high rows wait while lower
       rows are updated (run mutants_2)
   * - C7
     - Area and timing added at the top. The held event selects its bit out
       of 1,024 in one cycle to choose between the bit and the FIFO, and each
       update selects four bits out of 1,024 by its issue row.
     - medium
     - The search result is registered, so the array address select gains
       one input from a flip-flop. The 1,024-way select runs from the hold
       register to the bit set and FIFO write enables, about ten select
       levels of the 913 ps cycle.
     - make top-synth: 19,213 to 26,666 standard cells, 3,579 to 4,492
       um2, worst slack at ideal clocks -79.9 ps in the counter unit against
       -118.1 ps elsewhere before (run rtl_change_1). Laid out, the block
       met setup with the change at every mode and corner (run
       release_1_0).

Findings on the signed-off block
================================

A reading of the block as signed off in run signoff_4 raised the findings
below, each with its failing case. The fixes were made in the layouts and,
where the case was in the function, in the top's RTL (record rtl_freeze).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The levels' clocks part between corners: the slices were clocked
       10.9 ps after the top at SS and 28.0 ps after it at FF, so the lane
       inputs kept hold cells that cost twice as much at SS (lane cover
       -7.2 ps) and the egress outputs missed hold by 29.7 ps at FF against
       the flat port reference.
     - high
     - The top's path from the clock pin carries a like share of wire delay
       as the slices' trunk (two buffers driving 120 um each, out and back),
       and the top's tree is held to 20 ps of skew. The offset is reported
       at both corners by flat timing.
     - make flat-timing, which fails where the lane cover or the egress
       hold falls short and reports the offset without a limit of its own,
       and make flat-timing-slack-bad, runs top_clock_2 and release_1_0
   * - F2
     - The east outer slice's desc_valid reached the top's descriptor clock
       gates through a chain of small inverters, 610.4 ps against 600.
     - medium
     - The gates, their enable logic and the registers behind them are
       placed above their slice. Late inputs of the outer slices get
       repeater chains from their registers in the routed ECO.
     - make flat-timing, runs top_clock_2 and top_port_eco_1
   * - F3
     - Flat timing checked only the late side of the budgets.
     - medium
     - Flat timing measures each port's early cover against the slice's own
       hold closure in both modes at SS and FF, and fails on a negative one.
       The routed ECO pads the ports that miss.
     - make flat-timing-early-bad, runs flat_timing_3 and top_port_eco_1
   * - F4
     - A reset of the block alone lost cells when the link layers kept their
       credits (block_reset failed at cycle 1598).
     - high
     - laneN_reset tells each link layer of its slice's reset, from the
       first cycle in which lane words are ignored to the last before the
       first credit.
     - block_reset (run cases_reset_trim), make four-state
   * - F5
     - short_packets trimmed every packet: each trim took an event FIFO
       entry at the array's own rate, the intake waited on the FIFO, and the
       queues stayed below the trim level.
     - high
     - A trim whose counter has nothing pending sets a pending bit, added to
       the row at its next update (review of the counter path above).
     - short_packets with its bound on the trimmed share, pending_race,
       pending_flood, pending_reset (runs rtl_change_1, mutants_2)
   * - F6
     - With unknown SRAM contents the credits turned unknown in the
       four-state check.
     - low
     - None needed: the unknown comes from a select with an unknown index
       whose every value gives the same credit in that bench.
     - make four-state with all-0, all-1, random and unknown contents (run
       four_state_2)
   * - F7
     - Mutants survived: the descriptor queue's write clock inverted, two
       stuck conditions in the slice's walk, s3_valid stuck at 1.
     - low
     - sweep_commit_lock kills s3_valid. The others are argued equivalent
       at the ports in a simulation without delays, and the walk's term
       with no function is reported.
     - runs mutants_1 and mutants_2
   * - F8
     - A run record named the layout tool outside tools/.
     - low
     - The record says "the layout tool".
     - the record flat_timing_2
   * - F9
     - The README gave the routed utilization against the target for
       placement.
     - low
     - The README gives 52% at placement beside 55.0% routed, and says where
       the band of the layout check comes from.
     - the README's targets

Review of the descriptor level register
=======================================

Release 1.2 turns the descriptor trim level into the slice register
``descriptor_watermark`` (address 8, reset 12, 0 turns the level off) and
changes the block identifier to 32'h4552_4102, as an ECO on the release 1.1
layouts. The interface change and the RTL change were reviewed before the ECO
by working the cases below cycle by cycle. Each case was then run in the
simulator on the changed slice alone. Three copies broken on purpose (a
six-bit sum, the level taken a cycle late, a reset value of 0) each failed
these runs. The release 1.1 testbench gave the same output on the changed
sources as on release 1.1 in workload, trim and queues_full and in the
directed cases short_packets, idle_timeout, trim_burst, block_reset and
head_reuse.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A write of ``descriptor_watermark`` with ``cfg_valid`` in cycle c,
       against cells decided in c, c + 1, c + 2 and c + 3.
     - holds
     - None needed. Access, address and data are registered at the end of c,
       the clock gate opens in c + 1, and the register holds the new level
       from c + 2. The lane input registers the compare from the level, R and
       free entries of a cycle, and stage 3 uses it in the next. A cell with
       word 3 in the input register in cycle h is decided in h + 3 with the
       level of h + 2, so cells decided in c to c + 2 take the old level and
       cells from c + 3 on (h = c or later) the new one. This was run with
       h - c from -4 to 2, from 12 to 25 and back, and 24 against 25 at R = 8
       and 32 free entries found the boundary.
     - descriptor_write, which checks the cells decided at h = c - 1 and
       h = c against the model, raising and lowering the level
   * - D2
     - Level 0 with egress held and every credit taken. If R could exceed the
       free entries, the compare would trim at level 0 without its enable.
     - holds
     - None needed. A credit needs R + 1 below the free entries, a sweep check
       needs R below them, and a commit that pushes a descriptor also releases
       its reservation, so R never exceeds the free entries and the enable
       only makes this explicit. With egress held for 3,000 cycles under 60
       packets of one or two cells, the lane got no credit once a queue had
       R + 1 free entries, nothing was trimmed, the sweep kept its entry, and
       all 60 left whole after egress resumed. At level 12 the same load
       trimmed 16 of its 30 two-cell packets.
     - descriptor_level at level 0, queues_full, backpressure
   * - D3
     - Level 0, egress held for 12,000 cycles, ``age_limit`` of 60 ticks of 4
       cycles. A packet that was open when the credits stopped times out
       during the hold, and its last cell, sent after egress resumes, is an
       orphan. The interface promises every packet whole as long as free
       cells and contexts stay at or above their watermarks.
     - low
     - The interface adds the age limit to that condition. Egress must resume
       before an open packet is older than ``age_limit``, which is 2048 ticks
       of 256 cycles at the reset values.
     - The interface text. No bench run holds egress past the age limit at
       level 0.
   * - D4
     - Levels 33 to 63 on a full reservation. A six-bit sum of R and the level
       wraps at 63 + 8 to 7 and trims nothing.
     - holds
     - None needed. R is at most ``CREDIT_MAX`` = 8, because a credit is
       given only while R is below 8 and a cell in flight already counts. The
       seven-bit sum reaches 71, and 94 for any five-bit R. At levels 25, 33
       and 63, every packet of two or three cells was trimmed at its header
       with length 64 and every one-cell packet left whole. A configuration
       packet keeps its head cell, so the level can always be written back.
     - descriptor_level at level 63 and its threshold probe at levels 3, 5,
       12 and 18, one_cell, trim
   * - D5
     - A reset of the slice in the cycle of a write (c) or the cycle after.
     - holds
     - None needed. The reset clears the registered access, so the write is
       neither applied nor answered, and it opens the clock gate, so the
       register loads 12 on the edge at which the write would have landed.
       A reset in c + 2 follows the answered write and loads 12 on the next
       edge. The six bits are loaded on one edge through one select and are
       never half written. A reset that ends in c - 1 leaves the write to
       the normal rules. This was run with resets of 1 and 3 cycles starting
       from c - 1 to c + 2, and the level was never unknown.
     - descriptor_level, with 20 reset timings around a write, and reset
   * - D6
     - Read-back of address 8, bits beyond [5:0], addresses 9 to 15.
     - holds
     - None needed. Address 8 reads 12 after reset, a write of 32'hFFFF_FFC5
       reads 5, and writes to 9 and 15 read 0 and change no other register.
       Note that a write of 64 reads 0 and turns the level off, by the rule
       for bits beyond a register's width.
     - descriptor_level
   * - D7
     - A slice built with ``DESC_DEPTH`` of 8 or 16. The level of release 1.1
       was (``DESC_DEPTH`` - ``CREDIT_MAX``) / 2, which is 0 or 4 there, and
       the interface gives that as the reset value, but the register resets
       to 12 at any depth. With the level left at reset, all 102 packets of
       two or three cells out of 150 were trimmed at their headers at depths
       8 and 16, against none in release 1.1.
     - low
     - The configuration block takes ``DESC_DEPTH`` from the slice and resets
       the register to (``DESC_DEPTH`` - ``CREDIT_MAX``) / 2. This is 12 at
       the built depth of 32, so the netlist and the ECO are unchanged. With
       it the three depths matched release 1.1.
     - descriptor_level at depth 32. The bench runs no other depth.
   * - D8
     - Block identifier read through a configuration packet.
     - holds
     - None needed. Top register 0 and the reference model both read the
       identifier from the shared package.
     - descriptor_level, against the bench's own constant
   * - D9
     - The release 1.1 testbench on the changed sources. The config run reads
       12 at slice address 8 of each slice against the model's 0 and fails
       with 4 errors.
     - medium
     - The bench change gives the reference model the register. A write takes
       data[5:0], a read returns the register, and the trim bound uses its
       value, with 0 as never.
     - config and descriptor_level
   * - D10
     - The six new flip-flops and their clock gate are not in the release 1.1
       layouts.
     - note
     - For the layout. Each new flip-flop must be a scan flip-flop in a chain
       of its own clock leaf, and the chains must stay within 250 flip-flops.
     - ``make scan-shift-slice`` and the sign-off command's equiv and rtl
       checks (run eco_1)

Review of the descriptor levels register
========================================

Release 1.3 adds the read-only slice register ``descriptor_levels`` (address
9, the free entries of the high and low descriptor queues) and changes the
block identifier to 32'h4552_4103, as a change to the metal layers alone on
the base with spare cells. The interface change, the RTL patch in ``eco/``
and the planned gates of the netlist patch were reviewed before the ECO by
working the cases below cycle by cycle.

Two checks outside the repository back the rows. A directed simulation of
the patched slice alone predicts every read of address 9 from port events by
the interface's rule, where a one-cell packet pushes at its commit and a
descriptor leaves its queue two cycles before ``desc_valid``. It sends
one-cell packets of random classes, returns descriptor credits in 5, 40 or
90% of the cycles and reads address 9 every third to fifth cycle, with three
seeds on slices 0, 1 and 2. A formal equivalence comparison holds
``slice_config`` with the planned gates against the patched RTL. The release
1.2 testbench was also run on the patched sources. No netlist or layout was
made, no sweep close fell in the directed simulation, and only the built
depth of 32 was run. The runs named as planned below do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The patched RTL under the release 1.2 testbench. descriptor_level
       reads 32'h4552_4103 against the model's 32'h4552_4102 on every lane,
       and 32'h0020_0020 at address 9 of every slice against 0, and fails
       with 16 errors. config stops after 26 errors, workload fails with 2
       and reset with 1, all on these two reads. The other eight runs pass.
     - medium
     - A bench patch in ``eco/`` beside the RTL patch. The reference model's
       identifier becomes 32'h4552_4103, descriptor_level's loop over the
       reserved addresses starts at 10, and the model gives address 9 as
       32'h0020_0020 with every queue empty and between bounds from its
       queued descriptors otherwise. Because 32 is 6'b100000, reads of empty
       queues leave bits [4:0] and [20:16] at 0 and kill no mutant that holds
       one of them at 0. The bench must therefore also read address 9 while
       descriptors wait, for example with low-priority traffic, egress slowed
       and the reads sent in a high class.
     - To be covered by descriptor_level and config with the bench patch,
       and by a new run descriptor_levels (planned)
   * - L2
     - A read of address 9 in cycle c that meets a push and a send of one
       queue in c, with pushes and sends in c - 1 and c + 1 around it.
     - holds
     - None needed. The access is registered at the end of c, and in c + 1
       the read selects the queue's free count, which the edge ending c has
       moved by every push and pop of c. A pop in c reaches ``desc_valid`` in
       c + 2 through the staging and port registers. A commit pushes in its
       slot 0 cycle, and a sweep close pushes in x + 2 on the same input
       (read, not simulated). All 18,259 reads of the directed simulation
       gave the predicted value, 53 of them with a push and a send of one
       queue in c and the level unchanged, 3,133 with a push and 3,182 with
       a send in c + 1, neither counted. A copy that reads the count a
       cycle late failed 2,065 to 2,109 reads per seed, and the unpatched RTL
       failed every read.
     - To be covered by descriptor_levels (planned)
   * - L3
     - A read with R credits outstanding.
     - holds
     - None needed. The text says that R is not taken off, and the RTL
       returns the queue's own count. An idle slice holding eight credits
       read 32'h0020_0020. Register 8 ("free entries ..., less R") and the
       credit rule use "free entries" for the same count, so no register or
       rule contradicts it. Note that R is readable nowhere, so software
       cannot form the trim compare from address 9.
     - To be covered by descriptor_levels (planned)
   * - L4
     - A read in cycle r + 1 after a slice reset. A read in a - 2, a - 1 or
       a, with ``rst_n`` falling at the slice port in a, in mid-traffic.
     - holds
     - None needed. No commit can fall in r + 1, since the first credit
       comes in r + 2, and no sweep strobe is taken up to r, so the read in
       r + 1 returns ``DESC_DEPTH`` in each field in r + 3. A read in a - 1
       is answered in a + 1 with the counts of a, because the internal reset
       starts in a + 1. A read in a is registered, cleared by the reset in
       a + 1 and never answered. The planned gates hold sel9 low in reset,
       so ``cfg_rdata`` stays 0 as in the RTL. The directed simulation ran
       each timing once in mid-traffic, each followed by a read in r + 1.
     - To be covered by descriptor_levels (planned)
   * - L5
     - A write of 32'hFFFF_FFFF to address 9 in mid-traffic.
     - holds
     - None needed. The write is answered in c + 2 with ``cfg_rdata`` 0,
       since the read select needs write low in the RTL and in the planned
       gates, and no setting register has a write enable for address 9. The
       settings were unchanged after the write, and the reads that followed
       gave the predicted counts.
     - descriptor_level, which writes every address but 8, with the bench
       patch of L1
   * - L6
     - The planned gates against the RTL patch: reset, a write, the address
       decode, bits [15:6] and [31:22], and 32 in bits [5:0].
     - holds
     - None needed. The formal comparison proves ``slice_config`` with each
       flop's old D ORed with sel9 and its free bit equal to the patched RTL
       at all 230 compared points, ``cfg_rdata`` included. It fails on six
       broken copies: sel9 without reset, without write or without access,
       the decode of addr[2:0] alone, the queues swapped, and bit 5 dropped.
       The old D is 0 for address 9 in every bit, bits [15:6] and [31:22]
       keep it, and 32 fills [5:0] as 6'b100000. Synthesis keeps each
       register's own polarity, so every D pin carries the true value and an
       AO21 in front of it is right. A free bit whose flip-flop drives no
       inverter is available only inverted and needs a spare inverter.
     - To be covered by the sign-off command's equivalence check on the ECO
       revision (run eco_2, planned)
   * - L7
     - Spare cells for the planned gates.
     - note
     - For the layout. The gates need 13 AO21 (one per bit and one for
       sel9), about five NAND2 and NOR2 for the decode and an inverter for
       each free bit without its true net. A spare group holds two AO21, one
       NAND2 and one NOR2, so the patch draws on at least seven groups, or
       five if AO22 cells with one input tied high stand in for AO21 cells,
       and sel9 fans out to twelve gates across them. In run eco_1, x1 cells
       on long wires missed setup by 374.1 ps, so sel9 should be driven
       through a group's BUFx2 and the groups nearest the ``cfg_rdata``
       flip-flops should be used.
     - To be covered by the ECO's sign-off timing (run eco_2, planned)
   * - L8
     - The identifier change from 32'h4552_4102 to 32'h4552_4103.
     - holds
     - None needed in the RTL. The two values differ in bit 0 alone, which
       moves from the tie-low to the tie-high cell of its pair, and top
       register 0 reads every bit from ``TOP_ID`` through the tie cells. The
       reference model holds the identifier as a constant of its own, not
       from the package as D8 says, so it changes with the bench patch of
       L1. The README, the integration notes and the interface's note on
       release 1.2 name 32'h4552_4102 as release 1.2's value, which stays
       true, and change only with the release record.
     - descriptor_level, config, workload and reset with the bench patch of
       L1
   * - L9
     - The tables of "Where requests meet" against a read of address 9.
     - low
     - The outcome of a read against a push or a send is given only in the
       register paragraph. The row on a slice register read and a count, in
       "A configuration access", leaves the order free for events in c and
       c + 1. A testbench that takes a push for such an event accepts the
       old value for a push in c, which the RTL never returns (3,223 reads
       with a push in c in the directed simulation). A row in "A descriptor
       slot" should give the exact rule for ``descriptor_levels``.
     - The interface text

Faults found in building and judging release 1.3
================================================

These faults were found by the project's own runs while the revision was
built and signed off, not by a review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - #
     - Failing case
     - Fix
     - Covered by
   * - F1
     - CI's placement check of the slice at ``adca4f8``: every spare cell's
       VDD and VSS pins were on no net after placement. A later stage of the
       flow connected them, so the routed base and its sign-off were right.
     - ``spares.tcl`` runs the level's global connection rules after it
       places the groups and fails on a spare left off either supply. The
       routed layouts of both levels came out with the same bytes.
     - CI's placement check of the slice, which also allows the 20 spare
       flops' tied clock pins, and no other, as unclocked
   * - F2
     - The top revision's make targets named a build folder that was never
       set, so they wrote under the file system's root.
     - The folder is ``build/eco/top``, as the revision's sign-off
       configuration reads it.
     - The revision's sign-off, which reads its files there
   * - F3
     - The first slice patch, with all seven literals decoded beside the read
       data flops and the reset tapped at the end of its buffer tree, missed
       setup by 65.7 ps at SS and the slew limit at three spare pins.
     - The patch of the release (run record of release 1.3).
     - The revision's sign-off timing
   * - F4
     - Gate simulation of the top revision's synthesized netlist from random
       state, seed 3 of each of the 12 runs: the free list's check fired in
       ``u_slice3`` 3 ns in. The checks of five slice units start at the
       first cycle of reset, and the four stages from ``rst_n`` to a slice's
       reset start at random values, so a random cycle of reset can come,
       and go, before the pin's reset arrives, and the checks then read
       random free maps. The base's sign-off drew other random values and
       passed.
     - In the revision's RTL patch, the checks of ``slice_context``,
       ``slice_desc_queue``, ``slice_free_list``, ``slice_ingress`` and
       ``slice_reader`` start once reset has been held for four cycles in a
       row, which a random start cannot give before the pin's reset; every
       bench holds reset for 16 cycles or more. Synthesis drops the checks,
       so no netlist changes. The RTL of record has carried the same start
       since the base of release 1.4.
     - The revision's gate simulation (sign-off of the top revision)

Faults found in release 1.3
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - #
     - Failing case
     - Fix
     - Covered by
   * - G1
     - Four lanes of two-cell packets from 64 source-class pairs each, both
       priorities mixed and four packets open on each lane, with
       ``egress_ready`` high: the slowest lane took 0.82 to 0.94 words per
       cycle. While the top's low queue was full, the intake drained each
       slice's staging one descriptor at a time, so a slice's own trims did
       not speed the drain of its queue, and a trim reached egress only
       after the top's 65 descriptors. At ``DESC_DEPTH`` 8 the lanes fell
       to 0.67 to 0.86.
     - A turn of the intake's arbiters is worth two cells. A cell is also
       decided below the descriptor trim level while the top's queue of its
       priority holds ``TOP_TRIM_LEVEL`` (32) descriptors or more, flagged
       to each slice on ``desc_trim_high`` and ``desc_trim_low``, and
       ``descriptor_watermark`` resets to at least 1 (run rtl_trim_top).
     - workload (both priorities, four packets open on each lane, 4,000
       cycles), short_packets, slice_phase, block_reset, descriptor_level
   * - G2
     - A word 0 without credit sent the lane to the state of a cut cell,
       which counted none of the stray words that followed the dropped cell.
     - A state of its own passes the cell's words 1 to 3 uncounted and
       returns to idle.
     - no_credit_stray, at the slice ports and on the block
   * - G3
     - Flat timing passed a layout with negative flat setup or hold slack
       whenever the port covers held.
     - Each mode and corner fails on a negative setup or hold WNS.
     - ``make flat-timing-slack-bad``

Faults found in release 1.4
===========================

Each load below runs the block from reset with every register at its reset
value and ``egress_ready`` high, four packets open and interleaved on each
lane from 64 source-class pairs, and counts over 12,000 cycles after 3,000.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - #
     - Failing case
     - Fix
     - Covered by
   * - H1
     - 16-cell packets on every lane: egress carried 0.744 to 0.755 cells
       per cycle in ten draws, and 0.717 to 0.749 with lengths of 2 to 12
       cells and, at a chance of 0.3, 2 to 60. While the top's queue held 32
       descriptors or more, every cell decided trimmed its packet, long
       packets in progress among them. The trimmed descriptors drained in
       one cell each, and no whole packet reached the top for the hundreds
       of cycles that new long packets take to complete.
     - The top's term counts a backlog over both queues, each descriptor's
       cells on egress plus ``TOP_DESC_COST`` (8), and trims a packet at its
       last cell alone while the backlog is ``TOP_TRIM_BACKLOG`` (256) or
       more (run rtl_trim_close).
     - load_long, load_mixed, workload (egress figure from 16-cell
       packets)
   * - H2
     - Two-cell packets on one lane beside 30-cell packets on the other
       three: the short lane took 0.960 to 1.000 words per cycle and egress
       0.713 to 0.744 cells, and with 1-, 2-, 12- and 60-cell packets on the
       four lanes the one-cell lane took 0.988 to 1.000. The level counted descriptors, so long packets
       decided whole below it held egress for 40 to 80 cycles each while the
       short lanes' descriptors filled the top's queue and then their own.
     - The same backlog, in which descriptors count as well as cells, so
       32 descriptors alone reach the level and the long packets are trimmed
       instead.
     - load_short_long, load_lengths, at depths 32, 16 and 8
   * - H3
     - The workload's egress figure came from two-cell packets, of which a
       fifth leave as one-cell packets that egress carries at up to one per
       cycle, so it could not show H1 (0.8592 while H1 stood).
     - The figure comes from 16-cell packets on all four lanes after a
       block reset, over 12,000 cycles after 3,000. It read 0.7471 before
       the fix of H1.
     - workload
   * - H4
     - Found with the fix of H1 and H2: a trim at the last cell queues the
       packet's whole payload for the walk, two cycles a cell, and with
       ``WALK_DEPTH`` of 10 the credit rule (R + 1 below the walk queue's
       free entries) stood false for 130 to 470 cycles in 12,000 on a slice
       with lengths up to 60 cells while R was near ``CREDIT_MAX``, behind
       one to three chains. The mixed-length load lost a word on lane 0 at
       seed 4.
     - ``WALK_DEPTH`` = ``CREDIT_MAX`` + 6 = 14. The queue held at most
       four chains in every load (run rtl_trim_close).
     - load_mixed, trim_burst (fills 13 entries)

Faults found in release 1.5
===========================

The loads run as in `Faults found in release 1.4`_.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - 60-cell packets on every lane: egress carried 0.735 to 0.754 cells
       per cycle, below three in four in 13 of 20 draws, with every lane at
       one word per cycle (run egress_sixty). A slice's buffer is written in
       slot 0, so one packet's cells are read at most three in four cycles,
       and once a packet had started its blocked cycle stayed empty even
       where the next packet's slice was free. Egress carried at most about
       0.754 when never idle, the target itself, so it could not make up the
       cycles in which no whole packet was queued.
     - high
     - Fetch ahead: in the cycle in which the started active packet's slice
       is blocked, the scheduler grants a cell of the waiting packet while
       two egress credits are held; the egress buffer's entries are shared
       by two queues, and the fetched cells leave right after the active
       packet's last cell. The trim rule stays. ``load_sixty`` then gave
       0.7555 to 0.7714 in 20 draws (run rtl_fetch_ahead).
     - load_sixty (seeds 1 to 3 in the sign-off bench), fetch_ahead (fails
       without fetching ahead), the other load cases
   * - E2
     - One-cell packets on lane 0 beside 60-cell packets on lanes 1 to 3:
       egress 0.648 to 0.726, every draw below (run egress_sixty).
     - high
     - Open. With fetching ahead and the trim rule of record it gives
       0.650 to 0.731 in 20 draws: a one-cell descriptor weighs 9 in the
       backlog, so the one-cell lane's descriptors trim long packets that
       egress could have carried. Rules that count cells alone keep egress
       above 0.75 but let the one-cell lane lose words, and those with a
       descriptor level or a guard for waiting low descriptors, with or
       without one-cell low packets fetched ahead, still left a draw below
       0.75 or a lost word (run rtl_fetch_ahead).
     - load_single_sixty, a listed miss (``make listed-misses``)
