CI run 1: the whole check from a clean checkout
===============================================

The continuous integration entry (``.ci/run``, which calls ``make test``) was
run on a fresh clone of commit 03ab186 with an empty home folder. It is the
first run that takes both levels through placement in one go, with the
slice's views written from its own CI placement. The run passed in about
20 minutes on a machine shared with other runs.

Results
-------

==========================  =============================  ==========================
Step                        Result                         Time
==========================  =============================  ==========================
era_slice bench             10 of 10 runs pass             36 s
era_slice mutants           pass (both sets)               142 s
era_top bench               10 of 10 runs pass             34 s
era_top mutants             pass (both sets)               265 s
slice synthesis, placement  20,434 cells synthesized,      about 3 min
                            22,542 placed without taps
slice floorplan check       all checks pass                5 s
slice equivalence           equivalent                     10 s
slice early sign-off        placement, exceptions,         about 2 min
                            constrained, sdc pass
top synthesis, placement    19,273 own cells synthesized,  about 2 min
                            28,123 placed without taps
top floorplan check         all checks pass                3 s
top early sign-off          placement, exceptions,         about 2 min
                            constrained, sdc pass
==========================  =============================  ==========================

The lock check reads N/A in a clone that has no locked files beside it; the
CI machine's checkout is compared in full.

Placed timing
-------------

Both levels were timed at SS after placement, with ideal clocks, 5% derates,
10% on the SRAMs and 28 ps of setup uncertainty, with scan flip-flops and
clock gates in the netlist (``make build/<level>/timing/3_place/setup.txt``).

=========  ==========  =========  ==========  ==========================
Level      Setup WNS   TNS        Hold WNS    Worst endpoint
=========  ==========  =========  ==========  ==========================
era_slice  +91.0 ps    0          +19.9 ps    cell_data[195] output port
era_top    +44.7 ps    0          +20.8 ps    rst_n into the synchronizer
=========  ==========  =========  ==========  ==========================

The slice's worst path is its cell output register to the north port at the
560 ps budget::

    u_reader.cell_data[195]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   130.5   130.5
    output358/Y (BUFx2_ASAP7_75t_R)                               62.7   261.3
    output external delay                                       -560.0   353.2
    slack (MET)                                                           91.0

The top's worst path is the reset pin into the first synchronizer stage
under its one-period maximum delay. The top was placed on slice views written
from the CI placement of the slice (no clock tree), so its slice-pin arrivals
are estimates. Both levels meet the trial target of no worse than -47 ps
(5% of the period).

Utilization and Vt
------------------

The slice's design area is 10,986 um2, 52% of its core. SLVT cells are 277 of
26,871 placed instances in the slice (1%) and 1,220 of 31,488 at the top (4%),
both far under the 32% limit.

Not checked here
----------------

Clock tree, routing, hold at FF, IR drop, DRC and LVS are not part of CI.
Mutant survivors and the testbench runs that cover them are listed in the
README. The figures rest on the SRAMs' typical-only views, so every timing
figure is an estimate.

Repeat at 9be7257
-----------------

The same entry was run again on a fresh clone of commit 9be7257, with a new
empty home folder, after the directed bench, the four-state check and the
content stamps of the build had been added. It passed in about 18 minutes:
bench and mutants at both levels (161 s and 259 s for the mutants), the
four-state check on three seeds (48 egress words, no unknown output), the
slice placement and floorplan checks, equivalence of the placed slice
(EQUIVALENT), and the early sign-off of both levels (placement, exceptions,
constrained and sdc pass).
