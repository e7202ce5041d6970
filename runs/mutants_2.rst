Mutant survivors 2: the pending trims
=====================================

The pending trim bits of ``top_counters`` (run rtl_change_1) left seven
survivors in the block's mutant check, six of them in the counter unit and one
on a lane reset indication. This run adds three directed cases to
``era_cases_tb`` that drive the pending bits from the lanes and read every trim
counter back through configuration reads, and gives the argument for the one
survivor that they do not catch. The check was run with ``signoff run
signoff/era_top.toml --only mutants``, each run with its own output folder, on
commit ``0b75334`` before the cases and on commit ``60e4d6f`` after them, held
to four cores.

Where the survivors are
-----------------------

The check mutates one instance of an expression, and the counter unit's loops
over 256 rows and four slices unroll into 1,024 instances, so each survivor
sits on one counter. The mutated netlist that the check writes names the row
and slice of each.

======  ==========================================================  ===============================
Number  Survivor                                                    Effect
======  ==========================================================  ===============================
4       ``issue_row[7]`` stuck at 1 in the compare of row 134,      an update of row 6 also clears
        slice 1                                                     the bit of source 134, slice 1
28      ``top_rst_n`` stuck at 1 in the clear of row 57, slice 2    see below
94      ``issue_take`` inverted in the condition of row 17,         a cycle without an update in
        slice 0                                                     which the issue row is 17
                                                                    clears the bit uncounted, and
                                                                    an update of row 17 keeps it
97      ``issue_row == row`` stuck at 1 for row 184, slice 0        every update of any row clears
                                                                    the bit of source 184, slice 0
99      ``pending[row] != 0`` stuck at 1 for row 100                the search never names a row
                                                                    above 100, so those rows keep
                                                                    their bits until a FIFO event
                                                                    of the same row takes them
108     the set of a trim outside an update, row 95, slice 1        a trim of source 95 from slice
                                                                    1 sets no bit and is lost
24      ``lane_reset[3]`` stuck at 0                                lane 3 never shows the reset
======  ==========================================================  ===============================

The earlier benches trim few sources and read back only those, and
short_packets trims source 95 on slice 1 but reads no counter. None of them
reads the event FIFO's level, so only survivor 99 needed more than a trim and a
read of every counter.

The new cases
-------------

Every case sets ``context_watermark`` of all four slices to 256, so that the
first cell of every packet of two cells is trimmed at its header. A case sends
only that first cell, with the lane number as its class so that no pair runs
on two lanes, and the scoreboard checks that every such packet leaves egress
trimmed. With the lanes idle the case reads all 1,020 trim counters (sources 0
to 254, four slices) and compares each with the number of trims that it sent.
A read takes about 32 cycles, so the reads take most of each case's cycles.

``pending_race``
   Four rounds per source, from 254 down to 0, each with one trim of the
   source on every lane in consecutive cycles, in a lane order that rotates
   from round to round. The first trim of a round sets its bit, and the
   update of the row is issued two or three cycles later, while a later trim
   of the same row is held. Slices 0 and 2 hand their descriptors to the top
   only in odd cycles, in which no update is issued, so egress is held back
   in three of every four 64-cycle windows (and in one cycle in seven in the
   fourth). The descriptors then wait for room in the top's low queue and
   reach the counters in cycles of either parity. Each counter must read 4.

``pending_flood``
   Each lane sends a trim every four cycles, one cycle after the lane before
   it, so the block sees one trim per cycle, twice the rate at which rows are
   updated. Sources run down from 254 and wrap, so the 1,020 trims reach every
   source and slice once, the lowest row is updated first, and older, higher
   rows wait while the rows below them are updated. After the lanes are idle
   and 512 more cycles, in which every pending row is updated, a second flood
   on lanes 0, 2 and 3 trims every counter of those slices once more, while
   lane 1 reads the status register (``event_level`` in bits [20:16]) 38
   times. All these trims find their bits clear, so the FIFO must stay empty.
   The counters must then read 2, 1, 2 and 2 for slices 0 to 3.

``pending_reset``
   The first flood of ``pending_flood``, then a block reset as soon as the
   last cell has been sent, and every counter must read 0. At that reset the
   even rows below 128 have already been updated, so the case repeats the
   flood one source lower and resets again.

The first version of ``pending_flood`` began the second flood as soon as the
lanes were idle, and its FIFO reads saw 1 to 15 entries: the rows at the top
still held bits of the first flood, so their second trims went to the FIFO as
specified. The check is therefore seen to fail, and the 512-cycle wait (255
rows, one every two cycles) was added.

A probe bound to ``top_counters`` in a build outside the repository recorded
what each case reaches in the design as built:

