===============================
Chamomile-ERA integration notes
===============================

Chamomile-ERA (``era_top``) is a hard block of 872.856 x 147.42 um that
reassembles the four fabric lanes of one 400G egress port group and streams
packets to the egress traffic manager. A line card's packet processor carries
16 of them. It is built in ASAP7 and runs on one clock at 1.0625 GHz. These
notes give what you need to place, connect, power and time the block. The
behaviour at the ports is given in *Chamomile-ERA interface*, and the design
and its budgets in *Chamomile-ERA specification*.

Every figure below names the run that measured it. Timing, power and IR-drop
figures rest on the SRAMs' typical-only views and are estimates.

Placement
=========

Place the block between the fabric link layer to the south and the egress
traffic manager to the north, in orientation R0. It is a strip of four slices
in lane order from west to east, with the shared logic and SRAMs in the middle
between lanes 1 and 2. The block routes its signals on M2 to M7 and uses M8
and M9 for its power mesh over its whole area. Its abstract blocks every layer
that it uses, so no chip signal may cross it.

Pins
----

All signal pins are on M5, 0.4 um deep into the die edge. The positions are
those of the LEF view of the release build (run handoff_2), from the block's
origin at its south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 26 12 18 44

   * - Pins
     - Edge
     - x (um)
     - Order and pitch
   * - lane0_data, lane0_valid, lane0_first, lane0_credit
     - south
     - 81.648 to 100.392
     - ``laneN_data[0]`` to ``[127]`` from west to east, then ``valid``,
       ``first`` and ``credit``, at 0.144 um. Each lane's pins lie directly
       below the lane pins of its slice.
   * - lane1 group
     - south
     - 286.848 to 305.592
     - as lane 0
   * - lane2 group
     - south
     - 555.12 to 573.864
     - as lane 0
   * - lane3 group
     - south
     - 760.32 to 779.064
     - as lane 0
   * - ``lane0_reset`` to ``lane3_reset``
     - south
     - 103.104, 308.304, 576.576, 781.776
     - One pin for each lane, 2.736 um (19 pitches of 0.144 um) east of the
       lane's ``credit`` pin.
   * - scan pins of ``u_slice0`` and ``u_slice1``, ``egress_data``,
       ``egress_bytes``, ``egress_last``, ``egress_first``, ``egress_valid``,
       ``egress_ready``, ``clk``, ``rst_n``, ``scan_en``, the top's own scan
       pins, scan pins of ``u_slice2`` and ``u_slice3``
     - north
     - 397.44 to 475.416
     - One row of 813 pins in this order from west to east, at 0.096 um.
       ``egress_data[0]`` is at 407.424 and ``egress_data[511]`` at 456.48.
       ``clk`` is at 457.536.

The block's port buffers stand in a 3.78 um band along the south edge, each
below the pin it serves, so place each lane's link layer interface registers
directly south of its pins. Place the traffic manager's egress interface above
the middle of the north row.

Ports and budgets
=================

The block's constraints give each port group a delay outside the block, and
the block closes its side of every path against it. An external delay counts
from the clock edge at the block's reference register, which the sign-off
helper picks among the top's own registers as the one nearest their mean
clock arrival. In flat timing that mean lies 445.7 ps after the ``clk`` pin
at SS and 271.4 ps at FF (run release_1_6). The register is found at each
corner, and the generated constraint file of each mode and corner names its
own (`Hand-off views`_). Your interface registers
must be clocked at that arrival, because the budgets assume that they and the
block's registers see the same clock edge.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Edge
     - func outside (ps)
     - shift outside (ps)
     - Minimum outside (ps)
   * - ``laneN_valid``, ``laneN_first``, ``laneN_data`` (in), ``laneN_credit``,
       ``laneN_reset`` (out)
     - south
     - 380
     - 3,000
     - 0
   * - ``egress_valid``, ``egress_first``, ``egress_last``, ``egress_bytes``,
       ``egress_data`` (out), ``egress_ready`` (in)
     - north
     - 470
     - 3,000
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north
     - 470, with a second cycle on ``scan_in`` and ``scan_out``
     - 3,000
     - 0
   * - ``rst_n``
     - north
     - 470, and at most one period from the pin to the first synchronizer
       stage
     - 3,000
     - no hold check

