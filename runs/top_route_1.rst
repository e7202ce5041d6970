=====================================
First routing of the top, and its ECO
=====================================

These runs took the top from its placement through the clock tree, routing
and GDS for the first time, on the routed slice of RTL ``e586116`` and its
views. Each run is ``make top-final`` with 8 threads. Timing figures rest on
the SRAMs' typical-only views and are estimates.

Queue macros off the routing tracks
===================================

The first run stopped at global route::

    [ERROR DRT-0073] No access point for u_queue_high.u_array.u_macro/rdata_out[0] (fakeregfile_64x64). 376 pins have none

The two descriptor queue macros stand mirrored beside ``u_slice1``, stacked
2.16 um apart below the slice's top edge. Their pins are on M4, 0.096 um
apart, and the M4 tracks lie on a 0.048 um grid, but the macros' origins
(86.480 and 56.320 um) were not on it. The floorplan now moves each queue
down onto the track grid (86.448 and 56.256 um). The counter SRAM, whose
origin is on the grid, was routed without change.

Repairs against switching neighbours
====================================

The second run routed with no violation, but its global route repair had
buffered most nets that enter or cross a slice::

    [INFO RSZ-9972] Found 11888 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 16415 buffers in 14279 nets.

No limit of the block asks for these repairs, which are the layout tool's own
guard against crosstalk. With 20 ps of hold margin the tree stage and global
route added 6,388 and 10,255 hold buffers, most on scan links between
neighbouring flops. The final top held 40,066 repair buffers against 8,480
logic gates. The tool's setting that turns the guard off now stands in the
tool folder, and the top's hold margin is 10 ps.

====================  ==============  ==============
Top, final layout     Second run      Third run
====================  ==============  ==============
Repair buffers        40,066          11,545
Repair inverters      59              7,315
Hold buffers, tree    6,388           6,219
Buffers at global     16,415 and      96 and
route (design, hold)  10,255          1,640
Router violations     0               0
====================  ==============  ==============

Estimated wires against extraction
==================================

The third run routed clean, but a sign-off run of its timing checks
(``signoff run signoff/era_top.toml --only ...``, folder
``signoff_top_p1``) failed::

    fail setup/func/SS: -0.039887 ns (at least 0), lane1_data[4] to u_slice1/lane_data[4]; 80 of 17896 endpoints miss, by 0.7399 ns in all
    fail hold/func/FF: -0.005524 ns (at least 0), scan_in[21] to u_config.cfg_wdata[31]$_DFF_P_/SI; 1 of 17895 endpoints miss

The lane inputs carried seven to ten hold cells (about 250 ps at SS), while
the extracted layout showed 103 ps of hold slack at FF on them. The repairs
at global route run on wires estimated from the global routes. There the
worst setup slack read -86 ps and the worst hold slack -72 ps before that
repair in the third run (-552 ps of setup in the second), against +16 ps
and +10 ps on the placement estimate of the tree stage. The tree's nets are priced there by
the layers that global route gives them. Setup and hold repairs at that
stage chase figures that extraction does not confirm.

A run without the repairs at global route (the flow's
``SKIP_INCREMENTAL_REPAIR=1``) met setup by 41.7 ps at sign-off but missed
hold by 21.8 ps at FF on 259 endpoints, so the repairs stay.

The routed top is now repaired once more on extracted wires, as a scripted
stage between routing and the final layout (``flow/top/eco.tcl``). It resized
629 and then 129 cells, most of them hold buffers made smaller, and one cell
for hold. It added no buffer, and the router left no violation.

====================  ==============  ==============
Extracted, worst      Before the ECO  After the ECO
====================  ==============  ==============
Setup                 -47.8 ps        +14.4 ps
Setup TNS             -1,807 ps       0
Hold                  -9.5 ps         +6.2 ps
====================  ==============  ==============

A margin of 10 ps for hold in that repair added 3,760 hold buffers for the
one endpoint that missed. It now repairs hold only where it misses 3 ps.

What was not checked here
=========================

The second and third runs were not judged by the full sign-off. Flat timing of
the third run is in the record flat_timing_2.