==================================================  ============  =============  =============
Condition                                           pending_race  pending_flood  pending_reset
==================================================  ============  =============  =============
Counters whose trim is held in an update of their   965 of 1,020  2              2
row with its bit clear
Counters with a bit set while another row is        118           715            764
updated
Rows 128 to 254 with a bit set while the row 128    0             127 of 127     127 of 127
lower is updated
Rows with a bit set at one of the resets            --            --             251 of 255
==================================================  ============  =============  =============

Without the egress pattern ``pending_race`` reached the held trim in 510
counters, those of slices 1 and 3. With it, the case misses 55 counters:
slices 1 and 3 of rows 0 to 6 and slice 1 of row 7, where the held-back
descriptors drain at the end, slices 0 and 2 of rows 250 to 254, before the
top's queue first fills, and slice 0, or slices 0 and 2, of 20 rows 24 apart
(16, 23, 40, 47 and so on to 239), which meet the egress windows in the same
way each time. Rows 0 to 3 never hold a bit at either reset of
``pending_reset``.

Results
-------

==========  =======  ==================  ==================
Draw        Bar      Before (0b75334)    After (60e4d6f)
==========  =======  ==================  ==================
all         85%      26 of 30 (86.7%)    27 of 30 (90.0%)
control     70%      14 of 20 (70.0%)    18 of 20 (90.0%)
==========  =======  ==================  ==================

In both runs one mutant of the overall draw was proved equivalent and
replaced. The runs took 17 min 21 s and 14 min 58 s on four cores (1,039 s
and 895 s in the check). Each of the three cases takes 0.7 to 1.7 s alone.

======  =========  ===================  =======================================
Number  Before     After                First failing run, as the check ran it
======  =========  ===================  =======================================
4       survived   caught               ``pending_flood``
28      survived   survived             below
94      survived   caught               ``pending_flood``
97      survived   caught               ``pending_flood``
99      survived   caught               ``pending_flood``
108     survived   caught               ``pending_flood``
24      survived   survived             ``block_reset`` after the merge, below
23      survived   survived             equivalent (run mutants_1, survivor 23)
101     survived   survived             equivalent (run mutants_1, survivor 98)
104     survived   survived             equivalent (run mutants_1, survivor 100)
======  =========  ===================  =======================================

The check stops at the first run that fails, so ``pending_race`` and
``pending_reset`` were not run on these mutants. Repeating each mutant's last
run with its command file gave::

    mutant 4:   ERROR [20250] pending_flood: trims of source 134 slice 1 read 0, expected 1
    mutant 94:  ERROR [5242] pending_flood: trims of source 17 slice 0 read 0, expected 2
    mutant 97:  ERROR [26618] pending_flood: trims of source 184 slice 0 read 0, expected 2
    mutant 99:  ERROR [1858] event FIFO holds 2 entries during a flood of trims of different counters
                ERROR [1886] event FIFO holds 9 entries during a flood of trims of different counters
                (11 errors, every counter read as sent)
    mutant 108: ERROR [15258] pending_flood: trims of source 95 slice 1 read 0, expected 1

Mutant 99 reads every counter right, because a read adds the pending bit that
the update never takes. Only the FIFO reads see it, since the second trim of a
counter above row 100 finds its bit still set and takes a FIFO entry.

Survivor 28: a trim that meets the update of its row in the first reset cycle
---------------------------------------------------------------------------------

The clear of ``pending`` on reset comes first in the process, and the set and
take of each bit after it, so that with ``top_rst_n`` read as 1 the take of
bit (57, 2) also acts in reset and wins over the clear. The take of row 57
needs ``issue_take``. From the second cycle of the counter unit's reset on,
``phase``, ``event_level``, ``read_pending`` and ``drain_valid`` are already 0,
so no update is issued. In the first cycle, the one that ends with the first
edge at which the unit's ``rst_n`` is low, the registers still hold their
values from before, and the take writes

    held_trim && held_event == (source 57, slice 2) && !pending[57][2]

which is 0, the same as the clear, unless a trim of source 57 from slice 2 is
held in that cycle with its bit clear while an update of row 57 is issued.
Only then does the bit outlive the first reset cycle. The clear of the later
reset cycles removes it again, as the section `A reset placed on the race`_
shows, so the bit outlives only a reset of one cycle.

Updates are issued only in even cycles and slice 2 hands its descriptors over
in odd ones, so the trim must in addition have waited at the intake for an odd
number of cycles. The probe saw ``pending_race`` reach this race on bit
(57, 2) during traffic, but none of these three cases places a block reset on
it.

Survivor 24
-----------

