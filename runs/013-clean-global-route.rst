.. ============================================================================
.. 013-clean-global-route.rst : clean checkout through global route
.. ============================================================================

=======================================
Run 013: clean checkout to global route
=======================================

1 Run
=====

Run 013 is ``make global-route`` in a clean clone of commit ``dbd3ff6``
with an empty build folder, on eight threads. Its stages up to the clock
tree gave run 010's figures again: after the tree, setup at SS -3.0 ps (TNS
-0.016 ns), hold -12.3 ps at SS and -30.0 ps at FF, and the repair at
global route started from -159.0 ps as run 010's had. Run 010 was stopped
during that repair; run 013 let it finish.

2 Results
=========

Global routing had no overflow on any layer (20.2% of the resources used,
814,850 um of wire). The repair after it took 52 minutes, with 4,084 cells
resized, 405 buffers, 79 clones and 1,230 hold buffers:

::

       0* | ... |  -158.962 |   -20251.3 |   -21460.4 |    668 | g_lane\[3\].u_lane.head_q\[12\]$_DFFE_PP_/D
    final | ... |   -57.091 |    -8167.8 |     -818.9 |     41 | g_lane\[2\].u_lane.head_q\[22\]$_DFFE_PP_/D

The flow's slack reports:

================  ===================  ===================
Figure            After the tree       After global route
================  ===================  ===================
setup at SS       -3.0 ps, -0.016 ns   -57.5 ps, -2.53 ns
hold at SS        -12.3 ps             +13.6 ps
setup at FF       +125.4 ps            +125.5 ps
hold at FF        -30.0 ps             +2.0 ps
================  ===================  ===================

This is the best global-route figure so far (run 005: -91.2 ps, -28.3 ns),
with 41 endpoints left, but it is not within the routing gate of about
20 ps, so no detailed route was started. The worst endpoints are lane
head registers (``g_lane[*].u_lane.head_q``), not the gated filter
branches of runs 006 and 011.

A timing session of its own on ``5_1_grt.odb`` (a new global route and
estimate at SS, which read -114.0 ps against the flow's -57.5, so only the
path's shape is taken from it) shows the worst path from
``g_lane[3].u_lane.word_head_q[1]`` to ``g_lane[3].u_lane.head_q[0]``. Its
launch clock passes ``clkbuf_leaf_6_core_clk_regs``, a ``BUFx24`` that
takes 166.6 ps to drive 10.4 fF, which is the long input wire that run 010
found on the same buffer (149.8 ps). The launch arrives at 515.8 ps and the
capture at 405.0 ps. The net into that buffer, ``clknet_2_1_0_core_clk_regs``,
has 11 loads (three leaf buffers and eight delay and skew buffers that
the leaf steps put ahead of other leaves) spread from x = 23.6 to 71.8 um
and y = 54.8 to 132.8 um, while its driver ``clkbuf_2_1_0_core_clk_regs``
stands at (96.5, 98.5), 64.5 um from ``clkbuf_leaf_6_core_clk_regs`` at
(32.0, 110.2). Placing that driver among its loads, or buffering the net
again after the leaf steps, is the next fix at the tree. It was not tried.
