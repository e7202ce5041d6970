===============================
Chamomile-ERA integration notes
===============================

Chamomile-ERA (``era_top``) is a hard block of about 870 x 145 um that
reassembles the four fabric lanes of one 400G egress port group and streams
packets to the egress traffic manager. A line card's packet processor carries
16 of them. These notes give what you need to place and connect the block. Port
behaviour is in *Chamomile-ERA interface*, and the design and its budgets are
in *Chamomile-ERA specification*.

Placement
=========

Place the block between the fabric link layer to the south and the egress
traffic manager to the north. The pins of lanes 0 to 3 lie on the south edge
from west to east, each group below its own slice, and each lane's link layer
interface registers should sit directly south of them. The egress pins,
``clk``, ``rst_n`` and the scan pins lie mid-strip on the north edge.

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid over
its whole area, so no chip signal may cross it. The LEF view gives the pin
layers and positions.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Edge
     - Timing outside the block
   * - laneN_valid, laneN_first, laneN_data, laneN_credit (N = 0 to 3)
     - south
     - 380 ps input and output delay. The link layer must be adjacent.
   * - egress_valid, egress_first, egress_last, egress_bytes, egress_data,
       egress_ready
     - north, middle
     - 470 ps input and output delay. The traffic manager registers the
       egress word behind its own buffer.
   * - clk
     - north, middle
     - 1.0625 GHz.
   * - rst_n
     - north, middle
     - Asynchronous.
   * - scan_en, scan_in, scan_out
     - north, beside the egress pins
     - 3,000 ps input and output delay in shift mode. ``scan_en`` is held at
       0 in functional mode.

Drive each input from the equivalent of a BUFx2 cell and load each output with
no more than 4 fF, as in the block's constraints.

Clock
=====

The block has one clock, ``clk``, at 1.0625 GHz in functional mode and 100 MHz
in shift mode. Its insertion delay from the ``clk`` pin to its registers is at
most 595 ps, and it is given in the block's timing views. Balance the clocks of
the link layer's and the traffic manager's interface registers against that
delay, because the 380 ps and 470 ps budgets assume that those registers and
the block's own see the same clock edge.

Reset
=====

``rst_n`` is active low and may be asserted and released asynchronously. It is
synchronized inside the block and reaches all parts in the same cycle. Hold it
low for at least four cycles of ``clk``. Reset the link layers and the traffic
manager together with the block: the link layers must drop their credits, and
the traffic manager must drop a packet whose last word it has not seen. The
block returns its first lane credit a fixed number of cycles after the release,
given in *Chamomile-ERA interface*, section "Reset of the block".

Scan
====

The block has ``BLOCK_SCAN_CHAINS`` scan chains (112 in the current package, to
be set from the first synthesis), each of at most 250 flip-flops. Connect
``scan_in`` and ``scan_out`` to the chip's scan controller, and drive
``scan_en`` to 1 with ``clk`` at 100 MHz to shift. ``scan_en`` also opens the
block's clock gates. Reset the block after shifting, before it carries traffic.

Power
=====

Feed each rail on the block's M9 straps at points on a 40 um grid, with the VSS
points 20 um from the VDD points in both directions. The block's static IR-drop
budget of 3% per rail starts at those points. The chip's own drop to them is
outside it.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The assembled block with the slice layout merged in.
   * - LEF
     - Abstract with pins, routing obstructions on M1 to M7 and the M8 and M9
       power straps.
   * - Liberty
     - Timing views at SS (0.63 V, 100 C) and FF.
   * - Netlist
     - Verilog of the top level and of the slice.
   * - SPEF
     - Parasitics of the top level and of the slice.
   * - SDC
     - Constraints of the block for the func and shift modes.

The Makefile builds all views from a clean checkout. The SRAM timing views in
the kit are typical only, so timing that rests on them is an estimate. Check
the README's table of targets and measured results for the sign-off state of
the release you receive.
