# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes of one 128-bit word per cycle, rebuilds packets from
their 64-byte cells, trims packets when buffer space runs short, and streams
them to the egress traffic manager in 512-bit words. It is built in ASAP7 at
1.0625 GHz as four identical hardened reassembly slices (`era_slice`) and a
top level (`era_top`), with 31 SRAM macros.

![The routed block of release 1.6](doc/images/era_top_release.png)

Release 1.6 (commit `5313403`, run [release_1_6](runs/release_1_6.rst)) is
the latest release; its block is laid out anew from `rtl/` and its slice
layout is that of release 1.5. Egress now fetches ahead: in the cycle in
which the slice of the packet in progress is blocked by its write slot, the
scheduler reads a cell of the next packet from another slice into a second
queue of the eight-entry egress buffer, and those cells leave right after
the packet in progress (run [rtl_fetch_ahead](runs/rtl_fetch_ahead.rst)).
60-cell packets on every lane now meet the egress target. The identifier
reads 32'h4552_4106.

## Targets and results

Figures are those of run release_1_6 and, for throughput, run
rtl_fetch_ahead. Timing and power rest on the SRAMs' typical-only views.

| Target | Requirement | Measured |
|---|---|---|
| Lane throughput | one word per cycle on every lane | 1.0000 (workload); 1.000 in every load case, ten draws each at depths 32 and 16; at depth 8 one draw of `load_lengths` 0.9996 (below) |
| Egress | three cells in four cycles | 0.8161 cells per cycle (workload, 16-cell packets on all lanes); 0.756 to 0.949 in the load cases, `load_sixty` 0.7555 to 0.7714 in 20 draws; **missed** with one-cell packets on one lane beside 60-cell lanes: 0.650 to 0.731 |
| Clock, slice | 941 ps, every mode and corner | setup +54.5 ps, hold +14.3 ps |
| Clock, block | 941 ps, every mode and corner | setup +40.8 ps, hold +13.2 ps |
| Flat timing, four placements | met in both modes at SS and FF, every budget group covered | setup +31.1 ps at SS, hold +4.3 ps at FF, every cover met |
| Clock insertion, skew | at most 595 ps, within 100 ps | 508.8 ps; 56.1 ps SS, 33.6 ps FF |
| Static IR drop | 1% slice, 2% top | 0.33%; 1.44% |
| Power | estimate | 28.995 mW a slice, 151.36 mW block |
| Hold cells | at most 2,400 a slice, 3,700 top | 1,686, 1,947 |
| Spare cells | about 1% of placed cells, at most 2% | slice 290 (1.2%), top 479 (1.1%), every function cell within two pitches |
| Mutants | 85% of 30, 70% of 20 control | slice 100%/100%, block 96.7%/90.0% |
| Coverage | 90% lines and branches | 100%, 99.78% (block) |
| Sign-off | SIGNOFF PASS | PASS at both levels with `--release`; `make signoff` exit 2, every project check passes but the shift views, so the design is not signed off (below) |

## Closed in release 1.6

- Egress with 60-cell packets on every lane (`load_sixty`): 0.735 to 0.754
  cells per cycle, 13 of 20 draws below 0.75, because one packet's cells are
  read at most three in four cycles and the blocked cycle stayed empty. With
  fetching ahead: 0.7555 to 0.7714, no draw below; seeds 1 to 3 and the case
  `fetch_ahead` (which fails without it) run in the sign-off bench.
- Every other load case gains egress (16-cell packets: 0.814 to 0.826, was
  0.759 to 0.760) and keeps one word per cycle on every lane.
- The routed ECO sets the lane port buffers back below their slice pins;
  global route's hold repair had pushed 16 of them into the north channel.

## Open

The first two items stand in `signoff/pending` as the project's own rows.

- The block's fast shift-mode view reads `scan_out[123]`, `[136]` and
  `[137]` 62.1 to 72.1 ps more optimistic than sign-off, against a
  tolerance of 56.5 ps (20% of the mean clock arrival), so
  `make handoff-shift-views` and with it `make signoff` fail; release 1.5
  failed on two outputs (68.4 ps). All are chains that leave the slices for
  block pins; the cause is not found. The functional views match sign-off
  within 0.01 ps.
