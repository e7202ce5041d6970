===========
Release 1.4
===========

This run built commit ``2b2693c`` with ``make signoff`` from a fresh clone
and an empty build folder, with the lock beside it. The commit lays both
levels out anew from ``rtl/``, which holds release 1.3's function (the slice
register ``descriptor_levels``) and three mends: the top's trim term and the
intake's two-cell turn (run rtl_trim_top), the count of stray words after a
cell without credit, and flat timing that fails on negative slack. The
identifier reads 32'h4552_4104. The port ECO's lists were made again from
empty in four rounds of flat timing on the development build (run
top_port_eco_5), and the record (``runs/signoff.csv``) was written there.

The whole ``make signoff`` took 48 min 34 s and ended with exit status 0.
Both levels passed with ``--release``, every recorded figure equal to the
record, and every project check passed. The GDS of both levels has the same
bytes as the development build's (SHA-1 ``4be1a12b4b0fdccc`` slice,
``b56ebf753de326cd`` block). From the run's log::

    SIGNOFF PASS era_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS era_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    layout_figures: pass: era_top function cells within 72 um of a spare group, twice the 36 um pitch: 25775 of 25775, the farthest 49.4 um (_29443_ at 150.4, 127.8)
    layout_figures: pass: era_slice hold cells 1423 of 24384 placed cells, 5.8%, at most 2400
    layout_figures: pass: era_top hold cells 2131 of 42710 placed cells, 5.0%, at most 3700
    SCAN-SHIFT PASS: 26 chains, 6046 flops
    SCAN-SHIFT PASS: 144 chains, 33586 flops
    four_state: PASS
    flat-timing: 6_final func_slow pass, summary in build/flat/6_final/func_slow.txt
    flat-timing: 6_final func_fast pass, summary in build/flat/6_final/func_fast.txt
    flat-timing: 6_final shift_slow pass, summary in build/flat/6_final/shift_slow.txt
    flat-timing: 6_final shift_fast pass, summary in build/flat/6_final/shift_fast.txt
    handoff: 34 views in build/handoff, checksums in build/handoff/MANIFEST
    handoff_compare: pass: 12 sessions give the sign-off figures within 0.1 ps
    handoff_shift_compare: pass: era_top_shift_fast: 1346 arcs and 1331 checks read, 1339 ports within 58 ps of sign-off

Flat timing (``build/flat/6_final/func_slow.txt`` and ``func_fast.txt``)::

    setup WNS 43.8 ps, TNS 0.0 ps; hold WNS 28.1 ps, TNS 0.0 ps                (func, SS)
    insertion at most 519.5 ps (target 595); ... 97.4 ps between midpoints (target 100)
    setup WNS 216.4 ps, TNS 0.0 ps; hold WNS 4.0 ps, TNS 0.0 ps                (func, FF)
    insertion at most 321.7 ps (target 595); ... 53.4 ps between midpoints (target 100)

Layout
======

.. image:: ../doc/images/era_top_release.png
   :alt: The routed block of release 1.4

The slice gained two north pins, ``desc_trim_high`` and ``desc_trim_low``,
which the pin script places beside the descriptor credits; the block's own
pins and both outlines are unchanged. Spare placement visits every square a
second time and gives a group to cells that lie beyond two pitches of every
group, with the resizer's buffers counted, so the top takes 34 groups whose
farthest function cell lies 49.4 um away (75.6 um of 72 in release 1.3).

Two faults of the first builds were found and fixed before the run:

- The first base with the mends passed flat timing only after its scan
  inputs of ``u_slice3`` got repeater chains. The top's repair had driven
  them from the mid-strip scan pins through six small inverters, 1,236 ps
  against the scan group's 1,170 ps at SS, since the scan paths have two
  cycles in func mode and the repair saw slack to spare. The chain list now
  takes the scan group and starts a chain at a block input where no
  register drives the net (run top_port_eco_4).
- Changing the identifier's tie cells moved the top's placement, and the
  port ECO's lists of the earlier layout then left 278 early covers and a
  flat hold of -1.36 ps at FF on ``egress_data`` outputs, which the new slack
  check failed. The lists were made again from empty (run top_port_eco_5).

Before and after
================

============================  ====================  ===================================
Figure                        Release 1.3           Release 1.4
============================  ====================  ===================================
Sign-off, slice and block     PASS (30), PASS (31)  PASS (29), PASS (30)
Project checks                three failed          all pass
Lane throughput, workload     1.0000 (one class)    1.0000 (both priorities, four open)
Egress, workload              0.8365                0.8592
Slice setup, hold             +41.2, +14.8 ps       +48.7, +15.8 ps
Block setup, hold             +45.6, +13.4 ps       +63.1, +14.1 ps
Flat setup SS, hold FF        +38.5, +15.1 ps       +43.8, +4.0 ps
Insertion, skew SS, FF        519.0, 94.4, 58.6     519.5, 97.4, 53.4 ps
IR drop slice, block          0.31%, 1.34%          0.51%, 1.38%
Power slice, block            28.555, 149.128 mW    28.822, 151.049 mW
Hold cells slice, top         733, 2,295            1,423, 2,131
Spare cells slice, top        290, 522              334, 493
Mutants block (all, control)  96.7%, 90.0%          96.7%, 90.0%
Coverage block                99.8%, 99.7%          100%, 99.75%
============================  ====================  ===================================

The slice's hold cells doubled against release 1.3's base with the same
flow; the bound of 2,400 holds. Block power rose by 1.3%, over half of it in the
slices; the sustained workload that gives the activity changed too.

Not run
=======

- A DRC of windows beyond the sign-off's default draw was not run; the
  sign-off's drc passed at both levels.
- The bench's bound on whole packets while egress is held (152 of one
  priority) is looser than the specification's 146.
