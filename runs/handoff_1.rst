=====================================
Hand-off views from a finished build
=====================================

This run collected the hand-off views of a routed build of commit
``32e8914`` through the top's final layout, made in a checkout of its own.
The build folder was copied with its dates kept and linked as ``build`` into
a checkout with the hand-off rules of this run, and ``make handoff`` ran
once. The layouts are those of that build, not the
databases of runs signoff_1 and signoff_4, and were not signed off again.

Cause and fix
=============

From a clean checkout ``make -n handoff`` stopped at the top's synthesis::

    make: *** No rule to make target '.../build/slice/abstract/era_slice_slow.lib',
    needed by 'build/top/synth/era_top.v'.  Stop.

The top names the slice's views by absolute path, so that its own targets
never rebuild the slice. ``make handoff`` now hands the top the paths that the
slice's rules build, and a clean checkout then lists every stage of both
levels from synthesis to the views.

The constraints served both modes through ``MODE`` and took their reference
pin from the sign-off command's helper, which an integrator does not have.
Each mode of each level is now written as plain SDC, read on the final layout
at SS with the mode set (``scripts/write_mode_sdc.tcl``). The writer refuses
a file whose clock period or ``scan_en`` value does not match the mode.
``make handoff-bad`` gives it the flow's routed constraints of the slice,
which ignore ``MODE``, and it failed as it must::

    write_mode_sdc: FAIL: clk has a period of 941.176000 ps in shift mode, where 10000.0 ps was expected
    handoff-bad: pass: constraints of the wrong mode were refused

Result
======

Make reran no layout stage. It wrote the block's abstract and timing views in
three sessions and the four constraint files, and copied the rest, in 50 s.
A second ``make handoff`` did nothing in 1.3 s::

    write_mode_sdc: pass: build/handoff/constraints/era_top_func.sdc, func mode, clk period 941.176000 ps, scan_en at 0
    write_mode_sdc: pass: build/handoff/constraints/era_slice_func.sdc, func mode, clk period 941.176000 ps, scan_en at 0
    write_mode_sdc: pass: build/handoff/constraints/era_top_shift.sdc, shift mode, clk period 10000.000000 ps, scan_en at 1
    write_mode_sdc: pass: build/handoff/constraints/era_slice_shift.sdc, shift mode, clk period 10000.000000 ps, scan_en at 1
    handoff: 22 views in build/handoff, checksums in build/handoff/MANIFEST

========================================================  ==========
View                                                      Size (MB)
========================================================  ==========
``gds/era_top.gds``, ``gds/era_slice.gds``                107.8, 36.0
``lef/era_top.lef``, ``lef/era_slice.lef``                0.69, 0.25
``lib/era_top_{slow,typical,fast}.lib``                   3.4 each
``lib/era_slice_{slow,typical,fast}.lib``                 2.1 to 2.3
``netlist/era_top.v``, ``netlist/era_slice.v``            4.7, 3.3
``spef/era_top.spef``, ``spef/era_slice.spef``            115.1, 29.8
``constraints/era_top_{func,shift}.sdc``                  0.62, 0.60
``constraints/era_slice_{func,shift}.sdc``                0.33, 0.32
``constraints/`` sources and both budget versions         4 files
========================================================  ==========

The reference pin of the block's constraints is
``u_egress_out.g_entry[3].stored[118]$_DFF_P_/CLK`` in both modes. From the
block's LEF view the lane groups span 18.72 um each on M5 at a pitch of
0.144 um, from x = 81.648, 286.848, 555.12 and 760.32 um, and the north row
of 813 pins runs from x = 397.44 to 475.416 um at 0.096 um, with ``clk`` at
457.536 um.

Not checked
===========

The generated constraint files were not read back by the sign-off command.
Their reference pin is the one found at SS, and sign-off finds it again at
FF in a session of its own. The views of the block in shift mode are only
the constraint files and the netlists, because the Liberty views are written
in func mode. ``make handoff`` was not run from a clean checkout to the end,
which takes the whole build.
