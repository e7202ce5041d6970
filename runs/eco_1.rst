==========================================
Descriptor level ECO on the routed layouts
==========================================

The descriptor level register and the new identifier were added to the
routed layouts of release 1.1 by ``make eco-slice-final`` and ``make
eco-top-final``, on a development build whose base layouts have the same
bytes as those of run release_1_1. The slice's patch and the top's decode
are synthesized alone from ``flow/eco/slice_patch.sv`` and
``flow/eco/top_patch.sv``, whose inputs are the inverted outputs of the base
registers, and ``flow/eco/slice_eco.tcl`` and ``flow/eco/top_eco.tcl`` add
them by name. Three tries were needed.

Try 1 placed every added cell at the mean of the start cells on its nets. A
cell whose nets reach only other added cells had none, stayed at the
configuration registers, and the compare's chain of adders ran across the
slice with x1 cells on long wires:

::

    Startpoint: eco_u_config.descriptor_watermark[0]$_SDFF_PP0_
    Endpoint: u_ingress.desc_trim_high$_SDFF_PP0_
      eco_patch051/CON (FAx1_ASAP7_75t_R)   slew 270.4   delay 178.0
                                -374.1   slack (VIOLATED)

Try 2 moved every added cell to the mean of all cells on its nets, added
cells included, for 50 rounds with the start cells fixed, which settles the
patch along the line between the registers it joins, and synthesized the
patch against a budget of 391 ps. The flow's timing then read +30.6 ps setup
and +10.4 ps hold at the routed slice. The sign-off command failed it:

::

    FAIL  equiv   fail registers: 2 of 6044 registers' next states differ
                  from the synthesised netlist: u_ingress.desc_trim_high,
                  u_ingress.desc_trim_low
    ERROR ir      the workload test=workload fails on the final netlist:
                  trimmed while no watermark could be crossed

The patch's compare cast the inverted inputs straight to seven bits,
``7'(~reserved_inverted)``, which widens the operand before the inversion and
sets the upper bits, so the bound always exceeded the free entries. Try 3
takes each register's true value in a signal of its own width first.

Try 3 passed every check that was run on it (runs so_eco_slice2 and
so_eco_top2, ``--only`` frozen, equiv, rtl, slack, electrical, clocks,
power and ir at both levels). The bench was not yet patched, so bench,
mutants, coverage and DRC were not run there.

==========================  =================  ==================
Figure                      Slice              Top
==========================  =================  ==================
Cells added                 69                 10
Cells removed               15 (the compare)   0
Cells moved, resized        0, 0               0, 0
Nets routed again           139                29
Setup slack, SS             +23.1 ps           +50.1 ps
Hold slack, FF              +11.9 ps           +13.9 ps
Power                       28.65 mW           34.58 mW (own)
==========================  =================  ==================

The slice's added cells are six scan flops (``SDFHx1``), one clock gate
(``ICGx2``) and 62 cells of logic (12 INVx1, 11 AO21x1, 7 NOR2x1, 4 XOR2x2,
4 MAJx2 and 24 others). The flops sit on a gate beside the class priority's,
on the same clock leaf, and are chained ahead of the class priority. The
longest of the slice's 26 chains now holds 238 flops (``make
scan-shift-slice``, every chain shifted through). The top's ten cells decode a read of the
identifier (2 AND5, 2 AND4, an AND3, an AND2, an OR2 and 3 inverters) and
change bits 0 and 1 of the result. The slice's and the top's abstracts have
the same bytes as release 1.1's.
