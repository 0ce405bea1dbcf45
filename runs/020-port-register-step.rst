.. ============================================================================
.. 020-port-register-step.rst : one useful-skew step for port registers, at CTS
.. ============================================================================

=======================================================================
Run 020: one useful-skew step for port registers, judged after the tree
=======================================================================

1 Run
=====

Run 019 holds every port register's leaf out of the useful-skew step after
the tree. Its clock tree stage ended with setup at SS of -27.0 ps, on the
enable of ``_153866__clone_4``, a clone of ``u_base_unpack``'s clock gate
driven from ``s_base_tvalid``: in run 015 that gate had taken four delay
buffers, which met its enable and made its port registers late. Run 020
lets a port register take one step of 25 ps at most, its own leaf's and
its clock gate's together (``hrd_skew_clock_leaves`` with a step budget
for the held registers). It is the clock tree stage only, on run 019's
placed database (the same synthesis, floorplan and placement, by the
stages' input hashes), on six threads instead of eight, from a working
copy whose change was not committed; the patch is described here and not
kept in the flow.

2 Result
========

Figures after the tree, at SS in mode ``func``, with placement estimates;
port skew is the largest distance of a ``core_clk`` port register from the
port registers' mean, and clock slew the worst register clock pin, both
from the same estimates. In runs 019 and 020 the only clock pins over
40 ps are the nine SRAM clock pins (51 to 53 ps).

=========================  ==============  ==============  ==============
Figure                     Run 015         Run 019         Run 020
=========================  ==============  ==============  ==============
Setup at SS (ps)           -28.5           -27.0           -15.2
TNS at SS (ns)             -0.04           -0.66           -0.55
Hold at FF (ps)            -0.7            -9.9            -9.8
Leaves delayed             178             143             184
Port skew, estimated (ps)  69.9 (80 over)  26.8 (0 over)   38.7 (0 over)
Worst register clock slew  58.7            below 40        below 40
=========================  ==============  ==============  ==============

On run 015 the estimate of 69.9 ps read 131.1 ps at sign-off, so the
estimate understates the routed port skew by about half. Run 020 gains
12 ps of setup after the tree over run 019 and gives back 12 ps of port
skew margin.

3 Outcome
=========

Not taken further: only one detailed route fits at a time, and run 019,
already routing, is the release run. The step budget is the next attempt
on setup if run 019's routed port skew leaves room for it.
