======================================================
Clock offset between the levels and the north ports
======================================================

Flat timing of run signoff_4 clocked the slices' registers 10.9 ps after the
top's at SS and 28.0 ps after them at FF (run flat_timing_3). At FF the lane
inputs therefore kept hold cells that cost about twice as much at SS, and the
block's port reference, taken among all registers, lay late against the top's
egress registers, whose outputs missed hold by 29.7 ps. The trials below
changed the slices' trunk and the top's path from the clock pin, one build
each, and were judged by flat timing (``make flat-timing``, func mode) of the
routed build before any sign-off run. Builds A to I carry the RTL of run
signoff_4, builds J to R the RTL with the lane reset indications and the
pending trims (run rtl_change_1).

Causes
======

The trunk was meant to be routed at twice the default width. The kit allows
only a few widths on M4 to M7 (0.024, 0.12 and more on M4 and M5, 0.032, 0.16
and more on M6 and M7), and the router tapered every segment of the trunk to
the default width, as the ``TAPER`` keyword on each of its segments in the
routed DEF shows. At that width a quarter of the trunk's delay was wire: each
118 um segment took 25 ps of wire delay at both corners (71 ps to a slice pin),
while the top's tree and its delay buffers were cell delay, which halves from
SS to FF.

The top's tree on the new RTL had a tail of registers 85 ps after its mean,
among them the counter's pending bits, behind buffers of 12 drive with 15 to
28 loads, which set the insertion delay at 626.4 ps.

Trials
======

Offsets are the slices' mean register clock arrival minus the top's, in ps.
The lane column gives the worst late lane arrival of the four slices against
its budget of 630 ps at SS, the descriptor column that of the east outer
slice against 600 ps. Egress hold is the worst hold slack within the top
at FF against the flat port reference.

=====  ==================================================  ======  ======  =========  ======  ======  ========
Build  Change                                              SS      FF      Insertion  Lane    Desc    Egress
                                                                                                       hold
=====  ==================================================  ======  ======  =========  ======  ======  ========
A      run signoff_4 (nine inverters, default width)       +10.9   +28.0   579.7      637.2   610.4   -29.7
B      trunk at five times the width                       +38.3   +19.5   585.5      590.9   590.0   -20.5
C      B, top aimed 93 ps late in the estimate             -2.3    -0.5    605.1      551.1   560.1   -7.2
D      C, descriptor gates above their slice               -9.2    +12.7   602.8      568.0   405.4   -4.5
E      B, top aimed 80 ps late                             +20.3   +10.6   590.9      576.0   565.5   -14.2
F      E with D's gates and the slices' outputs derated    +4.0    +14.8   592.2      591.7   477.3   -2.7
G      F with a root buffer and no repeaters (5 cells)     +8.9    +24.2   570.7      583.4   484.9   -6.1
H      G with the outputs derated to 0.80                  +18.5   +28.9   573.7      606.8   486.7   -12.6
I      G with the top led out 100 um and back              -2.5    +3.0    582.6      595.8   440.5   +15.1
J      I on the new RTL                                    -18.1   -6.5    626.4      606.9   456.5   +10.8
K      J, tree buffers upsized, top aimed 62 ps late        -24.0   -6.0    628.7      562.7   427.6   +8.2
L      J, tree skew limit 20 ps, top aimed 62 ps late       +21.7   +18.2   569.9      572.7   455.7   +1.3
M      L, top aimed 80 ps late                             -5.1    +2.3    583.8      543.9   445.9   +7.9
N      M with repeaters on 110 outer-slice north nets      -21.0   -19.6   622.1      625.8   444.1   +8.4
O      nine inverters at the default width, top led        -92.5   -45.3   670.2      669.2   526.0   -16.9
       out 150 um and back by buffers of 8 and 12 drive