Drive each input from the equivalent of a BUFx2 cell and load each output with
no more than 4 fF, as the block's constraints assume. In func mode
``scan_en`` is 0, so no scan flop takes its scan input and nothing samples
``scan_out``. The block has no parameters.

Clock
=====

The block has one clock, ``clk``, at 1.0625 GHz (941.176 ps) in func mode and
100 MHz in shift mode, with 28 ps of setup and 8 ps of hold uncertainty. The
``clk`` pin is on the north edge at x = 457.536 um. It drives the top's own
tree and a trunk of inverters along the north channel to each slice's own
tree. The timing views carry the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Figure
     - SS (ps)
     - FF (ps)
     - Run
   * - Insertion delay to the latest sink, at most 595 ps at SS
     - 508.8
     - 320.6
     - release_1_6
   * - Skew between the midpoints of every sink's early and late arrival, at
       most 100 ps
     - 56.1
     - 33.6
     - release_1_6
   * - Mean arrival at the top's registers
     - 445.7
     - 271.4
     - release_1_6
   * - Mean arrival at each slice's registers
     - 450.8 to 459.1
     - 280.7 to 288.5
     - release_1_6

Balance the clocks of the link layers' and the traffic manager's interface
registers against the mean arrival at the top's registers.

Reset
=====

``rst_n`` is active low and may be asserted and released asynchronously. It is
synchronized inside the block and reaches all parts in the same cycle. Hold it
low for at least four cycles of ``clk``.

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

The traffic manager must drop a packet whose ``egress_last`` it has not seen
when the block enters reset. The first word after reset has ``egress_first``
set. ``egress_ready`` is ignored while the block is in reset.

Flow control
============

Each lane runs on cell credits. Every cycle in which ``laneN_credit`` is high
gives the link layer one credit, which it can spend from the next cycle on, and
each word 0 of a cell spends one. The link layer must send word 0 of a cell
only while it holds a credit. At most 8 credits are outstanding per lane. The
block holds credits back while its buffer or queues run short, so a lane can
see ``laneN_credit`` low for a long time while it is idle, and it must keep its
credits then.

Egress uses valid and ready. Once ``egress_valid`` is high the word stays
unchanged until a cycle with ``egress_ready`` high takes it. The block raises
``egress_valid`` whatever ``egress_ready`` does, and ``egress_ready`` may stay
low for any number of cycles without loss. Egress carries at least three
cells every four cycles while ``egress_ready`` is high and packets are queued.
Consecutive packets from different slices leave faster than that, because
the next packet's first cells are read in the cycles in which the active
packet's slice is blocked. In the load cases of the specification's Trimming
section egress averaged 0.756 to 0.949 cells per cycle, 0.756 to 0.771 with
60-cell packets interleaved four to a lane on every lane (run
rtl_fetch_ahead). One load stays below three cells in four cycles: with
one-cell packets on one lane beside 60-cell packets on the other three,
egress averaged 0.650 to 0.731, since the block trims long packets to keep
the one-cell lane at one word per cycle.

Scan
====

The block has 144 scan chains of at most 250 flip-flops each (235 at most and
33,544 flip-flops in all in run release_1_1). Bits 0 to 39 of ``scan_in`` and
``scan_out`` are the top's chains, and bit 40 + 26 N + k is chain k of slice
N (N = 0 to 3, k = 0 to 25). Connect ``scan_in`` and ``scan_out`` to the
chip's scan controller, and drive ``scan_en`` to 1 with ``clk`` at 100 MHz to
shift. ``scan_en`` also opens the block's clock gates. Reset the block after
shifting, before it carries traffic.

Power
=====

Feed each rail on the block's M9 straps at points on a 40 um grid, 88 points
per rail.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Rail
     - x (um)
     - y (um)
     - Points
   * - VDD
     - 30, 70, ... 870
     - 3.71, 43.71, 83.71, 123.71
     - 22 x 4
   * - VSS
     - 10, 50, ... 850
     - 23.71, 63.71, 103.71, 143.71
     - 22 x 4

