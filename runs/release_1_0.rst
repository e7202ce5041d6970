=============
Release 1.0
=============

This run built and judged commit ``3c6a7b9`` from a fresh clone with an empty
build folder, on one machine, with the thread counts that the Makefile pins::

    git clone <repository> && cd <clone> && make signoff

It started at 05:07:19 and ended at 05:49:11 UTC (41 min 52 s) with exit
status 0: both levels SIGNOFF PASS and every project check passing. Timing
and power rest on the SRAMs' typical-only views and are estimates.

Sign-off
========

The slice::

    PASS  slack        36 of 36 items passed, 82 s
    PASS  drc          3 of 3 items passed, 342 s
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 382 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS era_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block::

    PASS  slack        36 of 36 items passed, 351 s
    PASS  ir           2 of 2 items passed, 705 s
            note: static, with ideal supplies: VDD at the 88 points of power.sources; VSS at the 88 points of power.sources
    PASS  lvs          7 of 7 items passed, 919 s
    PASS  clocks       10 of 10 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 1378 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1525 s
            note: the deck ran on 264 of the die's 1320 windows; --seed draws others
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS era_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that the command recorded are in ``runs/signoff.csv``.

==============================  ==========================  ==========================
Check                           era_slice                   era_top
==============================  ==========================  ==========================
Setup, worst of every mode      +42.5 ps (SS)               +30.1 ps (SS, egress_ready
and corner                                                  into the egress clock gate)
Hold, worst                     +13.4 ps (FF)               +9.4 ps (FF, within the
                                                            egress buffer)
IR drop, VDD and VSS            0.32% and 0.29%             1.51% and 1.41%, fed at 88
                                                            points per rail
Power on the workload           28.8 mW                     150.3 mW
Cells at synthesis              20,458                      26,627
Die area                        21,810.8 um2                128,676.4 um2
Coverage, own bench             99.6% lines, 100% branches  99.8% lines, 99.7% branches
Mutants, own bench              100% and 100%               86.7% and 70.0% (survivors
                                                            23, 28, 101 and 104)
==============================  ==========================  ==========================

Project checks
==============

======================  ==========================================================
Check                   Result
======================  ==========================================================
Layout figures          slice utilization 55.0% routed (band 47 to 57%), channels
                        11.016 um, SLVT 0.5% (slice), 6.3% (top), 2.3% (block)
Scan shift              slice 26 chains of at most 233 (6,038 flops), block 144
                        chains of at most 235 (33,544 flops), every chain shifted
                        through with 0 mismatches
Four-state              0 unknown outputs in five runs with known memory contents;
                        the run with unknown contents reports 383 unknown outputs,
                        as run four_state_2 explains
Flat timing             func and shift at SS and FF: pass
Hand-off                22 views in build/handoff with their checksums
======================  ==========================================================

Flat timing of all four placements
==================================

::

    flat-timing: 6_final func_slow pass, summary in build/flat/6_final/func_slow.txt
    setup WNS 24.9 ps, TNS 0.0 ps; hold WNS 25.4 ps, TNS 0.0 ps
    insertion at most 590.3 ps (target 595); skew over all sinks of both levels 123.9 ps late against early, 36.3 ps between midpoints (target 100)
    clock offset slices - top: -2.6 ps (slices 527.1, top 529.8) at slow
    flat-timing: 6_final func_fast pass, summary in build/flat/6_final/func_fast.txt
    setup WNS 215.4 ps, TNS 0.0 ps; hold WNS 3.7 ps, TNS 0.0 ps
    insertion at most 355.3 ps (target 595); ... 30.7 ps between midpoints (target 100)
    clock offset slices - top: -2.6 ps (slices 313.6, top 316.1) at fast

Worst slack in ps within each instance, into it from the top and out of it,
as setup / hold. Shift mode has the same hold figures as func mode, and
setup slack over 6,100 ps.

==========  =======================  =======================  ======================  ======================
Instance    func SS setup            func SS hold             func FF setup           func FF hold
==========  =======================  =======================  ======================  ======================
u_slice0    63.2 / 69.5 / 176.0      40.9 / 112.6 / 113.3     372.4 / 297.0 / 364.6   16.3 / 30.2 / 46.5
u_slice1    63.2 / 111.1 / 202.1     40.9 / 111.6 / 97.9      372.4 / 322.5 / 364.2   16.3 / 31.1 / 37.5
u_slice2    63.2 / 125.0 / 198.9     40.9 / 109.5 / 107.1     372.4 / 326.8 / 396.8   16.3 / 28.0 / 36.6
u_slice3    63.2 / 106.0 / 121.9     40.9 / 102.7 / 117.8     372.4 / 333.4 / 385.0   16.3 / 28.3 / 63.1
==========  =======================  =======================  ======================  ======================

Worst late arrival of each port group at func SS, in ps from the instance's
mean register clock arrival, against budget version 2:

======  ========  ========  ========  ========  ======  ===========
Group   u_slice0  u_slice1  u_slice2  u_slice3  Budget  Least cover
======  ========  ========  ========  ========  ======  ===========
lane    598.0     568.3     556.5     543.4     630     32.0
desc    505.9     424.8     476.6     451.6     600     94.1
rd      568.6     472.9     498.7     594.1     630     35.9
cell    506.1     291.5     291.7     579.6     630     50.4
cfg     573.6     457.0     456.5     557.0     610     36.4
sweep   574.3     399.5     439.9     573.9     620     45.7
rst_n   509.2     445.5     524.0     557.7     610     52.3
scan    1102.9    860.8     983.8     1059.8    1170    67.1
======  ========  ========  ========  ========  ======  ===========

In shift mode every group covers its budget by 67 ps or more (scan 67.1 ps,
lane 172.0 ps). Every port is covered on the early side in both modes at
both corners. The least early covers are 4.7 ps (lane), 3.8 ps (desc), 1.3
ps (cell) and 7.0 ps (scan) at FF, and 4.4 ps (cfg) at SS, all at
``u_slice1``.

The clocks: the slices' mean register clock arrival is 527.1 ps at SS and
313.6 ps at FF, the top's 529.8 and 316.1 ps. The slices' trunk is at the
default width, the top's path is led out 120 um and back, and the routed ECO
carries the pads and chains of run top_port_eco_1 (1,133 pad cells on 897
ports, 43 chain cells on 8 inputs). The top has 7,456 hold cells.

Not run
=======

* ``signoff run --release`` was not run. The sign-off command's DRC ran on a
  sample of windows (48 of 240 for the slice, 264 of 1,320 for the block).
* The SRAMs have typical views alone, so their timing is derated by 10% and
  their power is what their Liberty and the configuration state.
* The multicycle paths of the scan ports in func mode are not proved by the
  sign-off command, which says so. Their reason is in each SDC.
* CI ran ``.ci/run`` separately on the same commit from a clean clone with an
  empty home folder: it passed in 19 min 45 s.
