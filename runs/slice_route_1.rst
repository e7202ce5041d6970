First routed slice
==================

The slice was taken from synthesis to GDS in one run (``make slice-final``)
on the RTL of commit ``f23c838`` with the descriptor queue edits that
followed it, at ``DESC_DEPTH`` 32 and with 26 scan chains (6,122 flops, at
most 236 in a chain). The whole flow took 5.5 minutes on 6 threads.

=====================================  ===========  ===========  ===========
Figure                                 Placement    Clock tree   Routed
=====================================  ===========  ===========  ===========
Worst setup slack at SS (ps)           95.2         70.1         112.9
Worst hold slack at SS (ps)            19.7         23.4         24.0
Worst hold slack at FF (ps)                                      3.8
Cell area with macros (um2)            10,772       11,311       11,311
Router DRC violations                                            0
=====================================  ===========  ===========  ===========

Placement and clock tree stages are timed on estimated wires, the routed
stage on extracted parasitics. Repair after global routing won back the
setup slack that the tree had cost, and added 865 hold buffers to the
2,928 of the clock tree stage. The insertion delay was 278 to 295 ps.

The worst routed paths are the wrapping status counters and the descriptor
free count::

    u_config.malformed_cells[0] -> u_config.malformed_cells[29]    112.9
    u_context.s4_context[0] -> u_desc_high.free[5]                 115.8
    u_config.discarded_packets[0] -> u_config.discarded_packets[31] 117.9

Hold at FF keeps 3.8 ps of the 10 ps margin that repair aimed at. Flat timing
across the top can take 4 to 6 ps more, so the margin may have to grow.

Sign-off timing
---------------

The timing group of the sign-off command was run on this layout (``signoff
run signoff/era_slice.toml --only timing``). Slack, clocks, corners,
parasitics, electrical, exceptions and constrained passed, with 118 ps of
setup and 4.6 ps of hold slack::

    figures: period_ns=0.94118 setup_slack_ns=0.11806 hold_slack_ns=0.00464 timed_endpoints=27350

The sdc check failed only because the slice's configuration gives no port
budgets to hold the SDC to::

    fail input_delay/func: ... no [[timing.port]] gives input_ns (the SDC has [0, 0.56] ns against the mean clock arrival at SS)

Not checked
-----------

Apart from the timing group, this is the flow's own view of the slice. DRC beyond
the router's own check, LVS, IR drop and the shift mode were not run. Figures
that rest on the SRAM views are estimates.
