===========
Release 1.3
===========

This run built commit ``9ffbfd3`` with ``make signoff`` from a fresh clone
and an empty build folder, with the lock beside it. The commit holds the
base of run base_1_3 (release 1.2's function, spare cells in both levels and
an identifier on tie cells) and its metal-only revision: the slice register
``descriptor_levels`` (address 9) and the identifier 32'h4552_4103, patched
into the RTL and the bench by ``eco/`` and into the routed layouts by
``flow/eco/`` on spare cells and the identifier's tie cells alone. ``make
signoff`` built the base to GDS, made the revision from its routed
databases, and ran the sign-off command on each level of the revision with
``--release`` against the committed record (``runs/signoff.csv`` of the same
commit, written by run eco_2), then the project's own checks on the
revision's layouts.

The whole ``make signoff`` took 92 min 29 s (5,549 s) and ended with exit
status 2. Both levels' sign-off passed with ``--release``, every recorded
figure equal to the record. Three of the project's own checks failed: the
layout figures (one top function cell beyond the spare-reach bound), flat
timing (two early covers of ``lane_credit`` at FF) and the read-back of the
shift views (one top port at FF outside its tolerance). The scan shift, the
four-state check, the hand-off and the hand-off timing passed. From the
run's log::

    SIGNOFF PASS era_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS era_top: 31 passed; not applicable: antenna, rebuilt, faults
    layout_figures: pass: era_slice hold cells 733 of 23662 placed cells, 3.1%, at most 2400
    layout_figures: pass: era_top hold cells 2295 of 43007 placed cells, 5.3%, at most 3700
    layout_figures: FAIL: era_top function cells within 72 um of a spare group, twice the 36 um pitch: 25929 of 25930, the farthest 75.6 um (_29515_ at 751.8, 121.1)
    scan_shift: 26 chains, longest 233, 6044 of 6044 scan flops chained
    scan_shift: 144 chains, longest 235, 33568 of 33568 scan flops chained
    four_state: PASS
    flat-timing: 6_final func_slow pass, summary in build/flat/6_final/func_slow.txt
    flat-timing: 6_final func_fast FAIL, summary in build/flat/6_final/func_fast.txt
    flat-timing: 6_final shift_slow pass, summary in build/flat/6_final/shift_slow.txt
    flat-timing: 6_final shift_fast FAIL, summary in build/flat/6_final/shift_fast.txt
    flat_timing: FAIL: 2 slice ports have a negative early cover, first {u_slice0/lane_credit -0.8 ps} {u_slice3/lane_credit -1.6 ps}
    handoff_compare: pass: 12 sessions give the sign-off figures within 0.1 ps
    handoff_shift_compare: FAIL: era_top_shift_fast scan_out[143] setup slack 6660.01 ps, where sign-off gives 6597.09 ps (+62.92 ps, tolerance 57.3 ps)
    handoff_shift_compare: FAIL: 1 of 4 views differ from sign-off or could not be read

The slice revision's GDS has the same bytes as that of the development
builds (SHA-1 ``5c508ae07e280190``).

Three misses
============

- **Spare reach at the top.** The layout figures hold that every function
  cell lies within twice the pitch of a spare group. At the top one cell,
  ``_29515_`` at (751.8, 121.1) um, lies 75.6 um from the nearest group
  against 72 um; the other 25,929 lie within 36 um. Its square holds fewer
  than the 20 function cells that earn a group. The check was not run on
  the base before (run base_1_3), and the base is unchanged here, so the miss
  is the base's. It stays a listed miss; a fix moves a group or lowers the
  top's threshold, which needs a new base.
- **Early cover of ``lane_credit`` at FF.** Flat timing of the revision
  gives ``u_slice0`` -0.8 ps and ``u_slice3`` -1.6 ps of early cover on the
  lane group's ``lane_credit`` output, in func and shift. The base passed
  (run base_1_3), so the revision's slice views moved the port's early
  arrival by a few ps; the 70 rewired nets lie in the configuration block,
  and the path was not traced further in this run. Flat hold itself is met
  (+15.1 ps at FF). A fix is a round of the port ECO on the base's top,
  which needs a new base.
