# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes of one 128-bit word per cycle, rebuilds packets from
their 64-byte cells, trims packets when buffer space runs short, and streams
them to the egress traffic manager in 512-bit words. It is built in ASAP7 at
1.0625 GHz as four identical hardened reassembly slices (`era_slice`) and a
top level (`era_top`), with 31 SRAM macros.

![The routed block of release 1.5](doc/images/era_top_release.png)

Release 1.5 (commit `6033be3`, run [release_1_5](runs/release_1_5.rst)) is
the latest release, laid out anew from `rtl/`. The top's trim term now
counts a backlog over both of its queues, each descriptor's cells on egress
plus 8, and trims a packet at its last cell while the backlog is 256 or more
(one slice pin `desc_trim` in place of `desc_trim_high` and
`desc_trim_low`), so egress carries three cells in four cycles with long
packets and a lane of short packets beside long ones keeps one word per
cycle (run [rtl_trim_close](runs/rtl_trim_close.rst)). The walk queue has 14
entries, the slice's SRAMs are clocked 40 ps ahead of its registers, and the
identifier reads 32'h4552_4105.

## Targets and results

Figures are those of run release_1_5. Timing and power rest on the SRAMs'
typical-only views.

| Target | Requirement | Measured |
|---|---|---|
| Lane throughput | one word per cycle on every lane | 1.0000 (workload); 1.000 in every load case, ten draws each |
| Egress | three cells in four cycles | 0.7610 cells per cycle (workload, 16-cell packets on all lanes); 0.754 to 0.800 in the long load cases; **missed** with 60-cell packets: 0.735 to 0.754 on all lanes, 0.648 to 0.726 beside a one-cell lane (run [egress_sixty](runs/egress_sixty.rst)) |
| Clock, slice | 941 ps, every mode and corner | setup +54.5 ps, hold +14.3 ps |
| Clock, block | 941 ps, every mode and corner | setup +46.7 ps, hold +14.7 ps |
| Flat timing, four placements | met in both modes at SS and FF, every budget group covered | setup +41.2 ps at SS, hold +4.4 ps at FF, every cover met |
| Clock insertion, skew | at most 595 ps, within 100 ps | 516.9 ps; 64.1 ps SS, 35.9 ps FF |
| Static IR drop | 1% slice, 2% top | 0.33%; 1.38% |
| Power | estimate | 28.967 mW a slice, 150.881 mW block |
| Hold cells | at most 2,400 a slice, 3,700 top | 1,686, 2,558 |
| Spare cells | about 1% of placed cells, at most 2% | slice 290 (1.2%), top 493 (1.2%), every function cell within two pitches |
| Mutants | 85% of 30, 70% of 20 control | slice 100%/100%, block 96.7%/90.0% |
| Coverage | 90% lines and branches | 100%, 99.76% (block) |
| Sign-off | SIGNOFF PASS | PASS at both levels with `--release`; `make signoff` exit 2, every project check passes but the shift views (below) |

## Closed in release 1.5

- Egress with long packets: 16-cell packets on every lane gave 0.744 to
  0.755 cells per cycle, mixed lengths up to 60 cells 0.717 to 0.749. The
  top's term trimmed every open packet at once while its queue held 32
  descriptors; it now trims at the last cell against a backlog in cells.
- A lane of short packets beside long ones: 0.960 to 1.000 words per cycle
  (two-cell lane beside 30-cell lanes) and 0.988 to 1.000 (one-cell lane
  with 2-, 12- and 60-cell lanes); the backlog counts descriptors too.
- The workload's egress figure comes from 16-cell packets on all four lanes,
  a load in which egress is the limit (0.7471 before the mend).
- The bench's bound on whole packets while egress is held follows the
  specification (62 after steady traffic, 146 at most).
- The load cases run in the case bench and take `+seed=N`, so the throughput
  figures repeat from the tree.

## Open

The first two items stand in `signoff/pending` as the project's own rows.

- The block's fast shift-mode view reads `scan_out[133]` and
  `scan_out[134]` 59.4 and 68.4 ps more optimistic than sign-off, against a
  tolerance of 56.6 ps (20% of the mean clock arrival), so
  `make handoff-shift-views` and with it `make signoff` fail. Both are chains
  of `u_slice3` that end at block pins; release 1.4's worst was 57.8 ps. The
  functional views match sign-off within 0.01 ps.
- Egress below three cells in four cycles with 60-cell packets, the cases
  `load_sixty` (every lane: 0.735 to 0.754 cells per cycle, 13 of 20 draws
  below 0.75) and `load_single_sixty` (one-cell packets on lane 0 beside
  60-cell lanes: 0.648 to 0.726, every draw below), listed misses that
  `make listed-misses` runs over ten draws. Egress carries at most about
  0.754 and 0.757 in these loads when never idle, since one slice's cells
  leave three in four cycles; the open packets complete in bursts, and four
  open 60-cell packets fill 240 of a slice's 256 cells, so whole packets
  cannot be stored across the gaps. Counting the backlog in cells alone
  stops the one-cell lane behind whole high packets. Eighteen trim rules in
  `make trim-variants` missed both loads (run
  [egress_sixty](runs/egress_sixty.rst)); the target needs a second egress
  buffer fed from another slice, larger cell buffers, or a target for these
  loads.
- The case bench's idle check expects the credits of depth 32, so its load
  cases run at depth 8 only through the figures, not as passing runs.
- The slice's own descriptor trim term is not reached in any load case (the
  figures are the same at every depth), so the bench exercises it across
  free counts only at levels 0 and 63 and through the reference model's
  bound.
- The variant comparison of run rtl_trim_close used a driver outside the
  tree; the chosen rule and the one it replaced repeat in the load cases.
  The comparison of run egress_sixty is in the tree (`make trim-variants`).
- The block's draw leaves mutants 25 (a queue macro's write clock inverted,
  timing only), 99 and 102 (equivalent).
- `descriptor_write` still finds the write cycle through `cell_watermark`;
  the exact check is the directed case `write_cycle`.
- The clock balance between the levels aims from a placement estimate that
  differed from the routed offset by 6 to 38 ps over five layouts.
- The timing models carry no derate (integration notes).

## Releases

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
