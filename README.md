# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes, each delivering one 128-bit word per cycle, rebuilds
packets from their 64-byte cells, trims packets when buffer space runs short,
and streams them to the egress traffic manager in 512-bit words. It is built in
ASAP7 at 1.0625 GHz as four identical hardened reassembly slices (`era_slice`)
and a top level (`era_top`) with the shared queues, counters and egress logic:
31 SRAM macros and 138,917 placed cells with the trees, repair buffers and
hold cells (20,458 synthesized in each slice and 26,627 at the top in release
1.1, and 79 cells added by the ECO of release 1.2).

![The routed block of release 1.1: four slices, the middle with the counter SRAM and the descriptor queues, and the north channel](doc/images/era_top_final.png)

Release 1.2 is commit `ee19b13`. It adds the slice register
`descriptor_watermark` (address 8), which sets the descriptor trim level that
was fixed in release 1.1, and reads 32'h4552_4102 as the block identifier
([interface](doc/interface.rst), Configuration registers). The change was
made as an ECO on the routed layouts of release 1.1: the RTL and bench
changes are patches in `eco/`, applied to a copy, and the scripts in
`flow/eco/` add 69 cells to the routed slice and 10 to the routed top, move
no start cell and keep the outline, pins and the top's placement and clock
tree ([eco_1](runs/eco_1.rst)). A fresh clone of release 1.2, built with
`make signoff`, rebuilds release 1.1's layouts, makes the ECO, and signs off
both levels with the sign-off command's release bars against the committed
record (SIGNOFF PASS), and passes every check of the project
([release_1_2](runs/release_1_2.rst)). Every figure below comes from that run
unless its row names another. Release 1.1 is commit `8592b12`, and `make
base` builds its layouts from this tree.