- Egress below three cells in four cycles with one-cell packets on lane 0
  beside 60-cell packets on lanes 1 to 3 (`load_single_sixty`): 0.650 to
  0.731 cells per cycle, every one of 20 draws below 0.75, with every lane
  at one word per cycle; a listed miss that `make listed-misses` runs over
  ten draws. Three attempts missed it: 18 trim rules (run
  [egress_sixty](runs/egress_sixty.rst)), fetching ahead, and eight trim
  and priority rules with it, the best 0.7424 to 0.7718 with two draws
  below (run [rtl_fetch_ahead](runs/rtl_fetch_ahead.rst)). The descriptor
  cost that keeps the one-cell lane flowing trims long packets, and the
  ceiling here is near 0.777: at most two cells wait ahead of a packet, and
  the one-cell packets all come from one slice.
- At depth 8 the one-cell lane of `load_lengths` took 0.9996 words per cycle
  in one of ten draws, as it did without fetching ahead in one of twenty
  (run rtl_fetch_ahead).
- The case bench's idle check expects the credits of depth 32, so its load
  cases run at depth 8 only through the figures, not as passing runs.
- The slice's own descriptor trim term is not reached in any load case (the
  figures are the same at every depth), so the bench exercises it across
  free counts only at levels 0 and 63 and through the reference model's
  bound.
- The variant comparison of run rtl_trim_close used a driver outside the
  tree; the chosen rule and the one it replaced repeat in the load cases.
  The comparisons of runs egress_sixty and rtl_fetch_ahead are in the tree
  (`make trim-variants`).
- The block's draw leaves mutants 25 (a queue macro's write clock inverted,
  timing only), 99 and 102 (equivalent).
- `descriptor_write` still finds the write cycle through `cell_watermark`;
  the exact check is the directed case `write_cycle`.
- The clock balance between the levels aims from a placement estimate that
  differed from the routed offset by 6 to 38 ps over five layouts.
- The timing models carry no derate (integration notes).

## Releases

- **Release 1.6**, commit `5313403`, run [release_1_6](runs/release_1_6.rst):
  block laid out anew with egress fetching ahead, identifier 32'h4552_4106.
- **Release 1.5**, commit `6033be3`, run [release_1_5](runs/release_1_5.rst):
  laid out anew with the trim on the top's backlog at the last cell,
  identifier 32'h4552_4105.
- **Release 1.4**, commit `2b2693c`, run [release_1_4](runs/release_1_4.rst):
  laid out anew with three throughput and check mends, identifier
  32'h4552_4104.
- **Release 1.3**, commit `9ffbfd3`, run [release_1_3](runs/release_1_3.rst):
  register `descriptor_levels` as a metal-only change on spare cells. The
  change's scripts and patches (`flow/eco/`, `eco/`,
  `signoff/era_*_eco.toml`) stay in the tree and run at that commit; the
  build no longer reads them.
- **Release 1.2**, commit `ee19b13`, run [release_1_2](runs/release_1_2.rst):
  register `descriptor_watermark` as an ECO on release 1.1.
- **Release 1.1**, commit `8592b12`, run [release_1_1](runs/release_1_1.rst).
- **Release 1.0**, commit `3c6a7b9`, run [release_1_0](runs/release_1_0.rst).

## Using the repository

The tools and which step each runs are in [tools/README.rst](tools/README.rst),
beside the sign-off command `signoff`, which the project needs.

    make test            # the CI checks
    make signoff         # both levels to GDS, their sign-off with the release bars and the project's checks
    make signoff-record  # record the sign-off figures in runs/signoff.csv
    make flat-timing     # flat timing of the block
    make port-eco-lists RUN=name   # the port ECO's lists from the last flat timing
    make bench-depths    # the bench at DESC_DEPTH 8 and 16
    make listed-misses   # the bench's failing cases, ten draws each
    make handoff         # the hand-off views of the release
    make pictures        # pictures of the placed and final slice and block