- **Shift view of the top at FF.** Read back alone, ``era_top_shift_fast``
  gives ``scan_out[143]`` 62.9 ps more setup slack than sign-off, against a
  tolerance of 57.3 ps (20% of the mean clock arrival); the other three
  shift views and every other port pass. Release 1.2 read this view at a
  gap of +39.19 ps of hold and -37.32 ps of setup. The port's setup slack
  is 6.6 ns in shift mode, so no timing is at risk, but the view is
  optimistic there beyond the check's bound; the path was not traced.


The spare-cell plan
===================

The specification gives the plan (Spare cells): a group in each 30 um square
of the slice that holds 200 function cells or more, and in each 36 um square
of the top that holds 20 or more, at the free place nearest the centre of
those cells, each group of an SDFHx1, two INVx1, a BUFx2, two NAND2x1, a
NOR2x1, two AO21x1, an AO22x1, an XOR2x2, a MAJx2, a tie cell of each
polarity and an ICGx2 in every second group; all inputs tied low, outputs
open, off the clock tree and the scan chains, kept from repair and fill. The
slice holds 20 groups (290 cells, 1.2% of its placed cells), the top 36
(522, 1.2%). The spare flops stand off the clock tree, so a change that uses
one connects its clock by metal; on the tree they had taken the top's flat
insertion to 641.6 ps (run base_1_3).

The base built here has the same bytes as run base_1_3's in the final DEF of
both levels and in their timing views: the supplies of the spare cells are
now connected when they are placed (design review, F1), where a later stage
had connected them before.

The change
==========

Each of the twelve read data bits that register 9 fills takes
``D | (select & free)`` at a gate of its driving logic whose inputs run on
M4 and below, since nets that reach M5 are held. The select is
``access & ~write & ~reset & (addr == 9)``. ``flow/eco/slice_patch.tcl``
finds the merges and the spares on the base's routed database:

- the high queue's bits 0 to 4 merge at pin A of their AND3 gates and bit 5
  at an inverter's input, each as ``A & NAND2(select, free)``, with a MAJ,
  AO21 or AO22 that serves as the AND and a NAND2 of the same group;
- the low queue's bits merge at pin C of their AO221 gates (bit 2 at A1 and
  A2, since its C net reaches M5), each as AO21 or AO22
  ``(select, free, C)``;
- the six literals of the access meet in NOR2, NAND2 and an inverter beside
  their flip-flops, on the flip-flops' own outputs; the reset joins them in
  one NOR2 among the merges, tapped on net ``net2650`` of its buffer tree,
  and two BUFx2 carry the select, one by that NOR2 to the NAND2s, one among
  the other merges.

At the top, ``flow/eco/top_patch.tcl`` moves identifier bit 0 from its
tie-low to its tie-high cell (one pin, two nets); no spare cell is used.

The first version of the slice patch decoded all seven literals beside the
read data flip-flops and tapped the reset at the end of its tree. On the
development build it missed setup by 65.7 ps at SS (the reset reached the
decode at 0.55 ns, and an INVx1 and a BUFx2 drove 14 and 25 fF of wire) and
the slew limit at three spare pins. The patch of this release times at
+41.2 ps, the base's own worst path (``u_sweep.now[3]``); its own paths
come after it (``cfg_rdata[5]`` and the others of the high queue).

Spare cells used and left, written by ``make eco-spare-use``
(``scripts/spare_use.py``) from the base's DEF and the patch's edits:

Spare cells of era_slice that the change uses (31 of 290):