The M9 straps are 2 um wide, every 8 um per rail, with VDD and VSS 4 um
apart, and all of them are supply pins. M8 carries a mesh of the same straps.
The static IR-drop budget of 3% per rail (21 mV at 0.7 V) starts at those
points and is shared as 2% in the top and 1% in the slice. The chip's own drop
to the points is outside it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Static IR drop
     - Worst rail (%)
     - Limit (%)
     - Run
   * - Top, fed at the 88 points per rail
     - 1.44
     - 2
     - release_1_6
   * - Inside a slice
     - 0.33
     - 1
     - release_1_6

In run release_1_1 the worst drop at the top lay in the middle, at the high
descriptor queue macro (x = 403.6 um, y = 100.4 um, on both rails). The analysis takes each
macro's current at the middle of its supply pin shapes, which puts the queue
macros' whole current on the middle of their short M4 pins.

The drop analysis takes the SRAMs' power from their Liberty views and gives
the counter SRAM 2 mW more than its view, to reach the 5 mW that the
specification takes for it. The block draws 151.4 mW on the testbench's
sustained workload at TT, 29.00 mW of it in each slice (run release_1_6). This
is an estimate, because the SRAMs' views are typical only.

Assumptions about the neighbours
================================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Neighbour
     - Assumption
   * - Fabric link layer, per lane
     - Adjacent to the south edge. Its paths to and from the lane pins take
       at most 380 ps and at least 0 ps, counted from the block's reference
       clock edge. It drives like a BUFx2 cell. It follows the credit rules
       above, and drops its credits and any partial cell while
       ``laneN_reset`` is high.
   * - Egress traffic manager
     - North of the middle, registering the egress word behind its own
       buffer. Its paths take at most 470 ps and at least 0 ps. It honours
       valid and ready, and drops an unfinished packet when the block enters
       reset.
   * - Chip clock
     - ``clk`` is one domain with the link layers' and the traffic manager's
       interface registers, balanced to the block's mean register arrival.
   * - Chip reset
     - ``rst_n`` reaches the pin within one period of ``clk`` after the 470 ps
       budget, and stays low for at least four cycles.
   * - Scan controller
     - Holds ``scan_en`` at 0 in func mode and shifts at 100 MHz.
   * - Chip power grid
     - Feeds both rails at the 88 points above on M9. Its own drop to them is
       outside the block's 3%.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout and collects them in
``build/handoff`` with a list of checksums (``MANIFEST``), 34 files in all.
They are the views of release 1.6 (run release_1_6), built from ``rtl/``.
Release 1.6 keeps the block's pins, outline and slice layout of release 1.5
and changes the top's egress logic, so the block's timing models differ from
release 1.5's. The block identifier reads 32'h4552_4106 (*Chamomile-ERA
interface*, Configuration registers). The views of releases 1.3 to 1.5 build
from their commits and are described in runs release_1_3 to release_1_5,
those of release 1.1 in run handoff_3. Views that are timing
models or carry timing rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 40 22 10

   * - File
     - Content and use
     - Built by
     - Estimate
   * - ``gds/era_top.gds``
     - The assembled block with the slice layout merged in, for the chip's
       GDS and its DRC and LVS. Written without the stream's dates, so that a
       rebuild of the same commit gives the same bytes.
     - ``make top-final``
     - no
   * - ``gds/era_slice.gds``
     - The slice alone, written the same way.
     - ``make slice-final``
     - no
   * - ``lef/era_top.lef``
     - The block's abstract, with its pins, supply pins and obstructions on
       every layer that it uses, for chip placement and routing.
     - ``make top-abstract``
     - no
   * - ``lef/era_slice.lef``
     - The slice's abstract, with its supply pins cut at its M5 strap pitch.
     - ``make slice-abstract``
     - no
   * - ``lib/era_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - The block's timing model at SS, TT and FF in func mode, each written in
       a session of its own from the final layout with extracted wires and no
       port drivers, for chip timing.
     - ``make top-abstract``
     - yes
   * - ``lib/era_top_shift_slow.lib``, ``_shift_fast.lib``
     - The block's timing model in shift mode (``scan_en`` at 1, 100 MHz) at
       SS and FF, written the same way over the slices' shift-mode models,
       for chip timing of scan shift.
     - ``make handoff``
     - yes
   * - ``lib/era_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - The slice's timing model at SS, TT and FF in func mode.
     - ``make slice-abstract``
     - yes
   * - ``lib/era_slice_shift_slow.lib``, ``_shift_fast.lib``
     - The slice's timing model in shift mode at SS and FF.
     - ``make handoff``
     - yes
   * - ``netlist/era_top.v``, ``netlist/era_slice.v``
     - The final netlists. The top instantiates ``era_slice`` four times, so
       read both for the whole block.
     - ``make top-final``, ``make slice-final``
     - no
   * - ``spef/era_top.spef``, ``spef/era_slice.spef``
     - Parasitics extracted from the final DEF with the kit's extraction
       rules and its via resistances, as sign-off extracts them; one file
       serves every corner, since the kit has one set of rules. For flat
       timing read the slice's file at each instance's path (``u_slice0`` to
       ``u_slice3``).
     - ``make handoff`` (``scripts/write_spef.tcl``)
     - no
   * - ``constraints/era_top_MODE_CORNER.sdc``, MODE ``func`` or ``shift``,
       CORNER ``slow``, ``typical`` or ``fast``
     - The block's constraints of one mode at one corner (SS, TT or FF) as
       plain SDC, with the mode set, the port budgets resolved against the
       reference pin of that corner and the clock propagated, for timing the
       netlist and SPEF at that corner only. The first lines name the level,
       mode, corner and reference pin.
     - ``make handoff`` (``scripts/write_mode_sdc.tcl``), one session for
       each file, on the released netlist and SPEF with that corner's views
     - yes
   * - ``constraints/era_slice_MODE_CORNER.sdc``
     - The slice's constraints of each mode and corner, with the port budgets
       of version 2, in the same form.
     - the same
     - yes
   * - ``constraints/era_top.sdc``, ``era_slice.sdc``,
       ``era_slice_budget_v1.tcl``, ``era_slice_budget_v2.tcl``
     - The constraint sources, which select the mode through the variable
       ``MODE`` and take the reference pin from the sign-off command's
       helper, and both versions of the slice budgets. Read them from the
       folder ``build/handoff``, because the slice's file sources its budget
       file by that path.
     - copied
     - no

