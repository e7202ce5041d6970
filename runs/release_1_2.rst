===========
Release 1.2
===========

This run built commit ``ee19b13`` with ``make signoff`` from a fresh clone
and an empty build folder, with the lock beside it. The commit holds the
layouts of release 1.1 unchanged and the ECO revision of run eco_1: the slice
register ``descriptor_watermark`` and the identifier 32'h4552_4102, patched
into the RTL and the bench by ``eco/`` and into the routed layouts by
``flow/eco/``. ``make signoff`` rebuilt release 1.1's layouts, made the ECO,
and ran the sign-off command on each level with ``--release`` against the
committed record (``runs/signoff.csv`` of commit ``ee19b13``), then the
project's own checks on the ECO revision.

The whole ``make signoff`` took 95 min 28 s (5,728 s) and ended with exit
status 0: every step passed. A CI run (``.ci/run`` from a clean clone of the
same commit with an empty HOME) ran beside it, with two DRC draws of the
slice at two threads each, and passed in 1,770 s. The block's RTL check took
522 s of its run, since the patched RTL keeps the counters' pending bits
packed. From the run's log::

    SIGNOFF PASS era_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS era_top: 31 passed; not applicable: antenna, rebuilt, faults
    record setup_slack_ns pass 0.0231, recorded as 0.0231 (within 0.0188)
    record power_mw pass 149.17, recorded as 149.17 (within 2.98)
    levels era_slice pass build/signoff/era_slice/report.json says PASS
    layout_figures: pass: era_slice hold cells 1414 of 24278 placed cells, 5.8%, at most 2400
    layout_figures: pass: era_top hold cells 2866 of 41805 placed cells, 6.9%, at most 3700
    layout_figures: all figures pass
    scan_shift: 26 chains, longest 238, 6044 of 6044 scan flops chained
    scan_shift: 144 chains, longest 238, 33568 of 33568 scan flops chained
    four_state: PASS
    flat-timing: 6_final func_slow pass, summary in build/flat/6_final/func_slow.txt
    flat-timing: 6_final func_fast pass, summary in build/flat/6_final/func_fast.txt
    flat-timing: 6_final shift_slow pass, summary in build/flat/6_final/shift_slow.txt
    flat-timing: 6_final shift_fast pass, summary in build/flat/6_final/shift_fast.txt
    handoff: 34 views in build/handoff, checksums in build/handoff/MANIFEST
    handoff_compare: pass: 12 sessions give the sign-off figures within 0.1 ps
    handoff_shift_compare: pass: 4 views give the sign-off figures of every port

The record check compared every recorded figure of both levels with
``runs/signoff.csv`` and found each equal to the recorded value. The ECO's
layouts, the flat timing summaries and the final GDS of both levels have the
same bytes as those of the development build of run eco_1.

The ECO's netlist change
========================

The slice's patch adds 69 cells and removes the 15 cells of the constant
compare: six scan flops (``SDFHx1``) for the register, one clock gate
(``ICGx2``) on the leaf of the other setting registers' gates, and 62 cells
of logic for the register's load and read-back and the seven-bit compare (12
INVx1, 11 AO21x1, 7 NOR2x1, 4 XOR2x2, 4 MAJx2 and 24 others). The top's
patch adds ten cells that decode a read of the identifier. The added cells
were placed in free sites between the cells they connect, with every start
cell fixed, and the nets they touch were routed again. The picture shows the
slice's added cells in red, in the channel between the SRAMs east of the
middle, where the configuration registers and the lane input meet.

.. image:: ../doc/images/era_slice_eco.png

The sign-off command's ``[frozen]`` check against the base build's final DEF:

==========================  =================  ====================
Figure                      Slice              Top
==========================  =================  ====================
Kept                        outline, pins,     outline, pins, pin
                            pin order,         order, placement,
                            placement          clock tree
cells_added (goal)          69 (200)           10 (20)
cells_removed               15, listed         0
cells_moved (goal)          0 (0)              0 (0)
cells_resized               0                  0
nets_rerouted               139                29
==========================  =================  ====================

Before and after
================

