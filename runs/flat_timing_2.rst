=========================================
Flat timing of the routed block, budget 2
=========================================

This run timed the routed block flat for the first time: the top after its
ECO on extracted wires (run top_route_1, nine-inverter trunk) with its own
netlist and SPEF, and each of the four slice instances linked to the routed
slice's netlist (RTL ``e586116``) with the slice's SPEF read at its own path.
Each mode and corner ran in a session of the layout tool of its own, with 4
threads::

    make flat-timing

The slice budgets of version 2 were set from its figures. The SRAM views are
typical only, so every figure is an estimate.

Figures
=======

Worst slack in ps by the levels that a path joins.

==========================  ========  ========  ========  ========
Path                        func SS   func FF   shift SS  shift FF
==========================  ========  ========  ========  ========
Setup, within the top       58.8      258.7     6,454     6,727
Setup, into the slices      -6.6      224.1     6,182     6,574
Setup, out of the slices    129.8     303.5     6,220     6,582
Setup, within the slices    101.0     362.5     9,160     9,421
Hold, within the top        16.2      -23.0     16.2      -23.0
Hold, into the slices       131.4     47.4      131.4     47.4
Hold, out of the slices     43.5      42.8      43.5      42.8
Hold, within the slices     43.4      15.0      43.4      15.0
==========================  ========  ========  ========  ========

Before the ECO the same run read -70.1 ps of setup into the slices at SS, and
the worst lane arrival was 776.5 ps.

The block's ports count from the register nearest the mean clock arrival.
A flat run takes it among all registers of both levels, and here it was a
slice register, about 28 ps later at FF than the top's own mean, which
sign-off's run of the top uses. The hold miss of 23.0 ps at FF on paths to
``scan_out`` comes from that later reference. The top's sign-off run of the
same layout passed every slack item (folder ``signoff_top_p1b``).

Clocks
======

=====================================  ===============  ===============
Clock arrival                          SS               FF
=====================================  ===============  ===============
Top registers (8,341), mean            481.8            251.9
Slice registers (6,036 each), means    486.1 to 503.7   288.0 to 304.0
Insertion, latest sink                 571.0            344.1
Skew between midpoints, all sinks      58.1             73.0
Skew late against early, all sinks     142.1            121.3
=====================================  ===============  ===============

Insertion (at most 595 ps) and skew (at most 100 ps) are met at both corners.
The slices' registers are later than the top's by 4 to 22 ps at SS and by 36
to 52 ps at FF. The trunk and the slices' own trees are made of large
inverters and buffers on long wires and slow down by 1.6 to 1.7 times from FF
to SS, while the top's tree and its delay buffers slow down by 1.9 times, so
a balance at SS leaves the top early at FF.

Port budgets
============

Arrivals are counted as the slice's budgets count them, from the clock edge at
the slice's mean register arrival. A second build (B) followed with the RTL of
the descriptor trim level, the 15-inverter trunk and a first draft of version
2 (the arrival of build A plus 30 ps). Its arrivals moved by up to 45 ps
(``cfg``), and four groups fell under 30 ps of cover. The budgets of version
2 therefore take the worst arrival of the two builds plus 60 ps, rounded up to
10 ps, which leaves 30 ps for the spread between builds. The cell group stops
at 630 ps, which leaves the slice 30 ps of its own, and the lane group at 630
ps, for the reason below.

======  =====================  =========  =========  =====  =====  ======
Group   Worst port, build B    Build A    Build B    v1     v2     Cover,
                                                                   worst
======  =====================  =========  =========  =====  =====  ======
lane    u_slice2/lane_data[8]  737.3      719.1      460    630    -107.3
desc    u_slice0/desc_valid    505.4      530.6      560    600    69.4
rd      u_slice0/rd_start      564.9      543.0      560    630    65.1
cell    u_slice3/cell_data     530.7      570.5      560    630    59.5
        [417]
cfg     u_slice0/cfg_rdata[9]  504.1      548.9      560    610    61.1
sweep   u_slice3/sweep_time    550.4      511.1      560    620    69.6
        [2]
rst_n   u_slice2/rst_n         548.5      461.9      560    610    61.5
scan    u_slice0/scan_in[5]    1,041.6    1,110.0    560    1,170  60.0
======  =====================  =========  =========  =====  =====  ======

Arrivals are at SS in func mode, in ps. Build B's clocks: the latest sink at
579.0 ps at SS, midpoints within 59.1 ps at SS and 64.2 ps at FF, and its
worst setup slack into the slices -6.2 ps at SS, on a lane input.

In shift mode the lane group reaches 3,357.3 ps and the scan group 3,640.0 ps
against 3,000 ps. Version 2 gives them 3,390 and 3,700 ps and keeps 3,000 ps
for the other groups, which cover their shift arrivals by over 2,400 ps.

The scan ports have two cycles in func mode at both levels in version 2, so
their func budget is counted within two periods. The sign-off configuration of
the slice states the same budgets, since its check of the constraints fails
on a budget below the one configured.

The lane group
==============

The lane inputs come from the block's pins, with 380 ps taken outside, and
reach the slices through the south band. The worst one at SS::

    540.0   clock at the reference register (late)
    380.0   input external delay
      4.5   block pin
    253.8   seven hold cells on the top
     54.6   port buffer input384
     63.4   slice pin buffer u_slice1/input107
     46.4   slice hold buffer hold5868
   1343.1   arrival at u_slice1/u_ingress.word_data[17], 1.2 ps of slack

The hold cells are needed at FF, where the slice's lane registers are clocked
80 to 100 ps after the top's reference register. A hold cell slows down about
2.2 times from FF to SS, so the 60 ps of padding that FF needs takes about
130 ps at SS, and the padding that the flow left took 254 ps. The ECO shed
39 ps of it before setup met its 10 ps margin.

In the slice's own run with version 1, its lane inputs had 212.0 ps of slack
(RTL of the descriptor trim level), so a lane budget of 770 ps, the arrival
plus 30 ps, would miss by about 100 ps there. Version 2 gives the lane group
630 ps, which left the slice 44.9 ps in build B. The lane group's cover stays a listed
miss. Moving the balance between the levels does not help. Delaying the top's
tree by a buffer moves the reference as much later at SS as the padding that
it saves at FF would have taken at SS. A trunk of shorter stages (15
inverters in place of 9) brought the corners closer (the levels 23 ps further
apart at FF than at SS, against 37) and the lane arrival at the slice pins
within 3 ps of this run.

Not checked
===========

Hold against the budgets' minimum delay of 0 is not measured. The cover of
version 2 is measured on the layouts built with it (record signoff_1).
