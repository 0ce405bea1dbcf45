.. ============================================================================
.. 030-hold-by-class.rst : hold repair by class, scan restitch, kept-wire route
.. ============================================================================

==================================================================
Run 030: hold by class, chains by clock branch, kept-wire reroute
==================================================================

1 Run
=====

Release 1.3 (run 029) spent 11,330 hold buffers and 1,170 clock delay
buffers on 10,649 register clock pins. This run classes them, tries the
fixes that the class table points to on the clock tree and global route
stages, and finds why a routed database does not route again with its
wires kept. It starts from run 026's placed database (``3_place``, kept by
input hash in a build folder of its own, RTL ``754e30d``) and ran ``make
cts`` and ``make global-route`` on eight threads and ``make route`` on
twelve, with the flow of commit ``66bf731``. It is not a release run: no
ECO or sign-off command ran on it.

2 Hold buffers by class
=======================

``scripts/hold_classes.tcl`` (part of ``make check-clock-tree``) follows
each hold buffer to the loads past its chain and times each class at FF
in the mode that checks it (``SI`` pins and ``scan_out`` in ``shift``,
the rest in ``func``). On release 1.3's ``7_vt`` with extracted
parasitics:

===================  =======  ==========  =========  =================
Class                Buffers  Endpoints   Hold (ps)  Mode
===================  =======  ==========  =========  =================
scan                 7,005    4,543       3.0        shift
SRAM                 327      192         3.4        func
register             1,243    971         3.6        func
port                 732      166         6.5        func and shift
other                5        0           -          func
scan and register    1,667    1,714       6.6        func and shift
scan and SRAM        337      261         3.7        func and shift
scan, SRAM, reg.     10       54          13.5       func and shift
SRAM and register    4        8           19.7       func
all                  11,330
===================  =======  ==========  =========  =================

So 9,019 of the 11,330 buffers sit on scan hops. The worst ones join
gated branches far apart: ``u_tile_router.hold_valid_q`` to
``beat_pair_q[0][26]/SI`` launches at 251.1 ps and captures at 323.9 ps
at FF. The SRAM class is small (664 buffers with the shared rows), not
the 1,146 pins at five buffers each that the plan feared.

The clock delay buffers split into 735 from leaf balancing (371 behind
clock gates, 252 on leaf buffers, 78 ahead of port registers, 34 on SRAM
gates) and 435 from useful skew.

Hold slack at FF moved from the clock tree stage (``4_cts``, placement
estimates) to ``7_vt`` as below, for endpoints that started under 20 ps,
which are the ones a repair margin has to protect:

===================  ==========  ===============
Class                Endpoints   Worst loss (ps)
===================  ==========  ===============
scan                 2,940       15.3
register             416         12.9
scan and register    778         10.1
SRAM                 115         9.6
scan and SRAM        144         7.8
port                 16          4.3
===================  ==========  ===============

The clock tree stage's hold margin is therefore 16 ps
(``HRD_CTS_HOLD_MARGIN``), against 10 ps before. The global route stage
keeps 10 ps.

3 Fixes tried on the clock tree
===============================

Each probe below ran in an OpenROAD session on release 1.3's ``4_cts``
with its 9,955 hold buffers removed and ``repair_timing -hold
-hold_margin 10`` run again at both corners, so that the counts compare.

==========================================  ===========  =======  ==========
Probe                                       Hold cells   Latches  Together
==========================================  ===========  =======  ==========
as built (``BUFx2_ASAP7_75t_R``)            9,803        0        9,803
``HB1xp67`` to ``HB4xp67`` freed            5,649        0        5,649
chains stitched again by clock branch       3,137        868      4,005
==========================================  ===========  =======  ==========

With the HB cells freed, the repair took ``HB4xp67_ASAP7_75t_R`` alone,
and setup at SS did not move (-36.0 ps before the repair, -35.7 ps after).

Stitched by leaf (``flow/scripts/scan_restitch.tcl``), each chain keeps
its flops, ends and port buffers, and its groups run up the west half of
its stripe and down the east half. Hops between branches fell from 8,744
to 1,523 and the hop wire from 62.7 mm to 33.7 mm. A hop whose hold slack
at FF stays below the margin takes a ``DLLx1_ASAP7_75t_L`` lockup latch on
its launch branch. The synchronizer stages are kept consecutive; the
``u_commit_request_sync`` pair sits on two leaves and is left to hold
repair. ``scan_shift_sim`` passed on every chain of the restitched
netlist. Ordering the groups by clock arrival or by the tree's upper levels
saved latches (304 at four levels) at the cost of up to 18 ps of setup
at SS before repair, so the plain leaf order is kept.

Useful skew limited to two rounds (first trial of this run) cut the clock
delay buffers from 435 to 282, but left setup at SS after the stage's
repair at -38.6 ps against run 026's -14.7 ps, so the four rounds stay.
In release 1.3 the 1,382 registers behind three or four skew steps made
up the latest tenth of ``core_clk`` (473.6 to 564.6 ps routed at SS,
against 411.8 ps for the earliest), and most of its 152.9 ps of skew.

4 Clock tree stage with the fixes
=================================

The stage ran with the HB cells freed for hold repair alone, the chains
stitched again after useful skew and before setup repair, and the 16 ps
margin (29 min 58 s on eight threads):

