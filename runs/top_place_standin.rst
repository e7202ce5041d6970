======================================================
era_top placed on a stand-in slice (top_place_standin)
======================================================

This run built the top's floorplan, grid, scan and placement before the
slice views existed. The slice was a stand-in with the contract's ports, a
register on each of them and the planned outline of 192.024 x 110.16 um, laid
out with M6 supply pins and written as an abstract LEF with SS and FF timing
views. The top RTL was the working draft, copied into the build folder with
``TOP_SCAN_CHAINS`` raised from 32 to 40, because 8,325 flops do not fit 32
chains of 250. All figures rest on the stand-in's views and the typical-only
SRAM models, so they are estimates.

Commands::

    make top-place top-place-timing top-check TOP_RTL=... TOP_SLICE_LEF=... \
        TOP_SLICE_SLOW_LIB=... TOP_SLICE_FAST_LIB=...

Floorplan
=========

The block is 864.216 x 145.26 um (ratio 5.9). The slices stand in R0 at the
south band's top edge (y = 4.32 um), with 11.016 um channels between
u_slice0 and u_slice1 and between u_slice2 and u_slice3, and a middle of
74.088 um. Slice origins lie on a 0.432 um grid so that the slice pins fall
on the block's M5 tracks. The plain channels have no rows and a placement
blockage.

North channel height
--------------------

The fullest cut of the channel is at the east end of u_slice1, where the west
merged read bus (512 data bits, valid and last) and the remaining north
signals of u_slice0 and u_slice1 (183 each: descriptors, descriptor credits,
requests, configuration, sweep, reset, scan) enter the middle: 514 + 2 x 183
= 880 signals. Sharing of the configuration write data and the sweep time
would lower this to about 830.

The horizontal routing tracks per um of channel height, from the ASAP7
technology LEF pitches and the platform's track setup:

=====  ==========================  ===========================
Layer  Pitch                       Tracks per um
=====  ==========================  ===========================
M2     7 tracks in each 0.27 row   25.9, counted at half: 13.0
M4     0.048 um                    20.8
M6     0.064 um, less the straps   14.7
=====  ==========================  ===========================

M2 is counted at half because the merge registers and their buffers sit in
the channel's rows. At 70% use the channel carries 0.7 x 48.5 = 33.9 signals
per um, so 880 signals need 26.0 um. The channel is 30.24 um (112 rows),
which leaves the cells' own M2 and M4 use some margin.

Cause and fix
=============

The first complete placement missed setup by 552 ps on the west merge
registers although timing repair had finished at +73 ps::

    u_merge_west.merge_data[430]$_DFF_P_/D   866.4  1418.4  -552.0 (VIOLATED)
    total displacement     248841.4 u
    max displacement          105.9 u

Detailed placement had moved cells up to 106 um. Two causes were found. Cells
had been placed in the plain channels, which have no rows, and legalization
treats the merge regions as fences, so it pushed the repair buffers of every
other net out of the channel above the inner slices. The channels got a
placement blockage, the merge select gates joined their register's group, and
the regions are now released after global placement, once they have put the
merge registers above the inner slices.

The next run's worst paths ran from ``scan_en`` to the scan enables of 8,000
flops. Both sign-off modes hold ``scan_en`` constant, so the flow now drops
only its setup check and keeps its hold check and slew repair.

==========================  ========  ========  ================
Run                         WNS (ps)  TNS (ps)  Max displacement
==========================  ========  ========  ================
Regions kept, no blockage   -552.0    -43,649   105.9 um
Regions released            +10.1     0         55.8 um
scan_en setup dropped       +51.5     0         55.8 um
==========================  ========  ========  ================

The worst path is now inside the counter read-modify-write
(``u_counters.row_data[65]`` to ``row_data[95]``, +51.5 ps). The top has
27,325 cells after placement (18,689 after synthesis and tie cells, 8,676
buffers added by repair), of which 8,353 are flops, in 4,930 um2. Hold slack
with ideal clocks is +36.5 ps.

Checks
======

``make top-check`` passed on this run and failed on a copy with u_slice2 in
MY, u_slice3 moved 3 um east and M8 as the top routing layer::

    check_top_floorplan: FAIL: u_slice2 is in R0 (MY)
    check_top_floorplan: FAIL: channel between u_slice2 and u_slice3 is 206.040 um, at most 12
    check_top_floorplan: FAIL: highest routing layer M8
    check_top_floorplan: 9 checks failed

``signoff run signoff/era_top.toml --early`` stopped with "a macro's lib has
no entry for TT, typical", because the slice's macro entry names slow and
fast views only. With a copy of the configuration that named the stand-in's
SS view as typical, lock, placement, exceptions and constrained passed, and
sdc failed only on that copy's 5% derate of a typical-only view.

Not checked: clock tree, routing, hold at FF, IR drop and the real slice's
port timing.
