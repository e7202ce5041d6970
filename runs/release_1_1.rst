===========
Release 1.1
===========

This run built commit ``8592b12`` with ``make signoff`` from a fresh clone
and an empty build folder, with the lock beside it. The commit holds the hold
recovery of run hold_recovery_1, the port ECO's lists of run top_port_eco_2
and the hand-off of run handoff_3; the RTL, the testbench and the slice
constraint sets are those of release 1.0.

The whole ``make signoff`` took 92 min 2 s and ended with exit status 2,
because one step failed: the block's sign-off ended SIGNOFF FAIL on its RTL
check alone, whose reading of the RTL had not finished within the command's
time-out (15 minutes). Two DRC runs with further seeds (four threads each)
ran beside it on the machine's 15 cores, with a load of about 21. Every other
step passed, the slice's sign-off included. The block's sign-off was then run
again alone, on the same layouts (``make signoff-top``, which rebuilt
nothing), in 44 min 37 s, and passed, its RTL check in 1,693 s of the run.
``make handoff-timing`` was run again after it, since it reads that run's
report::

    SIGNOFF PASS era_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL era_top (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record
      (rtl: read_slang: yosys had not finished after 15 minutes)
    SIGNOFF PASS era_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    layout_figures: pass: era_slice hold cells 1414 of 24224 placed cells, 5.8%, at most 2400
    layout_figures: pass: era_top hold cells 2866 of 41795 placed cells, 6.9%, at most 3700
    layout_figures: all figures pass
    scan_shift: 26 chains, longest 233, 6038 of 6038 scan flops chained
    scan_shift: 144 chains, longest 235, 33544 of 33544 scan flops chained
    four_state: PASS
    flat-timing: 6_final func_slow pass, summary in build/flat/6_final/func_slow.txt
    flat-timing: 6_final func_fast pass, summary in build/flat/6_final/func_fast.txt
    flat-timing: 6_final shift_slow pass, summary in build/flat/6_final/shift_slow.txt
    flat-timing: 6_final shift_fast pass, summary in build/flat/6_final/shift_fast.txt
    handoff: 34 views in build/handoff, checksums in build/handoff/MANIFEST
    handoff_compare: pass: 12 sessions give the sign-off figures within 0.1 ps

All 170 scan chains shifted through. The block's layout, layout figures and
flat timing are the same as those of the release 1.1 candidate (commit
``9491b3a``), figure for figure, since the commits between change only the
hand-off and the GDS writer.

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
Static IR drop, slice                      0.32%                   0.39% (VDD and VSS)
Static IR drop, top, VDD and VSS           1.51%, 1.41%            1.34%, 1.13%
Slice utilization at placement             52%                     52% (unchanged
                                                                   placement)
Routed slice utilization, figures check    55.0%                   53.6%
SLVT share, slice, top, block              0.5, 6.3, 2.3%          0.5, 5.2, 1.9%
Plain channels                             11.016 um               11.016 um
Scan chains (longest), slice and block     26 (233), 144 (235)     26 (233), 144 (235)
Coverage, lines and branches, block        99.8%, 99.7%            99.8%, 99.7%
Hand-off views                             22                      34, each with the
                                                                   same bytes as in run
                                                                   handoff_3
=========================================  ======================  ======================

The skew between midpoints grew because the slice's SRAMs are now clocked
60 ps ahead of its registers on purpose (run hold_recovery_1). The slice's
setup slack fell by the same lead on the SRAM read paths and by the padding
of its lane data port paths, and stays met. The block's worst setup path at
SS now lies within the counters (``u_counters.held_event[6]`` to
``u_counters.event_level[3]``), and its worst hold at FF is the cell data of
``u_slice1`` into the west merge register.

Mutants
=======

The slice: 100% of all mutants and of the control mutants with the directed
cases; by the design's own bench alone, the figure that binds at a release,
100% and 95.0% (19 of 20). The block: 93.3% and 90.0% with the directed
cases, 86.7% and 70.0% by its own bench. The four survivors are those listed
in the README.

Hand-off views
==============

``make handoff`` wrote 34 views. Their checksums equal, view for view, those
of the development build of run handoff_3, which was built in another folder
from the working tree of the same commit: every view repeats, the two GDS
files and the two SPEF files included. ``make handoff-timing`` gave the table
of run handoff_3 again, figure for figure. The checksums, as ``MANIFEST``
holds them::

    b4e41f1e2b70943b242d6daa012778d2  gds/era_slice.gds
    7fb78c551b39be910235b89cc1126953  gds/era_top.gds
    fb8d824985310467b00919f76cd14993  lef/era_slice.lef
    8d2269d899f49261427244d98033bd9f  lef/era_top.lef
    02bb3d7c998b3e5bc653eb90e69fed1a  lib/era_top_slow.lib
    7a73238578bed66e79912f5993058a78  lib/era_top_fast.lib
    fa177c7fc7ea84c84c657840d74723ae  lib/era_top_typical.lib
    ac2712480840e7cefd608ca6f48137b4  lib/era_slice_slow.lib
    52e2b38273b0112717b0d6f5f29fe800  lib/era_slice_fast.lib
    d7c3623949e0be76d66447b7489a59da  lib/era_slice_typical.lib
    509222f39de1021c53d4f30702f8cac5  lib/era_top_shift_slow.lib
    495016424ed9d7f83be9f9f54feab283  lib/era_slice_shift_slow.lib
    38cb3c64f78c11b988384a5293fe36f9  lib/era_top_shift_fast.lib
    5af27d6f5aaa317845eea79a90d72c1d  lib/era_slice_shift_fast.lib
    f124d5edeb8c499dae680a47664831e7  netlist/era_slice.v
    7615d6b221ee46460f1943d3aec87f34  netlist/era_top.v
    a8ccbedb2aa1d101286f811601d5dfc2  spef/era_slice.spef
    4c6ace6f64f431a422cabaa9a4761e5e  spef/era_top.spef
    043932c211b6630ad732d4a7a50c9e47  constraints/era_top_func_slow.sdc
    6e1e75eefd14beb51695d1ac66aaefea  constraints/era_slice_func_slow.sdc
    4b1868d812170c9d71783d0c2d0e6fd3  constraints/era_top_func_typical.sdc
    ca17d642def525fab2f7b9b3e278975e  constraints/era_slice_func_typical.sdc
    3cc4491addf03843afd4d98db7f5a330  constraints/era_top_func_fast.sdc
    15194b4a26ce1b19d8b220227647ed26  constraints/era_slice_func_fast.sdc
    3a44fd110da8f11507e573a19d70c63d  constraints/era_top_shift_slow.sdc
    796fdfe24a383708478bdf9c9b42e6af  constraints/era_slice_shift_slow.sdc
    bc490ecda24a45c228abd14fcd65554c  constraints/era_top_shift_typical.sdc
    8b40cefa00f10ba230bae4cd9c22597e  constraints/era_slice_shift_typical.sdc
    2348d2f29e95bcaad18f1c12d7b28c1b  constraints/era_top_shift_fast.sdc
    a962a0d0eee4140729eabca604782ed9  constraints/era_slice_shift_fast.sdc
    b2b2e0b99eb66c0cdbae870a2e015029  constraints/era_slice.sdc
    9a690c722a662d97f550f82c6e6e2bd3  constraints/era_slice_budget_v1.tcl
    c5fbcde35385e010c3d77a898f2e2d8a  constraints/era_slice_budget_v2.tcl
    114eb6d60e949e75e6c790f15c37024b  constraints/era_top.sdc

DRC with further draws
======================

The sign-off command's DRC check runs the deck on a fifth of each die's
windows of 10 um, drawn by a seed. Besides the release's own draw, each level
was checked with seeds 1 to 4, each run with ``signoff run ... --only drc
--seed N --out DIR`` and its own folder. The runs read the final GDS of the
build of run handoff_3, whose bytes equal this run's (the reports' input
checksums agree: slice ``c9f578c1...`` and block ``04c0e4d7...``,
SHA-256). "Judged" counts markers in rules that stock blocks do not break; "stock" those in rules that they do.

