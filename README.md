# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes, each delivering one 128-bit word per cycle, rebuilds
packets from their 64-byte cells, trims packets when buffer space runs short,
and streams them to the egress traffic manager in 512-bit words. It is built in
ASAP7 at 1.0625 GHz as four identical hardened reassembly slices (`era_slice`)
and a top level (`era_top`) with the shared queues, counters and egress logic:
31 SRAM macros and 138,691 placed cells with the trees, repair buffers and
hold cells (20,458 synthesized in each slice and 26,627 at the top).

![The routed block: four slices, the middle with the counter SRAM and the descriptor queues, and the north channel](doc/images/era_top_final.png)

Release 1.1 is commit `8592b12`. A fresh clone of it, built with `make
signoff`, signs off both levels with the sign-off command (SIGNOFF PASS) and
passes every check of the project, flat timing of all four placements and the
timing of the hand-off views included ([release_1_1](runs/release_1_1.rst)).
The block's sign-off ran twice on the same layouts: the first run's RTL check
timed out while other runs loaded the machine, and the second, run alone,
passed. Every figure below comes from that run unless its row names another.
Release 1.0 is commit `3c6a7b9` ([release_1_0](runs/release_1_0.rst)).

## Targets and results

Timing and power rest on the SRAMs' typical-only views and are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slice | 1.0625 GHz (941 ps), every mode and corner | setup +25.9 ps (SS), hold +13.6 ps (FF) | [release_1_1](runs/release_1_1.rst) |
| Clock, block | 1.0625 GHz (941 ps), every mode and corner | setup +50.0 ps (SS, within the counters), hold +13.9 ps (FF, `u_slice1` cell data into the west merge) | release_1_1 |
| Flat timing, all four placements | setup and hold met across both levels, in both modes | setup +39.5 ps at SS, hold +4.0 ps at FF, in func and shift mode | release_1_1 |
| Slice port budgets, version 2 | each group covers its worst instance's flat arrival by 30 ps, and its early side | least late cover 44.1 ps (rd, `u_slice3`); every port covered on the early side, least 2.4 ps (cell, `u_slice1`) | release_1_1 |
| Clock insertion | at most 595 ps | 587.8 ps at SS (351.2 at FF) | release_1_1 |
| Clock skew | within 100 ps over both levels | 87.2 ps at SS, 45.8 ps at FF, between the midpoints of every sink's early and late arrival, with the slices' SRAMs clocked 60 ps ahead of their registers on purpose; the slices' mean lies 4.0 ps before the top's at SS and 5.5 ps after it at FF | release_1_1, [hold_recovery_1](runs/hold_recovery_1.rst) |
| Ingress | one word per cycle on every lane | 1.000 (workload run); 1.000 on every lane with two-cell packets on all lanes (short_packets) | release_1_1, [cases_reset_trim](runs/cases_reset_trim.rst) |
| Egress | three cells every four cycles | 0.8365 cells per cycle (workload run), 0.8735 under short_packets | release_1_1, cases_reset_trim |
| Trimming | only as far as congestion needs | short_packets trims 24.1% of packets, within its bound of 35.3% | [rtl_change_1](runs/rtl_change_1.rst), cases_reset_trim |
| Reset of the block alone | no port accepts a transfer while the logic behind it is in reset | block_reset passes with `laneN_reset` | cases_reset_trim |
| Slice utilization | 52% at placement | 52% placed ([ci_1](runs/ci_1.rst)), 53.6% routed with the tree, repair buffers and hold cells | `make ci-slice-floorplan`, release_1_1 |
| Slice size | about 22,000 cells | 20,458 synthesized, 24,224 placed with the tree, repair and hold cells (taps, fill and decap left out) | release_1_1 |
| Top size | about 14,000 cells, at most 28,000 | 26,627 synthesized (the pending trim bits, run rtl_change_1), 41,795 placed with the tree, repair, hold cells and the ECO | release_1_1 |
| Plain channels | at most 12 um | 11.016 um | release_1_1 |
| Scan chains | at most 250 flops, within one level | slice 26 chains of 233 at most, block 144 chains of 235 at most (33,544 flops), each shifted through | release_1_1 |
| SLVT share | at most 32% | 0.5% (slice), 5.2% (top), 1.9% (block) | release_1_1 |
| Static IR drop | 3% (1% slice, 2% top) | 0.39% (slice); 1.34% (VDD) and 1.13% (VSS) at the top, fed at the chip's 88 points per rail | release_1_1 |
| DRC and LVS | no class of error beyond a stock block's | slice and block: no marker beyond the rules that stock blocks break in the release's draw of windows and in four further draws at each level, LVS clean | release_1_1 |
| Power | estimate on the workload | 149.1 mW for the block, 28.6 mW a slice (150.3 and 28.8 mW at release 1.0) | release_1_1 |
| Hold cells | at most 2,400 a slice and 3,700 at the top | 1,414 and 2,866 (4,816 and 7,456 at release 1.0) | release_1_1, hold_recovery_1 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% (block), 99.6% and 100% (slice) | release_1_1 |
| Mutants | 85% of 30, 70% of 20 in control | slice 100% of all, control 95.0% (19 of 20) by its own bench and 100% with the directed cases; block 86.7% and 70.0% by its own bench, 93.3% and 90.0% with the directed cases | release_1_1, [mutants_2](runs/mutants_2.rst) |
| Four-state reset | no control output unknown after reset | 0 unknown outputs with all-0, all-1 and three random memory contents, whose credits agree in every cycle | release_1_1, [four_state_2](runs/four_state_2.rst) |
| Hand-off views | timing views and constraints that hold at each corner and mode | 34 views, shift mode included; the released views timed with each of the twelve constraint files give sign-off's setup and hold slack at every level, mode and corner within 0.01 ps; every view has the same bytes in two builds of one commit | release_1_1, [handoff_3](runs/handoff_3.rst) |

