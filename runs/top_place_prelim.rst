==========================================================
era_top placed on the first slice views (top_place_prelim)
==========================================================

This run placed the top on the slice's first abstract and SS and FF views,
written from the slice's placed database (194.184 x 112.32 um, 26 scan chains
in that trial). The top RTL was the committed one with a package copy that
declares 40 top chains and 26 slice chains. The block is 872.856 x 147.42 um,
with 11.016 um plain channels, a 74.088 um middle and a 30.24 um north
channel. Timing is at SS with placement parasitics, and rests on the slice's
preliminary views and the typical-only SRAM models, so it is an estimate.

Worst paths
===========

All paths that miss the period belong to the scan ports of the outer slices,
which the limits time at 470 ps outside the block in functional mode::

    Startpoint: u_slice3    Endpoint: scan_out[124]    -155.6 (VIOLATED)
      u_slice3/scan_out[6]   cap 36.3 fF   263.2 ps
      12 x BUFx6f_ASAP7_75t_SL over 330 um  339.0 ps
    Startpoint: u_slice0    Endpoint: scan_out[46]      -88.9 (VIOLATED)
    Startpoint: scan_in[124]  Endpoint: u_slice3        -51.0 (VIOLATED)

================================  ===========  ===========================================
Path group                        WNS (ps)     Cause
================================  ===========  ===========================================
Worst slice scan port             -155.6       330 um to the mid-strip pins, and 30.2 fF
                                               on scan_out[6] inside the slice's view
Other slice scan ports            -36 to -89   the same distance
Descriptor queue write data       -23.1        logic depth in the RTL
Slice inputs (rd_head)            +61.6
Egress outputs                    +55.4
================================  ===========  ===========================================

TNS is -1,676 ps, and hold slack with ideal clocks is +26.1 ps. The top has
28,127 cells after placement (8,959 buffers, 8,410 flops) in 4,988 um2.

The slice's scan ports are budgeted like its other north ports (560 ps
outside the slice). For the outer slices the block's port delay (470 ps), its
port buffer and about 320 ps of wire to the mid-strip pins leave the slice
about 110 ps from its clock to a scan_out pin and about 110 ps from a scan_in
pin to its first flop. The slice's scan budgets therefore need about 800 ps
outside, with each chain's ends at its pins. The top can not shorten the
wire, because the scan pins must stay beside the egress pins.

The queue write path starts at ``u_counters.event_level[0]``, passes 15 gates
of the intake's stall decision and the write data select, and reaches
``u_queue_low.u_array.u_macro/wdata_in[8]`` through 180 ps of wire. It meets
the 5% target, and is listed for the RTL.

Fixes in this run
=================

The scan pins were grouped by owner, each outer slice's at the end of the
row nearest it. That took the scan port paths other than the one on the
long slice pin from -126 ps to -67 ps. The next placement, with the south
band change, put them at -89 ps again, so the grouping alone does not hold
them.

A trial global route of the first placement overflowed in 1,283 places, all
in the south band under the middle and the inner slices, where the middle
logic had spilled. The band now has rows and room only under the lane pins.

====================================  ==========  ========================
Run                                   WNS (ps)    Trial global route
====================================  ==========  ========================
First placement on the slice views    -160.3      1,283 places overflow
Scan pins grouped by owner            -159.5      not run
South band kept to the port buffers   -155.6      50 places overflow
====================================  ==========  ========================

Run time with 4 threads: floorplan 15 s, global placement 88 s, repair 25 s,
detailed placement 6 s. ``make top-check`` and ``make ci-top-place`` passed.
Not checked: the clock tree, routing, hold at FF and IR drop.
