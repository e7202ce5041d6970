First placed slice
==================

The slice RTL of commit ``eca18c4``, with the free-list and context edits
that followed it in the working tree, was synthesized at ``DESC_DEPTH`` 32
and taken through the layout flow to detailed placement (``make
slice-place``). The shared package was copied with ``SLICE_SCAN_CHAINS`` = 26
for these runs, since the committed value of 20 cannot hold 6,025 flops in
chains of 250.

Floorplan
---------

The core is 192.024 by 110.16 um (die 194.184 by 112.32 um), from the
planned 21,150 um2 at 52% utilization. Placed, the standard cells, taps and
macros fill 51.5% of it, so the outline holds. The four banks stand in one
row against the north edge, in facing pairs (R180 and MX, read data north),
with 12 um pin channels between the partners. The link memory (R0) stands
between the pairs with its read data level with the banks' address pins. The
map (R180) and table (MX) stand in the north-east corner with 10 um between
their pins. Lane pins lie on the south edge in bit order, and the 700 top
interface pins are centred on the north edge, grouped by interface.

Scan
----

6,025 flops were swapped for SDFH scan flops after the floorplan and stitched
by location into 26 chains after a first global placement, the longest of
232 flops. Every chain runs down the west half of a stripe of the die and back
up its east half, so that both ends lie near the north-edge scan pins.

Results
-------

Timing is at SS with ideal clocks, 5% derates on cells and nets, 10% on the
SRAMs and 28 ps of setup uncertainty. Figures that rest on the SRAM views are
estimates, since those views are typical only. Both runs placed the same
netlist.

================================  ==========  ==========
Figure                            scan_en     scan_en
                                  at 560 ps   held
================================  ==========  ==========
Worst setup slack (ps)            1.2         100.7
Total negative slack (ps)         0           0
Worst hold slack (ps)             19.8        19.7
Cell area with macros (um2)       10,967      10,887
Instances without taps            19,273      18,236
SLVT share of instances           7.4%        1.7%
================================  ==========  ==========

The first run timed the free scan_en at the north budget of 560 ps. Its tree
to 6,025 scan enables set the worst slack, and that run ended with about
1,000 more instances and four times the SLVT cells::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_sweep.oldest_wrapped[6]$_DFF_P_      1.2   slack (MET)

scan_en is static in the functional mode and switches only at the test
clock, so the constraints now hold it by case analysis in both sign-off
modes, and the flow times it from the clock edge. An earlier placement of
the RTL as it stood half an hour before had shown the same paths at -38.4 ps.

The slowest paths left all meet with about 100 ps:

=====================================  ===================================  ==========
Startpoint                             Endpoint                             Slack (ps)
=====================================  ===================================  ==========
u_ingress.reserved[1]                  u_ingress.reserved[3]                100.7
u_config.malformed[0]                  u_config.malformed_cells[31]         103.9
desc_data[13] (register)               desc_data[13] (port)                 107.9
u_context.u_table.u_macro/rd_out       u_context.s4_desc_data[21]           108.9
u_buffer.u_link.u_macro/rd_out[4]      u_buffer.u_link.u_macro/addr_in[4]   168.9
=====================================  ===================================  ==========

The link loop (link read to the next read address) spends 240 ps in the
SRAM, 275 ps in six gates of select logic and 160 ps in two inverters that
carry the address 36 um up to the link's own address pins. The plan counted a
select of two gates there. Earlier RTL showed two long paths that have since
been rebuilt: the free-context search (a chain of 20 AO331 gates from
``u_free_list.context_free_map`` to ``u_free_list.next_context``, +16 ps) and
the sweep close feeding the descriptor count (``u_sweep.entry[50]`` to
``u_desc_high.count[5]``, +62 ps).

A global route of the placed slice on M2 to M6, without the clock tree, left
5 gcell edges over capacity by one track, at the north edge where the cell
data pins meet the bank 3 channel.

Not checked
-----------

The clock tree, timing repair, routing, hold at FF and the shift mode were
not run here. Slack after the tree will move with the skew at the port
registers.
