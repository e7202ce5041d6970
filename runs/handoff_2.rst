===================================
Hand-off views of the release build
===================================

This run collected the hand-off views of the release build, commit
``3c6a7b9``. ``make handoff`` ran as the last step of ``make signoff`` in a
clean checkout, after both levels had passed sign-off and the project's own
checks had run on the same layouts (run release_1_0). The views are those of
the signed-off layouts, which replace the unsigned build of run handoff_1.

Result
======

Make reran no layout stage. It copied the GDS, the slice's views, the
netlists and the parasitics, wrote the block's abstract and its timing views
in three sessions and the four constraint files of the two modes, and wrote
the checksums. The step took about 56 s, from the last flat timing report
(05:48:16) to ``MANIFEST`` (05:49:12), and the block's three timing views
took 45 s of it. The whole ``make signoff`` took 41 min 52 s::

    write_mode_sdc: pass: build/handoff/constraints/era_top_func.sdc, func mode, clk period 941.176000 ps, scan_en at 0
    write_mode_sdc: pass: build/handoff/constraints/era_slice_func.sdc, func mode, clk period 941.176000 ps, scan_en at 0
    write_mode_sdc: pass: build/handoff/constraints/era_top_shift.sdc, shift mode, clk period 10000.000000 ps, scan_en at 1
    write_mode_sdc: pass: build/handoff/constraints/era_slice_shift.sdc, shift mode, clk period 10000.000000 ps, scan_en at 1
    handoff: 22 views in build/handoff, checksums in build/handoff/MANIFEST

Sizes are in MB.

==========================================  ==============  ==============
View                                        handoff_1       This run
==========================================  ==============  ==============
``gds/era_top.gds``, ``gds/era_slice.gds``  107.8, 36.0     120.45, 35.96
``lef/era_top.lef``, ``lef/era_slice.lef``  0.69, 0.25      0.69, 0.25
``lib/era_top_slow.lib``                    3.4             3.48
``lib/era_top_typical.lib``                 3.4             3.42
``lib/era_top_fast.lib``                    3.4             3.47
``lib/era_slice_slow.lib``                  2.1 to 2.3      2.12
``lib/era_slice_typical.lib``               2.1 to 2.3      2.22
``lib/era_slice_fast.lib``                  2.1 to 2.3      2.30
``netlist/era_top.v``, ``era_slice.v``      4.7, 3.3        5.81, 3.27
``spef/era_top.spef``, ``era_slice.spef``   115.1, 29.8     123.33, 29.84
``constraints/era_top_func.sdc``, shift     0.62, 0.60      0.62, 0.60
``constraints/era_slice_func.sdc``, shift   0.33, 0.32      0.33, 0.32
Constraint sources and both budgets         4 files         4 files, 10 kB
==========================================  ==============  ==============

The block's views grew with the cells of the top's RTL change (run
rtl_change_1) and of the port ECO (run top_port_eco_1). The slice's views
kept their sizes. The block's LEF view now holds 1,341 signal pins,
four more than before, which are ``lane0_reset`` to ``lane3_reset`` on M5 at
x = 103.104, 308.304, 576.576 and 781.776 um on the south edge. The lane
groups and the north row of 813 pins lie where they did. The reference pins
of the generated constraint files are the same in both modes:

==========  ===================================================
Level       Reference pin
==========  ===================================================
era_top     ``u_egress_out.g_entry[2].stored[105]$_DFF_P_/CLK``
era_slice   ``stage_data[1]$_DFFE_PP_/CLK``
==========  ===================================================

The checksums, as ``make handoff`` wrote them::

    59d7b516088372e9d28a7c0f7ae0d489  gds/era_slice.gds
    6956dfb35827053280b322321620713a  gds/era_top.gds
    fb8d824985310467b00919f76cd14993  lef/era_slice.lef
    8d2269d899f49261427244d98033bd9f  lef/era_top.lef
    6e6ac030cda71bfadfad6c7656886648  lib/era_top_slow.lib
    a803f43681bdf2c063d82b9aa14d867a  lib/era_top_fast.lib
    4ad6079464d09ce71400e53b3f65f14f  lib/era_top_typical.lib
    135162001bdfcdd0c3c5e14fc64012ec  lib/era_slice_slow.lib
    046e7f0cd5cb59cefbe9d976c30d011f  lib/era_slice_fast.lib
    85716a48a849afc36726c8461b38d3c3  lib/era_slice_typical.lib
    7c8eefe2eeec1126e5acde7a82f9224e  netlist/era_slice.v
    01811d93741e00bef0be4a3d3a1e8d2d  netlist/era_top.v
    59c196b624e40ea1bf91595e461285ec  spef/era_slice.spef
    366fc94b81e1e82cd773be35c9f4a25e  spef/era_top.spef
    84446056315702ea72a93fc50e265dd2  constraints/era_top_func.sdc
    72392b165bbf89b555a78b23c0b99400  constraints/era_slice_func.sdc
    86d2b5a442b76ccce4962d9ab4b9e811  constraints/era_top_shift.sdc
    863d018ff9f014f18c0159d416892bf8  constraints/era_slice_shift.sdc
    b2b2e0b99eb66c0cdbae870a2e015029  constraints/era_slice.sdc
    9a690c722a662d97f550f82c6e6e2bd3  constraints/era_slice_budget_v1.tcl
    c5fbcde35385e010c3d77a898f2e2d8a  constraints/era_slice_budget_v2.tcl
    fc747837bdcaa460679df93ee440ea4e  constraints/era_top.sdc

Not checked
===========

``make handoff-bad`` was not run here. The writer was last seen to refuse a
file of the wrong mode in run handoff_1, and ``scripts/write_mode_sdc.tcl``
has not changed since. The generated constraint files were not read back by
the sign-off command. Their reference pin is the one found at SS, and
sign-off finds it again at FF in a session of its own. The Liberty views
cover func mode alone, so shift mode is carried only by the constraint files
and the netlists. ``make handoff`` was not run on its own from a clean
checkout, because ``make signoff`` had built every layout stage before it.
