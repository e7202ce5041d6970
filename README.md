# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes, each delivering one 128-bit word per cycle, rebuilds
packets from their 64-byte cells, trims packets when buffer space runs short,
and streams them to the egress traffic manager in 512-bit words. It is built in
ASAP7 at 1.0625 GHz as four identical hardened reassembly slices (`era_slice`)
and a top level (`era_top`) with the shared queues, counters and egress logic:
31 SRAM macros and about 150,000 cells with the slices' trees and repair
buffers (20,458 synthesized in each slice and 19,213 at the top).

![The routed block: four slices, the middle with the counter SRAM and the descriptor queues, and the north channel](doc/images/era_top_final.png)

Both levels are routed to GDS and signed off by the sign-off command (SIGNOFF
PASS): the slice in run [signoff_1](runs/signoff_1.rst) and the block in run
[signoff_4](runs/signoff_4.rst), after its power grid was rebuilt for the
chip's feed points ([top_power_grid_1](runs/top_power_grid_1.rst)), its slice
clock trunk was routed wide ([signoff_2](runs/signoff_2.rst)) and its routed
ECO took out the hold cells that extracted timing no longer needs
([signoff_3](runs/signoff_3.rst)). The
project's own flat timing still finds port budgets of the slice that do not
cover their flat arrival by 30 ps (listed below). The RTL is frozen at commit
`19df4ea`, with one later change to its assertions alone (`a50a55d`)
([rtl_freeze](runs/rtl_freeze.rst)): the slice's die is 194.184 x 112.32 um
(21,810.8 um2) and the block's 872.856 x 147.42 um (128,676.4 um2).

## Targets and results

Slice figures come from run [signoff_1](runs/signoff_1.rst) (commit
3840b8e) and block figures from run [signoff_4](runs/signoff_4.rst) (commit
933567a) unless the row says otherwise. Timing rests on the SRAMs'
typical-only views and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slice | 1.0625 GHz (941 ps), every mode and corner | setup +42.5 ps (SS, lane input), hold +13.4 ps (FF) | [signoff_1](runs/signoff_1.rst) |
| Clock, block | 1.0625 GHz (941 ps), every mode and corner | setup +38.3 ps (SS, egress_ready into the egress clock gate), hold +12.7 ps (FF) | [signoff_4](runs/signoff_4.rst) |
| Flat timing, all four placements | setup and hold met across both levels | setup met on every path at SS (+25.2 ps); hold met at SS, and at FF inside and between the levels, but paths to the egress outputs miss by 29.7 ps against a port reference taken among all registers (see below) | [signoff_4](runs/signoff_4.rst) |
| Ingress | one word per cycle on every lane | 1.000 (workload run); 1.000 on every lane with two-cell packets on all lanes (short_packets) | signoff_1 (bench) |
| Egress | three cells every four cycles | 0.8365 cells per cycle (workload run) | signoff_1 (bench) |
| Slice utilization | 52% at placement | 52% placed ([ci_1](runs/ci_1.rst)), 55.0% routed with the tree and repair buffers (signoff_1) | `make ci-slice-floorplan`, `make layout-figures` |
| Slice size | about 22,000 cells | 20,458 synthesized, 27,625 placed with the tree and repair (taps, fill and decap left out) | signoff_1 |
| Top size | about 14,000 cells | 19,213 synthesized, 40,261 placed with the tree, repair and the ECO (taps, fill and decap left out) | signoff_4 |
| Plain channels | at most 12 um | 11.016 um | `make layout-figures`, signoff_4 |
| Scan chains | at most 250 flops, within one level | slice 26 chains of 233 at most, block 144 chains of 233 at most (32,493 flops), each shifted through | `make scan-shift-slice scan-shift-top-final`, signoff_1 and signoff_4 |
| SLVT share | at most 32% | 0.5% (slice), 5.1% (top), 1.7% (block) | `make layout-figures`, signoff_4 |
| Clock insertion | at most 595 ps | 579.7 ps at SS (346.8 at FF) | `make flat-timing`, signoff_2 to signoff_4 |
| Clock skew | within 100 ps over both levels | 42.4 ps at SS, 51.0 ps at FF, between the midpoints of every sink's early and late arrival | `make flat-timing`, signoff_2 to signoff_4 |
| Static IR drop | 3% (1% slice, 2% top) | 0.32% (slice, signoff_1); 1.33% (VDD) and 1.12% (VSS) at the top, fed at the chip's 88 points per rail | [signoff_4](runs/signoff_4.rst), [top_power_grid_1](runs/top_power_grid_1.rst) |
| DRC and LVS | no class of error beyond a stock block's | slice and block: no marker beyond the rules that stock blocks break, LVS clean | signoff_1, signoff_4 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% (block benches), 99.6% and 100% (slice), held in CI | signoff_1, signoff_4 |
| Mutants | 85% of 30, 70% of 20 in control | slice 100% and 100% (mutants_1); block 90.0% and 90.0% on the changed counter path, and 93.3% and 90.0% with the lane reset case block_reset; survivors are three mutants equivalent at the ports and a pending bit kept only through a reset of one cycle, which the interface forbids | [mutants_1](runs/mutants_1.rst), [mutants_2](runs/mutants_2.rst) |
| Slice port budgets after the rebudget | each covers its worst instance's flat arrival by 30 ps | **missed on the lane group** (-7.2 ps) and, at `u_slice3` alone, **on the descriptor group** (-10.4 ps); the other six groups 53.1 ps or more | [signoff_4](runs/signoff_4.rst) |
| Four-state reset | no control output unknown after reset | 0 unknown outputs with all-0, all-1 and three random memory contents, whose credits agree in all 393 cycles; with unknown contents the credits turn unknown from cycle 24, through a select with an unknown index | [four_state_2](runs/four_state_2.rst) |