==========  ========  ============  =======  ========  =========  ======
Level       Draw      Windows       Judged   Stock     Check (s)  Result
==========  ========  ============  =======  ========  =========  ======
era_slice   release   48 of 240     0        16,367    478        pass  
era_slice   seed 1    48 of 240     0        16,693    649        pass  
era_slice   seed 2    48 of 240     0        16,248    644        pass  
era_slice   seed 3    48 of 240     0        16,617    932        pass  
era_slice   seed 4    48 of 240     0        15,523    1032       pass  
era_top     release   264 of 1320   0        215,382   2577       pass  
era_top     seed 1    264 of 1320   0        210,263   9804       pass  
era_top     seed 2    264 of 1320   0        217,221   6524       pass  
era_top     seed 3    264 of 1320   0        221,532   6602       pass  
era_top     seed 4    264 of 1320   0        217,653   4861       pass  
==========  ========  ============  =======  ========  =========  ======

Every draw passed: no marker in a rule that stock blocks keep. "Check (s)"
is the time that each report gives for its DRC check. The top's seed 1 ran
beside the release build and was held stopped during the block's second
sign-off, so its time counts that wait. The slice's seeds ran four threads
each, the block's seeds 1 to 3 four and seed 4 six, two to four runs side by
side.

``scripts/drc_windows.py`` lists the windows of each run in
``runs/drc/era_slice_windows.csv`` and ``runs/drc/era_top_windows.csv``
(generated; run as the script's header says). It places each window on the
die's grid by the centre of the cells in its clip, so two windows of one
draw can fall on one place of the grid and the coverage below is
approximate::

    drc_windows: slice/release: 48 windows, 46 places on the grid
    drc_windows: slice/seed_1: 48 windows, 45 places on the grid
    drc_windows: slice/seed_2: 48 windows, 47 places on the grid
    drc_windows: slice/seed_3: 48 windows, 48 places on the grid
    drc_windows: slice/seed_4: 48 windows, 46 places on the grid
    drc_windows: 5 runs cover 104 of the die's 240 windows (20 x 12), 43.3%
    drc_windows: top/release: 264 windows, 262 places on the grid
    drc_windows: top/seed_1: 264 windows, 260 places on the grid
    drc_windows: top/seed_2: 264 windows, 260 places on the grid
    drc_windows: top/seed_3: 264 windows, 262 places on the grid
    drc_windows: top/seed_4: 264 windows, 262 places on the grid
    drc_windows: 5 runs cover 590 of the die's 1320 windows (88 x 15), 44.7%

Given a folder without windows, the script stopped with
``drc_windows: FAIL: no window in .../drc`` and exit status 1.

Not checked
===========

* The hand-off's shift-mode views were not read back into a chip session.
* The two DRC runs that ran beside the first sign-off of the block are the
  ones whose load made its RTL check time out; the time-out is the sign-off
  command's, and the second run, alone, passed within it.
* The layout pictures were made from the build of run handoff_3, whose final
  GDS has the same bytes as this run's.
