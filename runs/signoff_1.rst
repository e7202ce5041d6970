=================================
Whole sign-off of both levels
=================================

This run built both levels from the frozen RTL (``19df4ea``, with the
assertion change ``a50a55d``) and the slice budgets of version 2 to GDS, at
commit ``3840b8e``, and judged each with the whole sign-off command, the slice
first::

    make slice-final slice-abstract
    signoff run signoff/era_slice.toml --record
    make top-final
    signoff run signoff/era_top.toml -j 4 --record
    make flat-timing layout-figures scan-shift-slice scan-shift-top-final four-state handoff

``make signoff`` runs the same steps in one call. Here they ran one by one,
and the last build of the top and its sign-off ran in a second checkout of
the same commit, on a copy of the slice's build. The figures that the command
recorded are in ``runs/signoff.csv``. Timing rests on the SRAMs' typical-only views
and is an estimate.

The slice
=========

The slice was judged twice on the same layout: on RTL ``19df4ea``, and again
on ``a50a55d``, whose assertions wait for the first reset and whose
synthesized netlist is the same file byte for byte. Both runs gave these
figures::

    SIGNOFF PASS era_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============================================
Check                           Figure
==============================  ==============================================
Setup, func SS                  +42.5 ps, lane_data[54] to u_ingress.word_data[54]
Hold, func FF                   +13.4 ps
Output setup, func SS           +97.5 ps, to cell_data[274]
Clock                           277.5 ps mean arrival at SS, 16.6 ps skew,
                                slew 30.5 ps, port registers within 8.5 ps
IR drop                         0.32% (VDD), 0.29% (VSS), at most 1%
Power                           28.85 mW on the workload, 21.02 mW of it in
                                the SRAMs
DRC, LVS                        0 violations beyond the stock markers; LVS
                                clean on 845 ports
Coverage                        99.6% of lines, 100% of branches
Mutants                         30 of 30, and 19 of 20 in control logic
Size                            20,458 cells synthesized, 27,625 placed, die
                                21,810.7 um2, 55.0% utilization
==============================  ==============================================

Two earlier whole runs of the slice failed the check of the constraints, the
first because budgets of version 2 lay below the 560 ps that the
configuration still stated for version 1, the second because the clock pin
then had no configured driver in func mode. The slice's configuration now states the budgets of version 2
group by group, with a catch-all that gives the clock pin its driver.

The block
=========

The block's run took the slice's whole run above as its level below, on the
same GDS and RTL. Its DRC was still running when this record was written, so
the run's verdict and its recorded figures are not in this version.

==============================  ==============================================
Check                           Figure
==============================  ==============================================
Setup, func SS                  +24.9 ps, lane1_data[118] into u_slice1
Hold, func FF                   +13.3 ps
Slack, all modes and corners    36 of 36 items pass
IR drop                         **4.19% (VDD) and 5.43% (VSS)** at the two
                                descriptor queue macros, against 2%: FAIL
Clocks                          built tree, clock slew at TT within 60 ps,
                                port registers near the mean: pass
LVS, routing, macros, grid      pass
SDC, exceptions, constrained    pass
Gate-level simulation           20 of 20 runs pass, from three random starts
                                and from all ones, on the synthesized and the
                                final netlist
