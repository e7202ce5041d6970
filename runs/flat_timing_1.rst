=====================================
First flat timing on the placed top
=====================================

This run timed the block flat across both levels for the first time. The top
was the placed database written at 11:00 UTC (``3_place.odb``), whose
netlist was written from the database and whose wires were estimated from the
placement. Each of the four slice instances was linked to the routed slice's
gate netlist (RTL ``b5ce7f1``) and annotated with the slice's extracted SPEF,
read once per instance. Each mode and corner ran in a session of its own with
the block constraints as committed at ``e586116``, 4 threads and about 10 s of
run time.

Commands::

    make -f Makefile -f scripts/flat.mk flat-timing STAGE=3_place
    make -f Makefile -f scripts/flat.mk flat-timing STAGE=3_place FLAT_TOP_CLOCK=aligned
    make -f Makefile -f scripts/flat.mk flat-timing STAGE=4_cts

Once the Makefile includes ``scripts/flat.mk``, ``make flat-timing
STAGE=3_place`` does the same. Figures, summaries, paths and the port table of
each run are in ``build/flat/STAGE/MODE_CORNER.{csv,txt,setup.rpt,hold.rpt,ports.csv,ports.rpt}``.

Clocks
======

The placed top has no clock tree, so its registers and SRAMs are timed with an
ideal clock (latency 0). The slices keep their own built trees: ``clk`` is
stopped at each slice's root buffer, where a clock ``slice_clk`` of the same
period and uncertainty starts with zero slew. A slice register then sees 205 to
268 ps at SS (mean 233.8 ps), and a top register 0 ps.

The ideal top clocks its registers 234 ps before the slices' mean, so every
path from the top into a slice gains that much setup slack and loses it in
hold, and every path out of a slice loses it in setup. These are the largest
misses of the ideal run, for example::

    u_slice3/u_config.cfg_rdata[9] -> u_config.slice_rdata[9]       -112.5 (setup, SS)
    into the slices (scan and port paths)                            -131.9 (hold, SS)

A balanced top tree clocks the top's registers at about the slices' mean. The
``aligned`` variant gives the ideal top clock exactly that latency, and its
figures are the ones to judge before the top has a tree.

Figures
=======

Worst slack in ps, by the levels that a path joins. TNS in ps.

===========================  ==========  ==========  ===========  ===========
Ideal top                    func SS     func FF     shift SS     shift FF
===========================  ==========  ==========  ===========  ===========
Setup WNS / TNS              -112.5 /    266.5 / 0   6,054.6 / 0  6,478.4 / 0
                             -1,641
Hold WNS / TNS               -131.8 /    -90.0 /     -131.8 /     -90.0 /
                             -63,382     -45,193     -63,382      -45,193
Setup within top             86.1        292.9       6,614        6,785
Setup into slices            317.6       549.9       6,556        6,761
Setup out of slices          -112.5      266.5       6,055        6,478
Setup within slices          101.0       362.5       9,160        9,421
Hold within top              18.5        -3.2        18.5         -3.2
Hold into slices             -131.9      -90.0       -131.9       -90.0
Hold out of slices           346.9       179.1       348.2        179.1
Hold within slices           43.4        15.0        43.4         15.0
===========================  ==========  ==========  ===========  ===========

===========================  ==============  ==============  ==============  ==============
Aligned top (ideal at mean)  func SS         func FF         shift SS        shift FF
===========================  ==============  ==============  ==============  ==============
Setup WNS / TNS              83.8 / 0        292.9 / 0       6,288.4 / 0     6,610.4 / 0
Hold WNS / TNS               18.5 / 0        -3.2 / -3.2     18.5 / 0        -3.2 / -3.2
Setup into / out of slices   83.8 / 121.3    418.0 / 398.4   6,322 / 6,288   6,629 / 6,610
Hold into / out of slices    102.0 / 113.1   41.9 / 47.2     102.0 / 114.4   41.9 / 47.2
===========================  ==============  ==============  ==============  ==============

