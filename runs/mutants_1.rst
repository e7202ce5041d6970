Mutant survivors 1
==================

The sign-off command's mutant check left four survivors at the last sign-off
of both levels. This run gives the one that a test can reach a directed case,
and writes down why the other three cannot be told apart at the ports. The
checks were run with ``signoff run signoff/era_top.toml --only mutants`` and
the same for ``signoff/era_slice.toml``, each with its own output folder, on
the frozen RTL, before (commit ``8fded9d``) and after the new case (commit
``b72126e``).

How the check works
-------------------

The command reads the RTL with Yosys, flattens it with the macros as black
boxes and draws 30 mutants over all modules and 20 in control logic, each one
bit inverted or stuck. All mutants are built into one Verilator model of each
bench, selected by a plusarg, and every run of the bench and of the
``extra_bench`` cases is repeated with each mutant until one fails. The RAMs
run from their models in ``tb/models`` with random contents. Assertions are
not part of the mutated RTL, so only a failing bench run catches a mutant. A
survivor is first given to a proof of about 20 s (ABC) on the flattened
design with the macros cut out, and one that stays undecided remains a
survivor. The slice's mutants are drawn in ``dut.u_slice0`` of the block's
bench.

Results
-------

==========  =======  ===========  ===========  ==================
Level       Draw     Before       After        Time, before/after
==========  =======  ===========  ===========  ==================
era_top     all      29 of 30     29 of 30     3 min 6 s, 5 min 5 s
            control  18 of 20     18 of 20
era_slice   all      30 of 30     30 of 30     2 min 31 s, 2 min 13 s
            control  19 of 20     20 of 20
==========  =======  ===========  ===========  ==================

The block's bars are 96.7% and 90.0% before and after, and the slice's
control bar went from 95.0% to 100%. The block's first run used 5.6 cores on
average, and the other three runs were held to four cores.

======  ============================================================  ====================
Number  Survivor (as the command names it)                            Answer
======  ============================================================  ====================
97      ``rtl/slice_context.sv:309: u_context.s3_valid stuck at 1 as  caught by
        the condition of 'if (s3_valid) begin', in the logic of       ``sweep_commit_lock``
        u_context.s4_context`` (slice)
23      ``rtl/era_regfile_64x64.sv:13: ... clk inverted at pin wclk   equivalent at the
        of u_queue_high.u_array.u_macro`` (block)                     ports, below
98      ``rtl/slice_reader.sv:112: 'walk_cell != walk_end' stuck at   equivalent for every
        1, in the logic of u_slice1.u_buffer.link_read`` (block)      legal input, below
100     ``rtl/slice_reader.sv:126: 'walk_cell != walk_end' stuck at   equivalent, below
        1, in the logic of u_slice0.u_reader.walk_waiting`` (block)
======  ============================================================  ====================

Survivor 97 and the case sweep_commit_lock
------------------------------------------

With the condition stuck at 1, ``s4_context`` is loaded in every cycle, not
only when stage 3 holds a cell. While a cell waits in stage 4 for its commit,
the register then takes the context that the stale stage 3 names.
``s4_context`` is the pipeline's second lock against the sweep, so the sweep
can close a context whose cell is decided but not yet committed, which the
interface forbids (Chamomile-ERA interface, section Age sweep and time base).
Stage 3 keeps the
same values until the lane sends another cell, so the lock drifts only when a
cell of another class follows on the lane.

The new case calibrates the sweep on slice 0, opens 24 three-cell packets and
sends cell 1 of each at offsets of -12 to +11 cycles around the check of its
context, with a one-cell packet right behind it and cell 2 after the check. A
close that is abandoned leaves the packet complete, and one that goes ahead
times it out and leaves cell 2, and cell 1 if the close came first, as
orphans. The case runs two passes over the same contexts and offsets. In the
first the follower has the racing packet's source and class 1, in the second
another source and class 0. The lock rule looks only at the racing cell, and
the follower's table and map accesses fall in the same cycles in both
passes, so every offset must end the same way, and both passes must leave the
same number of orphans. On the design as built (seeds 1 and 2)::

    offset -5: complete, then complete
    offset -4: timed out, then timed out
    offset -3: complete, then complete
    ...
    sweep_commit_lock: 8 closes abandoned, 40 packets timed out, 32 and 32 orphan cells
    BENCH PASS

With mutant 97::

    offset -5: timed out, then complete
    ERROR [25598] offset -5: the close went differently with the follower of the same source
    sweep_commit_lock: 7 closes abandoned, 41 packets timed out, 33 and 32 orphan cells
    ERROR [26142] 33 orphan cells with followers of the same sources, 32 with other sources
    BENCH FAIL

The case takes about 26,600 cycles and 1.3 s. It is in the ``extra_bench``
lists of both levels.