=========================================  ========================  ======================
Figure                                     release_1_1               This run
=========================================  ========================  ======================
Slice setup (SS), hold (FF)                +25.9, +13.6 ps           +23.1, +11.9 ps
Block setup (SS), hold (FF)                +50.0, +13.9 ps           +50.1, +13.9 ps
Flat timing, setup at SS, hold at FF       +39.5, +4.0 ps            +39.6, +3.3 ps
Least late cover, budget version 2         44.1 ps (rd, u_slice3)    44.3 ps (rd, u_slice3)
Least early cover                          2.4 ps (cell, u_slice1)   4.2 ps (lane)
Clock insertion at SS, FF                  587.8, 351.2 ps           587.8, 351.2 ps
Skew between midpoints at SS, FF           87.2, 45.8 ps             87.2, 45.8 ps
Static IR drop, slice                      0.39%                     0.39%
Static IR drop, top, VDD and VSS           1.34%, 1.13%              1.34%, 1.13%
Power, slice and block                     28.64, 149.15 mW          28.65, 149.17 mW
Slice hold cells (target 2,400)            1,414                     1,414
Top hold cells (target 3,700)              2,866                     2,866
Slice placed: function, clock tree,        24,224: 20,279, 252,      24,278: 20,264, 252,
repair, hold, port ECO, ECO, tie           2,257, 1,414, 0, 0, 22    2,257, 1,414, 0, 69, 22
Top placed: function, clock tree, repair,  41,795: 25,855, 398,      41,805: 25,855, 398,
hold, port ECO, ECO, tie                   11,309, 2,866, 1,191,     11,309, 2,866, 1,191,
                                           0, 176                    10, 176
Block placed cells                         138,691                   138,917
Routed slice utilization, figures check    53.6%                     53.7%
SLVT share, slice, top, block              0.5, 5.2, 1.9%            0.5, 5.2, 1.9%
Plain channels                             11.016 um                 11.016 um
Scan chains (longest), slice and block     26 (233), 144 (235)       26 (238), 144 (238)
Scan flops, slice and block                6,038, 33,544             6,044, 33,568
Coverage, lines and branches, block        99.8%, 99.7%              99.8%, 99.7%
Hand-off views                             34                        34
=========================================  ========================  ======================

The slice's worst setup path at SS is still the lane input ``lane_data[13]``
into ``u_ingress.word_data[13]``, which the ECO did not touch. Its budget
counts from the register nearest the mean clock arrival, which was
``u_free_list.cell_free_map[24]`` and is now
``u_desc_low.gen_entry[15].value[34]``, since the seven new sinks moved the
mean, and the path lost 2.8 ps with it. The slice's hold at FF fell by
1.7 ps, and flat hold at FF within the top by 0.7 ps; neither path was traced
further, and both stay met. Power rose from 28.642 to 28.648 mW at the slice
and from 149.148 to 149.174 mW at the block, by 0.02%, within the 1% of the
target. Clock insertion and skew are unchanged, since no tree buffer
was added.

DRC of the change
=================

The sign-off command draws the same windows for the same seed, so the
release's draw here checked the same windows as run release_1_1's. At the
top it covers all 16 windows that the ECO touched. At the slice, eight
further draws (``signoff run signoff/era_slice_eco.toml --only drc --seed N``,
N from 1 to 8, each with its own ``--out``) ran on the development build's
ECO GDS, whose bytes equal this run's (SHA-1 ``e7c4ef4a82db8bd4``
for the slice and ``26eeb4f8624f07f0`` for the block in both builds). All are clean: 0 judged
markers, 15,537 to 16,700 markers in the rules that stock blocks break too.
Together with the release's draw they cover 119 of the slice's 240 windows
(49.6%) and 16 of the 21 that the ECO touched. Five touched windows lie in
no clean draw: (12, 8), (13, 8) and (16, 10) with one rerouted net each,
(15, 9) with 4 added cells and 25 rerouted nets, and (15, 10) with 12
rerouted nets. ``scripts/drc_windows.py --change`` wrote the lists in
``runs/drc/era_slice_eco_windows.csv``, ``runs/drc/era_slice_eco_change.csv``,
``runs/drc/era_top_eco_windows.csv`` and ``runs/drc/era_top_eco_change.csv``.

Mutants
=======

The slice: 100% of all mutants and 95.0% (19 of 20) of the control mutants
by the design's own bench alone, the figure that binds at a release, as in
release 1.1. The block: 90.0% (27 of 30, one more proved equivalent) and
85.0% (17 of 20) by its own bench, against 86.7% and 70.0% at release 1.1.
The block's survivors by its own bench are the descriptor queue's write
clock inverted (23), two stuck conditions in the pending bits of the counters
(1, 29), which the directed cases catch, and the pending row's drain
condition stuck at 1 (97, control). Coverage of the block is 99.8% of lines
and 99.7% of branches, of the slice 99.6% and 100%.