P      O with buffers of 24 drive, top aimed 35 ps early   -12.8   -15.8   618.7      601.8   448.2   +5.3
Q      P with 120 um runs, top aimed 25 ps early           -20.8   -8.8    597.6      542.6   466.1   +8.2
R      Q, top aimed 45 ps early                            +1.2    +0.4    591.2      603.9   448.3   +1.7
=====  ==================================================  ======  ======  =========  ======  ======  ========

Build C showed that a trunk of wide wire and a top of cell delay stay
together at both corners, but its trunk of nine inverters on wide wire was
12 ps slower and the insertion delay passed 595 ps. Build G drives the two
long runs from a buffer of 24 drive at the pin and drops the two repeaters,
which took 35 ps off the insertion delay, but its long unrepeated runs brought
wire delay back into the trunk (+24.2 ps at FF). Build I leads the top's tree
through two buffers that drive 100 um of wire each, out along the north
channel and back, so that both paths carry a like share of wire delay: the
levels then stayed within 3 ps of each other at both corners. On the new RTL
the tree builder's skew limit of 40 ps left the tail above; with 20 ps (build
L) the top's latest register came 40 ps earlier, and build M aims the balance
as build I did.

Build M was signed off as a whole (run signoff_5). Sign-off's own
extraction read the trunk's wide runs at the default width: 6,855 ohm on the
root net where the layout's extraction gives 1,791 ohm, and the branch stage
took 128 ps at FF where flat timing had 107 ps at SS. The slices then lay
about 70 ps after the top at FF in sign-off, and 518 lane inputs missed hold
by up to 38.4 ps at FF. Builds O to R therefore keep the trunk of run
signoff_4 at the default width and give the top's path a like amount of
wire: two buffers of 24 drive at the port, each on 120 um of the default
width, out along the north channel and back. In the estimate the trunk came
out 21 ps slower and the top's long runs 22 ps faster than once routed, so
build R aims the top 45 ps before the slices. Its levels stayed within
1.2 ps of each other at both corners, and sign-off's slack check on it, with
the routed ECO of run top_port_eco_1, passed at every mode and corner
(setup +32.6 ps, hold +9.1 ps).

Build N put repeaters on the outer slices' long north nets before the tree
was built. The placement moved, the balance came out 21 ps off, and the
insertion delay passed 595 ps, so the late inputs are mended in the routed
ECO instead (run top_port_eco_1).

The slices' outputs are derated by a further tenth at the top for hold, so
that the top's repair pads the paths out of a slice by about the margin that
the slice met against its budgets' minimum delay of 0 (see below).

Hold cells
==========

=====  ===========
Build  Hold cells
=====  ===========
A      8,890
G      9,035
I      9,258
L      6,572
M      6,609
N      10,936
=====  ===========

Early side of the budgets
=========================

Build M still missed the early side of the budgets (run flat_timing_3 gives
the definitions), which the routed ECO of run top_port_eco_1 then closed.
Worst covers of build M in ps, SS and FF:

======  ===============  ===============
Group   SS               FF
======  ===============  ===============
lane    -10.8 (u_slice1) -11.1 (u_slice1)
desc    -6.8 (u_slice0)  -7.8 (u_slice0)
cell    -26.3 (u_slice1) -6.3 (u_slice2)
cfg     -10.2 (u_slice1) -1.1 (u_slice1)
======  ===============  ===============

Across both levels the launching and capturing clock paths are each about
520 ps long and separate from the clock pin on, so the derates of 0.95 and
1.05 open them 50 ps apart at SS, where the slice alone saw 26 ps on its own
tree. The budgets' minimum delay of 0 holds no allowance for that. The
derate on the slices' outputs took the worst output cover at FF from
-16.9 ps (build E) to +0.5 ps (build F). Setup and hold themselves are met on every
flat path of build M.

Not checked
===========

These builds were judged in func mode only. Build M was signed off as a
whole (run signoff_5) and build R by the slack check alone. The shift mode and
the sign-off of the chosen build are in the release record (run
release_1_0).
