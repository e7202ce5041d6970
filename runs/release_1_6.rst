===========
Release 1.6
===========

This run built commit ``5313403`` with ``make signoff`` from a fresh clone
and an empty build folder, with the lock beside it. The commit lays the block
out anew from ``rtl/`` with egress fetching ahead (run rtl_fetch_ahead) and
the routed ECO setting the lane port buffers back below their slice pins.
The slice's RTL is unchanged, and its layout has the same bytes as release
1.5's. The identifier reads 32'h4552_4106. The port ECO's lists were made
again from empty in six rounds of flat timing on the development build (run
top_port_eco_10), and the record (``runs/signoff.csv``) was written there
(``make signoff-record``, 33 min).

The whole ``make signoff`` took 48 min 14 s and ended with exit status 2.
Both levels passed with ``--release``, every recorded figure equal to the
record, and every project check passed but the shift views. The GDS of both
levels has the same bytes as the development build's (SHA-1
``7abcf56f93d997e6`` slice, ``8493e1c8dca07800`` block). From the run's log::

    SIGNOFF PASS era_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS era_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    layout_figures: pass: era_slice hold cells 1686 of 24790 placed cells, 6.8%, at most 2400
    layout_figures: pass: era_top hold cells 1947 of 42561 placed cells, 4.6%, at most 3700
    layout_figures: pass: era_top spare cells 479, 1.13% of 42561 placed cells, at most 2%
    layout_figures: pass: era_top function cells within 72 um of a spare group, twice the 36 um pitch: 26781 of 26781, the farthest 54.1 um (_30078_ at 738.0, 118.1)
    SCAN-SHIFT PASS: 26 chains, 6110 flops
    SCAN-SHIFT PASS: 144 chains, 33982 flops
    four_state: PASS
    flat-timing: 6_final func_slow pass, func_fast pass, shift_slow pass, shift_fast pass
    handoff_compare: pass: 12 sessions give the sign-off figures within 0.1 ps
    handoff_shift_compare: FAIL: era_top_shift_fast scan_out[123] setup slack 6650.85 ps, where sign-off gives 6578.78 ps (+72.07 ps, tolerance 56.5 ps)
    handoff_shift_compare: FAIL: era_top_shift_fast scan_out[136] setup slack 6634.70 ps, where sign-off gives 6568.50 ps (+66.20 ps, tolerance 56.5 ps)
    handoff_shift_compare: FAIL: era_top_shift_fast scan_out[137] setup slack 6678.31 ps, where sign-off gives 6616.20 ps (+62.11 ps, tolerance 56.5 ps)

Flat timing (``build/flat/6_final/func_slow.txt`` and ``func_fast.txt``)::

    setup WNS 31.1 ps, TNS 0.0 ps; hold WNS 45.5 ps, TNS 0.0 ps                (func, SS)
    insertion at most 508.8 ps (target 595); ... 56.1 ps between midpoints (target 100)
    clock offset slices - top: +8.9 ps (slices 454.6, top 445.7) at slow
    setup WNS 204.5 ps, TNS 0.0 ps; hold WNS 4.3 ps, TNS 0.0 ps                (func, FF)
    insertion at most 320.6 ps (target 595); ... 33.6 ps between midpoints (target 100)

Sign-off's own figures for the block: setup +40.8 ps and hold +13.2 ps at
its worst corners, static IR drop 1.34% on VDD and 1.44% on VSS, power
151.36 mW on the workload at TT, synthesis 27,334 cells; for the slice
+54.5 ps, +14.3 ps, 0.33%, 28.995 mW.

Layout
======

.. image:: ../doc/images/era_top_release.png
   :alt: The routed block of release 1.6

The outlines, pins and slice placements are those of release 1.5; the
top's cells change with the egress buffer's two queues and the scheduler's
fetch ahead (synthesis 27,334 cells against 27,124, limit 28,000).

Port ECO
========

Release 1.5's port ECO lists, applied to the new layout, left 139 slice
ports on the early side of their budgets and seven lane inputs under 30 ps of
late cover, so the lists were made again from empty. A first base without
the fetch limit passed after one round (run top_port_eco_9). The base of
record took six rounds (run top_port_eco_10):

- round 0 (empty lists): 628 ports early, three late covers under 30 ps;
- rounds 1 and 2: pads for the early side, chains for ``cfg_wdata[7]``,
  ``cfg_write`` and ``sweep_time[9]`` of ``u_slice0``; ``lane0_data[68]``
  stayed at 27.4 to 28.1 ps of late cover in every round. Global route's hold
  repair had filled the band of rows under the lane pins, and legalization
  had pushed 16 lane port buffers 114 to 126 um into the north channel; the
  routed ECO now sets each back below its slice pin;
- rounds 3 to 5: pads for the ports whose paths those buffers shortened,
  and a chain for ``sweep_time[6]`` (29.8 ps).

The lists end at 911 ports with 1,304 pads and four chained inputs.

Before and after
================

============================  ======================  ========================
Figure                        Release 1.5             Release 1.6
============================  ======================  ========================
Sign-off, slice and block     PASS (29), PASS (30)    PASS (29), PASS (30)
Project checks                shift views fail        shift views fail
Lane throughput, workload     1.0000                  1.0000
Egress, workload              0.7610 (16-cell)        0.8161 (16-cell)
Egress, ``load_sixty``        0.735 to 0.754          0.7555 to 0.7714
Slice setup, hold             +54.5 ps, +14.3 ps      +54.5 ps, +14.3 ps
Block setup, hold             +46.7 ps, +14.7 ps      +40.8 ps, +13.2 ps
Flat setup SS, hold FF        +41.2 ps, +4.4 ps       +31.1 ps, +4.3 ps
Insertion, skew SS / FF       516.9 ps, 64.1 / 35.9   508.8 ps, 56.1 / 33.6
IR drop slice, top            0.33%, 1.38%            0.33%, 1.44%
Power slice, block            28.967, 150.881 mW      28.995, 151.364 mW
Hold cells slice, top         1,686, 2,558            1,686, 1,947
Spare cells slice, top        290, 493                290, 479
Synthesis cells slice, top    20,766, 27,124          20,766, 27,334
Mutants slice, block          100/100%, 96.7/90.0%    100/100%, 96.7/90.0%
============================  ======================  ========================

The slice's power figure moves with the workload's activity, which the
slice's own run takes from the block's bench; its layout is the same.

Not checked or not met
======================

- ``make handoff-shift-views`` fails on three scan outputs of the block's
  fast shift view (above), as release 1.5 failed on two; the cause in the
  view's arcs for chains that leave the slices for the block pins is still
  not found. The design is therefore not signed off by the project's own
  checks, though both levels give SIGNOFF PASS with ``--release``.
- Egress with one-cell packets on one lane beside 60-cell lanes
  (``load_single_sixty``) stays below 0.75 (run rtl_fetch_ahead), a listed
  miss.
- The block's mutant draw leaves 25 (a queue macro's write clock inverted,
  timing only), 99 and 102 (equivalent).
