# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes, each delivering one 128-bit word per cycle, rebuilds
packets from their 64-byte cells, trims packets when buffer space runs short,
and streams them to the egress traffic manager in 512-bit words. It is built in
ASAP7 at 1.0625 GHz as four identical hardened reassembly slices (`era_slice`)
and a top level (`era_top`) with the shared queues, counters and egress logic:
31 SRAM macros and about 129,000 cells.

![The block after placement: four slices, the middle with the counter SRAM and descriptor queues, and the north channel](doc/images/era_top_place.png)

The state of this version is a trial netlist: both levels are synthesized and
placed at full size on their designed floorplans, with scan chains and clock
gates in the netlist. The design is **not signed off**. Clock tree, routing,
flat timing and the full sign-off run of both levels are the next work.

## Targets and results

Figures come from commit 03ab186 unless a run says otherwise. Every timing
figure rests on the SRAMs' typical-only views and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 1.0625 GHz (941 ps) | placed WNS +91.0 ps (slice), +44.7 ps (top), SS, 5% OCV, 10% on SRAMs | [ci_1](runs/ci_1.rst) |
| Placed timing for the trial | WNS no worse than -47 ps | met at both levels | [ci_1](runs/ci_1.rst) |
| Hold (trial, ideal clocks) | non-negative at FF after routing | +19.9 ps (slice), +20.8 ps (top) placed; +9.5 ps routed slice | [ci_1](runs/ci_1.rst), [slice_route_2](runs/slice_route_2.rst) |
| Ingress | one word per cycle on every lane | 1.000 (lowest lane, workload run, 1,000-cycle window); 1.000 sustained with two-cell packets on all lanes (6,000-cycle window, packets trimmed) | bench, workload; era_cases_tb, short_packets |
| Egress | three cells every four cycles | 0.837 cells per cycle (workload run; 0.818 before the descriptor trim level) | bench, workload |
| Slice utilization | 52% | 52% placed, 54% routed | [ci_1](runs/ci_1.rst), [slice_route_2](runs/slice_route_2.rst) |
| Slice size | about 22,000 cells | 20,434 synthesized at DESC_DEPTH 32 | [slice_desc_depth](runs/slice_desc_depth.rst), [ci_1](runs/ci_1.rst) |
| Top size | about 14,000 cells | 19,273 synthesized, 28,123 placed | [ci_1](runs/ci_1.rst) |
| Plain channels | at most 12 um | 11.016 um | [top_place_routed_views](runs/top_place_routed_views.rst) |
| Scan chains | at most 250 flops, within one level | slice 26 chains of 233 at most, top 40 of 209 at most | [ci_1](runs/ci_1.rst) |
| SLVT share | at most 32% | 1% (slice), 4% (top), placed | [ci_1](runs/ci_1.rst) |
| Clock insertion | at most 595 ps | slice tree 301 to 319 ps; top trunk not built | [slice_cts_1](runs/slice_cts_1.rst) |
| Clock skew | within 100 ps over both levels | not measured yet | |
| Static IR drop | 3% (1% slice, 2% top) | not measured yet | |
| Slice budgets after the rebudget | 30 ps cover over the flat arrival | version 1 only; flat timing not run yet | |

## What is closed and what is open

Closed for the trial netlist: the full-size RTL of both levels, the testbench
(ten runs, passing on the RTL at both levels) and its mutants, a directed
testbench with one case for each counterexample of the protocol models and of
a second reading of the plan (nine cases in CI, passing), the protocol models themselves, synthesis and placement of both
levels on their floorplans with scan inserted, equivalence of the placed slice
with its RTL, the early sign-off of both levels' constraints, and the
four-state reset check of the RTL ([four_state_1](runs/four_state_1.rst)).

Open:
- One directed case fails on the design as built and is listed in
  `signoff/pending` (`make listed-misses` runs it):
  - `block_reset`: a block reset alone while the link layers keep their credits
    loses cells of packets accepted after the reset. The interface now requires
    the link layers to be reset with the block; a reset indication at the lane
    port is the candidate fix. Since the descriptor trim level, 27 of its
    packets sent while `egress_ready` is low also leave trimmed, which the case
    does not yet allow.
- The slices also trim while a descriptor queue runs short, which keeps every
  lane at one word per cycle with two-cell packets on all four lanes
  (`short_packets`, now in CI). Under that load every packet is trimmed,
  although about a fifth would do: each trim is a counter event, the counter
  array takes one every two cycles, which equals the packet rate, and the
  queues stay below the trim level while the load lasts. The specification's
  section on trimming gives the figures.
- The RTL with the descriptor trim level has been synthesized once (`make
  slice-synth`: 20,481 cells against 20,434 for the RTL before it, and the
  estimate of the layout misses the clock by 14 ps against 15 ps) but not yet
  placed or routed. The placed, routed and equivalence figures above come from
  the RTL before it.
- Clock tree, routing and the full sign-off run of the top, flat timing of all
  four placements and the second version of the slice budgets.
- IR drop, DRC and LVS at both levels. The routed slice exists
  ([slice_route_2](runs/slice_route_2.rst)) but has not had a whole sign-off run.
- Gate-level simulation and the scan shift simulation are not part of this
  version, and coverage is not yet held in CI. The four-state check runs the
  memories with random known contents: with unknown contents the context map's
  first read makes the credits unknown, which is simulation pessimism.
- The scan ports have a second cycle in the functional mode. It rests on the
  argument that no flip-flop takes its scan input while scan_en is 0; the scan
  shift simulation that will exercise these ports is still to come.
- The mutant bars pass at both levels (at commit c91ca83: top 29 of 30 over all
  modules and 18 of 20 in control logic, slice 30 of 30 and 19 of 20). Four
  survivors remain, each with no effect that the ports can show in a
  zero-delay simulation: the top descriptor queue's write clock inverted (the
  write moves half a cycle with the same address and data), two stuck
  conditions in the slice's walk (an unused link read of the walk's last cell,
  and a wait flag set for one cycle after the walk has ended), and a
  first-cell-against-sweep decision moved by one to three internal cycles,
  where both outcomes are allowed.

## Using the repository

    make test            # the CI checks: bench and mutants, slice and top through placement, equivalence, early sign-off
    make slice-final     # the slice through routing to GDS
    make slice-abstract  # the slice's abstract and timing views for the top
    make top-place       # the top through placement
    make model           # the protocol models (outside CI; needs the Debian package rumur)
    make pictures        # the layout pictures of this README

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the
ASAP7 platform, Verilator and Yosys. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst). The build folder is `build/`; every stage
is redone when the content of its sources changes.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst). Runs: [runs/runs.csv](runs/runs.csv)
and the records beside it.
