# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes of one 128-bit word per cycle, rebuilds packets from
their 64-byte cells, trims packets when buffer space runs short, and streams
them to the egress traffic manager in 512-bit words. It is built in ASAP7 at
1.0625 GHz as four identical hardened reassembly slices (`era_slice`) and a
top level (`era_top`), with 31 SRAM macros.

![The routed block of release 1.1](doc/images/era_top_final.png)

Release 1.2 (commit `ee19b13`) is the latest release. This tree holds the
base of release 1.3, which is a release candidate: release 1.2's change in
the RTL and bench of record, spare cells in both levels and an identifier
that a change to the metal layers alone can rewrite (run
[base_1_3](runs/base_1_3.rst)). Its metal-only revision, which adds the slice
register `descriptor_levels` (address 9) and the identifier 32'h4552_4103,
is built by `make signoff` but does not yet meet timing, so release 1.3 has
not been made.

## Targets and results

Figures are those of the base, run base_1_3, unless the row says otherwise.
Timing and power rest on the SRAMs' typical-only views.

| Target | Requirement | Measured |
|---|---|---|
| Clock, slice | 941 ps, every mode and corner | setup +42.1 ps, hold +14.8 ps |
| Clock, block | 941 ps, every mode and corner | setup +45.6 ps, hold +13.4 ps |
| Flat timing, four placements | met in both modes at SS and FF, every budget group covered | pass |
| Clock insertion, skew | at most 595 ps, within 100 ps | 518.5 ps; 93.8 ps SS, 58.5 ps FF |
| Static IR drop | 1% slice, 2% top | 0.31%; 1.34% |
| Power | within 1% of release 1.2 | 28.551 mW a slice (-0.3%), 149.112 mW block (-0.04%) |
| Hold cells | at most 2,400 a slice, 3,700 top | 733, 2,436 |
| Spare cells | about 1% of placed cells, at most 2% | slice 290 (1.2%), top 522 (1.2%) |
| Mutants | 85% of 30, 70% of 20 control | slice 100%/100%, block 96.7%/90.0% |
| Coverage | 90% lines and branches | 99.8%, 99.7% (block) |
| Sign-off | SIGNOFF PASS | both levels, own configurations |
| Metal-only revision | no cell added, moved, resized or removed; M5 and up kept | frozen 18 of 18 pass; setup -65.7 ps at SS (open) |

## Closed

- Release 1.2's change is in `rtl/` and `tb/`; release 1.2 builds from its commit.
- Spare groups among the logic of both levels, off the clock tree, kept from
  repair, fill and scan; the layout check holds their kinds and spacing
  (specification, Spare cells).
- The port ECO's lists made again from flat timing of the new base.
- Better tests for the surviving mutants, the bench at `DESC_DEPTH` 8 and 16
  (`make bench-depths`), a run that holds egress past the age limit at level
  0, and a slice-port monitor that gives the write cycle to `write_cycle`.
- The metal-only flow: spares picked on the routed base, every other net held,
  only changed nets routed on M2 to M4; frozen and equivalence pass.

## Open

- The slice revision misses setup by 65.7 ps at SS on the select path from
  `reset` and `addr` to `cfg_rdata`, and the slew limit at three spare pins;
  release 1.3's sign-off and release run have not been made.
- The block's draw leaves mutants 23 (timing only), 99 and 102 (equivalent).
- `descriptor_write` still finds the write cycle through `cell_watermark`;
  the exact check is the directed case `write_cycle`.
- The timing models carry no derate (integration notes).

## Releases

- **Release 1.2**, commit `ee19b13`, run [release_1_2](runs/release_1_2.rst):
  register `descriptor_watermark` as an ECO on release 1.1.
- **Release 1.1**, commit `8592b12`, run [release_1_1](runs/release_1_1.rst).
- **Release 1.0**, commit `3c6a7b9`, run [release_1_0](runs/release_1_0.rst).

## Using the repository

The tools and which step each runs are in [tools/README.rst](tools/README.rst),
beside the sign-off command `signoff`, which the project needs.

    make test            # the CI checks
    make base            # the base's layouts and views
    make signoff-base    # the base judged with the levels' own configurations and the project's checks
    make signoff         # the base, the metal-only revision, its sign-off with the release bars and the checks
    make signoff-record  # record the sign-off figures in runs/signoff.csv
    make flat-timing     # flat timing of the block
    make port-eco-lists RUN=name   # the port ECO's lists from the last flat timing
    make bench-depths    # the bench at DESC_DEPTH 8 and 16
    make handoff         # the hand-off views of the released revision