====================================  ===========  ===========
Figure at the clock tree stage        Run 026      Run 030
====================================  ===========  ===========
hold buffers                          9,955        2,504
lockup latches                        0            1,122
clock delay buffers                   1,170        1,170
cells, fill, taps and end caps aside  100,796      94,399
setup at SS after setup repair        -14.7 ps     -23.9 ps
setup at SS after hold repair         -15.2 ps     -27.6 ps
hold at FF (estimate)                 -9.8 ps      +13.4 ps
port skew ``core_clk`` at SS          29.9 ps      29.0 ps
====================================  ===========  ===========

``scan_shift_sim`` passed on every chain of the stage's database after
global routing (8 chains, 10,649 cells, 1,434 cycles, no mismatch).

The port skew is the project's own measure of the sign-off figure
(``hrd_report_port_skew``), which read 36.6 ps on release 1.3's ``7_vt``
as the sign-off command did.

5 Global route
==============

The global route stage took 26 min 1 s on eight threads (run 026: 46 min
on twelve), most of it the flow's setup repair. Its hold repair found 40
endpoints short and added 43 buffers, where run 026's found 1,124 and
added 1,380.

====================================  ===========  ===========
Figure after global routing           Run 026      Run 030
====================================  ===========  ===========
hold buffers and lockup latches       11,330       3,669
cells, fill, taps and end caps aside  102,494      94,741
global route wire                     818,466 um   776,849 um
setup at SS                           -59.9 ps     -49.1 ps
hold at FF (estimate)                 -2.9 ps      +10.1 ps
``core_clk`` skew at SS (estimate)    148.8 ps     135.4 ps
====================================  ===========  ===========

The skew is read over register, latch and SRAM clock pins with
parasitics from the global routes. Run 029 routed read 152.9 ps against
run 026's 148.8 ps here. The 100 ps goal is not reached: the useful-skew
steps that make up most of it are the ones that setup at SS needs (section
3). On release 1.3, a gated branch's arrival estimated from placement was
11 to 72 ps later than routed (standard deviation 10.0 ps over the
registers), and estimated from the global routes within a standard
deviation of 5.1 ps, so a balance
after global routing would see the branches better than the clock tree
stage does. That was not tried.

6 Detailed route
================

``make route`` on twelve threads then took 1 h 39 min 30 s (run 026:
1 h 47 min) and ended with no violation and no antenna fault, with
615,323 um of wire. The router's iterations left 29,680, 3,821, 2,627, 60,
7, 7 and 0 violations (run 026: 32,221, 4,798, 3,575, 135, 4, 2, 1, 1 and
0), at a peak of 36.6 GB. The HB cells and the lockup latches raised no
pin access warning at global or detailed routing.

``make final`` then gave the flow's extracted report (``6_slack.rpt``,
mode ``flow``, each corner's SPEF read for it), before any ECO:

====================  ==========  ==========
Figure, ``6_final``   Run 026     Run 030
====================  ==========  ==========
setup at SS           -41.3 ps    -38.5 ps
TNS at SS             -1.04 ns    -0.97 ns
hold at SS            -1.6 ps     +13.8 ps
setup at FF           +149.1 ps   +106.1 ps
hold at FF            -6.2 ps     +4.1 ps
====================  ==========  ==========

Run 026's database reached +3.8 ps of setup at SS and +3.0 ps of hold at
FF at sign-off after the clock stage and the threshold-voltage ECO (run
029). Neither ran here.

7 Kept-wire route
=================

Runs 027 and 029 found 1,721 metal-spacing violations on M1 and 1,732 on
M2 when a routed database was routed again with its wires kept. Run 026's
``6_final``, with its fill taken out and routed again by hand with nothing
changed (six threads, two iterations), gave the same in the router's first
iteration: 1,721 on M1, 1,731 on M2 and 4 on M3, and the second iteration
left all 3,456. Each of them lies on a clock net (``clkdelay_net_*``,
``clkskew_net_*``, ``clknet_*``, the clones' gated nets) against a supply
rail or a cell's pin:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:clkdelay_net_57021922
       bbox = (8.1360, 104.7690) - (8.1540, 104.7940) on Layer M1
   Viol/Layer          M1     M2     M3
   Metal Spacing     1721   1731      4

The tree builder gives 1,159 clock nets non-default rules (``CTS_NDR_*``)
of wider spacing. With those rules taken off, the same route found no
violation in its first iteration (11 min 34 s) and stopped there, 17 min
31 s in all on six threads. ``drt::check_drc`` on the database as written
finds 1,167 other markers (mostly end-of-line keep-out on M2 and M3) that
the router does not report, so it is no stand-in for the route.

``flow/scripts/eco_route.tcl`` now takes the rules off and routes only the
touched nets, and the clock stage uses it by default
(``CLOCK_ROUTE=touched``). ``make test-reroute`` runs that route on a
routed database with nothing changed and fails on any violation;
``REROUTE_KEEP_RULES=1`` keeps the rules, as the run by hand above did.
The test itself, started on ten threads, stalled at 60% of the router's
first iteration for 25 minutes with no violation found and was stopped;
section 8 says what ran after. The two rerouting ECO rounds (``make eco``)
are removed.

8 Not run
=========

No clock stage, threshold-voltage ECO or sign-off command ran on this
run's routed database. Its only routed timing is the flow's final report
above; its clock slew at TT and its power were not measured. ``make test-reroute`` did not complete
through the test script, in either mode: the route that it runs was run
by hand with the rules kept (3,456 violations) and taken off (none).
