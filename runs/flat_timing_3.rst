==================================================
Flat timing with early covers and clock offsets
==================================================

This run timed the routed block flat with the early side of the slice
budgets, the clock offset between the levels and a table for each instance.
The build timed is that of commit ``8fded9d``, main's current layout, which is
the design of run signoff_4. It was built at the parent commit ``32e8914``,
from which ``8fded9d`` differs only in the sign-off limits. A copy of its
layout products was timed as it lay, and no layout stage was run again. Each
session ran at 4 threads, with at most two at once::

    make -j2 flat-timing
    make flat-timing-bad
    make flat-timing-early-bad

A flat run took about 6 s and the slice alone about 1 s, and the four modes
and corners took 22 s together. Timing rests on the SRAMs' typical-only views
and is an estimate.

Early cover
===========

The slice closed hold with every port group's minimum delay at 0, counted
from its reference register. To judge that closure, flat timing now times the
slice alone under its own constraints at the same mode and corner
(``build/flat/6_final/slice_MODE_CORNER.csv``). The slice's own run gives, at
the first cells inside each port, the early time that its hold closure
assumed:

- at an input, the earliest arrival at every load of the port's net, which
  holds the minimum input delay, the reference register's early clock and the
  load delay of the driving cell,
- at an output, the hold required time at the port's driver, which holds the
  minimum output delay, the reference register's late clock, the hold
  uncertainty and the reconvergence credit.

The flat run takes the same times at the same pins of every instance. Times
at inputs count from the mean late register clock arrival, because that clock
captures the slice's side of every hold check through an input, and times at
outputs count from the mean early arrival, which launches it. Each mean is
taken over the instance's registers in the flat run and over the slice's in
its own run. The early cover is

- at an input, the flat arrival less the slice's own,
- at an output, the slice's own required time less the flat one.

A cover of 0 or more then leaves every hold check through the port at least
the slack with which the slice closed it, as long as the instance's clock tree
shifts as a whole between the two runs. A negative cover fails the run. The
group's figure is its worst port at that instance. A budget file can raise a
group's minimum in ``port_minimums``, which the slice's own run applies
before it measures.

The budgets count from the mean midpoint, and the midpoint is also the
reference of the late cover, which is unchanged. Counted from the midpoints,
the early cover would leave out how much further apart the early and late
clocks lie in the flat block than in the slice alone. At FF a slice's
registers see about 59 ps between them in the flat block and 24.6 ps alone.
A check on one path at FF confirms the choice. At
``u_slice2/cell_data[125]`` the flat hold slack at the driver
``output281/Y`` is 25.1 ps against 38.5 ps in the slice alone (-13.4 ps), and
the early cover is -11.1 ps, where the midpoints would have given +6.4 ps.

Clock offset
============

The mean register clock arrival is taken as the budgets take it, midway
between early and late, over all registers of the four slices together and
over the top's own registers.

==========  ===========  ===========  ==============  ==============
Corner      Slices       Top          Offset, all     Offset per
                                      slices - top    instance
==========  ===========  ===========  ==============  ==============
SS          517.7 ps     506.8 ps     +10.9 ps        +12.2, +11.7,
                                                      +11.0, +8.6
FF          307.2 ps     279.2 ps     +28.0 ps        +28.6, +28.1,
                                                      +28.9, +26.4
==========  ===========  ===========  ==============  ==============

The instances are listed from ``u_slice0`` to ``u_slice3``. The offset is the
same in both modes. The summary gives it as::

    clock offset slices - top: +10.9 ps (slices 517.7, top 506.8) at slow
    clock offset slices - top: +28.0 ps (slices 307.2, top 279.2) at fast

Figures by instance
===================

Slack is the worst setup or hold slack within the instance, into it (through
its input pins) and out of it (through its output pins). A late arrival counts
from the instance's mean register clock arrival against the group's budget, as
before, and its cover is the budget less the arrival. All figures are in ps.

u_slice0
~~~~~~~~