Hand-off views
==============

``make handoff`` wrote the 34 views of release 1.2 from the ECO revision's
layouts. ``make handoff-timing`` gave each level's sign-off setup and hold
slack at every mode and corner within 0.01 ps, in 12 sessions. ``make
handoff-shift-views`` read each shift-mode view back alone and timed it with
its constraint file and a 5% derate on its arcs:

========================  =====  ======  =====  =========  ========  =========
View                      Arcs   Checks  Ports  Setup gap  Hold gap  Tolerance
========================  =====  ======  =====  =========  ========  =========
era_slice_shift_slow      1,236  406     821    -13.53     +11.18    27.7
era_slice_shift_fast      1,236  406     821    -8.85      +8.93     15.4
era_top_shift_slow        1,346  1,331   1,339  -78.07     +89.83    107.4
era_top_shift_fast        1,346  1,331   1,339  -37.32     +39.19    62.9
========================  =====  ======  =====  =========  ========  =========

A gap is the view's slack less sign-off's at the worst port, in ps, and a
positive gap means that the view is optimistic. The views carry no derate,
and sign-off takes a further 15% off the slices' early delays at the block,
so the block's views read up to 90 ps more hold slack than sign-off on paths
out of the slices. The checksums, as ``MANIFEST`` holds them::

    70298d51395e0d907448f09b6717c225  gds/era_slice.gds
    e144fedef1fd2f248e57e82e9caaf9e3  gds/era_top.gds
    fb8d824985310467b00919f76cd14993  lef/era_slice.lef
    8d2269d899f49261427244d98033bd9f  lef/era_top.lef
    5f7a38e668df6ee942c5adaedeb9351e  lib/era_top_slow.lib
    ffe782fe17837c3169c57bbdbf7d1c1d  lib/era_top_fast.lib
    0b463830004dd664ca2b6ecb06045312  lib/era_top_typical.lib
    4d3591ef672b20fac594cca782883e00  lib/era_slice_slow.lib
    7aba253d327a0794fe70af621cdde4ea  lib/era_slice_fast.lib
    74374fd7fa96cf78b679322fec3afb38  lib/era_slice_typical.lib
    264d519768e988c260849bcafb1d0d5c  lib/era_top_shift_slow.lib
    0573f08b7ade84e4904974d3f722c5b4  lib/era_slice_shift_slow.lib
    7b4af028d1c413e1bfcb6330fb17b579  lib/era_top_shift_fast.lib
    0686e77a06259b6616708a6b4083ce8d  lib/era_slice_shift_fast.lib
    0b136956c184bf7c0a5787f1fbf34d0c  netlist/era_slice.v
    d7ab44be47e6e8ff4e9c0d88a5e7c89f  netlist/era_top.v
    761d8cbea8923ef4df124e72ac0d44d6  spef/era_slice.spef
    06ef15333795125754ef8c4ff0c5a0b8  spef/era_top.spef
    795cf81df5f92117df5e23fdecb93271  constraints/era_top_func_slow.sdc
    55316cda4972c82903b0524a7deeaf4c  constraints/era_slice_func_slow.sdc
    938c85cffb48f63d08821edde41fd444  constraints/era_top_func_typical.sdc
    6e28fa328ea424a7dfacc96e16ec4698  constraints/era_slice_func_typical.sdc
    10342060751c0a59595fbc381c0f0b85  constraints/era_top_func_fast.sdc
    8083c0909ecf42182990fb32ae4ddf1c  constraints/era_slice_func_fast.sdc
    514fc4a808136c418964bb315474433e  constraints/era_top_shift_slow.sdc
    e54dde71732aee05fd5bfd020d62025e  constraints/era_slice_shift_slow.sdc
    88f824d5c105b575ebf8049f0319aba5  constraints/era_top_shift_typical.sdc
    3590690ba5b121b4025b68193e7c0c1f  constraints/era_slice_shift_typical.sdc
    b51df9dc66cec40b792a57d579b54bb4  constraints/era_top_shift_fast.sdc
    485b852dfbbcbc989e7501c29329ef36  constraints/era_slice_shift_fast.sdc
    b2b2e0b99eb66c0cdbae870a2e015029  constraints/era_slice.sdc
    9a690c722a662d97f550f82c6e6e2bd3  constraints/era_slice_budget_v1.tcl
    c5fbcde35385e010c3d77a898f2e2d8a  constraints/era_slice_budget_v2.tcl
    114eb6d60e949e75e6c790f15c37024b  constraints/era_top.sdc