The slice's utilization target is the one at placement. The layout checks
hold it to a band of 47 to 57%, five points either side of the 52% target, on
the placed slice in CI (`scripts/check_floorplan.tcl`) and on the final one
(`scripts/layout_figures.tcl`). The band is the project's own tolerance and
not a limit of the requirements or of the sign-off configuration.

## What is closed and what is open

Closed: the RTL of both levels, with the lane reset indications and the
pending trims after the freeze ([rtl_freeze](runs/rtl_freeze.rst)); the
testbench and its fifteen directed cases in CI; coverage and the mutant bars;
scan at both levels with every chain shifted through, the chains ordered by
clock leaf once the tree is built; the clocks of both levels, whose register
means stay within 6 ps of each other at SS and FF (run release_1_1); the hold
recovery, which took the hold cells to 1,414 a slice and 2,866 at the top
against targets of 2,400 and 3,700 ([hold_recovery_1](runs/hold_recovery_1.rst));
the routed ECO that pads the slice ports and block outputs to the early side
of their budgets and chains the late inputs
([top_port_eco_2](runs/top_port_eco_2.rst)); routing and GDS of both levels,
with DRC in four further draws of windows at each level; the block's power
grid for the chip's feed points; the whole sign-off of both levels; flat
timing of all four placements against one slice constraint set (version 2),
late and early, in both modes at SS and FF; and the hand-off views, which
`make handoff` builds from a clean checkout, with constraint files for each
mode and corner, shift-mode timing views, parasitics extracted as sign-off
extracts them and GDS that repeats byte for byte
([handoff_3](runs/handoff_3.rst)).
Each own check was seen to fail on a bad input (`make layout-figures-bad`,
`make scan-shift-broken`, `make flat-timing-bad`, `make
flat-timing-early-bad`, `make handoff-bad`, `make handoff-timing-bad`, `make
four-state-bad`, and the runs [four_state_1](runs/four_state_1.rst) and
[flat_timing_1](runs/flat_timing_1.rst)). `signoff/pending` lists nothing.

Open, with no target missed:
- Four of the block's mutants survive. The descriptor queue's write clock
  inverted is a timing fault alone, and two stuck conditions in the slice's
  walk change nothing at the ports; the term `walk_cell != walk_end` in the
  update of `walk_waiting` has no function ([mutants_1](runs/mutants_1.rst)).
  A pending trim bit kept through a reset shows only with a reset of one
  cycle, which the interface forbids ([mutants_2](runs/mutants_2.rst)).
- With unknown memory contents the four-state check sees the credits turn
  unknown from cycle 24, through a select with an unknown index that is 0 for
  every value in that bench. The bench sends one-cell packets only, so trust
  through the context row is not simulated with unknown contents.
- The routed ECO's lists of pads and chains fit this layout alone. A change
  that moves the placement, the tree or the routing needs them made again
  from flat timing (`make port-eco-lists`, run top_port_eco_1).
- Sign-off extracts wires of the kit's wide widths at the default width (run
  [signoff_5](runs/signoff_5.rst)), so the block uses none.
- The block's drop analysis draws each macro's current at the middle of its
  supply pin shapes. The slice's abstract cuts its supply pins into pieces so
  that the slice's current is spread along its straps as inside the slice.
- The hand-off's shift-mode timing views were not read back into a chip
  session, and the GDS writer's shape-by-shape comparison was not seen to
  fail, since no bad copy was made for it (run handoff_3).
- The block's RTL check passed 1,693 s into a sign-off run that had the
  machine to itself, and timed out (15 minutes for its reading of the RTL)
  when two DRC runs ran beside it (run release_1_1): run the block's
  sign-off alone.
- The sign-off command checks a fifth of each die's windows in each draw.
  The release's draw and four further draws at each level, all clean, cover
  about 43% of the slice's windows and 45% of the block's, not the whole die
  (run release_1_1).