The layout checks hold the slice's utilization to a band of 47 to 57%, five
points either side of the 52% target, on the placed slice in CI
(`scripts/check_floorplan.tcl`) and on the final one
(`scripts/layout_figures.tcl`). The band is the project's own tolerance and
not a limit of the requirements or of the sign-off configuration.

## What is closed and what is open

Closed: the RTL of both levels (frozen), the testbench and its directed cases
(eleven in CI, short_packets, block_reset and sweep_commit_lock among them), the mutant bars, line and branch
coverage in CI, scan at both levels with every chain shifted through in
simulation, the clock trees of both levels with the slices' trunk balanced to
the top's registers, routing and GDS of both levels, the top's ECO on
extracted wires, the block's power grid for the chip's feed points, the
whole sign-off of both levels (SIGNOFF PASS), flat timing of all four
placements at SS and FF in both modes, the second version of the slice
budgets, and the hand-off views, which `make handoff` builds from a clean
checkout ([handoff_1](runs/handoff_1.rst)). Each own check was seen to fail
on a bad input (`make layout-figures-bad`, `make scan-shift-broken`, `make
flat-timing-bad`, `make handoff-bad`, `make four-state-bad`, and the runs
[four_state_1](runs/four_state_1.rst) and
[flat_timing_1](runs/flat_timing_1.rst)).

Open, each listed in `signoff/pending` where it is a target:
- The lane group of the slice budgets covers its flat arrival by -7.2 ps
  against the 30 ps required (-91.5 ps in run signoff_1). The lane inputs
  keep the hold cells on the top that FF still needs, because the slices'
  lane registers are clocked later than the top's reference register there,
  and these take about 2.4 times as long at SS. Five attempts are on record:
  the ECO on extracted wires (776.5 to 737.3 ps), a balance of the levels
  (which moves the reference as far as it saves padding), a trunk of shorter
  stages (3 ps), and taking out the hold cells that extracted timing no
  longer needs, judged at SS (710.7 to 664.9 ps, run signoff_3) and at FF
  (to 637.2 ps, run signoff_4).