============================  ================  ================  ================  ================
ps                            func SS           func FF           shift SS          shift FF
============================  ================  ================  ================  ================
Setup, within                 63.2              372.4             9,122.0           9,431.0
Setup, into                   76.2              320.6             6,247.0           6,610.0
Setup, out of                 143.0             390.6             6,135.0           6,529.0
Hold, within                  40.9              16.3              40.9              16.3
Hold, into                    124.4             41.6              124.4             41.6
Hold, out of                  67.9              27.5              67.9              27.5
lane, late arrival / cover    625.5 / 4.5       492.6 / 137.4     3,245.5 / 144.5   3,112.6 / 277.4
desc, late arrival / cover    521.6 / 78.4      321.8 / 278.2     521.6 / 2,478.4   321.8 / 2,678.2
rd, late arrival / cover      576.9 / 53.1      288.8 / 341.2     576.9 / 2,423.1   288.8 / 2,711.2
cell, late arrival / cover    551.6 / 78.4      314.6 / 315.4     551.6 / 2,448.4   314.6 / 2,685.4
cfg, late arrival / cover     543.4 / 66.6      322.8 / 287.2     543.4 / 2,456.6   322.8 / 2,677.2
sweep, late arrival / cover   540.7 / 79.3      276.5 / 343.5     540.7 / 2,459.3   276.5 / 2,723.5
rst_n, late arrival / cover   246.2 / 363.8     92.5 / 517.5      246.2 / 2,753.8   92.5 / 2,907.5
scan, late arrival / cover    1,016.4 / 153.6   759.9 / 410.1     3,546.4 / 153.6   3,289.9 / 410.1
lane, early cover             -4.0              -5.7              -4.0              -5.7
desc, early cover             -19.0             20.4              -19.0             20.4
rd, early cover               226.2             139.4             226.2             139.4
cell, early cover             97.8              74.0              97.8              74.0
cfg, early cover              173.6             120.5             173.6             120.5
sweep, early cover            242.3             131.1             242.3             131.1
rst_n, early cover            117.4             22.2              117.4             22.2
scan, early cover             136.1             69.2              136.1             69.2
============================  ================  ================  ================  ================

u_slice1
~~~~~~~~

============================  ================  ================  ================  ================
ps                            func SS           func FF           shift SS          shift FF
============================  ================  ================  ================  ================
Setup, within                 63.2              372.4             9,122.0           9,431.0
Setup, into                   79.3              319.2             6,434.0           6,719.0
Setup, out of                 164.6             391.3             6,258.0           6,619.0
Hold, within                  40.9              16.3              40.9              16.3
Hold, into                    127.0             39.6              127.0             39.6
Hold, out of                  57.1              27.0              57.1              27.0
lane, late arrival / cover    626.2 / 3.8       492.6 / 137.4     3,246.2 / 143.8   3,112.6 / 277.4
desc, late arrival / cover    492.3 / 107.7     317.9 / 282.1     492.3 / 2,507.7   317.9 / 2,682.1
rd, late arrival / cover      413.7 / 216.3     200.7 / 429.3     413.7 / 2,586.3   200.7 / 2,799.3
cell, late arrival / cover    245.3 / 384.7     148.6 / 481.4     245.3 / 2,754.7   148.6 / 2,851.4
cfg, late arrival / cover     427.9 / 182.1     206.8 / 403.2     427.9 / 2,572.1   206.8 / 2,793.2
sweep, late arrival / cover   388.6 / 231.4     184.6 / 435.4     388.6 / 2,611.4   184.6 / 2,815.4
rst_n, late arrival / cover   250.7 / 359.3     94.2 / 515.8      250.7 / 2,749.3   94.2 / 2,905.8
scan, late arrival / cover    821.7 / 348.3     652.0 / 518.0     3,351.7 / 348.3   3,182.0 / 518.0
lane, early cover             -4.2              -6.2              -4.2              -6.2
desc, early cover             -43.8             -0.7              -43.8             -0.7
rd, early cover               135.2             43.5              135.2             43.5
cell, early cover             -36.0             -1.5              -36.0             -1.5
cfg, early cover              -6.6              12.7              -6.6              12.7
sweep, early cover            102.4             39.6              102.4             39.6
rst_n, early cover            120.3             25.6              120.3             25.6
scan, early cover             37.5              9.8               37.5              9.8
============================  ================  ================  ================  ================