## Placed cells by kind

Taps, fill and decap are left out. The block counts the slice four times.
Against the estimate of about 102,000 cells, the synthesized cells alone
come to about 107,000.

| Level | Build | Placed | Function | Clock tree | Repair | Hold | Port ECO | Tie |
|---|---|---|---|---|---|---|---|---|
| era_slice | release 1.0 | 27,625 | 20,248 | 252 | 2,287 | 4,816 | 0 | 22 |
| era_slice | release 1.1 | 24,224 | 20,279 | 252 | 2,257 | 1,414 | 0 | 22 |
| era_top | release 1.0 | 47,840 | 26,345 | 435 | 12,252 | 7,456 | 1,176 | 176 |
| era_top | release 1.1 | 41,795 | 25,855 | 398 | 11,309 | 2,866 | 1,191 | 176 |
| Block | release 1.0 | 158,340 | 107,337 | 1,443 | 21,400 | 26,720 | 1,176 | 264 |
| Block | release 1.1 | 138,691 | 106,971 | 1,406 | 20,337 | 8,522 | 1,191 | 264 |

## Releases

- **Release 1.1**, commit `8592b12`, signed off in run
  [release_1_1](runs/release_1_1.rst). It keeps the RTL, the testbench and
  both slice constraint sets of release 1.0, and adds the hold recovery
  (scan chains ordered by clock leaf after the tree, the slice's SRAMs
  clocked 60 ps ahead of its registers, the top's clock balanced to the
  slices' register insertion, run [hold_recovery_1](runs/hold_recovery_1.rst)),
  the routed ECO's lists made again with pads on the block outputs (run
  [top_port_eco_2](runs/top_port_eco_2.rst)), the layout figures' hold
  classes and cell kinds, and the hand-off's fixes: constraint files for each
  mode at SS, TT and FF, shift-mode timing views at SS and FF, parasitics
  extracted as sign-off extracts them, GDS without dates, and `make
  handoff-timing` (run [handoff_3](runs/handoff_3.rst)). `make handoff`
  builds its 34 views; none is committed. Later commits carry documents,
  pictures and run records alone.
- **Release 1.0**, commit `3c6a7b9`, signed off in run
  [release_1_0](runs/release_1_0.rst). It contains the RTL of both levels,
  the slice constraint sets of versions 1 and 2 and the block's constraints,
  the layout scripts and settings of both levels with the routed ECO's
  lists, the testbench and its directed cases, the project's checks, and the
  documents: [specification](doc/specification.rst),
  [interface](doc/interface.rst), [design review](doc/design_review.rst) and
  [integration notes](doc/integration.rst). Its `make handoff` builds 22
  views (GDS, LEF, Liberty at SS, TT and FF in func mode, netlists, SPEF and
  the constraints of each mode resolved at SS).

## Using the repository

    make test            # the CI checks: bench, mutants and coverage, slice and top through placement, equivalence, early sign-off
    make signoff         # both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks
    make slice-final     # the slice through routing to GDS
    make slice-abstract  # the slice's abstract and timing views for the top
    make top-final       # the top through routing, its ECO on extracted wires and GDS
    make flat-timing     # flat timing of the block, every mode at SS and FF, late and early
    make flat-timing-early-bad   # the early cover check on a budget copy that it must fail
    make port-eco-lists RUN=name # the routed ECO's pads and chains, from the last flat timing
    make layout-figures  # slice utilization, plain channels and SLVT share of the final layouts
    make scan-shift-slice scan-shift-top-final   # shift through every scan chain
    make four-state      # four-state reset check
    make top-abstract    # the block's abstract and timing views at SS, TT and FF
    make handoff         # GDS, LEF, Liberty of both modes, netlists, SPEF and the SDC of each mode and corner in build/handoff
    make handoff-timing  # the released views timed with each constraint file, against the sign-off figures
    make handoff-bad     # the constraint writer refusing a file of the wrong mode
    make handoff-timing-bad  # the timing of the views failing on a file of another corner and on a raised uncertainty
    make four-state-bad  # the four-state check on two broken copies, which it must fail
    make pictures        # the layout pictures of this README
    make listed-misses   # directed cases that fail on the design as built, if any are listed
    make model           # the protocol models (outside CI; needs the Debian package rumur)

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, Yosys, KLayout and ImageMagick, and the sign-off command `signoff`, which is
installed on the build machine and is not part of this repository. The synthesis,
layout, simulation and equivalence tools and the steps each one runs are
listed in [tools/README.rst](tools/README.rst). The build folder is `build/`;
every stage is redone when the content of its sources changes.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst). Runs: [runs/runs.csv](runs/runs.csv)
and the records beside it, and [runs/signoff.csv](runs/signoff.csv), the
figures that the sign-off command recorded.