The hold miss of 3.2 ps at FF lies within the top (placed, no hold repair
yet). Within the slices the setup slack at SS is the routed slice's own 101.0
ps (run slice_route_3).

Clock insertion and skew at SS (FF in brackets), in ps:

===================================  ==================  ==================
Level                                Ideal top           Aligned top
===================================  ==================  ==================
Top (8,341 registers, 5 SRAM pins)   0                   233.8 (131.9)
Each slice (6,036 registers, 7       205.4 to 267.5,     same
SRAMs)                               mean 233.8
                                     (116.0 to 153.1,
                                     mean 131.9)
Skew over all sinks, late against    267.5 (153.1)       62.1 (37.1)
early
Skew between midpoints               248.2 (142.6)       25.1 (17.0)
===================================  ==================  ==================

The worst skew between launching and capturing registers on timed paths is
206.2 ps at SS inside the slices, from ``u_ingress.word_index[0]`` to the clock
gate ``u_ingress.u_buffer_gate.u_icg``, whose clock pin sits early in the
tree. It is the slice's own and comes with its gating check, not with the
block's skew.

Port budget cover
=================

For each slice port and instance the run measures the external arrival as the
slice budget counts it. An input takes the latest arrival at the first cell
inside the slice, and an output the earliest required time at the cell that
drives it, both from the clock edge at the slice's mean register clock
arrival. With the ideal top that point is the edge itself, which is what a
balanced tree gives, and the aligned run confirms it to 0.1 ps. An output
whose capture the top gives two cycles (scan outputs in func mode) is counted
within its two cycles.

Worst arrival by group at SS in func mode, against the budgets of version 1:

======  ========================  ==========  ========  ======  =======
Group   Worst port (direction)    Instance    Arrival   v1      Cover
======  ========================  ==========  ========  ======  =======
lane    lane_data[17] (in)        u_slice0    443.1     460     16.9
lane    lane_credit (out)         u_slice3    425.7     460     34.3
desc    desc_high (out)           u_slice3    534.7     560     25.3
desc    desc_credit_high (in)     u_slice3    525.0     560     35.0
rd      rd_head[3] (in)           u_slice3    632.7     560     -72.7
cell    cell_data[377] (out)      u_slice3    453.6     560     106.4
cfg     cfg_wdata[3] (in)         u_slice3    634.7     560     -74.7
cfg     cfg_rdata[9] (out)        u_slice3    616.0     560     -56.0
sweep   sweep_strobe (in)         u_slice3    587.2     560     -27.2
rst_n   rst_n (in)                u_slice3    568.3     560     -8.3
scan    scan_in[16] (in)          u_slice3    960.2     560     -400.2
scan    scan_out[4] (out, 2       u_slice3    938.3     560     -378.3
        cycles)
======  ========================  ==========  ========  ======  =======

In shift mode the north groups keep at least 2,365 ps of cover, while the lane
ports (3,063.1 ps at ``lane_data[17]``) and the scan ports (3,508.1 ps at
``u_slice0/scan_out[22]``) exceed the 3,000 ps shift budget. The block's own
shift delay is 3,000 ps at its pins, and the port buffers and wires come on
top of it. At FF every func group except scan is covered.

The outer slices set every north budget, and u_slice3 most of them. The lane
arrivals of the four instances lie within 0.1 ps of each other. The worst
path of the ``rd`` group runs from ``u_egress_sched.rd_head[3]`` through seven
repeaters along the north channel and reaches ``u_slice3/input204`` at 632.7
ps. The ``cfg_addr``, ``cfg_wdata`` and ``rst_n`` nets are shared by all four
slices, so a change in one slice's annotation moves the others' arrivals too.

Version 2 proposal
==================

Each entry is the worst arrival of the group plus 30 ps, rounded up to 10 ps,
from the placed top at SS. The column from the top's clock tree stage
(``4_cts``, propagated clocks, placement wires, run after this one on the same
scripts) shows how far the arrivals still move.

======  ==========  ==========  =========  ==========  =======================
Group   v1 func     v2 func     v1 shift   v2 shift    Arrival at 4_cts, func
                                                       SS (ps)