u_slice2
~~~~~~~~

============================  ================  ================  ================  ================
ps                            func SS           func FF           shift SS          shift FF
============================  ================  ================  ================  ================
Setup, within                 63.2              372.4             9,122.0           9,431.0
Setup, into                   77.0              319.1             6,357.0           6,672.0
Setup, out of                 151.0             411.6             6,220.0           6,602.0
Hold, within                  40.9              16.3              40.9              16.3
Hold, into                    130.1             44.6              130.1             44.6
Hold, out of                  48.5              24.8              48.5              24.8
lane, late arrival / cover    637.2 / -7.2      496.2 / 133.8     3,257.2 / 132.8   3,116.2 / 273.8
desc, late arrival / cover    494.1 / 105.9     309.2 / 290.8     494.1 / 2,505.9   309.2 / 2,690.8
rd, late arrival / cover      461.6 / 168.4     223.8 / 406.2     461.6 / 2,538.4   223.8 / 2,776.2
cell, late arrival / cover    316.6 / 313.4     186.1 / 443.9     316.6 / 2,683.4   186.1 / 2,813.9
cfg, late arrival / cover     503.9 / 106.1     294.5 / 315.5     503.9 / 2,496.1   294.5 / 2,705.5
sweep, late arrival / cover   379.3 / 240.7     193.4 / 426.6     379.3 / 2,620.7   193.4 / 2,806.6
rst_n, late arrival / cover   217.4 / 392.6     80.7 / 529.3      217.4 / 2,782.6   80.7 / 2,919.3
scan, late arrival / cover    920.9 / 249.1     703.1 / 466.9     3,450.9 / 249.1   3,233.1 / 466.9
lane, early cover             18.6              12.1              18.6              12.1
desc, early cover             73.1              38.2              73.1              38.2
rd, early cover               130.1             71.1              130.1             71.1
cell, early cover             -40.9             -11.1             -40.9             -11.1
cfg, early cover              135.0             59.6              135.0             59.6
sweep, early cover            129.1             57.3              129.1             57.3
rst_n, early cover            90.7              11.8              90.7              11.8
scan, early cover             87.3              38.7              87.3              38.7
============================  ================  ================  ================  ================

u_slice3
~~~~~~~~

============================  ================  ================  ================  ================
ps                            func SS           func FF           shift SS          shift FF
============================  ================  ================  ================  ================
Setup, within                 63.2              372.4             9,122.0           9,431.0
Setup, into                   91.4              323.0             6,234.0           6,604.0
Setup, out of                 64.9              422.7             6,178.0           6,540.0
Hold, within                  40.9              16.3              40.9              16.3
Hold, into                    113.6             38.5              113.6             38.5
Hold, out of                  107.7             56.5              107.7             56.5
lane, late arrival / cover    603.0 / 27.0      482.5 / 147.5     3,223.0 / 167.0   3,102.5 / 287.5
desc, late arrival / cover    610.4 / -10.4     383.3 / 216.7     610.4 / 2,389.6   383.3 / 2,616.7
rd, late arrival / cover      557.0 / 73.0      295.8 / 334.2     557.0 / 2,443.0   295.8 / 2,704.2
cell, late arrival / cover    569.7 / 60.3      326.1 / 303.9     569.7 / 2,430.3   326.1 / 2,673.9
cfg, late arrival / cover     540.5 / 69.5      319.4 / 290.6     540.5 / 2,459.5   319.4 / 2,680.6
sweep, late arrival / cover   499.2 / 120.8     274.5 / 345.5     499.2 / 2,500.8   274.5 / 2,725.5
rst_n, late arrival / cover   289.0 / 321.0     114.8 / 495.2     289.0 / 2,711.0   114.8 / 2,885.2
scan, late arrival / cover    1,018.8 / 151.2   736.9 / 433.1     3,548.8 / 151.2   3,266.9 / 433.1
lane, early cover             34.9              6.8               34.9              6.8
desc, early cover             43.8              52.0              43.8              52.0
rd, early cover               206.5             122.5             206.5             122.5
cell, early cover             103.1             76.6              103.1             76.6
cfg, early cover              146.7             116.2             146.7             116.2
sweep, early cover            253.8             131.6             253.8             131.6
rst_n, early cover            150.3             42.8              150.3             42.8
scan, early cover             160.1             86.0              160.1             86.0
============================  ================  ================  ================  ================

