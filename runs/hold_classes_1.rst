============================================
Hold cells by class and placed cells by kind
============================================

The release 1.0 layouts carry 4,816 hold cells in each slice and 7,456 at
the top, 17.4% and 15.6% of their placed cells. The layout figures
(``make layout-figures``, ``scripts/layout_figures.tcl``) now count them by
the pins where their paths end, sort every placed cell into one kind, and
hold the hold cells to at most 2,400 in the slice and 3,700 at the top. This
run measured a rebuild of the release 1.0 layouts (commit ``3c6a7b9``) with
the script of commit ``13214de``::

    make layout-figures
    make layout-figures-bad

The rebuild gave the release run's figures for every older check (27,625 and
47,840 placed cells, SLVT 149 and 3,031 cells, both channels 11.016 um), and
the script gave the same tables on the release run's own databases.

How the cells are counted
=========================

Placed cells are the core cells other than taps, fill and decap, as the
slice size in the README counts them, so the tie cells are in. Hold cells are
the resizer's hold buffers, which it names ``hold`` and a number. A hold
cell's output is followed through any further hold cells to the first other
pin. If every end is of one kind (a scan input, a data input, another logic
cell, or a macro or slice pin), the cell takes that class. Ends of two
kinds, a port, a scan enable or any other register pin put it in the mixed
class.

The routed ECO's early pads also add delay for hold, but they are counted as
port ECO. They are laid from the pad list that flat timing gives against the
early side of the slice budgets (``flow/top/early_pads.csv``, 1,133 buffers
on 898 ports), not by the resizer against the top's own constraints, and the
ECO's removal of unneeded hold cells (``hold*``) never takes them out. A
smaller hold repair therefore leaves them as they are. Counted as hold cells,
they would raise the top from 7,456 to 8,589.

Each kind is told by the names that the flow gives, and tie cells by their
master as well:

==========  ========================================================  =========  =======
Kind        Cells                                                     era_slice  era_top
==========  ========================================================  =========  =======
Function    names of the synthesized netlist, the scan flops             20,248   26,345
            included
Clock tree  ``clkbuf_*`` of the tree builder, ``slice_trunk_*``,            252      435
            ``top_trunk_*`` and ``top_clock_delay_*``
Repair      ``rebuffer``, ``load_slew``, ``input``, ``output``            2,287   12,252
            and ``remap`` with a number
Hold cells  ``hold`` with a number                                        4,816    7,456
Port ECO    ``early_pad_*`` and ``north_chain_*``                             0    1,176
Tie cells   tie masters whose names are not in the netlist                   22      176
==========  ========================================================  =========  =======

Some kinds look alike. Early pads and hold cells are both small buffers that
pad hold, and the names split them. The floorplan names each tie cell after
the cell it drives (``u_slice0_81``), so tie cells are told by their master
and by the absence of their name from the netlist. The clock inverters among
the ``rebuffer`` cells (11 in the slice, 37 at the top) drive no clock net or
pin, and the name puts them in repair. No cell matched two kinds. The slice's
repair holds 1,325 rebuffer, 618 output, 204 input, 116 remap and 24 slew
cells, the top's 9,761, 595, 592, 215 and 1,089. The top's clock tree holds
423 tree buffers, the nine trunk inverters, one trunk delay buffer and the
two balance buffers, and its port ECO 1,133 early pads and 43 chain cells. Of
the synthesized cells, 210 of 20,458 in the slice and 282 of 26,627 at the
top are no longer in the layout: the tie cells that the floorplan and the
scan stitch replace, and gates that the repair remapped or took out.

Results
=======

Hold cells by the pins where their paths end:

=========  =======  ======  ==========  =====  =====  =========  ==============  ======
Level      Placed   Hold    Scan input  Data   Other  Macro or   Mixed, port or  Target
           cells    cells   (SI) alone  input  logic  slice pin  scan enable
                                        (D)
=========  =======  ======  ==========  =====  =====  =========  ==============  ======
era_slice   27,625   4,816       1,637    691  1,519        164             805   2,400
era_top     47,840   7,456       5,006    979  1,179        275              17   3,700
Block      158,340  26,720      11,554  3,743  7,255        931           3,237
=========  =======  ======  ==========  =====  =====  =========  ==============  ======

These agree in every column with an earlier count of the release 1.0
databases. A separate query of the same databases, not kept in the project,
split the mixed class: in the slice 803 cells end on scan inputs and logic
together and 2 on scan enables, and at the top 5 end on ports, 4 on scan
enables, 4 on macro pins and logic, and 4 on scan inputs and logic.

Placed cells by kind (taps are outside the count):

=========  =======  ========  ===========  ======  ======  ========  ====  ======
Level      Placed   Function  Clock tree   Repair  Hold    Port ECO  Tie   Taps
=========  =======  ========  ===========  ======  ======  ========  ====  ======
era_slice   27,625    20,248          252   2,287   4,816         0    22   4,329
era_top     47,840    26,345          435  12,252   7,456     1,176   176   3,358
Block      158,340   107,337        1,443  21,400  26,720     1,176   264  20,674
=========  =======  ========  ===========  ======  ======  ========  ====  ======

The block rows count the slice four times. Against the estimate of about
102,000 placed cells, the synthesized cells alone come to 107,337, and hold
cells make up another 26,720.

The log prints both tables on lines that begin ``layout_figures:
hold_classes`` and ``layout_figures: cell_kinds``, one header and one row per
level, and the top's log adds the block rows. ``build/figures/cells.csv``
holds one row per level with both tables.

Failing check
=============

Both levels fail the new target, so ``make layout-figures`` exits 1 on this
build::

    layout_figures: pass: era_slice placed cells by kind add up to 27625 of 27625, 0 unclassed
    layout_figures: pass: era_slice hold cells classed 4816 of 4816, 0 drive nothing
    layout_figures: FAIL: era_slice hold cells 4816 of 27625 placed cells, 17.4%, at most 2400
    layout_figures: pass: era_top placed cells by kind add up to 47840 of 47840, 0 unclassed
    layout_figures: pass: era_top hold cells classed 7456 of 7456, 0 drive nothing
    layout_figures: FAIL: era_top hold cells 7456 of 47840 placed cells, 15.6%, at most 3700

``make layout-figures-bad`` passed. Besides its two older cases, it measures
the slice against a target lowered to 100 cells by ``HOLD_LIMIT`` (which can
lower a target and never raise it), with a buffer added under a name of no
kind, and without its netlist, and each run failed::

    layout_figures: FAIL: era_slice hold cells 4816 of 27625 placed cells, 17.4%, at most 100
    layout_figures: unclassed cell spare_buffer (BUFx2_ASAP7_75t_R, no kind)
    layout_figures: FAIL: era_slice placed cells by kind add up to 27625 of 27626, 1 unclassed
    layout_figures: FAIL: synthesized netlist build/figures/missing.v is readable
    layout-figures-bad: pass: every bad layout failed

A netlist copy that named one hold cell also failed the kinds check, with
the cell reported as ``function and hold``.

Not checked
===========

No new layout was measured, so the check has not yet been seen to pass. The
name patterns are those found in these two databases. A build whose repair
names buffers of another kind (none here clones gates or splits loads) fails
the kinds check until the pattern is added. No hold cell here ends on a clock
gate's enable or another register pin, so that rule of the mixed class has
not met a real cell. The new sections were run on databases alone, not on the
script's DEF input. The counts say nothing of hold slack, and no timing or
sign-off was run.
