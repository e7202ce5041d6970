=====================================
Routed ECO of the slices' port budgets
=====================================

With the levels' clocks aligned (build R of run top_clock_2), flat timing
still failed two ways. The early side of the budgets missed at 36 ports at SS
and 465 at FF, worst -30.0 ps, because the slice met hold against a minimum
delay of 0 with the derates of its own tree alone, while across both levels
the launching and capturing clock paths separate at the clock pin and the
derates open them twice as far. And seven inputs of the outer slices missed
the 30 ps late cover, worst ``u_slice0/rd_start`` at 652.6 ps against 630,
because timing repair sees the slice's own setup arcs, which leave these long
nets 200 ps of slack, and drove them through chains of ten small inverters.

Both are mended in the routed ECO (``flow/top/eco.tcl``), after the hold
cells that the extracted wires no longer need are taken out and before the
routed repair:

* Each port of ``flow/top/early_pads.csv`` gets the listed number of buffers
  of 2 drive at the slice pin, on the top's side.
* Each input of ``flow/top/late_chains.csv`` gets a chain of its own from its
  driving register, one buffer of 12 drive every 80 um, and the buffers of
  the old branch that then drive nothing are taken out.

Both lists are made from flat timing of the last build by
``scripts/early_pads.py`` and ``scripts/late_chains.py`` (``make
port-eco-lists RUN=name``), which add what that build still missed, counting
a pad as 20 ps at SS and 9 ps at FF and keeping 3 ps of early cover. The runs
named in the lists' first lines are the flat runs of the rounds below, each a
build of the same placement, tree and routing with the lists of the rounds
before it.

Rounds
======

Early covers are the worst over both modes. Late misses count ports whose
cover is under 30 ps.

=====  ======================  ===========  ===========  ============  ============  =========
Round  Flat run                Pads         Chains       Late misses   Early, SS     Early, FF
=====  ======================  ===========  ===========  ============  ============  =========
0      top_port_eco_0          none         none         7, -22.6 ps   36, -30.0 ps  465, -13.4
1      top_port_eco_1          686 ports,   6 inputs,    3, 8.9 ps     1, -1.9 ps    31, -10.7
                               803 cells    31 cells
2      top_port_eco_2          780, 947     10, 51       2, 16.3 ps    none          10, -2.3
3      top_port_eco_3          870, 1,069   9, 45        1, 27.0 ps    none          4, -3.2
4      top_port_eco_4          891, 1,107   8, 43        none          1, -1.2 ps    16, -5.1
5      (release build)         897, 1,133   8, 43        none          none          none
=====  ======================  ===========  ===========  ============  ============  =========

The chain of ``u_slice0/cfg_wdata[6]``, added in round 2 at a cover of 38.6
ps, made that input slower (593.7 ps against 571.4), because its register
lies 320 um away and the old buffers had served it better. The list leaves
it without a chain from round 4 on, and says so in its head. Some covers
move from round to round by a few ps, since the routed repair pads less
where a pad already holds, so the early lists took five rounds.

Round 5 is the build of the release run. Before it, the same lists on the
same layout (a build of commit ``3c6a7b9`` outside the release) passed all
four flat runs: insertion 590.3 ps at SS, the levels within 2.6 ps at both
corners, the least late cover 32.0 ps (``u_slice0`` lane), and the least
early cover 1.3 ps (``u_slice1`` cell, FF). Sign-off's slack check on round 4
passed every mode and corner (setup +32.6 ps, hold +9.1 ps).

The same method was first tried on the wide trunk of run top_clock_2 (builds
M and after, flat runs top_early_1 to top_early_5). There, chains on every
north input longer than 150 um (123 inputs, 629 cells) crowded the channel,
moved the tree's extraction and passed the insertion limit (599.7 ps), and
the chains' first buffer stood 80 um from its register, which drove the
wire through a slow slew. The chains now start at the register and are laid
only where a cover is missed.

Not checked
===========

The pads assume delays of 20 and 9 ps. The lists fit this layout alone: a
change that moves the placement, the tree or the routing needs them made
again, from a first build with empty lists.
