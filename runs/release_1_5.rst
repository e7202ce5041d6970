===========
Release 1.5
===========

This run built commit ``6033be3`` with ``make signoff`` from a fresh clone
and an empty build folder, with the lock beside it. The commit lays both
levels out anew from ``rtl/`` with the trim on the top's backlog at a
packet's last cell (run rtl_trim_close), a walk queue of 14 entries, the
slice's SRAMs clocked 40 ps ahead of its registers, and the clock balance
aiming the slices 25 ps after the top. The identifier reads 32'h4552_4105.
The port ECO's lists were made again from empty in two rounds of flat timing
on the development build (run top_port_eco_8), and the record
(``runs/signoff.csv``) was written there.

The whole ``make signoff`` took 46 min 17 s and ended with exit status 2.
Both levels passed with ``--release``, every recorded figure equal to the
record, and every project check passed but the shift views. The GDS of both
levels has the same bytes as the development build's (SHA-1
``7abcf56f93d997e6`` slice, ``3bbd8529f5bf9b4b`` block). From the run's log::

    SIGNOFF PASS era_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS era_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    layout_figures: pass: era_slice hold cells 1686 of 24790 placed cells, 6.8%, at most 2400
    layout_figures: pass: era_top hold cells 2558 of 42462 placed cells, 6.0%, at most 3700
    layout_figures: pass: era_top function cells within 72 um of a spare group, twice the 36 um pitch: 26552 of 26552, the farthest 41.9 um
    SCAN-SHIFT PASS: 26 chains, 6110 flops
    SCAN-SHIFT PASS: 144 chains, 33887 flops
    four_state: PASS
    flat-timing: 6_final func_slow pass, func_fast pass, shift_slow pass, shift_fast pass
    handoff_compare: pass: 12 sessions give the sign-off figures within 0.1 ps
    handoff_shift_compare: FAIL: era_top_shift_fast scan_out[133] setup slack 6646.49 ps, where sign-off gives 6587.13 ps (+59.36 ps, tolerance 56.6 ps)
    handoff_shift_compare: FAIL: era_top_shift_fast scan_out[134] setup slack 6668.60 ps, where sign-off gives 6600.16 ps (+68.44 ps, tolerance 56.6 ps)

Flat timing (``build/flat/6_final/func_slow.txt`` and ``func_fast.txt``)::

    setup WNS 41.2 ps, TNS 0.0 ps; hold WNS 43.0 ps, TNS 0.0 ps                (func, SS)
    insertion at most 516.9 ps (target 595); ... 64.1 ps between midpoints (target 100)
    clock offset slices - top: +2.4 ps (slices 459.9, top 457.4) at slow
    setup WNS 208.4 ps, TNS 0.0 ps; hold WNS 4.4 ps, TNS 0.0 ps                (func, FF)
    insertion at most 322.9 ps (target 595); ... 35.9 ps between midpoints (target 100)

Layout
======

.. image:: ../doc/images/era_top_release.png
   :alt: The routed block of release 1.5

The slice has one north pin, ``desc_trim``, in place of ``desc_trim_high``
and ``desc_trim_low``. The block's own pins and both outlines are unchanged.

Clock balance
=============

Three layouts of the new RTL failed flat timing before the layout of record.
The skew between midpoints runs from the top's latest sinks, its queue and
counter SRAMs at about 505 ps at SS, to the slices' SRAMs, which were
clocked 60 ps ahead of the slice registers, at about 402 ps. The balance
between the levels aims from a placement estimate, which put the routed
slices 6 to 38 ps earlier against the top than it did, and its steps move a
side by about 25 ps.

=========================================  ===============  =========  ==============================
Layout                                     Slices - top,    Skew, SS   Result
                                           routed at SS
=========================================  ===============  =========  ==============================
aimed level, lead 60 ps                    -25.9 ps         108.8 ps   skew over 100 ps
aimed 15 ps late, lead 60 ps               +17.7 ps         82.4 ps    pass (walk queue of 10)
aimed 15 ps late, lead 60 ps, walk of 14   -24.4 ps         107.6 ps   skew over 100 ps
aimed 25 ps late, lead 60 ps               -21.5 ps         105.5 ps   skew over 100 ps
aimed 30 ps late, lead 60 ps               +14.7 ps         85.8 ps    late cover of lane1_data[97]
                                                                       26.9 ps, under 30
aimed 25 ps late, lead 40 ps               +2.4 ps          64.1 ps    pass, layout of record
=========================================  ===============  =========  ==============================

With the slices clocked after the top, the lane inputs needed hold pads at
FF, which took their late cover at SS below 30 ps. The slices' SRAMs are now
clocked 40 ps ahead of their registers, which raises the earliest sinks by
about 20 ps and leaves the skew 36 ps of margin.

Before and after
================

============================  ======================  ========================
Figure                        Release 1.4             Release 1.5
============================  ======================  ========================
Sign-off, slice and block     PASS (29), PASS (30)    PASS (29), PASS (30)
Project checks                all pass                shift views fail
Lane throughput, workload     1.0000                  1.0000
Egress, workload              0.8592 (two-cell)       0.7610 (16-cell)
Slice setup, hold             +48.7 ps, +15.8 ps      +54.5 ps, +14.3 ps
Block setup, hold             +63.1 ps, +14.1 ps      +46.7 ps, +14.7 ps
Flat setup SS, hold FF        +43.8 ps, +4.0 ps       +41.2 ps, +4.4 ps
Insertion, skew SS / FF       519.5 ps, 97.4 / 53.4   516.9 ps, 64.1 / 35.9
IR drop slice, top            0.51%, 1.38%            0.33%, 1.38%
Power slice, block            28.822, 151.049 mW      28.967, 150.881 mW
Hold cells slice, top         1,423, 2,131            1,686, 2,558
Spare cells slice, top        334, 493                290, 493
Synthesis cells slice, top    20,557, 26,789          20,766, 27,124
Mutants slice, block          100/100%, 96.7/90.0%    100/100%, 96.7/90.0%
============================  ======================  ========================

Not checked or not met
======================

- ``make handoff-shift-views`` fails on two scan outputs of the block's fast
  shift view (above); release 1.4's worst gap was 57.8 ps against 58 ps.
  The cause in the view's arcs for chains that pass from ``u_slice3`` to the
  block pins is not found yet.
- The block's mutant draw leaves 25 (a queue macro's write clock inverted,
  timing only), 99 and 102 (equivalent).