- The descriptor output of the east outer slice covers its flat arrival by
  -10.4 ps. The path meets the block's setup, but reaches the clock gates of
  the top's descriptor entries through a chain of small inverters.
- Flat timing takes the block's port reference among the registers of both
  levels, which lies later than the top's own mean that sign-off uses.
  Against it paths to the egress outputs miss hold by 29.7 ps at FF. Setup
  at SS is met on every flat path.
- The top's RTL changed after the layout of run signoff_4 (lane reset
  indications and pending trims, [rtl_change_1](runs/rtl_change_1.rst)):
  short_packets now trims 20.5 to 24.8% of the packets of each slice where it
  trimmed all of them, and the top grew from 19,213 to 26,666 cells at
  synthesis. The layout and sign-off figures above are from the RTL before
  the change.
- With unknown memory contents the four-state check sees the credits turn
  unknown from cycle 24. The unknown comes from the context pipeline's select
  of the mapped context's allocation bit with an unknown index, which is 0 for
  every value in that bench ([four_state_2](runs/four_state_2.rst)). The bench
  sends one-cell packets only, so trust through the context row is not
  simulated with unknown contents.
- The block's mutant survivors cannot be caught in a simulation without
  delays ([mutants_1](runs/mutants_1.rst)): the descriptor queue's write clock
  inverted (a timing fault alone), and two stuck conditions in the slice's
  walk. The term `walk_cell != walk_end` in the update of `walk_waiting` has
  no function.
- One mutant of the pending trims survives ([mutants_2](runs/mutants_2.rst)):
  with the reset read as inactive in the take of one pending bit, the bit
  outlives the first reset cycle when a trim of its counter meets an update of
  its row in that cycle, and the clear of the next cycle removes it. Only a
  reset of one cycle, which the interface forbids, keeps it. The case
  pending_reset_race places a reset on the race in four of its passes.
- The hand-off views of run handoff_1 come from a routed build of commit
  `32e8914` that was not signed off itself. Its constraint files per mode take
  their port reference at SS, where sign-off finds it again at FF, and the
  Liberty views cover func mode alone.
- The block's drop analysis draws each macro's current at the middle of its
  supply pin shapes. The slice's abstract cuts its supply pins into pieces so
  that the slice's current is spread along its straps as inside the slice.
  The block's worst drop (1.33%, run signoff_4) lies at the queue macros' own
  node, where the same model puts their whole current on the middle of their
  short M4 pins.

## Using the repository

    make test            # the CI checks: bench, mutants and coverage, slice and top through placement, equivalence, early sign-off
    make signoff         # both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks
    make slice-final     # the slice through routing to GDS
    make slice-abstract  # the slice's abstract and timing views for the top
    make top-final       # the top through routing, its ECO on extracted wires and GDS
    make flat-timing     # flat timing of the block, every mode at SS and FF
    make layout-figures  # slice utilization, plain channels and SLVT share of the final layouts
    make scan-shift-slice scan-shift-top-final   # shift through every scan chain
    make four-state      # four-state reset check
    make top-abstract    # the block's abstract and timing views at SS, TT and FF
    make handoff         # GDS, LEF, Liberty, netlists, SPEF and the SDC of each mode in build/handoff
    make handoff-bad     # the constraint writer refusing a file of the wrong mode
    make four-state-bad  # the four-state check on two broken copies, which it must fail
    make pictures        # the layout pictures of this README
    make listed-misses   # directed cases that fail on the design as built, if any are listed
    make model           # the protocol models (outside CI; needs the Debian package rumur)

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, Yosys and ImageMagick, and the sign-off command `signoff`, which is
installed on the build machine and is not part of this repository. The synthesis,
layout, simulation and equivalence tools and the steps each one runs are
listed in [tools/README.rst](tools/README.rst). The build folder is `build/`;
every stage is redone when the content of its sources changes.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst). Runs: [runs/runs.csv](runs/runs.csv)
and the records beside it, and [runs/signoff.csv](runs/signoff.csv), the
figures that the sign-off command recorded.