Coverage                        99.8% of lines, 99.7% of branches
Bench                           13 runs pass; ingress 1.000, egress 0.8365
Size                            19,220 cells synthesized (the top's own),
                                42,035 placed
Mutants                         29 of 30 (96.7%), 18 of 20 in control logic
                                (90.0%)
DRC                             still running when this record was written
==============================  ==============================================

The IR drop sits at the two descriptor queue macros, which draw 5.85 mW each.
Every other node of the block lies within about 1.5%, and the counter SRAM
(3.0 mW) at 0.5%. A mesh of M5 and M6 straps at half the pitch over the
macros, up to the block's M7 straps, moved the drop on VDD from 5.1% to 4.2%
and left VSS at 5.4%, so the limit lies in how the narrow macros meet the
block grid rather than in the straps over them. It stays a listed miss.

An earlier build of the block failed the check of gate-level simulation at
its first edge: the block's run simulates the slices as RTL from random
starts, and an assertion on the credit count fired before the reset pipeline
had reached the slice. The slices' assertions now start at the first reset
(commit ``a50a55d``, same netlist).


Flat timing
===========

Each of the four slice instances is linked to the routed slice netlist and
reads the slice's SPEF at its own path. Slack in ps:

==========================  ========  ========  ========  ========
Path                        func SS   func FF   shift SS  shift FF
==========================  ========  ========  ========  ========
Setup, within the top       78.3      243.7     6,436     6,739
Setup, into the slices      -12.1     270.4     6,214     6,594
Setup, out of the slices    111.5     382.8     6,111     6,483
Setup, within the slices    63.2      372.4     9,122     9,431
Hold, within the top        19.5      -31.8     19.5      -31.8
Hold, into the slices       169.5     40.8      169.5     40.8
Hold, out of the slices     54.3      35.2      54.3      35.2
Hold, within the slices     40.9      16.3      40.9      16.3
==========================  ========  ========  ========  ========

The setup miss at SS is on the lane inputs (``lane2_data[49]`` into
``u_slice2``), and the hold miss at FF on paths to the egress outputs. A flat
run takes the block's port reference among the registers of both levels, here
a slice register 14 to 24 ps later than the top's own mean that sign-off's run
of the block uses, so that port paths read worse than there.

=====================================  ===============  ===============
Clock arrival                          SS               FF
=====================================  ===============  ===============
Top registers (8,341), mean            504.4            266.4
Slice registers (6,038 each), means    518.5 to 528.1   310.0 to 318.5
Insertion, latest sink                 586.8            356.5
Skew between midpoints, all sinks      42.2             68.1
Skew late against early, all sinks     130.8            118.1
=====================================  ===============  ===============

Both clock targets are met, the insertion by 8.2 ps. Earlier top builds of
this pass missed them or the clock slew. In the first, one SRAM was hung on a
leaf about 130 ps ahead of most registers and another about 150 ps behind
them (661.9 ps of insertion, 269.0 ps of skew), and the SRAMs are now hung
only on leaves within 15 ps of the median leaf. In the second, each SRAM
clock pin had a buffer of its own, which clocked the SRAMs 60 to 70 ps late
(639.8 ps, 103.6 ps). With the SRAMs hung directly, the registers of a leaf
that took an SRAM saw clock edges of 81.4 ps at TT, and 64.6 ps with the
largest buffer on a leaf that took both pins of a queue, against 60 ps. Each
SRAM clock pin now has a leaf of its own, driven by the largest buffer.

Port budget cover, version 2, func SS:

======  =======================  ========  ======  ======
Group   Worst port               Arrival   Budget  Cover
======  =======================  ========  ======  ======
lane    u_slice0/lane_data[41]   721.5     630     -91.5
desc    u_slice3/desc_high       524.1     600     75.9
rd      u_slice2/rd_valid        561.3     630     68.7
cell    u_slice3/cell_data[7]    581.2     630     48.8
cfg     u_slice3/cfg_addr[1]     531.1     610     78.9
sweep   u_slice3/sweep_time[10]  524.9     620     95.1
rst_n   u_slice3/rst_n           351.0     610     259.0
scan    u_slice0/scan_in[1]      1,045.4   1,170   124.6
======  =======================  ========  ======  ======

In shift mode every group is covered, the lane group by 48.5 ps. The lane
group stays a listed miss (``signoff/pending``). In an earlier build of this
pass the descriptor group fell to 28.1 ps of cover.

The project's own checks
========================

====================  =====================================================
Check                 Result
====================  =====================================================
Layout figures        slice utilization 55.0% (band 47 to 57%), channels
                      11.016 um, SLVT 0.5% (slice), 4.6% (top), 1.7%
                      (block): pass
Scan shift            26 chains of the routed slice (6,038 flops), 144
                      chains of the routed block (32,493 flops): pass
Four-state reset      0 unknown control outputs, four seeds: pass
Flat timing           insertion and skew pass; port cover fails on the lane
                      group
Bad inputs            a slice moved 13 um and a missing database fail the
                      layout figures; a swapped chain fails the scan shift;
                      a top without its tree fails flat timing on its skew
====================  =====================================================

Not run
=======

Flat timing does not measure hold against the budgets' minimum delay of 0.
Gate-level simulation with delays was not run beyond what the sign-off
command does.