Every early cover that is negative is at an output. Inputs keep at least
4.4 ps (``u_slice1/desc_credit_low`` at FF) and 34.9 ps at SS. The negative
ones, the same in both modes:

==========  =====  =====================================================
Corner      Ports  Instance and group
==========  =====  =====================================================
SS          863    ``u_slice1``: cell 463, desc 13, cfg 2, lane 1.
                   ``u_slice2``: cell 382. ``u_slice0``: desc 1, lane 1.
FF          69     ``u_slice2``: cell 63. ``u_slice1``: cell 3, desc 1,
                   lane 1. ``u_slice0``: lane 1.
==========  =====  =====================================================

Two of the cell ports of ``u_slice2`` at SS round to -0.0 ps. The worst covers are -43.8 ps
(``u_slice1/desc_data[37]``) and -40.9 ps (``u_slice2/cell_data[125]``) at
SS, and -11.1 ps (``u_slice2/cell_data[125]``) at FF. The flat hold slack out
of every instance stays positive (48.5 ps at SS and 24.8 ps at FF at worst),
so these paths meet hold in the flat block, but by less than the slice's own
closure gave them.

Checks seen to fail
===================

``make flat-timing-early-bad`` times func mode at FF with a copy of the
budgets in the build folder that raises the lane group's minimum delay to
300 ps. Every lane cover fell by exactly that much, and the target passed.

=================  ========  ========  ========  ========
Lane early cover   u_slice0  u_slice1  u_slice2  u_slice3
=================  ========  ========  ========  ========
Minimum 0          -5.7      -6.2      12.1      6.8
Minimum 300 ps     -305.7    -306.2    -287.9    -293.2
=================  ========  ========  ========  ========

::

    flat_timing: group lane takes a minimum delay of 300 ps
    flat_timing: FAIL: 591 slice ports have a negative early cover, first {u_slice0/lane_credit -305.7 ps} {u_slice1/lane_credit -306.2 ps} {u_slice2/lane_credit -287.9 ps} {u_slice3/lane_credit -276.5 ps} {u_slice0/lane_first -279.9 ps}
    flat-timing-early-bad: pass: the raised lane minimum fails every instance on its early cover

The budgets as they are already fail on the early cover, so the target asks
for a negative lane cover at all four instances, where the committed budgets
leave two of them positive. ``make flat-timing-bad`` still fails its
unbalanced clock on the skew (264.3 ps between midpoints) and passed.

What failed
===========

All four runs of ``make flat-timing`` fail:

- every mode and corner on the early cover, as listed above,
- func mode at SS also on the late cover, as in run signoff_4: the lane group
  by -7.2 ps (``u_slice2/lane_data[41]``), the descriptor group at
  ``u_slice3`` by -10.4 ps, and 44 other ports under 30 ps.

The other figures repeat run signoff_4: setup +25.2 ps at SS, and the hold
miss of -29.7 ps within the top at FF against the flat port reference.

Not checked
===========

That the slice's clock tree shifts as a whole between the slice alone and the
flat block was checked on the one path above only. The slice alone starts its
tree at the ``clk`` port behind the driving cell of its constraints, and the
flat block at the trunk, so the slews at the slice's root differ. The block's
own ports keep the reference that the block's constraints take in a flat run,
the register nearest the mean of both levels, and not the top's alone that
sign-off takes. The slice's own run reads the flow's routed SPEF, not
parasitics extracted afresh as in the slice's sign-off. Ports that flat timing finds constant
or unconstrained (92 on the late side, ``scan_en`` among them) have no early
cover. The ideal and aligned top clocks were not rerun except in
``flat-timing-bad``.
