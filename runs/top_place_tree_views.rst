=====================================================================
era_top placed on the slice's clock tree views (top_place_tree_views)
=====================================================================

This run placed the top on the slice's abstract and SS and FF views written
by ``make slice-abstract`` from the slice's clock tree stage (194.184 x
112.32 um, 26 slice scan chains in that build). The top RTL was the committed
one with a package copy that declares 36 top chains and 26 slice chains. The
block is 872.856 x 147.42 um with 11.016 um plain channels, a 74.088 um
middle and a 30.24 um north channel. Timing is at SS with placement
parasitics, 5% derates, 10% on the top's SRAMs and 28 ps of uncertainty. It
rests on the slice's views and the typical-only SRAM models, so it is an
estimate.

Commands::

    make top-place top-place-timing top-check TOP_RTL=... TOP_SLICE_LEF=... \
        TOP_SLICE_SLOW_LIB=... TOP_SLICE_FAST_LIB=...

Cause and fix
=============

The views now carry the slice's clock tree inside their arcs
(``cell_data[0]`` rises 418 ps after ``clk``) and give its insertion as a
clock tree path. The timer already clocks the slice pins early by that path,
which lines the slice flops up with the top's ideal registers. A first
attempt also set the slice clock pins 287 ps early, so the insertion counted
twice and the merge registers showed 150 ps of false hold misses::

    u_slice3/clk   clock network delay (ideal)   -555.8
    u_merge_east.merge_data[420]$_DFF_P_/D       -150.4 (VIOLATED)

That latency was removed. The real functional miss was the descriptor staging
of u_slice3, which global placement had drawn to x = 192 um, above u_slice0,
together with the staging of the other three slices::

    u_slice3/desc_data[19]  ->  26 buffers  ->
    u_desc_intake.g_slice[3].g_priority[0].g_entry[1].entry[19]$_DFF_P_/D  -94.7 (VIOLATED)

During global placement each slice now has a region above it that holds the
registers its outputs feed and those that drive it alone (168 per slice), and
the inner slices' regions also hold the merge registers and their select
gates. All functional paths then met.

The remaining misses were the outer slices' scan ports, up to -172.6 ps
(``u_slice3/scan_out[0]`` to ``scan_out[114]``), where the slice's view puts
31.5 fF inside the pin and 330 um lie between the slice and the mid-strip
scan pins. With ``scan_en`` held at 0 in func mode no scan flop takes its scan
input and nothing samples ``scan_out``, so the constraints now give the paths
from ``scan_in`` and to ``scan_out`` a second cycle outside shift mode. Their
port delays stay at 470 ps.

==========================================  ========  ==========  =========
Run                                         WNS (ps)  TNS (ps)    Hold (ps)
==========================================  ========  ==========  =========
Tree views as read                          -182.1    -3,457      +27.1
Slice clock pins 287 ps early (removed)     -241.9    -25,825     -150.4
Port registers above their slice            -172.6    -2,193      +19.9
Scan ports with a second cycle in func      +103.5    0           +30.9
==========================================  ========  ==========  =========

Worst paths now::

    u_counters.b_column[1]$_DFF_P_          -> u_counters.row_data[31]       +103.5
    u_desc_intake.read_entry[0][1]$_DFFE_PP_ -> u_queue_low.u_array.u_macro   +104.5
    u_egress_sched.rd_head[7]$_DFF_P_       -> u_slice3                      +117.6
    u_config.cfg_addr[2]$_DFF_P_            -> u_slice3                      +120.4

The top has 28,756 cells after placement (8,931 buffers, 8,369 flops) in
5,011 um2. Run time with 4 threads: floorplan 10 s, global placement 38 s,
repair 20 s, detailed placement 4 s.

Checks
======

``make top-check`` passed. ``signoff run --early`` on the placed DEF, with a
copy of the configuration that names a typical view for the slice, passed
lock, placement, exceptions and constrained. It notes that the multicycle
paths need the project's proof, and sdc failed on the slice's 5% derate,
because the copy named one of the slice's corner views as its typical view.

Not checked: the clock tree, routing, hold at FF and IR drop.
