=====================================
New base with spare cells (base_1_3)
=====================================

The base of release 1.3 takes release 1.2's change into the RTL and bench of
record, gives each identifier bit a tie cell of each polarity, and places
spare cells in both levels after global placement. It was built in an empty
build folder from commits up to ``b1c084f`` and judged with the levels' own
configurations from a clean checkout of that commit, with ``--record``. It
is a release candidate, not a release.

Three faults of the first builds were found and fixed before the run:

- With the spare flops on the clock tree the top's registers reached 641.6 ps
  of insertion in flat timing. The spare flops are now off the tree, their
  clock pins tied low.
- The slice's SRAM clock lead averaged the tied spare flops into the
  registers' mean (``-inf``) and moved no SRAM, which took the slice's hold
  cells to 2,825. The step now skips spares and stops on a register without
  a clock arrival.
- With spare groups among the logic the tree builder chose other cells
  (slice 447 clock buffers, clock power +10%; top latency 404 to 424 ps).
  Both trees now keep to the BUFx10 family (slice 289 buffers, 228 to 240
  ps; top 247 to 258 ps).

The port ECO's lists were emptied and made again from flat timing in three
rounds (``top_port_eco_3_round0`` to ``round2``): 953 ports with 1,330 pads
and one chained input.

==============================  ===================  ===================
Figure                          Release 1.2          Base of 1.3
==============================  ===================  ===================
Sign-off, slice and block       PASS, PASS           PASS (28), PASS (29)
Slice setup, hold               +23.1, +11.9 ps      +42.1, +14.8 ps
Block setup, hold               +50.1, +13.9 ps      +45.6, +13.4 ps
Flat timing, four runs          pass                 pass, insertion 518.5 ps
Flat skew SS, FF                87.2, 45.8 ps        93.8, 58.5 ps
IR drop slice, block            0.39%, 1.34%         0.31%, 1.34%
Power slice, block              28.648, 149.174 mW   28.551, 149.112 mW
Hold cells slice, top           1,414, 2,866         733, 2,436
Spare cells slice, top          none                 290, 522
Mutants block (all, control)    90.0%, 85.0%         96.7%, 90.0%
Coverage block                  99.8%, 99.7%         99.8%, 99.7%
==============================  ===================  ===================

Not run on this base: the layout figures, the scan shift, the four-state
check and the hand-off of ``make signoff-base``; flat timing and CI's
equivalence of the placed slice (PASS) were run.
