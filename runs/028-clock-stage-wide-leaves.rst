.. ============================================================================
.. 028-clock-stage-wide-leaves.rst : the clock stage run to its end
.. ============================================================================

=======================================
Run 028: the clock stage run to its end
=======================================

1 Run
=====

A clean clone of the flow at commit ``c198f52`` (RTL ``754e30d``), with
the build folder of run 027, which held run 026's stages up to the routed
database (``6_final``); ``make`` kept those by their input hashes. The
command was ``make signoff CLOCK_ECO=1 NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record``, started at 21:15. It ran the clock stage
(``make eco-clock``: ``eco_clock_nets.tcl``, then ``eco_clock.tcl``) to the
end of its route and fill, and was stopped at 01:12, in the stage's final
report, once its result had been measured: the threshold-voltage ECO, the
views and the sign-off command did not run, and ``runs/signoff.csv`` was
not written. The question was the one left open by run 027: do the four
slow clock leaf nets, routed at twice the width and spacing, bring the
clock slew at TT under 60 ps?

Commit ``c198f52`` removes the fill before the route and places it again
after it, as the ECO rounds do, so that antenna repair finds free sites.

2 Clock stage
=============

The TT session listed the same four nets as in run 027. Each took the rule
``hrd_clock_leaf`` (twice the width and the spacing on M2 to M7), and
every wire of the block was removed and routed again from the global
routes on twelve threads. The stage's own lines and the router's count of
violations after each iteration are in ``runs/excerpts/028/clock_stage.txt``.

The first four iterations followed the flow's own route of run 026
(32,627, 4,959, 3,758 and 201 violations, against 32,221, 4,798, 3,575
and 135), but the last dozen never cleared: from the fifth iteration on
the count moved between 3 and 38, and the route ended at its 64th
iteration with 3 violations, after 3 h 37 min (the flow's own: 1 h 47 min
to none). All three are ``Rect Only`` on M5 at one point of
``clknet_1_0__leaf__153862__clone_3_gclk`` (128.74, 73.68 um), where a
wire of the doubled width turns: M5 takes only rectangles, and the wider
wire's corner is not one. The antenna check found no violation, and
131,872 fill cells were placed again.

3 Clock slew
============

``eco_clock_nets.tcl`` on the stage's database (extraction with the kit's
rules, the functional mode at TT), the same script whose figures equalled
the sign-off command's on run 026:

======================================  =========  ==================
Register clock pin                      Run 027    Run 028, own check
======================================  =========  ==================
``u_vfilter.base_pair_q[19]``           78.9 ps    71.5 ps
``...g_newest_column[0].rows[84]``      78.9 ps    71.5 ps
``g_lane[3].u_lane.word_q[2][84]``      78.6 ps    70.9 ps
``g_lane[3].u_lane.word_q[2][52]``      78.1 ps    70.6 ps
``g_lane[3].u_lane.word_q[2][15]``      77.5 ps    70.0 ps
``u_vfilter.older_sum_q[16]``           69.6 ps    55.4 ps
pins over 60 ps                         6          5
======================================  =========  ==================

The doubled width took 7 to 8 ps off the worst pins and 14 ps off the
pin on the net with most of its wire above M3. The wires kept their
paths: ``clknet_2_0__leaf__153818__clone_1_gclk`` still runs 60.9 um on
M3 and ``clknet_1_1__leaf__153862__clone_3_gclk`` 59.2 um. Half the
resistance was expected to take about half of the 60 ps or so that the
wire adds to the leaf buffer's 17 ps; the gain was a quarter of that. The
wire's resistance is therefore not the whole cause: the wider wire's added
capacitance and the leaf buffer's drive into the whole net count too. No
sign-off figure was taken.

4 Outcome
=========

Not kept: the clock slew stays over 60 ps on 5 pins, the route leaves 3
``Rect Only`` violations on M5 and doubles the routing time. The clock
stage stays off by default (``CLOCK_ECO=0``); the pending row for clock
slew names this fourth attempt with its figure. The release stays at
1.2, from run 027.

A fifth attempt would shorten the far pins' wire rather than widen it:
the leaf buffer placed at the centre of its registers, or its far
registers taken onto a buffer of their own placed among them, ahead of
the flow's detailed route so that one complete run builds it. Runs 015
and 019 split slow nets by a buffer after the route and left 68.9 ps on
3 pins; neither moved the leaf buffer itself. This was not run.
