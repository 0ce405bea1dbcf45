.. ============================================================================
.. 007-scan-port-buffers.rst : scan ports with buffers of their own
.. ============================================================================

=====================================
Run 007: buffered scan ports
=====================================

1 Run
=====

Run 006 left six scan ports without a port buffer and a hold miss on the
path from ``scan_in[7]`` to its first flip-flop at every corner. At the
time of stitching, after global placement, the scan inputs had no load and
the scan outputs were driven by tie cells, so the flow's port buffering,
which runs before global placement, had given them no buffer. Commit
``b67151b`` makes the stitch script place a ``BUFx2_ASAP7_75t_L`` of its
own inside the core next to each of the sixteen scan pins.

Run 007 ran ``make place`` and then ``make global-route``, stopped during
global routing, with the flow of
commit ``b67151b`` in a build folder whose synthesis and floorplan were run
006's, kept since the sha256 of their inputs matched. The RTL is that of
commit ``754e30d`` and the flow runs on eight threads.

2 Placement
===========

Every scan port now meets a ``BUFx2_ASAP7_75t_L`` of the stitch and nothing
else: the sixteen port nets of ``3_place.odb`` each hold the port and one
buffer pin. The scan shift simulation passed on ``3_place.odb``: 8 chains,
10,649 flip-flops, 1,434 shift cycles, no mismatch. The timing repair after
detailed placement ended at +0.012 ps at SS, against +0.059 ps in run 006.

3 Clock tree
============

The clock tree stage took 29 min 33 s, against 15 min 29 s in run 006, most
of it in hold repair. The tree builder put four delay buffers ahead of the
core_clk register tree this time, and the leveling found the ungated
registers' mean arrival (422.1 ps) below the gated ones' (426.4 ps) and
removed none. The table compares the flow's own figures after the tree
with placement parasitics.

==========================  =====================  =====================
Figure                      Run 006                Run 007
==========================  =====================  =====================
setup at SS, WNS and TNS    -37.0 ps, -4.6 ns      -34.0 ps, -0.19 ns
hold at SS                  +14.5 ps               +10.7 ps
setup at FF                 +133.1 ps              +117.8 ps
hold at FF                  +6.6 ps                +4.6 ps
hold buffers                6,518                  6,898
==========================  =====================  =====================

4 Global route, stopped
=======================

Global routing ran, and its timing repair on the global routes found 607
endpoints missing setup at SS, worst -85.4 ps. It had brought the worst
slack to -22.9 ps when the run was stopped, 27 minutes into the stage, so
that this record could land; hold repair, the antenna check and the stage's
slack report had not run. Detailed routing and sign-off have not run on
this flow. The pending list and the sign-off figures stay those of run 006.
