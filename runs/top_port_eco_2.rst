=========================================
Port ECO lists made again for release 1.1
=========================================

The hold recovery (run hold_recovery_1) moved the top's tree and the slices'
clocks, so the routed ECO's pad and chain lists of run top_port_eco_1 no
longer fit. They were emptied and made again from flat timing of the new
build with ``make port-eco-lists``, in rounds of the ECO stage, the final
stage and ``make flat-timing``, until flat timing passed. Each round adds to
the list what the last build still missed.

Flat timing also counts the block's output delays from the slices' mean
clock arrival, with no common clock path to credit, and the egress outputs
missed hold there at FF by up to 4.1 ps while the top's own view gave them
23 ps. Flat timing now writes the hold and setup slack of every block output
(``<mode>_<corner>.outputs.csv``), the pad list takes rows without an
instance for such outputs, and the ECO puts their pads between the driver
and the port, so the port keeps its net.

==========  =================================================  ============================================
Round       Lists                                              Flat timing
==========  =================================================  ============================================
0           empty                                              FAIL: 3 late covers under 30 ps (sweep_time
                                                               of u_slice0, least 6.3 ps), 188 (SS) and
                                                               488 (FF) ports with a negative early cover,
                                                               output hold -4.1 ps at FF
1           841 ports, 1,125 pads (87 block outputs);          FAIL: 5 (SS) and 3 (FF) negative early
            3 chains                                           covers (lane_credit, least -14.4 ps)
2           886 ports, 1,176 pads (87 block outputs);          pass in both modes at SS and FF
            3 chains of 15 cells
==========  =================================================  ============================================

The lists of release 1.0 held 1,133 pads on 898 ports and 8 chained inputs
with 43 cells. The final lists are committed with the generator's comment
naming the runs top_port_eco_2_round0 and top_port_eco_2_round1. The pads
were sized by the generator's assumed 20 ps at SS and 9 ps at FF a pad, and
no output's setup slack at SS fell under its 3 ps margin.
