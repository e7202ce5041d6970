==========================================
Hold recovery at both levels
==========================================

Release 1.0 carried 4,816 hold cells in each slice and 7,456 at the top
(run hold_classes_1), against targets of 2,400 and 3,700. This run found
the causes in the class tables and the timing reports, changed the scan
order, the slice's SRAM clocks and the top's clock balance, and judged each
change at the tree stage and in flat timing of the routed block before it was
kept. Every build below started from the same synthesis and placement as
release 1.0, and used the default thread counts (six in the slice, eight at
the top). The builds are development builds; the release figures are those of
run release_1_1.

Causes
======

Two thirds of the top's hold cells and a third of the slice's ended on a
scan input alone. Both levels stitched their chains at placement, by
position, before the tree existed, so most links joined flops on different
leaf buffers and carried the skew and the derated clock path that the two
leaves do not share. A link between flops on one leaf shares all but the
last net and needs no padding.

The slice's next largest classes, other logic (1,519) and mixed (805, of
which 803 ended on scan inputs and logic together), ended on the paths from
the SRAMs' read data. The tree builder balanced the SRAM clock pins with the
registers, while the SRAMs' clock-to-output is short at FF, so the read data
reached the next register inside its hold window.

Changes
=======

* The chains of each level are cut again once the tree is built
  (``flow/common/scan_order.tcl``, run from the tree stage of both levels),
  leaf by leaf and by position within each leaf, with at most 250 flops a
  chain and each level's chains kept within the level. The scan-in and
  scan-out ports and the chain count stay as they were.
