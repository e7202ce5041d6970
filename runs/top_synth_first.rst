============================================
First synthesis of era_top (top_synth_first)
============================================

This is the first synthesis of the committed top RTL (top modules as of
commit 79d8a45, package with 32 top scan chains), with the slice as a
hardened block and the SS corner, run by ``make top-synth`` from a clean
export of the repository. The slice's timing view was the stand-in's, which
only moves the sizing of the cells next to the slice pins.

The top's own logic, without the four slices and the three SRAMs:

=============================  ========
Figure                         Value
=============================  ========
Standard cells                 19,015
Registers                      8,382
Clock gates                    28
Standard cell area             3,585 um2
Worst slack, ideal clocks      -19 ps
=============================  ========

The estimate in the specification was 14,000 cells and the review's 16,500.
The limit is 28,000. Registers by unit (combinational cells carry no unit
name after synthesis):

=================  =========
Unit               Registers
=================  =========
u_egress_out       5,210
u_counters         803
u_desc_intake      716
u_merge_west       517
u_merge_east       517
u_egress_sched     313
u_config           211
u_sweep            47
u_queue_high       20
u_queue_low        20
u_reset            8
=================  =========

The egress FIFO (eight 512-bit entries) and the output stage hold two thirds
of the registers.

Scan chains
===========

8,382 registers in 32 chains need 262 flops a chain, over the limit of 250,
so the placement flow refuses to stitch this package. At least 34 top chains
are needed. The package should set ``TOP_SCAN_CHAINS`` to 36, which leaves
room for 9,000 registers, and ``BLOCK_SCAN_CHAINS`` follows from it.

The synthesis estimate of -19 ps at ideal clocks rests on wire loads by
fan-out and is repaired in placement (``u_counters.event_level[4]`` to
``u_counters.held_event[7]``).
