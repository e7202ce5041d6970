Four-state reset check 2
========================

Run four_state_1 left the SRAM models in two states with random contents,
because with unknown contents the lane credits turn unknown soon after the
first cells arrive. This run traces that unknown to its construct in the RTL
and shows that the credits do not depend on what the memories hold. The
check was run with ``make four-state`` and ``make four-state-bad`` at commit
``e9d2189`` (RTL unchanged since the freeze), in about 1 s and 2 s.

The check
---------

The bench is unchanged in its traffic: rst_n low for eight cycles, then
twelve one-cell packets on each lane, sent on its credits, with egress_ready
high. It now prints the lane credits and egress_valid in every cycle from the
fifth cycle after rst_n rises. The check runs it seven times.

=====================  ============================================  ==================================
Run                    Memory contents                               Must show
=====================  ============================================  ==================================
contents0, contents1   every bit 0, every bit 1                      no unknown output, credits and
                                                                     egress words
seed1 to seed3         random, seeds 1 to 3                          the same
all five together                                                    the same credits and egress_valid
                                                                     in every cycle
unknown                unknown (the models in four states)           the outputs of the runs above in
                                                                     every cycle before its first
                                                                     unknown output
=====================  ============================================  ==================================

The run with unknown contents is kept and reported, and it fails the check
only if it does not finish or if a known output differs before its first
unknown one. After that, an ``if`` or ``case`` on an unknown condition takes
one branch in simulation, so a known output that differs later is counted but
taken as no evidence either way.

Results
-------

::

    four_state: memories 0
    four-state: 55 cycles with a credit, 48 egress words, 0 unknown outputs
    four_state: memories 1
    four-state: 55 cycles with a credit, 48 egress words, 0 unknown outputs
    four_state: memories random:1
    four-state: 55 cycles with a credit, 48 egress words, 0 unknown outputs
    ...
    four_state: 393 cycles of lane credits and egress_valid alike in runs: contents0 contents1 seed1 seed2 seed3
    four_state: memories unknown
    four-state: 390 cycles with a credit, 12 egress words, 383 unknown outputs
    four_state: memories unknown: 1538 assertion failures on unknown values
    four_state: memories unknown: outputs as with known contents before cycle 24, then 1526 unknown bits in 383 of 393 cycles, and 36 later cycles with a known bit that differs
    four_state: PASS

With all 0, all 1 and three random contents the four lane credits and
egress_valid are equal in all 393 cycles. With unknown contents they agree up
to cycle 23, and the first unknown output is the credit of lane 2 in cycle 24.
All four credits are unknown from cycle 27 on.

Where the unknown starts
------------------------

A one-off probe, not part of the check, printed the context pipeline of
``u_slice0`` at every decision. The context map (``u_map`` in
``slice_context``) is read in stage 1, and in stage 2 the pipeline samples the
allocation of the mapped context as a group of 16 bits, then picks one bit in
stage 3::

    s3_allocated_group <= context_allocated[16 * map_context[7:4] +: 16];
    assign s3_allocated = s3_allocated_group[s3_context[3:0]];

With unknown contents, ``map_context`` is unknown, and a select with an unknown
index returns unknown bits even though every group of ``context_allocated`` is
0, because no context is allocated yet. ``trusted``, which is the AND of
``s3_allocated`` with the other terms, is then unknown at the first decision
of each slice (cycle 21 for slice 0)::

    [21] s1v 0 s3v 1 s3ctx xx alloc_grp xxxx s3alloc x pairok x trusted x disc x s4walk x s4free x walk_count 0000 free_ctx 011111111 credit 0000
    [22] ... ctx_free x
    [23] ... free_ctx xxxxxxxxx
    [25] ... walk_count xxxx free_ctx xxxxxxxxx credit xx00

The unknown ``trusted`` makes ``discard`` unknown (a one-cell packet that finds
its pair's context open discards it), which reaches ``context_free`` and the
free-context count in the next two cycles and the walk queue's count at the
commit. The walk queue's free entries are a term of the credit rule, so
``lane_credit`` turns unknown. Every later decision reads the unknown counts.

In the runs with known contents the same probe counted the decisions of
slice 0:

==================  =========  ===============  ================  ===============
Contents            Decisions  ``trusted`` = 1  ``s3_allocated``  Free contexts
                                                = 1               at the end
==================  =========  ===============  ================  ===============
all 0               12         0                0                 255
all 1               12         0                0                 255
random, seed 1      12         0                0                 255
unknown             3 known    0                0                 unknown
==================  =========  ===============  ================  ===============

Why the value cannot matter
---------------------------

A one-cell packet never allocates a context, so in this bench every context
stays free, each group of ``context_allocated`` is 0 and ``s3_allocated`` is 0
for any map entry. ``trusted`` is therefore 0 at every decision, whatever the
memories hold, and so are ``discard`` and the walk and free-context updates
that follow from it. The credits follow the same sequence in every run with
known contents, as the comparison shows.

Beyond this bench, a map entry is trusted only if its context is allocated and
the pair field of that context's row, which is written when the context is
allocated, names the cell's pair. A never-written map entry or row can name a
context, but not an allocated context whose row holds the same pair, so no
decision depends on memory that has not been written since reset. The unknown
is simulation pessimism of the select, and no credit was found that depends on
the memories' contents.

Bad inputs
----------

``make four-state-bad`` runs the check on two broken copies of the RTL and
requires it to fail on each.

=============================================  ===============================================
Copy                                           Result
=============================================  ===============================================
``slice_ingress`` with the reset of            fails: the assertion on the credit count sees an
``lane_credit`` removed                        unknown count in every two-state run
``slice_context`` trusting a map entry that    fails: with random contents the credits differ
names any context, without its allocation or   from those with all 0
its row's pair
=============================================  ===============================================

The check prints for the second copy, among other lines::

    four_state: memories random:1 give other outputs than contents0:
    < trace 34 0001 0
    four_state: FAIL

Not covered
-----------

The bench sends one-cell packets only, so no context is allocated and the
trust check through the context row is not exercised under unknown contents.
The argument for multi-cell packets above rests on the specification's rule
for map entries and was not simulated with unknown contents. The check runs
the RTL, not the netlist.