* The slice's SRAM clock pins are moved up the tree so that they are clocked
  60 ps ahead of the registers (``flow/slice/sram_clock.tcl``,
  ``SRAM_CLOCK_LEAD`` in the slice's settings). The read paths gain that time
  on the hold side and lose it on the setup side, where the slice had room.
* The slice's abstract now writes the registers' earliest and latest clock
  arrival beside its timing view (``era_slice_<corner>_registers.txt``). The
  view's own clock tree path now spans the SRAMs too, so the top's clock
  balance reads the register figure instead.
* With the chains ordered by leaf the top's tree gained one level, and the
  flat insertion of the first such build (r1) came to 651.8 ps, over the 595
  ps limit, with the slices 39.7 ps behind the top at SS and 21.2 ps at FF.
  The top's two wire stages were shortened from 120 to 100 um each way, and
  the aim-off of -45 ps, which corrected the old clock tree path figure, was
  taken out.

The repair margins (20 ps in the slice, 10 ps at the top) and the early
derate of 0.85 on the slices in the top's constraints were kept. The RTL and
the slice constraint sets did not change.

Builds
======

Hold cells are counted by ``make layout-figures`` or, for the tree-stage
builds, by the same name rule on the database of that stage. Flat figures
are from ``make flat-timing`` on the routed build.

======  ===============================================  =========  =======  ================================================
Build   Change                                           Slice      Top      Flat timing and clock
                                                         hold       hold
======  ===============================================  =========  =======  ================================================
base    release 1.0 rebuilt                              4,816      7,456    pass; insertion 590.3 ps
x1      scan order by leaf, SRAM lead 60 ps,             1,414      \-       slice sign-off timing check alone: setup
        slice margin 20 ps                                                   +25.9 ps, hold +13.6 ps, clocks pass
x2      as x1, slice margin 10 ps                        1,229      \-       not taken further
r1      x1 with the top's scan order, old balance        1,414      \-       insertion 651.8 ps, offset +39.7 ps (SS),
                                                                             +21.2 ps (FF); fails
y1      r1, tree sink clusters of 40                     1,414      \-       tree slower than r1; dropped
y2      r1, tree skew bound 30 ps                        1,414      \-       same tree as r1; dropped
y3      r1, wire stages 80 um                            1,414      \-       top mean arrival 500.8 ps at placement
z1      wire stages 80 um, no aim-off                    1,414      2,693    insertion 584.1 ps, offset -3.5 / +12.9 ps;
                                                                             FF output hold -9.1 ps
z2      z1 without the 0.85 early derate                 1,414      2,272    early cover out of the slices at FF: cell
                                                                             -22.5 ps (z1 -6.5), desc -17.5 ps (z1 -8.4);
                                                                             insertion 595.8 ps; dropped
z3      wire stages 100 um, no aim-off                   1,414      2,867    insertion 587.7 ps, offset -3.4 / +5.9 ps,
                                                                             skew 87.0 ps; FF output hold -3.9 ps
z3+ECO  z3 with the port ECO's lists made again          1,414      2,866    pass in both modes at SS and FF
        (run top_port_eco_2)
======  ===============================================  =========  =======  ================================================

Build x2 saved another 185 slice cells but left the slice's own hold slack
closer to its budget, and the target was already met, so margin 20 ps stays.
Build z2 shows that the early derate is still needed: without it the top's
hold repair no longer pads the paths out of the slices as far as flat timing
needs them, and the port ECO would have to take up about 16 ps more on those
ports. The derate's comment in the top's constraints gives these figures.

In z1 and z3 the egress outputs of the block missed hold in flat timing at FF
(within the top, -9.1 and -3.9 ps), while the top's own timing gave them
+23.0 ps. Flat timing counts the output delays from the slices' mean clock
arrival with no common path to credit. The routed port ECO now pads such an
output from a flat timing file, between its driver and the port (run
top_port_eco_2).

Result
======

The build z3+ECO, from commit ``9491b3a``, measured by ``make
layout-figures``::

    layout_figures: hold_classes era_slice   24224   1414      124    771    503          8      8    2400
    layout_figures: cell_kinds   era_slice   24224    20279        252   2257   1414        0   22  4329
    layout_figures: hold_classes era_top     41795   2866      244    779   1350        483     10    3700
    layout_figures: cell_kinds   era_top     41795    25855        398  11309   2866     1191  176  3358

=========  =====  ===========  =====  =====  =========  ======  ==========
Level      Build  Hold cells   SI     D      Other      Macro   Mixed
                               alone         logic      or
                                                        slice
                                                        pin
=========  =====  ===========  =====  =====  =========  ======  ==========
era_slice  base   4,816        1,637  691    1,519      164     805
era_slice  z3+    1,414        124    771    503        8       8
era_top    base   7,456        5,006  979    1,179      275     17
era_top    z3+    2,866        244    779    1,350      483     10
=========  =====  ===========  =====  =====  =========  ======  ==========

The block's hold cells fell from 26,720 to 8,522. The scan-input class fell
from 11,554 to 740. At the top the macro and slice pin class grew from 275
to 483 and other logic from 1,179 to 1,350, because the top's tree is one
level deeper and its paths into the slices start later relative to the
slices' registers.

Flat timing of the same build at SS gave a least late cover of 44.1 ps
(``rd_head[1]`` of ``u_slice3``) and a least early cover of 2.4 ps (cell
group, ``u_slice1``); the insertion was 587.8 ps at SS and 351.2 ps at FF,
and the skew between midpoints 87.2 ps at SS and 45.8 ps at FF::

    insertion at most 587.8 ps (target 595); skew over all sinks of both levels 168.3 ps late against early, 87.2 ps between midpoints (target 100)
    clock offset slices - top: -4.0 ps (slices 523.4, top 527.4) at slow

The skew grew from the release's 36.3 ps, because the SRAMs are now clocked
60 ps ahead of the registers on purpose. It stays within its 100 ps limit.

What was not done
=================

The slice has no routed stage that takes out hold cells whose paths keep
more than their margin, as the top's ECO does; with both targets met it was
not added. The tree-stage counts of y1 to y3 were read at the tree stage only.
Builds x1 to z3 were not kept; their figures above were read from their logs
when they ran, and only z3+ECO is rebuilt by the committed files.
