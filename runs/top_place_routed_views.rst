================================================================
era_top placed on its committed RTL and the routed slice views
================================================================

This run (top_place_routed_views) synthesized and placed the committed top
RTL (commit f2b8b16, 40 top and 26 slice scan chains in the package) on the
slice's abstract and SS and FF views, written by ``make slice-abstract`` from
the routed slice on extracted wires. Timing is at SS with placement
parasitics, 5% derates, 10% on the top's SRAMs and 28 ps of uncertainty, and
rests on the slice's views and the typical-only SRAM models, so it is an
estimate.

Commands and wall times with 4 threads::

    make top-synth           7 s
    make top-place         113 s   (global placement 46 s, repair 17 s)
    make top-place-timing    4 s
    make top-check           3 s

Results
=======

=============================  ==========================
Figure                         Value
=============================  ==========================
Block outline                  872.856 x 147.42 um
Plain channels                 11.016 um
Middle                         74.088 um
North channel                  30.24 um
Top cells after synthesis      19,269 (8,341 registers)
Top cells after placement      28,310 (8,818 buffers)
Top cell area after placement  4,990 um2
Top scan chains                40, the longest of 209
Setup WNS / TNS (flow, func)   +108.5 ps / 0
Setup WNS (shift)              +5,793.6 ps
Hold, ideal clocks             +18.7 ps
=============================  ==========================

Worst paths::

    u_egress_sched.rd_head[7]$_DFF_P_         -> u_slice3                       +108.5
    u_desc_intake.read_entry[3][1]$_DFFE_PP_   -> u_queue_low.stored[6]$_DFF_P_  +112.5
    u_config.cfg_addr[0]$_DFF_P_               -> u_slice3                       +116.4
    u_queue_high.u_array.u_macro               -> u_egress_sched.waiting[49]     +125.5

Without the scan ports' second cycle, the outer slices' scan outputs would
miss by up to 735 ps, because the flow no longer buffers those wires for one
cycle (``scan_out[140]`` arrives at 1,178 ps against 1,384 ps with two
cycles).

Cause and fix
=============

The first placement of this RTL missed by 166 ps on
``u_slice0/desc_valid`` to ``u_desc_intake.staged_valid[0][0][0]``. Global
placement had put the intake gates in the south band's free rows, under
u_slice0 and u_slice1, and one gate over the edge of u_slice0, so the path ran
twice across the slice::

    _23286_   AND2x6   (84.6, 0.5)      south band
    _23287_   AND2x2   (193.5, 17.3)    over u_slice0, then (280.6, 3.0)
    u_desc_intake.staged_valid[0][0][0]  (289.3, 2.2)   south band

The band is now closed to global placement, and each of the 524 lane port
buffers is set directly below the slice pin it serves before repair and
legalization.

==================================  ==========  ==========  ================
Run                                 WNS (ps)    TNS (ps)    Max displacement
==================================  ==========  ==========  ================
Band open to global placement       -166.2      -181.3      101.8 um
Band closed, buffers set by hand    +108.5      0           33.6 um
==================================  ==========  ==========  ================

Checks
======

``make top-check`` passed. ``signoff run --early`` with the repository's
configuration stops, because the slice's macro entry names no typical view.
With a copy that names the slice's SS view as typical, lock, placement,
exceptions and constrained passed. The exceptions check notes that the scan
port multicycle paths need the project's proof, and sdc failed only on the
slice's 5% derate, which that copy makes look typical-only.

Not checked: the clock tree, routing, hold at FF and IR drop.
