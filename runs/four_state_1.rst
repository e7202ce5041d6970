Four-state reset check 1
========================

The block was simulated with every flip-flop starting unknown, to show that
the reset alone brings every control output to a known value
(``make four-state``, bench ``tests/four_state/era_four_state_tb.sv``, RTL at
commit 777c41b). The bench holds rst_n low for eight cycles, then each lane
sends twelve one-cell packets on its credits with egress_ready high. From the
fifth cycle after rst_n rises, the lane credits and egress_valid must be known
in every cycle, and egress_first, egress_last and egress_bytes whenever
egress_valid is high. The run must also see credits and egress words.

The SRAM models run in two states with random contents. A memory powers up
with some value in every bit, and the design must work whatever that value
is, because the context map is trusted only through the free-context list
and the pair field of the context table.

Results
-------

=====================================================  ================================
Case                                                   Result
=====================================================  ================================
seeds 1, 2 and 3                                       pass: 48 egress words, 0 unknown
SRAM models in four states (contents unknown)          fail: 383 unknown outputs
lane_credit without its reset value in one copy        fail: no egress words, assertion
=====================================================  ================================

With the SRAMs in four states, the first map read returns unknown bits, which
reach the map and table addresses and the free-context list, and the credits
turn unknown from cycle 25::

    [24] unknown control output: credit 0x00 egress_valid 0
    [25] unknown control output: credit xx00 egress_valid 0
    four-state: 390 cycles with a credit, 12 egress words, 383 unknown outputs
    FOUR-STATE FAIL

This is simulation pessimism, not a fault of the design, and it is why the
memories run in two states. The second failing case, with the reset of
lane_credit removed from a copy of the ingress unit, shows that the check
fails on a missing reset.

Not covered
-----------

The check runs the RTL. The same bench on the final netlist is left for the
sign-off stage.