``lane_reset[3]`` stuck at 0 is left to ``block_reset``, whose link layer
drops its credits on ``laneN_reset``. That version of the case is on main
(commit ``1264f4f``) but not on this run's branch. A third run, on a merge of
``60e4d6f`` with main at ``55a26ed`` (RTL unchanged, the four new plusargs in
one list), caught it in ``block_reset`` and gave 28 of 30 (93.3%) overall and
18 of 20 (90.0%) in control, in 15 min 0 s. Its survivors are 28 and the three
of run mutants_1.

A reset placed on the race
--------------------------

The case ``pending_reset_race`` (commit ``be0a0a6``) resets the block in the
cycle of that race. Each of its 20 passes starts from a reset, trims each
counter of source 57 once and reads the four back, which must give exactly 1.
It then queues 24 trims of source 57 on every lane behind an egress held for
128 cycles, releases egress, and resets the block one cycle later than in the
pass before. As the top's low queue drains, the intake takes descriptors of
slice 2 in even cycles, in which row 57 is updated. Over the 20 passes the
counter unit's first reset cycle (e + 4) falls 134 to 153 cycles after the
first trim. After the last pass the counters are read once more.

The trims start an even number of cycles after the reset is released. With
the odd alignment a trial saw no trim of slice 2 meet an update of its row.

A probe bound to ``top_counters`` in a build outside the repository saw the
race in the first reset cycle of passes 4, 8, 12 and 16 (138, 142, 146 and
150 cycles after the first trim). A probe of the check's mutated netlist, with
mutant 28 on, saw bit (57, 2) set after the first reset cycle of the same four
passes, and cleared after the second::

    NPROBE [2559] rst 0 -> pending57 0011
    NPROBE [2560] in reset pending57 0100
    NPROBE [2575] rst 1 -> pending57 0000

The case therefore passes on mutant 28 too. From the second reset cycle on no
update is issued, so the mutated take is not enabled and the clear, which the
mutant leaves alone, acts. To outlive the reset the bit would have to be
written in the last reset cycle, which can only be the first one. The mutant
changes the ports only when the counter unit is in reset for one cycle, which
takes ``rst_n`` low for one cycle, and *Chamomile-ERA interface*, section
"Reset of the block", requires at least four. A copy of the case outside the
repository with one cycle of reset caught it::

    ERROR [2793] counter of source 57 slice 2    trims is 2, expected 1
    ERROR [4791] counter of source 57 slice 2    trims is 2, expected 1

That copy also failed on the design without a mutant (``unexpected packet on
egress`` after each short reset), because the bench's reset assumes a full
reset, and it is not in the repository. Survivor 28 is thus equivalent under
the interface's reset rule, which the check's proof does not take into
account, and no legal input catches it.

The check was run again on commit ``be0a0a6`` with ``--only mutants``, held to
four cores.

=======  =====  ====================  ====================
Draw     Bar    Before (third run)    After (``be0a0a6``)
=======  =====  ====================  ====================
all      85%    28 of 30 (93.3%)      28 of 30 (93.3%)
control  70%    18 of 20 (90.0%)      18 of 20 (90.0%)
=======  =====  ====================  ====================

The survivors are the same four, 23, 28, 101 and 104, and one mutant of the
overall draw was again proved equivalent and replaced. The run took 14 min 6 s
(844 s in the check). Repeating the case on the check's own build with mutant
28 on (its command file, with ``+case=pending_reset_race``) gave
``BENCH PASS``.

The case runs 10,400 cycles, 0.25 s in the RTL bench and 0.71 s in the
check's baseline run (0.78 s with mutant 28 on).

Not checked:

* The probes and both trials come from builds outside the repository.
* No port shows the race, so the case cannot tell whether it still meets it.
  A change of the descriptor timing can leave it passing without reaching the
  race.
* Only counter (57, 2) is placed on the race, and only the counters of source
  57 are read after each reset.

Not run or not covered
----------------------

* The cases compare the counters with the trims that they sent, which the
  scoreboard confirms by seeing every packet leave trimmed. The reference
  model of ``era_tb`` is not part of the directed cases' bench.
* No case reads a timeout column, and the events of all three cases are trims.
  A timeout or a repeated trim reaches the FIFO only in ``pending_race`` and
  through the egress pattern.
* Row 255 counts the trims of configuration packets, and no case trims one.
* The counter wrap is out of reach: it takes 2^32 events, the array is written
  only by updates, and a row reads 0 until its first event after reset.
* The figures of the probe come from a build outside the repository and were
  not rerun after the last edit of the comments.
* The case ``pending_flood`` waits a fixed 512 cycles for the pending rows,
  since no port shows that the search has nothing left.
