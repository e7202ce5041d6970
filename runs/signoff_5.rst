========================================
Whole sign-off of the wide trunk, stopped
========================================

This run judged commit ``55a26ed`` from a fresh clone with an empty build
folder: the RTL with the lane reset indications and the pending trims (run
rtl_change_1), and the slices' trunk at five times the default width (build
M of run top_clock_2). The command was::

    make signoff

The slice passed. The block's run was stopped after 28 minutes, before DRC,
once its slack check had failed. The slice's figures are those of the
release run, since neither its RTL nor its layout changed.

::

    SIGNOFF PASS era_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  slack        32 of 36 items passed, 339 s
            fail hold/func/TT: -0.018166 ns (at least 0), lane2_first to u_slice2/lane_first; 311 of 19997 endpoints miss, by 2.809 ns in all
            fail hold/func/FF: -0.038434 ns (at least 0), lane3_data[103] to u_slice3/lane_data[103]; 518 of 19997 endpoints miss, by 13.26 ns in all

Every other check of the block that had run passed (lock, size, placement,
structure, design, grid, crossings, bench, coverage, equiv, macros,
parasitics, electrical, corners, gatesim, power, routing, ir, lvs,
exceptions, clocks, constrained, sdc, rtl, mutants).

Cause
=====

Sign-off extracts the layout from its DEF with its own copy of the router's
extraction, and read the trunk's wide runs at the default width: 6,855 ohm
on the root net against 1,791 ohm in the layout's own extraction, and 84 fF
against 139 fF. The branch stage took 128.0 ps at FF and 173.4 ps at SS,
where flat timing on the layout's extraction had 107.4 ps at SS. The slices'
clock pins then came 212 ps after the edge at FF, and the lane inputs, which
the top no longer padded, reached the slices 38.4 ps before their hold time.

The DEF holds the wide rule on the trunk's nets and every run of them at
that width. The two readings were not compared further, since the fix does not
need them to agree: the trunk went back to the default width, and the top's
path takes a like share of wire delay instead (builds O to R of run
top_clock_2).

Not run
=======

DRC, antenna, frozen, rebuilt, levels, goals, faults and record of the
block, and the project's own checks after sign-off.
