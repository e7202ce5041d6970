Slice CI checks against bad inputs
==================================

CI places the slice and holds it to its constraints, its placement, its
supplies and its floorplan (``make ci-slice-place``, ``make
ci-slice-floorplan``), proves the placed netlist equal to the RTL (``make
ci-slice-eq``) and runs the early sign-off on the placed DEF (``make
ci-slice-early``). ``make test`` runs the four in turn. Each check was run
once on an input broken on purpose, made in the build folder from the
placed slice of the first placement, and failed as it should.

==============================================  ======================================================  =====
Bad input                                       Check that failed                                       Exit
==============================================  ======================================================  =====
SDC with a false path from a port lane_ready    constraints read without warnings (STA-0366, STA-0471)  1
SDC without the lane output delay               every endpoint constrained (lane_credit)                1
Bank 1 moved onto bank 0 and left unfixed       legal placement; macros fixed inside the core           1
VDD pin of one scan flop disconnected           supplies connected                                      1
Bank 1 moved onto bank 0 (floorplan check)      no cell within 2.00 um of a macro (1,495 found)         1
Flow settings with MAX_ROUTING_LAYER = M7       signals route no higher than M6                         1
==============================================  ======================================================  =====

The constraint check reads the SDC in the placed session and fails on any
warning, so a name that matches nothing fails even where the command still
applies to the other names::

    check_place: FAIL: constraints read without warnings
    check_place:   [WARNING STA-0366] port 'lane_ready' not found.
    check_place:   [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.

Synthesis warns of the same faults (SDC-002), and ``ci-slice-place`` fails on
any such warning in the synthesis log. The supply check looks at every
instance's supply pins, because the grid check alone passed with the
disconnected VDD pin: it judges the grid's shapes, not the cells on them.

A chain over 250 flops stops the flow itself, at stitching.

Run times
---------

On the shared 15-core machine with 6 threads, from an empty build folder:

=======================  ==========  ==========
Target                   First (s)   Latest (s)
=======================  ==========  ==========
ci-slice-place           173         157
ci-slice-floorplan       5           5
ci-slice-eq              14          10
ci-slice-early           123         108
=======================  ==========  ==========

The early sign-off fails until the slice's sign-off configuration states its
port budgets (``[[timing.port]]``): it reports every port as having no budget
to be held to, and passes lock, placement, exceptions and constrained.
