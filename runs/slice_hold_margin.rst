Slice hold margin
=================

The first routed slice kept only 4.6 ps of hold slack at sign-off, at FF,
where the flow had repaired hold to a margin of 10 ps. Sign-off extracts the
layout again, and flat timing across the top can take another 4 to 6 ps
inside a block, so the margin was raised to 20 ps (``HOLD_SLACK_MARGIN``) and
the slice was routed again (``make slice-final``), then timed by the sign-off
command (``signoff run signoff/era_slice.toml --only slack``).

The RTL moved between the two runs (6,122 and 6,092 flops), so the figures
compare the margins, not single paths.

======================================  ===========  ===========
Figure                                  Margin 10    Margin 20
======================================  ===========  ===========
Sign-off hold slack (ps)                4.6          9.5
Sign-off setup slack (ps)               118.1        72.3
Hold buffers, clock tree and routing    3,793        6,528
Cell area with macros (um2)             11,311       11,528
Core utilization after routing          53%          54%
Cells without taps and fill             22,523       25,186
Router DRC violations                   0            0
======================================  ===========  ===========

::

    figures: period_ns=0.94118 setup_slack_ns=0.07234 hold_slack_ns=0.009545

The next routed layout, on later RTL with the same margin, kept 12.9 ps of
hold and 102.8 ps of setup slack at sign-off, and passed its clocks check::

    figures: period_ns=0.94118 setup_slack_ns=0.10281 hold_slack_ns=0.012861

The 20 ps margin is kept. It costs 217 um2 and 46 ps of setup slack, both of
which the slice can spare, and leaves the hold slack that flat timing needs.
The flow's own estimate stays about 10 ps above sign-off's at FF, which is
where the margin goes.
