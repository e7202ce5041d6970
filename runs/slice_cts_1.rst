Slice clock tree
================

The first placed slice (``slice_place_1b``, same netlist) was taken through
the clock tree and timing repair (``make slice-cts``). Clock wires were
estimated on M5, and after the tree the constraints were read again so that
the port budgets count from the mean clock arrival at the registers. The
abstract and timing views for the top now come from this stage.

==================================  ===========  ===========
Figure                              Placement    Clock tree
==================================  ===========  ===========
Worst setup slack at SS (ps)        100.7        28.7
Worst hold slack at SS (ps)         19.7         20.6
Worst hold slack at FF (ps)                      9.3
Insertion delay (ps)                             300.6 to 319.2
Register clock arrival at SS (ps)                292.6 to 311.7, mean 302.1
Clock buffers                                    441, 8 levels
Hold buffers                                     3,018
Cell area with macros (um2)         10,887       11,219 (53%)
Instances without taps              18,236       21,670
==================================  ===========  ===========

Setup slack at the placement stage came from ideal clocks. With the tree,
the worst paths are a 32-bit status counter and the descriptor outputs::

    u_config.discarded_packets[0] -> u_config.discarded_packets[31]   28.7
    desc_data[21] (register) -> desc_data[21] (port)                  31.4
    u_config.orphan_cells[0] -> u_config.orphan_cells[31]             32.8

Every register clocked from the tree lies within 10 ps of the mean arrival,
inside the 30 ps that sign-off allows at port registers. The insertion delay
of about 310 ps is over the 250 ps that the plan gives the slice, so the top
trunk must stay under about 285 ps to keep the 595 ps limit.

Hold repair added 3,018 buffers at a 10 ps margin, and 2,801 at none. Of
the buffers that drive a pin other than another hold buffer, 799 feed scan
inputs, where neighbouring flops of one chain sit on different leaves of the
tree, 643 the inverters behind flop outputs, 146 flop data pins and 27 SRAM
write data pins. The other 1,371 lengthen those chains. The least hold slack
left is on input ports (rst_n, lane_data), whose hold budget starts at the
mean clock arrival (-min 0), and on the shifting entries of the descriptor
queues. Cluster settings of 30 sinks and 60 um gave an insertion delay 9 ps
longer and 2,739 hold buffers on a later netlist, and were not kept.

Not checked
-----------

Routing, extracted parasitics and the shift mode were not run. The FF figure
comes from a separate session with the fast views alone.
