Slice size against the descriptor queue depth
=============================================

The slice was synthesized from the first complete slice RTL at the three
accepted descriptor queue depths, to pick the depth that comes nearest the
planned 22,000 cells. Synthesis used the SS libraries with RVT flops, the
constraints of version 1 and registers kept as written (``make slice-synth
DESC_DEPTH=N``). Cells count every instance of the netlist, the seven macros
and 37 clock gates included, before scan and placement.

===========  ======  =========  ==========  ===============================
DESC_DEPTH   Cells   Registers  Area (um2)  Estimated setup slack (ps)
===========  ======  =========  ==========  ===============================
8            12,776  3,775      9,166.5     -7
16           13,809  4,451      9,418.0     -8
32           15,908  5,799      9,920.3     -11
===========  ======  =========  ==========  ===============================

Each doubling of the depth adds two queues of 42-bit entries, about 670
registers per 8 entries, and their read multiplexers. Depth 32 comes nearest
the plan and is taken. Throughput does not depend on it.

The slice stays near 16,000 cells because most of its state lives in the
seven SRAMs, and its registers (5,800) are mostly the 512-bit assembly and
write buffers, the cell output register, the two descriptor queues and the
free-cell and free-context bitmaps. The design review had already put the
slice nearer 14,000 cells. Nothing was added or removed to reach a size.

The estimated misses of 7 to 11 ps are all on output ports. Before the clock
tree exists, synthesis counts the port budget from the clock source, so every
output loses the estimated tree depth (about 140 ps) although the budget
counts from the mean arrival at the registers. The placed timing, which has
ideal clocks, shows these paths with over 300 ps to spare.

Scan chains
-----------

At depth 32 the slice has 5,799 flops (5,849 after the latest RTL edits), so
chains of at most 250 flops need at least 24 chains. The slice is stitched
with 26 chains of at most 225 flops, which leaves room for the RTL to grow by
about 10% before the count has to change. ``SLICE_SCAN_CHAINS`` in the shared
package must be 26 for the flow to stitch the slice. With the package's
earlier value of 20, stitching stops with::

    scan_stitch: 5799 flops need chains of 290, over 250, with 20 chains
