# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes of one 128-bit word per cycle, rebuilds packets from
their 64-byte cells, trims packets when buffer space runs short, and streams
them to the egress traffic manager in 512-bit words. It is built in ASAP7 at
1.0625 GHz as four identical hardened reassembly slices (`era_slice`) and a
top level (`era_top`), with 31 SRAM macros.

![The routed block of release 1.4](doc/images/era_top_release.png)

Release 1.4 (commit `2b2693c`, run [release_1_4](runs/release_1_4.rst)) is
the latest release, laid out anew from `rtl/`. It keeps release 1.3's function (the
slice register `descriptor_levels`) and adds three mends: every lane keeps
one word per cycle under any interleaving of sources and classes, because a
slice also trims while the top's queue of a packet's priority holds 32
descriptors or more (new slice pins `desc_trim_high` and `desc_trim_low`,
run [rtl_trim_top](runs/rtl_trim_top.rst)) and a turn of the top's intake
is worth two cells; stray words after a cell without credit are counted;
and flat timing fails on negative slack. The identifier reads
32'h4552_4104.

## Targets and results

Figures are those of run release_1_4. Timing and power rest on the SRAMs'
typical-only views.

| Target | Requirement | Measured |
|---|---|---|
| Lane throughput | one word per cycle on every lane | 1.0000 (workload, both priorities, four packets open a lane) |
| Egress | three cells in four cycles | 0.8592 cells per cycle |
| Clock, slice | 941 ps, every mode and corner | setup +48.7 ps, hold +15.8 ps |
| Clock, block | 941 ps, every mode and corner | setup +63.1 ps, hold +14.1 ps |
| Flat timing, four placements | met in both modes at SS and FF, every budget group covered | setup +43.8 ps at SS, hold +4.0 ps at FF, every cover met |
| Clock insertion, skew | at most 595 ps, within 100 ps | 519.5 ps; 97.4 ps SS, 53.4 ps FF |
| Static IR drop | 1% slice, 2% top | 0.51%; 1.38% |
| Power | estimate | 28.822 mW a slice, 151.049 mW block |
| Hold cells | at most 2,400 a slice, 3,700 top | 1,423, 2,131 |
| Spare cells | about 1% of placed cells, at most 2% | slice 334 (1.4%), top 493 (1.2%), every function cell within two pitches |
| Mutants | 85% of 30, 70% of 20 control | slice 100%/100%, block 96.7%/90.0% |
| Coverage | 90% lines and branches | 100%, 99.75% (block) |
| Sign-off | SIGNOFF PASS | PASS at both levels with `--release`; `make signoff` exit 0, every project check passes |

## Closed in release 1.4

- Lane throughput with both priorities mixed and packets interleaved: the
  top's trim term and the intake's two-cell turn; the sustained workload
  now sends that load and read 0.9345 before the mend.
- Stray words after a cell without credit count 1 each (directed case
  `no_credit_stray`).
- Flat timing fails on negative setup or hold slack
  (`make flat-timing-slack-bad`).
- Release 1.3's open checks: the spare groups now reach every top cell
  (farthest 49.4 um of 72), the port ECO's lists were made again from empty
  and every early cover holds, and the shift views read back within their
  tolerance.

## Open

- The block's draw leaves mutants 24 (a queue macro's write clock inverted,
  timing only), 99 and 102 (equivalent).
- `descriptor_write` still finds the write cycle through `cell_watermark`;
  the exact check is the directed case `write_cycle`.
- The slice's own descriptor trim term is reached only once the top's queue
  is full, so the bench exercises it across free counts only at levels 0
  and 63 and through the reference model's bound.
- The bench bounds the whole packets left while egress is held at 152 of
  one priority, where the specification derives 146.
- The throughput figures of run rtl_trim_top come from a harness outside
  the tree; the bench of record's workload repeats a shorter form.
- The timing models carry no derate (integration notes).

## Releases

- **Release 1.4**, commit `2b2693c`, run [release_1_4](runs/release_1_4.rst):
  laid out anew with the three mends, identifier 32'h4552_4104.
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
    make handoff         # the hand-off views of the release
    make pictures        # pictures of the placed and final slice and block