Survivor 23: the descriptor queue's write clock inverted
--------------------------------------------------------

The mutant clocks the write port of the high descriptor queue's register file
(``fakeregfile_64x64``) on the falling edge. ``push``, ``write_pointer`` and
the write data come from flip-flops and clock gates on the rising edge of
``clk`` (``top_desc_intake`` and ``top_desc_queue``), so they hold the same
values at the falling edge in the middle of a cycle as at the rising edge that
ends it. The mutant therefore writes the same word to the same address half a
cycle earlier, and the memory holds the same contents after every rising
edge.

The two differ only for a read at the rising edge that ends a cycle with a
push, at the address being written: the model returns the old word there and
the mutant the new one. That read needs ``read_enable`` and ``read_pointer``
equal to ``write_pointer``. From reset, ``write_pointer - read_pointer``
equals ``stored`` modulo 64, with ``stored`` from 0 to 64. ``read_enable``
needs ``stored`` above 0, and the intake pushes only while ``full``
(``stored`` = 64) is low, since ``request_high`` includes ``!full_high``. With
both, the pointers differ, so no read ever sees the early write. Before the
first reset nothing is judged, and a write before the first rising edge lands
at an address that is written again before it is read. The same holds for the
low queue.

No input sequence can tell the mutant apart in a simulation without delays,
the gate-level runs of sign-off included, which take no cell delays. The fault
is one of timing alone: the write port then has half a cycle from the top's
flip-flops and its hold is taken at the falling edge, which only a timing
analysis of the mutated netlist would judge. The proof failed because it cuts
the register file out and takes its read data as free.

Survivor 98: the last link read of a walk
-----------------------------------------

With the term stuck at 1, ``link_read`` is ``request | walk_step``, so in a
cycle t at the last step of a walk (``walk_step`` high, ``request`` low,
``walk_cell == walk_end``) the mutant also reads the link entry of
``walk_end``. ``walk_step`` excludes the write slot, so the link memory makes
a read there and no write is affected. What changes is the link memory's read
data from cycle t + 1 until its next read.

That data reaches ``link_next``, which the reader uses only in a cycle after a
link read of its own: for ``cell_read_addr`` and ``saved_next`` when
``read_d1`` is high (``request`` in the cycle before), and for ``walk_cell``
when ``walk_waiting`` is high (a walk step with ``walk_cell != walk_end`` in
the cycle before). In t + 1 both are low, because ``request`` was low in t
and ``walk_waiting`` keeps its own condition in this mutant. In every later
cycle that uses ``link_next``, the cycle before made a read at the same
address in both designs, provided that a request never falls in the write
slot. The interface forbids such a request (Chamomile-ERA interface, section
Read requests and cell timing), the top's scheduler never grants one (``active_open`` and
``waiting_open`` in ``top_egress_sched``), and the reader's assertion checks it
in every bench run. An illegal request at the slice's own port could tell the
mutant apart, but the returned cell is then unspecified in both. The term is a
power saving: it spares one link read at the end of each walk.

Survivor 100: the wait after the last walk step
-----------------------------------------------

With the term stuck at 1, ``walk_waiting`` is also high in cycle t + 1 after
the last step of a walk in cycle t. ``walk_active`` is low in t + 1, because
that step cleared it. In t + 1 ``walk_step`` is therefore 0 in both designs,
and so is ``walk_waiting`` in t + 2. The only register that differs is
``walk_cell``: when no walk is popped in t + 1 the mutant loads ``link_next``
into it, where the design keeps ``walk_end``. ``walk_cell`` is read only while
``walk_active`` is high (for ``walk_step``'s link read and free), and
``walk_active`` rises only with ``walk_pop``, which reloads ``walk_cell`` from
the walk queue. The value also reaches ``cell_free_addr`` and the link
memory's address pin, but only in cycles where ``cell_free`` and the link
memory's enable are low. No input sequence tells the mutant apart, and the
term ``walk_cell != walk_end`` in the ``walk_waiting`` update has no function.

Findings
--------

* The ``walk_cell != walk_end`` term in the update of ``walk_waiting``
  (``slice_reader.sv``, line 126) has no function, so no test can catch its
  mutant. The design is left as it is.
* The same term in ``link_read`` (line 112) only saves a link read at the end
  of each walk, and its mutant is equivalent for every input that the
  interface allows.
* The inverted write clock of a descriptor queue cannot be caught in any
  simulation without delays. It is left to the timing sign-off of the
  netlist, which times the register file's write pin on the rising edge.

Not run
-------

No proof tool was run on the three equivalent mutants. The arguments above
were checked against the RTL by reading, and the survivors were seen to pass
every bench run in the command's own runs. The slice's check draws from
``u_slice0`` alone, and the block's draw holds no mutant of the sweep lock,
so the new case counts only in the slice's bars.
