# Chamomile-ERA

Chamomile-ERA is the fabric egress cell reassembler of a chassis line card. It
takes four fabric lanes of one 128-bit word per cycle, rebuilds packets from
their 64-byte cells, trims packets when buffer space runs short, and streams
them to the egress traffic manager in 512-bit words. It is built in ASAP7 at
1.0625 GHz as four identical hardened reassembly slices (`era_slice`) and a
top level (`era_top`), with 31 SRAM macros.

![The routed block of release 1.3](doc/images/era_top_release.png)

Release 1.3 (commit `9ffbfd3`, run [release_1_3](runs/release_1_3.rst)) is
the latest release. It is a change to the metal layers alone on a new base
(run [base_1_3](runs/base_1_3.rst)): release 1.2's function with spare cells
in both levels and an identifier on tie cells. The change adds the read-only
slice register `descriptor_levels` (address 9) on 31 spare cells of each
slice and moves the identifier to 32'h4552_4103 on its tie cells; no cell is
added, moved, resized or removed, and every wire and via from V4 up is kept.

## Targets and results

Figures are those of run release_1_3. Timing and power rest on the SRAMs'
typical-only views.

| Target | Requirement | Measured |
|---|---|---|
| Clock, slice | 941 ps, every mode and corner | setup +41.2 ps, hold +14.8 ps |
| Clock, block | 941 ps, every mode and corner | setup +45.6 ps, hold +13.4 ps |
| Flat timing, four placements | met in both modes at SS and FF, every budget group covered | setup +38.5 ps at SS, hold +15.1 ps at FF; early cover of `lane_credit` -1.6 ps at FF (open) |
| Clock insertion, skew | at most 595 ps, within 100 ps | 519.0 ps; 94.4 ps SS, 58.6 ps FF |
| Static IR drop | 1% slice, 2% top | 0.31%; 1.34% |
| Power | within 1% of release 1.2 | 28.555 mW a slice (-0.3%), 149.128 mW block (-0.03%) |
| Hold cells | at most 2,400 a slice, 3,700 top | 733, 2,295 |
| Spare cells | about 1% of placed cells, at most 2% | slice 290 (1.2%), 31 used; top 522 (1.2%), none used |
| Metal-only change | no cell added, moved, resized or removed; V4 and up kept | frozen 18 of 18 at both levels; 70 and 2 nets rerouted |
| Mutants | 85% of 30, 70% of 20 control | slice 100%/100%, block 96.7%/90.0% |
| Coverage | 90% lines and branches | 99.8%, 99.7% (block) |
| Sign-off | SIGNOFF PASS | PASS at both levels with `--release`; `make signoff` fails three project checks (open) |

## Closed

- The base: release 1.2's change in `rtl/` and `tb/`, spare groups off the
  clock tree and out of repair, fill and scan, identifier tie cells, the port
  ECO's lists made again (run base_1_3). Release 1.2 builds from `ee19b13`.
- The metal-only change on spares, with equivalence to the patched RTL's
  synthesis, the revision's bench (register 9 cycle by cycle, each reset,
  writes ignored, registers 10 to 15) and its interface text.
- Better tests for the surviving mutants, the bench at `DESC_DEPTH` 8 and 16
  (`make bench-depths`), a slice-port monitor for the write cycle.

## Open

`make signoff` of release 1.3 ended with exit status 2 on three of the
project's own checks (run release_1_3):

- Flat timing: early cover of `lane_credit` -0.8 ps (`u_slice0`) and
  -1.6 ps (`u_slice3`) at FF, in func and shift; the base passed.
- Layout figures: one top function cell lies 75.6 um from a spare group,
  against the 72 um bound; the base's, unchanged by the revision.
- Shift view `era_top_shift_fast`: `scan_out[143]` reads 62.9 ps more setup
  slack than sign-off, against a tolerance of 57.3 ps.
- DRC: three slice windows that the change touched lie in no clean draw
  after sixteen further seeds (run release_1_3).
- The base's RTL keeps the checks' old start after a random start; the
  revision's patch has the fix (design review, F4).
- The block's draw leaves mutants 23 (timing only), 99 and 102 (equivalent).
- `descriptor_write` still finds the write cycle through `cell_watermark`;
  the exact check is the directed case `write_cycle`.
- The timing models carry no derate (integration notes).

## Releases

- **Release 1.3**, commit `9ffbfd3`, run [release_1_3](runs/release_1_3.rst):
  register `descriptor_levels` as a metal-only change on the base with spares;
  three project checks open.
- **Release 1.2**, commit `ee19b13`, run [release_1_2](runs/release_1_2.rst):
  register `descriptor_watermark` as an ECO on release 1.1.
- **Release 1.1**, commit `8592b12`, run [release_1_1](runs/release_1_1.rst).
- **Release 1.0**, commit `3c6a7b9`, run [release_1_0](runs/release_1_0.rst).

## Using the repository

The tools and which step each runs are in [tools/README.rst](tools/README.rst),
beside the sign-off command `signoff`, which the project needs.

    make test            # the CI checks
    make base            # the base's layouts and views (built from a clean checkout by make signoff)
    make signoff-base    # the base judged with the levels' own configurations and the project's checks
    make signoff         # the base, the metal-only revision, its sign-off with the release bars and the checks
    make signoff-record  # record the sign-off figures in runs/signoff.csv
    make flat-timing     # flat timing of the block
    make port-eco-lists RUN=name   # the port ECO's lists from the last flat timing
    make bench-depths    # the bench at DESC_DEPTH 8 and 16
    make handoff         # the hand-off views of the released revision
    make eco-spare-use   # the spare cells that the change uses, by kind and place
    make eco-picture     # the slice revision with its spares marked