======  ==========  ==========  =========  ==========  =======================
lane    460         480         3,000      3,100       635.5
desc    560         570         3,000      570         637.0
rd      560         670         3,000      670         664.3
cell    560         490         3,000      490         519.1
cfg     560         670         3,000      670         623.2
sweep   560         620         3,000      620         613.1
rst_n   560         600         3,000      600         554.0
scan    560         1,000       3,000      3,540       1,017.2
======  ==========  ==========  =========  ==========  =======================

The scan entry in func mode is longer than the period. The top gives the scan
ports a second cycle outside shift mode, and the slice's func constraints
would have to give the same cycle for a budget of that size to be met. In
shift mode the groups other than lane and scan are also covered by the 3,000
ps of version 1.

The proposal is not final. At the clock tree stage the lane, desc, cell and
scan arrivals already exceed it, and rd and sweep keep less than 30 ps. There
the top's hold repair has put five buffers (167 ps) on the lane inputs ahead
of the slice pins, and the tree has moved the top's registers against the
slices. Version 2 should be set from the
routed top with its extracted SPEF, as the specification requires
(*Chamomile-ERA specification*, section Port budgets).

Clock tree stage
================

The same scripts ran on the top's ``4_cts.odb`` written at 11:12 UTC by the
clock tree work then in progress, with propagated clocks through both trees
and placement wires. The insertion delay
reaches 630.0 ps at SS (late, with the 5% derate), above the 595 ps target.
The register means are 497.2 ps at the top and 510.0 to 515.4 ps in the
slices, and the top's registers start at 370.7 ps. The skew over all sinks of
both levels is 259.3 ps late against early and 178.3 ps between midpoints at
SS, and 106.0 ps between midpoints at FF, against the 100 ps target. Setup
misses only at ``rst_n`` to the synchronizer's first stage (-130.3 ps): its
input delay counts from the reference register's late clock arrival, which the
``set_max_delay -ignore_clock_latency`` bound of one period does not take off.
Hold at SS holds 17.2 ps.

The lane inputs show why the top's tree and hold repair matter to the budgets::

    557.2   clock arrival at the reference register (late, SS)
    380.0   input external delay
     34.2   pin and port buffer input384
    167.3   five hold buffers, hold16990 to hold16994
      6.8   wire to u_slice1/input107/A, the first cell in the slice
   1145.5   arrival, 635.5 ps after u_slice1's mean of 510.0 ps

Checks seen to fail
===================

Each check failed once on a bad input (logs in ``build/flat/bad``):

===============================  ================================================
Input                            Result
===============================  ================================================
No SPEF for u_slice2             FAIL: 27857 nets without parasitics
Top SPEF missing                 FAIL: build/flat/3_place/era_top_missing.spef
                                 is missing
No Liberty for fakeram7_256x256  FAIL: 1 instances have no timing view
Constraints without a clock      FAIL: missing report section: ... defines no
                                 clock clk, so nothing is timed
Budgets of version 1             FAIL: 102 slice ports cover their flat arrival
                                 by less than 30 ps (this run)
===============================  ================================================

With budgets wide enough for every port (lane 480, north 1,000, shift 3,540
ps) the same func SS run passed.

Not checked
===========

The top's wires are placement estimates, and its tree is ideal in the main
run, so the cross-level figures of the ideal run are not the block's. The
routed top's SPEF path of the scripts has not run, because the routed top does
not exist yet. The placement estimate leaves out the nets of 168 tie cells
(SRAM pins and ``cfg_slice_id``), which the run counts apart, together with
171 drivers without loads. Hold against the budgets' minimum delay of 0 is not
measured. The wire from a slice pin to its first cell is counted in both the
flat arrival and the slice's own timing, a few picoseconds to the safe side.
Sign-off's reference register takes its late arrival for the port delays,
about half the early-to-late spread after the mean (about 12 ps inside a
slice and 47 ps across the block at the clock tree stage), which this measure
leaves as further margin. The SRAM views are typical only, so all figures are estimates.
