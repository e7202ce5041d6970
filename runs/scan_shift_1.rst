Scan shift simulation 1
=======================

Every scan chain of the routed slice and of the whole block was shifted in a
gate-level simulation, to show that each chain returns its input after exactly
as many shift cycles as it has flops, with the polarity that its flops and
inverters give. The sign-off command times shift mode but traces no chain, so
this is the project's own check. You run it with ``make scan-shift-slice`` and
``make scan-shift-top``, which need ``scripts/scan_shift.mk`` included by the
Makefile.

Method
------

``scripts/scan_chains.tcl`` traces each chain backwards from its scan_out
port to the scan_in port it starts at. Buffers pass, inverters and SDFH flops
(which have only QN) invert, and a slice's chain inside the block is traced
through the slice netlist. The trace writes each chain's length and
polarity into a table that the testbench includes, so no length is typed by
hand. It also counts the scan flops that are on no chain.

The testbench (``tests/scan_shift/scan_shift_tb.sv``) holds rst_n low for
eight cycles with scan_en low, then raises scan_en and clocks at 10 ns. It
shifts a random pattern 32 cycles longer than the longest chain into every
chain, then a flush of zeros as long as the longest chain. From the cycle in
which a chain is full, every scan_out bit must equal the scan_in bit of
exactly one chain length earlier, inverted where the chain inverts. A chain
fails on any mismatch or unknown bit, on a length of 0 (nothing traced) or
on a length above 250, and the run fails if any scan flop is on no chain.

The cells are the kit's Verilog models without their specify blocks, with
LVT and SLVT copies made from the RVT models at run time, the project's
clock gate model and the project's SRAM models. Functional inputs are left
open, because every flop takes SI while scan_en is high and every clock
gate's test enable is scan_en.

Results
-------

==========  ==================================================  ======  ==========  ==========  =======
Level       Netlists                                            Chains  Lengths     Scan flops  Result
==========  ==================================================  ======  ==========  ==========  =======
era_slice   routed slice (6_final.v, RTL b5ce7f1)               26      232, 233    6,036       pass
era_top     placed top (3_place.odb at 1becbc8) with the        144     190, 209,   32,485      pass
            routed slice netlist in u_slice0 to u_slice3                232, 233
==========  ==================================================  ======  ==========  ==========  =======

The slice has 22 chains of 232 flops and 4 of 233. The top's own 40 chains
have 39 of 209 flops and one of 190, and the block adds the four slices'
104 chains. Every scan flop of both levels is on exactly one chain. Timing
repair put 134 inverters on the slice's chains, always an even number on any
one chain, so each chain's polarity follows its length: 4 of the slice's
chains invert, and 55 of the block's. Seeds 1, 2 and 3 passed on the block.
A netlist written from the top's clock tree database (4_cts.odb, from a run
that was still in progress) passed as well, with the same 144 chains.

The block ran with the real slice netlists rather than a stand-in for the
slice, because it takes only seconds:

========================  ======================  ======================
Step                      era_slice               era_top (whole block)
========================  ======================  ======================
Chain trace               3 s                     12 s
Simulation, 498 cycles    1 s                     3 to 4 s
Whole make target         6 s                     15 s
========================  ======================  ======================

The simulator did not fail at any step, so no other simulator was used.

Failing cases
-------------

``make scan-shift-broken`` breaks a copy of the routed slice netlist and
passes only if the check then fails. SCAN_SHIFT_BREAK chooses the fault:

=======  ===============================================  =======================================
Break    Change in the copy                               Outcome
=======  ===============================================  =======================================
swap     scan inputs of the middle flops of chains 0      fail: trace shows the chains crossed,
         and 1 exchanged                                  130 of 266 bits wrong on each chain
tie      scan input of the middle flop of chain 0 tied    fail: chain 0 has no traced flops,
         low                                              116 scan flops on no chain
gate     test enable of u_config.gen_gate[0] clock gate   fail: trace unchanged, chains 17 and 18
         tied low                                         wrong (127 and 85 bits) and unknown
=======  ===============================================  =======================================

The swap is found by the simulation, because both chains keep 232 flops::

    scan_chains: chain 0 starts at scan_in[1]
    scan_chains: chain 1 starts at scan_in[0]
    scan_shift: chain   0 length 232 inverted 0 compared 266 mismatches 130 unknown   0 FAIL (first at cycle 232)
    scan_shift: chain   1 length 232 inverted 0 compared 266 mismatches 130 unknown   0 FAIL (first at cycle 232)
    SCAN-SHIFT FAIL: 2 failures

The clock gate case changes no chain, so only the simulation can see it.
The nine watermark flops behind that gate (u_config.cell_watermark) are
then not clocked in shift mode, and the two chains that hold them (three on
chain 17, six on chain 18) fail.

Not covered
-----------

The cells run with zero delay, so the run checks connection, clocking in
shift mode and polarity, and says nothing about shift timing, which is left
to STA in shift mode. The top netlist is the placed one, and the run must be
repeated on the routed top (``SCAN_SHIFT_TOP_NETLIST`` set to its
6_final.v) once routing has finished. Capture is not simulated, so the path
from D through the scan flop in functional mode is not exercised here.