============================ ========== ====== ==================
Cell                         Kind       Group  Origin (um)       
============================ ========== ====== ==================
spare_10_AO21x1_1            AO21x1     10     117.07, 100.71    
spare_12_AO21x1_0            AO21x1     12     146.88, 45.09     
spare_12_INVx1_0             INVx1      12     145.26, 44.82     
spare_12_INVx1_1             INVx1      12     145.42, 44.82     
spare_12_MAJx2_0             MAJx2      12     143.80, 45.36     
spare_12_NAND2x1_0           NAND2x1    12     145.10, 45.09     
spare_12_NAND2x1_1           NAND2x1    12     145.85, 45.09     
spare_13_AO21x1_0            AO21x1     13     145.53, 74.79     
spare_13_AO21x1_1            AO21x1     13     145.10, 75.06     
spare_13_AO22x1_0            AO22x1     13     145.26, 74.52     
spare_13_BUFx2_0             BUFx2      13     143.91, 74.79     
spare_13_INVx1_0             INVx1      13     143.75, 74.79     
spare_13_MAJx2_0             MAJx2      13     142.78, 75.33     
spare_13_NAND2x1_0           NAND2x1    13     143.91, 75.06     
spare_13_NAND2x1_1           NAND2x1    13     144.29, 75.06     
spare_13_NOR2x1_0            NOR2x1     13     144.56, 75.33     
spare_14_AO21x1_0            AO21x1     14     144.88, 100.71    
spare_14_AO21x1_1            AO21x1     14     144.77, 100.98    
spare_14_AO22x1_0            AO22x1     14     145.21, 100.71    
spare_14_BUFx2_0             BUFx2      14     144.61, 100.71    
spare_14_INVx1_1             INVx1      14     143.53, 100.71    
spare_14_NAND2x1_0           NAND2x1    14     144.18, 100.71    
spare_14_NAND2x1_1           NAND2x1    14     144.40, 100.98    
spare_14_NOR2x1_0            NOR2x1     14     143.75, 100.71    
spare_16_MAJx2_0             MAJx2      16     164.81, 47.52     
spare_16_NAND2x1_0           NAND2x1    16     166.64, 46.71     
spare_17_AO21x1_0            AO21x1     17     171.34, 70.20     
spare_17_MAJx2_0             MAJx2      17     169.45, 70.74     
spare_17_NAND2x1_0           NAND2x1    17     171.29, 70.47     
spare_17_NAND2x1_1           NAND2x1    17     170.96, 70.47     
spare_18_NOR2x1_0            NOR2x1     18     170.53, 100.17    
============================ ========== ====== ==================

Spare cells of era_slice by kind:

========== ====== ====== ======
Kind       Placed Used   Left  
========== ====== ====== ======
AO21x1     40     7      33    
AO22x1     20     2      18    
BUFx2      20     2      18    
ICGx2      10     0      10    
INVx1      40     4      36    
MAJx2      20     4      16    
NAND2x1    40     9      31    
NOR2x1     20     3      17    
SDFHx1     20     0      20    
XOR2x2     20     0      20    
tiehi      20     0      20    
tielo      20     0      20    
all        290    31     259   
========== ====== ====== ======

Spare cells of era_top that the change uses (0 of 522):

None.

Spare cells of era_top by kind:

========== ====== ====== ======
Kind       Placed Used   Left  
========== ====== ====== ======
AO21x1     72     0      72    
AO22x1     36     0      36    
BUFx2      36     0      36    
ICGx2      18     0      18    
INVx1      72     0      72    
MAJx2      36     0      36    
NAND2x1    72     0      72    
NOR2x1     36     0      36    
SDFHx1     36     0      36    
XOR2x2     36     0      36    
tiehi      36     0      36    
tielo      36     0      36    
all        522    0      522   
========== ====== ====== ======

The picture shows the slice revision with its spare groups in blue and the
used cells in red (``make eco-picture``):

.. image:: ../doc/images/era_slice_eco.png

