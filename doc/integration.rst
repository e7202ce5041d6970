===============================
Chamomile-ERA integration notes
===============================

Chamomile-ERA (``era_top``) is a hard block of 872.856 x 147.42 um that
reassembles the four fabric lanes of one 400G egress port group and streams
packets to the egress traffic manager. A line card's packet processor carries
16 of them. These notes give what you need to place and connect the block. Port
behaviour is in *Chamomile-ERA interface*, and the design and its budgets are
in *Chamomile-ERA specification*.

Placement
=========

Place the block between the fabric link layer to the south and the egress
traffic manager to the north. The outline is 872.856 um wide and 147.42 um
tall, a strip of four slices with the shared logic in the middle between
lanes 1 and 2 (run top_place_routed_views).

The pins of lanes 0 to 3 lie on the south edge from west to east, each group
directly below the lane pins of its own slice, on M5 at a pitch of 0.096 um
and about 13 um wide. The block's own port buffers stand in a 3.78 um band
along the south edge, each below the pin it serves, so each lane's link layer
interface registers should sit directly south of its pins.

All other pins stand in one row of 813 pins on M5 at 0.096 um, about 78 um
long and centred on the middle of the north edge. From west to east the row
holds the scan pins of slices 0 and 1, ``egress_data``, ``egress_bytes``,
``egress_last``, ``egress_first``, ``egress_valid``, ``egress_ready``,
``clk``, ``rst_n``, ``scan_en``, the top's own scan pins and the scan pins of
slices 2 and 3. Place the traffic manager's egress interface above the
middle of the row.

The block routes signals on M2 to M7 and uses M8 and M9 for its power mesh
over its whole area, so no chip signal may cross it. The LEF view gives the pin
layers and positions.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Edge
     - Timing outside the block
   * - laneN_valid, laneN_first, laneN_data, laneN_credit, laneN_reset
       (N = 0 to 3)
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
       0 in functional mode, and the paths from ``scan_in`` and to
       ``scan_out`` then have a second cycle at 470 ps.

Drive each input from the equivalent of a BUFx2 cell and load each output with
no more than 4 fF, as in the block's constraints. The block has no parameters.

Clock
=====

The block has one clock, ``clk``, at 1.0625 GHz in functional mode and 100 MHz
in shift mode. Its insertion delay from the ``clk`` pin to its registers is at
most 595 ps (571 ps at SS in the routed block), and the block's timing views
carry it. About 220 to 255 ps of it lies inside each slice, behind a trunk of
inverters from the ``clk`` pin, and the top's own registers are balanced to
the slices' mean.
Balance the clocks of the link layer's and the traffic manager's interface
registers against that delay, because the 380 ps and 470 ps budgets assume
that those registers and the block's own see the same clock edge.

Reset
=====

``rst_n`` is active low and may be asserted and released asynchronously. It is
synchronized inside the block and reaches all parts in the same cycle. Hold it
low for at least four cycles of ``clk``. The traffic manager must drop a packet
whose last word it has not seen when the block enters reset.

The link layers need not be reset with the block, because each lane carries
its own reset indication, ``laneN_reset``. A link layer must handle it as
follows on a reset of the block alone:

* In every cycle with ``laneN_reset`` high, drop every credit held, including
  one given in that cycle, and drop the rest of any cell that was being sent.
* Send nothing more until ``laneN_reset`` is low and a new credit has come on
  ``laneN_credit``.
* Start again with word 0 of the first cell of a packet. A packet that was
  partly sent when the reset came is lost inside the block. Resend it from
  its first cell or drop it, because its later cells would be dropped as
  orphans and counted.

Packets that the block had accepted but not yet sent on egress are lost as
well, so the link layer's credit loop and any retransmission above it must
allow for a reset of the block alone.

The table counts cycles from the first clock edge that samples the change of
``rst_n``, and the cycle that follows that edge is cycle 1. Because the pin is
asynchronous, a change close to an edge may be sampled one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycles after the edge
   * - ``laneN_reset`` high and lane words ignored, after ``rst_n`` falls
     - 3
   * - Whole block in reset, after ``rst_n`` falls
     - 4
   * - ``laneN_credit`` and ``egress_valid`` low, after ``rst_n`` falls
     - 5
   * - Whole block out of reset, lane words accepted, after ``rst_n`` rises
     - 4
   * - First cycle in which ``laneN_credit`` can be high, and ``laneN_reset``
       low, after ``rst_n`` rises
     - 5

*Chamomile-ERA interface*, section "Reset of the block", gives the behaviour
cycle by cycle.

Scan
====

The block has 144 scan chains, each of at most 250 flip-flops (at most 209 in
the top and 233 in a slice in the current layout). Bits 0 to 39 of ``scan_in``
and ``scan_out`` are the top's chains, and bit 40 + 26 N + k is chain k of
slice N (N = 0 to 3, k = 0 to 25). Connect ``scan_in`` and ``scan_out`` to the
chip's scan controller, and drive ``scan_en`` to 1 with ``clk`` at 100 MHz to
shift. ``scan_en`` also opens the block's clock gates. Reset the block after
shifting, before it carries traffic.

Power
=====

Feed each rail on the block's M9 straps at points on a 40 um grid, with the VSS
points 20 um from the VDD points in both directions: VDD at x = 30 um and
y = 3.71 um from the block's origin, VSS at x = 10 um and y = 23.71 um, plus
multiples of 40 um. The block's M9 straps are 2 um wide, every 8 um per rail,
and all of them are supply pins. The block's static IR-drop budget of 3% per
rail starts at those points. The chip's own drop to them is outside it.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The assembled block with the slice layout merged in (``era_top.gds``),
       and the slice alone (``era_slice.gds``).
   * - LEF
     - Abstracts of the block and of the slice, with pins and routing
       obstructions on every layer that they use.
   * - Liberty
     - Timing views of the block and of the slice at SS, TT and FF, each
       written in a session of its own without port drivers.
   * - Netlist
     - Verilog of the top level and of the slice.
   * - SPEF
     - Parasitics of the top level and of the slice, for flat timing with
       the slice's read at each instance's path.
   * - SDC
     - Constraints of the block and of the slice for the func and shift
       modes, with the slice's port budgets of both versions. They source
       the sign-off command's helper for the mean clock arrival, from which
       the port budgets count.

``make handoff`` collects them in ``build/handoff`` with a list of checksums.
The Makefile builds all views from a clean checkout. The SRAM timing views in
the kit are typical only, so timing that rests on them is an estimate. Check
the README's table of targets and measured results for the sign-off state of
the release you receive.