Timing the views
----------------

* Time each corner in a session of its own, with that corner's cell views
  and the constraint file whose name carries that corner. The port budgets
  count from the register nearest the mean clock arrival, and that register
  differs between corners (at FF the slice's is ``u_ingress.assembly[3]``,
  at SS ``u_free_list.cell_free_map[24]``, in run handoff_3), so a file of
  one corner gives wrong port figures at another.
* Read the kit's sequential cell views without the ``when`` condition on the
  clock gates' clock arcs (``when : "(ENA) + (!ENA * SE)";``). With the
  condition, the timer passes no clock through a gate whose test enable case
  analysis holds at 1, and in shift mode every register behind a clock gate
  is left without a clock. ``make handoff`` makes run-time copies of those
  views in ``build/handoff_libs`` and reads them for the shift-mode models,
  the constraint files and their timing.
* The block is timed over the slices' func-mode models in both modes, as
  sign-off times it. For chip timing of scan shift, read the shift-mode
  models of the block.
* The timing models carry no on-chip variation. Sign-off derates every delay
  inside a level by 5% and, at the block, the slices' early delays by a
  further 15%, so apply your own derates to the models' arcs. Read back
  without them, the block's shift-mode models gave up to 90 ps more hold
  slack at SS than sign-off on paths out of the slices (release 1.1's views,
  read as ``make handoff-shift-views`` reads them).

``make handoff-timing`` times the released netlists, SPEF and views of each
level with each of the twelve constraint files, one session each, and
compares the worst setup and hold slack with the sign-off run of the same
level, mode and corner. In run handoff_3 all 24 figures equal sign-off's
within 0.01 ps. ``make handoff-timing-bad`` shows the comparison fail on a
file of another corner and on a file whose hold uncertainty was raised by
20 ps.

``make handoff-shift-views`` reads each of the four shift-mode models alone,
wraps it in a netlist of one instance, and times it with the released
constraint file of its level and corner and a 5% derate on its arcs. It
checks that every arc and check of the file was read, and compares the slack
at every port with the sign-off run's shift-mode figure for that port,
within 10% of the level's mean clock arrival for the slice and 20% for the
block, the share that the derates it cannot apply can take.
``make handoff-shift-views-bad`` shows it fail on an arc made 40 ps later, on a
model cut off halfway and on a model of another corner.

Check the README's table of targets and measured results for the sign-off
state of the views you receive.