The frozen check (``[frozen]`` against the base's final DEF) passed all 18
items at both levels: base layers, placement, clock tree, outline, pins, pin
order and every layer from V4 to Pad unchanged; no cell added, moved,
resized or removed; 70 nets rerouted at the slice and 2 at the top, the
patches' own counts. The layers that changed are M2 to M4 and the vias
below V4: the slice gained 1,360.8 um of wire (M2 122.5, M3 846.2, M4 392.1
um), the top 0.45 um (M2 0.32, M3 0.13 um). Equivalence proves each final
netlist equal to the synthesis of the patched RTL, and the RTL check
compares it with the patched RTL.

Before and after
================

=========================================  ========================  ======================
Figure                                     release_1_2               This run
=========================================  ========================  ======================
Slice setup (SS), hold (FF)                +23.1, +11.9 ps           +41.2, +14.8 ps
Block setup (SS), hold (FF)                +50.1, +13.9 ps           +45.6, +13.4 ps
Flat timing, setup at SS, hold at FF       +39.6, +3.3 ps            +38.5, +15.1 ps
Least early cover                          4.2 ps (lane)             -1.6 ps (lane_credit, u_slice3, FF)
Clock insertion at SS, FF                  587.8, 351.2 ps           519.0, 326.7 ps
Skew between midpoints at SS, FF           87.2, 45.8 ps             94.4, 58.6 ps
Static IR drop, slice, top                 0.39%, 1.34%              0.31%, 1.34%
Power, slice and block                     28.65, 149.17 mW          28.555, 149.128 mW
Slice hold cells (target 2,400)            1,414                     733
Top hold cells (target 3,700)              2,866                     2,295
Slice placed: function, clock tree,        24,278: 20,264, 252,      23,662: 20,437, 289,
repair, hold, port ECO, tie; spares        2,257, 1,414, 0, 22;      2,181, 733, 0, 22;
                                           none                      290
Top placed: function, clock tree, repair,  41,805: 25,855, 398,      43,007: 25,930, 621,
hold, port ECO, tie; spares                11,309, 2,866, 1,191,     12,651, 2,295, 1,334,
                                           176; none                 176; 522
Slice utilization, figures check           53.7%                     53.6%
SLVT share, slice, top, block              0.5, 5.2, 1.9%            0.8, 7.0, 2.7%
Plain channels                             11.016 um                 11.016 um
Scan chains (longest), slice and block     26 (238), 144 (238)       26 (233), 144 (235)
Scan flops, slice and block                6,044, 33,568             6,044, 33,568
Mutants, block (all, control)              90.0%, 85.0%              96.7%, 90.0%
Hand-off views                             34                        34, timing within 0.1 ps
=========================================  ========================  ======================

Release 1.2's ECO cells (69 at the slice, 10 at the top) are function cells
of the new base, which the layout figures count as such. The top's placed
cells here leave the spares out.


DRC of the change
=================

The sign-off command draws the same windows for the same seed, so the
release's draw checks the windows of the development build's revision
draw (``eco_slice_full8``), whose GDS has the same bytes as this run's.
Sixteen further draws of the slice (``signoff run
signoff/era_slice_eco.toml --only drc --seed N``, N from 1 to 16, each with
its own ``--out``) ran on the development build's revision GDS. All are
clean: 0 judged markers, 15,873 to 18,038 markers in the rules that stock
blocks break too. Together they cover 139 of the slice's 240 windows
(57.9%) and 28 of the 31 that the change touched. Three touched windows lie
in no clean draw: (13, 11) with 4 rerouted nets, (15, 9) with 2 and
(16, 11) with 3. At the top the change touches one window, (43, 9), which
the release's draw covers. ``scripts/drc_windows.py --change`` wrote the
lists in ``runs/drc/era_slice_1_3_windows.csv``,
``runs/drc/era_slice_1_3_change.csv``, ``runs/drc/era_top_1_3_windows.csv``
and ``runs/drc/era_top_1_3_change.csv``.

Faults found on the way
=======================

The design review lists four (Faults found in building and judging release
1.3): the spares' supplies at placement (F1, found by CI), the top
revision's unset build folder (F2), the first patch's timing (F3), and the
checks of five slice units, which a start from random state could begin on a
random reset cycle (F4). F4 failed the block revision's gate simulation at
seed 3 in every one of its 12 runs; the fix is in the revision's RTL patch,
changes no netlist, and the base's RTL keeps the old start. The record of
run eco_2 was written before that fix: its slice run read the RTL before it,
and its block run failed only its check of the slice's run, which the fix
had made stale; every recorded figure is one that the fix cannot move, and
this run judged both levels on the fixed RTL.
