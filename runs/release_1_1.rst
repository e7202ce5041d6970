=============================
Release 1.1 candidate
=============================

This run built commit ``9491b3a`` with ``make signoff`` from a fresh clone
and an empty build folder, with the lock beside it. The commit holds the hold
recovery of run hold_recovery_1 and the port ECO's new lists of run
top_port_eco_2; the RTL, the testbench and the slice constraint sets are
those of release 1.0. The run ended with no failed step in 61 min 39 s, on
a machine that ran a second build alongside: SIGNOFF PASS at both levels and
every project check passing::

    SIGNOFF PASS era_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS era_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    layout_figures: pass: era_slice hold cells 1414 of 24224 placed cells, 5.8%, at most 2400
    layout_figures: pass: era_top hold cells 2866 of 41795 placed cells, 6.9%, at most 3700
    flat-timing: 6_final func_slow pass, summary in build/flat/6_final/func_slow.txt
    flat-timing: 6_final shift_fast pass, summary in build/flat/6_final/shift_fast.txt

Its layout, layout figures and flat timing are the same as those of the
development build z3+ECO in run hold_recovery_1, figure for figure.

Before and after
================

=========================================  ======================  ======================
Figure                                     release_1_0             This run
=========================================  ======================  ======================
Slice hold cells (target 2,400)            4,816                   1,414
Top hold cells (target 3,700)              7,456                   2,866
Slice: SI alone, D, logic, macro, mixed    1,637, 691, 1,519,      124, 771, 503, 8, 8
                                           164, 805
Top: SI alone, D, logic, macro or slice    5,006, 979, 1,179,      244, 779, 1,350, 483,
pin, mixed                                 275, 17                 10
Slice placed: function, clock tree,        27,625: 20,248, 252,    24,224: 20,279, 252,
repair, hold, port ECO, tie                2,287, 4,816, 0, 22     2,257, 1,414, 0, 22
Top placed: function, clock tree, repair,  47,840: 26,345, 435,    41,795: 25,855, 398,
hold, port ECO, tie                        12,252, 7,456, 1,176,   11,309, 2,866, 1,191,
                                           176                     176
Block placed cells                         158,340                 138,691
Power, slice and block                     28.8, 150.3 mW          28.6, 149.1 mW
Slice setup (SS), hold (FF)                +42.5, +13.4 ps         +25.9, +13.6 ps
Block setup (SS), hold (FF)                +30.1, +9.4 ps          +50.0, +13.9 ps
Flat timing, setup at SS, hold at FF       +24.9, +3.7 ps          +39.5, +4.0 ps
Least late cover, budget version 2         32.0 ps (lane)          44.1 ps (rd, u_slice3)
Least early cover                          1.3 ps                  2.4 ps (cell, u_slice1)
Clock insertion at SS, FF                  590.3, 355.3 ps         587.8, 351.2 ps
Skew between midpoints at SS, FF           36.3, 30.7 ps           87.2, 45.8 ps
Slices' mean against the top's, SS, FF     -2.6, -2.6 ps           -4.0, +5.5 ps
Static IR drop, slice and top              0.32%, 1.51%            0.39%, 1.34%
Slice utilization at placement             52%                     52% (unchanged
                                                                   placement)
Routed slice utilization, figures check    55.0%                   53.6%
SLVT share, slice, top, block              0.5, 6.3, 2.3%          0.5, 5.2, 1.9%
Plain channels                             11.016 um               11.016 um
Hand-off views                             22                      22
=========================================  ======================  ======================

The skew between midpoints grew because the slice's SRAMs are now clocked
60 ps ahead of its registers on purpose (run hold_recovery_1). The slice's
setup slack fell by the same lead on the SRAM read paths and by the padding
of its lane data port paths, and stays met.

Mutants
=======

The sign-off command gave the slice 100% of its mutants and 100% of the
control mutants with the directed cases. By the design's own bench alone its
note gives control at 95.0% (19 of 20), the figure that binds at a release.
The block gave 93.3% and 90.0% with the directed cases.

Hand-off views
==============

``make handoff`` wrote the 22 views of release 1.0, with the same names.
The checksums, as ``MANIFEST`` holds them::

    1d2990d50d573c08d61bfde859f5deb9  gds/era_slice.gds
    7249a3648f35b72be6abf9f444bd9ecb  gds/era_top.gds
    fb8d824985310467b00919f76cd14993  lef/era_slice.lef
    8d2269d899f49261427244d98033bd9f  lef/era_top.lef
    02bb3d7c998b3e5bc653eb90e69fed1a  lib/era_top_slow.lib
    7a73238578bed66e79912f5993058a78  lib/era_top_fast.lib
    fa177c7fc7ea84c84c657840d74723ae  lib/era_top_typical.lib
    ac2712480840e7cefd608ca6f48137b4  lib/era_slice_slow.lib
    52e2b38273b0112717b0d6f5f29fe800  lib/era_slice_fast.lib
    d7c3623949e0be76d66447b7489a59da  lib/era_slice_typical.lib
    f124d5edeb8c499dae680a47664831e7  netlist/era_slice.v
    7615d6b221ee46460f1943d3aec87f34  netlist/era_top.v
    8d86044472af632bf0886bd19d1d5d08  spef/era_slice.spef
    da2059021cc4c093c48c5019fb28e443  spef/era_top.spef
    0766ce4a721252160816b28da92a1364  constraints/era_top_func.sdc
    d517bbf85cac7e995998f946a1110dfd  constraints/era_slice_func.sdc
    14982a96b3bef2f2fa93da194210e313  constraints/era_top_shift.sdc
    78623f4b8daf71a800f39380635ee118  constraints/era_slice_shift.sdc
    b2b2e0b99eb66c0cdbae870a2e015029  constraints/era_slice.sdc
    9a690c722a662d97f550f82c6e6e2bd3  constraints/era_slice_budget_v1.tcl
    c5fbcde35385e010c3d77a898f2e2d8a  constraints/era_slice_budget_v2.tcl
    114eb6d60e949e75e6c790f15c37024b  constraints/era_top.sdc

Not done in this run
====================

* The review findings on the hand-off (constraint files per corner, shift
  mode timing views and GDS that repeat byte for byte) are not in this
  commit. Its hand-off is that of release 1.0 in form: constraint files per
  mode resolved at SS, Liberty views of func mode alone, and GDS with stream
  dates, so the two GDS views will not repeat on a rebuild.
* The sign-off command's DRC check with four further seeds per level was
  not run.
* The layout pictures were not made again from this build; the committed
  pictures are those of release 1.0.
* This is a candidate: the issue's release step, a whole sign-off of the
  final commit after it lands, is still to be run.