![The slice with the ECO's cells marked in red, in the channel between the SRAMs](doc/images/era_slice_eco.png)

## Targets and results

Timing and power rest on the SRAMs' typical-only views and are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slice | 1.0625 GHz (941 ps), every mode and corner | setup +23.1 ps (SS, a lane input, whose reference register the ECO's sinks moved), hold +11.9 ps (FF) | [release_1_2](runs/release_1_2.rst) |
| Clock, block | 1.0625 GHz (941 ps), every mode and corner | setup +50.1 ps (SS, within the counters), hold +13.9 ps (FF, `u_slice1` cell data into the west merge) | release_1_2 |
| Flat timing, all four placements | setup and hold met across both levels, in both modes | setup +39.6 ps at SS, hold +3.3 ps at FF, in func and shift mode | release_1_2 |
| Slice port budgets, version 2 | each group covers its worst instance's flat arrival by 30 ps, and its early side | least late cover 44.3 ps (rd, `u_slice3`); every port covered on the early side, least 4.2 ps (lane) | release_1_2 |
| Clock insertion | at most 595 ps | 587.8 ps at SS (351.2 at FF) | release_1_2 |
| Clock skew | within 100 ps over both levels | 87.2 ps at SS, 45.8 ps at FF, between the midpoints of every sink's early and late arrival, with the slices' SRAMs clocked 60 ps ahead of their registers on purpose | release_1_2, [hold_recovery_1](runs/hold_recovery_1.rst) |
| Ingress | one word per cycle on every lane | 1.000 (workload run); 1.000 on every lane with two-cell packets on all lanes (short_packets) | release_1_2, [cases_reset_trim](runs/cases_reset_trim.rst) |
| Egress | three cells every four cycles | 0.8365 cells per cycle (workload run), 0.8735 under short_packets | release_1_2, cases_reset_trim |
| Descriptor level | a register, 0 turns it off, reset as release 1.1 | descriptor_level: reset 12 in every slice, levels 0 (no trim, lanes stop on credits, every packet whole), 12 and 63 (every packet of two cells or more trimmed) with egress held; descriptor_write: cells on both sides of a write's stated cycle as the model gives them | release_1_2 |
| Trimming | only as far as congestion needs | short_packets trims 24.1% of packets, within its bound of 35.3% | [rtl_change_1](runs/rtl_change_1.rst), cases_reset_trim |
| Reset of the block alone | no port accepts a transfer while the logic behind it is in reset | block_reset passes with `laneN_reset`, which every bench run now checks | release_1_2 |
| ECO | no start cell moved; at most 200 cells added to the slice and 20 to the top | slice 69 added, 15 removed (the constant compare), 0 moved; top 10 added, 0 removed, 0 moved, placement and clock tree kept | release_1_2, [eco_1](runs/eco_1.rst) |
| Slice utilization | 52% at placement | 52% placed ([ci_1](runs/ci_1.rst)), 53.7% routed with the tree, repair buffers, hold cells and the ECO | `make ci-slice-floorplan`, release_1_2 |
| Slice size | about 22,000 cells | 20,458 synthesized, 24,278 placed with the tree, repair and hold cells and the ECO (taps, fill and decap left out) | release_1_2 |
| Top size | about 14,000 cells, at most 28,000 | 26,627 synthesized (the pending trim bits, run rtl_change_1), 41,805 placed with the tree, repair, hold cells and both ECOs | release_1_2 |
| Plain channels | at most 12 um | 11.016 um | release_1_2 |
| Scan chains | at most 250 flops, within one level | slice 26 chains of 238 at most, block 144 chains of 238 at most (33,568 flops), each shifted through | release_1_2 |
| SLVT share | at most 32% | 0.5% (slice), 5.2% (top), 1.9% (block) | release_1_2 |
| Static IR drop | 3% (1% slice, 2% top) | 0.39% (slice); 1.34% (VDD) and 1.13% (VSS) at the top, fed at the chip's 88 points per rail | release_1_2 |
| DRC and LVS | no class of error beyond a stock block's | slice and block: no marker beyond the rules that stock blocks break in the release's draw of windows and in eight further draws of the slice; every window that the ECO touched at the top, and 16 of the slice's 21, lie in a clean draw; LVS clean | release_1_2 |
| Power | estimate on the workload, within 1% of release 1.1 | 149.17 mW for the block, 28.65 mW a slice (149.1 and 28.6 mW at release 1.1) | release_1_2 |
| Hold cells | at most 2,400 a slice and 3,700 at the top | 1,414 and 2,866, the same as release 1.1 | release_1_2, hold_recovery_1 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% (block), 99.6% and 100% (slice) | release_1_2 |
| Mutants | 85% of 30, 70% of 20 in control | slice 100% of all and 95.0% (19 of 20) of control by its own bench, the figure that binds at a release; block 90.0% (27 of 30) and 85.0% (17 of 20) by its own bench (86.7% and 70.0% at release 1.1) | release_1_2, [mutants_2](runs/mutants_2.rst) |
| Four-state reset | no control output unknown after reset | 0 unknown outputs with all-0, all-1 and three random memory contents, whose credits agree in every cycle | release_1_2, [four_state_2](runs/four_state_2.rst) |
| Hand-off views | timing views and constraints that hold at each corner and mode | 34 views of the ECO revision, shift mode included; the released views timed with each of the twelve constraint files give sign-off's setup and hold slack at every level, mode and corner within 0.01 ps; each shift-mode view read back gives sign-off's figure at every port within its tolerance (largest gaps 13.5 ps in the slice, 89.8 ps in the block, which lacks the slices' 15% early derate) | release_1_2, [handoff_3](runs/handoff_3.rst) |

The slice's utilization target is the one at placement. The layout checks
hold it to a band of 47 to 57%, five points either side of the 52% target, on
the placed slice in CI (`scripts/check_floorplan.tcl`) and on the final one
(`scripts/layout_figures.tcl`). The band is the project's own tolerance and
not a limit of the requirements or of the sign-off configuration.

## What is closed and what is open

Closed: the RTL of both levels, with the lane reset indications and the
pending trims after the freeze ([rtl_freeze](runs/rtl_freeze.rst)), and the
descriptor level register and identifier of release 1.2 as a patch to it,
reviewed before the ECO ([design review](doc/design_review.rst), Review of
the descriptor level register); the testbench, its patch for release 1.2 and
its fifteen directed cases, with the bench of both revisions in CI; coverage
and the mutant bars on the patched RTL; the ECO on the routed layouts of both
levels, proved equal to the synthesis of the patched RTL, with no start cell
moved ([eco_1](runs/eco_1.rst)); scan at both levels with every chain shifted
through, the ECO's six flops in a chain of their own clock leaf; the clocks
of both levels; the hold recovery, which took the hold cells to 1,414 a slice
and 2,866 at the top against targets of 2,400 and 3,700
([hold_recovery_1](runs/hold_recovery_1.rst)); the routed ECO that pads the
slice ports and block outputs to the early side of their budgets and chains
the late inputs ([top_port_eco_2](runs/top_port_eco_2.rst)); routing and GDS
of both levels; the block's power grid for the chip's feed points; the whole
sign-off of both levels with the release bars against the committed record;
flat timing of all four placements against one slice constraint set
(version 2), late and early, in both modes at SS and FF; and the hand-off
views, which `make handoff` builds from a clean checkout, with constraint
files for each mode and corner, shift-mode timing views read back against
sign-off, parasitics extracted as sign-off extracts them and GDS that repeats
byte for byte ([handoff_3](runs/handoff_3.rst), release_1_2). The block's RTL
check reads the patched RTL in well under its time-out, since the counters'
pending bits are packed, and the configuration of release 1.1 doubles its
time-outs for the same read.
Each own check was seen to fail on a bad input (`make layout-figures-bad`,
`make scan-shift-broken`, `make flat-timing-bad`, `make
flat-timing-early-bad`, `make handoff-bad`, `make handoff-timing-bad`, `make
handoff-shift-views-bad`, `make gds-compare-bad`, `make four-state-bad`,
`drc_windows.py --change` on two equal layouts, and the runs
[four_state_1](runs/four_state_1.rst) and
[flat_timing_1](runs/flat_timing_1.rst)). `signoff/pending` lists nothing.

Open, with no target missed:
- In the release's draw, four of the block's mutants survive its own bench.
  The descriptor queue's write clock inverted (23) is a timing fault alone.
  Two stuck conditions in the counters' pending bits (1, 29) are caught only
  by the directed cases, and the pending row's drain condition stuck at 1
  (97, control) by none. Earlier draws left two stuck conditions in the
  slice's walk, which change nothing at the ports, since the term
  `walk_cell != walk_end` in the update of `walk_waiting` has no function
  ([mutants_1](runs/mutants_1.rst)), and a pending trim bit kept through a
  reset, which shows only with a reset of one cycle that the interface
  forbids ([mutants_2](runs/mutants_2.rst)).
- Further draws of the slice's mutants, run as a probe beside the release's
  draw, left survivors. One is in the new logic: `trim_enabled` stuck at 1
  changes nothing, because R never exceeds the free entries, so a level of 0
  never trims without it either. The others lie in logic that release 1.1
  already had (the sweep pointer's and the sweep's reset bits,
  `sweep_high`, `walk_count`, descriptor queue entry bits, `cell_write`, a
  context free-map bit, the staging register's reset, `append`, and
  `cfg_rdata` during a write, which no port shows). They have no better test
  yet.
- The bench finds a write's cycle from the block's ports through
  `cell_watermark`, whose timing rule is the same, so a fault that moved both
  registers' timing alike would pass `descriptor_write`. No run holds egress
  past the age limit at level 0, and no run builds another `DESC_DEPTH`.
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
- The hand-off's timing models carry no on-chip variation, so the chip must
  apply its own derates to them (integration notes, Timing the views). The
  shift-mode models are compared with sign-off within 10% of the mean clock
  arrival in the slice and 20% in the block for that reason, which would
  miss a single arc wrong by less.
- The sign-off command checks a fifth of each die's windows in each draw.
  On release 1.2's GDS, the release's draw covers every one of the 16
  windows that the ECO touched at the top. At the slice, the release's draw
  and eight further draws (seeds 1 to 8), all clean, cover 16 of the 21
  touched windows and 49.6% of the die. Five touched windows (column, row of
  the 10 um grid) lie in no clean draw: (12, 8), (13, 8) and (16, 10) with
  one rerouted net each, (15, 9) with 4 of the ECO's cells and 25 rerouted
  nets, and (15, 10) with 12 rerouted nets
  (`runs/drc/era_slice_eco_change.csv`, by `scripts/drc_windows.py`).

## Placed cells by kind

Taps, fill and decap are left out. The block counts the slice four times.
Against the estimate of about 102,000 cells, the synthesized cells alone
come to about 107,000.

| Level | Build | Placed | Function | Clock tree | Repair | Hold | Port ECO | Register ECO | Tie |
|---|---|---|---|---|---|---|---|---|---|
| era_slice | release 1.0 | 27,625 | 20,248 | 252 | 2,287 | 4,816 | 0 | 0 | 22 |
| era_slice | release 1.1 | 24,224 | 20,279 | 252 | 2,257 | 1,414 | 0 | 0 | 22 |
| era_slice | release 1.2 | 24,278 | 20,264 | 252 | 2,257 | 1,414 | 0 | 69 | 22 |
| era_top | release 1.0 | 47,840 | 26,345 | 435 | 12,252 | 7,456 | 1,176 | 0 | 176 |
| era_top | release 1.1 | 41,795 | 25,855 | 398 | 11,309 | 2,866 | 1,191 | 0 | 176 |
| era_top | release 1.2 | 41,805 | 25,855 | 398 | 11,309 | 2,866 | 1,191 | 10 | 176 |
| Block | release 1.0 | 158,340 | 107,337 | 1,443 | 21,400 | 26,720 | 1,176 | 0 | 264 |
| Block | release 1.1 | 138,691 | 106,971 | 1,406 | 20,337 | 8,522 | 1,191 | 0 | 264 |
| Block | release 1.2 | 138,917 | 106,911 | 1,406 | 20,337 | 8,522 | 1,191 | 286 | 264 |

In release 1.2 the slice's function cells are release 1.1's less the 15
cells of the constant compare that the ECO removed.

## Releases

- **Release 1.2**, commit `ee19b13`, signed off in run
  [release_1_2](runs/release_1_2.rst). It adds the slice register
  `descriptor_watermark` and the identifier 32'h4552_4102 as an ECO on the
  routed layouts of release 1.1: the patches `eco/rtl.patch` and
  `eco/tb.patch`, the ECO scripts and patch logic in `flow/eco/`, a sign-off
  configuration for each level with a `[frozen]` table, and the release run
  judged by the release bars against the committed record. It also packs the
  counters' pending bits in the patched RTL, reads the shift-mode views back
  (`make handoff-shift-views`) and shows the GDS writer's comparison fail on a
  bad copy (`make gds-compare-bad`). Its RTL, testbench, constraints and
  layout scripts of release 1.1 are unchanged, so `make base` rebuilds release
  1.1's layouts, and `make signoff-base` judges them with release 1.1's
  configurations. `make handoff` builds release 1.2's 34 views, and `make
  handoff RELEASE_REVISION=base` those of release 1.1.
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

    make test            # the CI checks: bench of both revisions, mutants and coverage of release 1.2, slice and top through placement, equivalence, early sign-off
    make signoff         # release 1.1's layouts from a clean checkout, the ECO, the sign-off command with the release bars on each level, and the project's own checks
    make signoff-record  # record the sign-off figures in runs/signoff.csv, after a change that moves them
    make base            # release 1.1's layouts and views; make signoff-base judges them
    make eco-slice-final eco-top-final   # the ECO on the routed slice and top, to GDS
    make eco-slice-abstract eco-top-abstract   # the patched levels' abstracts and timing views
    make eco-picture     # the patched slice with its ECO cells marked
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
    make handoff-shift-views # each shift-mode view read back and timed against sign-off's shift-mode figures
    make handoff-shift-views-bad  # the read-back failing on a late arc, a cut view and a view of another corner
    make gds-compare-bad # the GDS writer's comparison failing on a copy with shapes changed, removed and added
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
