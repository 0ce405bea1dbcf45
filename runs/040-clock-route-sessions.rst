.. ============================================================================
.. 040-clock-route-sessions.rst : the head's RTL again, for the clock stage's
..                                route in new sessions
.. ============================================================================

=====================================================================
Run 040: the head's RTL from an empty build folder, again
=====================================================================

1 Run
=====

A new checkout of ``main`` at commit ``aedaa27`` on a machine whose build
folder was empty (run 039's was gone): ``make final NUM_CORES=14``,
started at 19:44, and then ``make eco-vt NUM_CORES=14`` at commit
``befec82`` on the same build folder from 03:01 the next day (section 4). The RTL is that of commit ``6adca9e``; every flow input
up to the final report is that of run 039, so its stages are run 039's
again. The clock stage's route in new sessions (commit ``add586f``) and
its test (commit ``6718dd2``) were written while the run went on; they
are inputs of the clock stage alone, which starts after the final
report, so no stage hash of this run depends on them.

Its purpose is a routed block on which the clock stage runs with that
route, and then the threshold-voltage ECO, the views and the sign-off
command.

2 Stages
========

Stage times are the flow's own logs and the hash files' times.

==================  ===========  ==========  ============================================
Stage               Ended        Elapsed     Figures
==================  ===========  ==========  ============================================
synthesis           19:51        7 min       -
floorplan           19:56        5 min       -
placement           20:17        21 min      -
clock tree          21:25        1 h 8 min   setup at SS -3.2 ps (TNS -14.7 ps), hold at
                                             FF +14.9 ps (run 039: the same)
global route        23:37        2 h 12 min  11 port registers moved, port skew 53.4 ->
                                             22.6 ps at SS on placement estimates; setup
                                             at SS -41.1 ps (TNS -3.37 ns), hold at FF
                                             +10.0 ps (run 039: the same)
detailed route      06:42        3 h 41 min  0 violations after 7 iterations (21,571,
                                             3,792, 2,539, 55, 18, 18, 0), 641,039 um,
                                             1,027,485 vias, peak 37.2 GB, 47.3 h of CPU
                                             time (run 039: the same counts, length and
                                             vias); started again at 03:01 (section 4)
final report        06:50        8 min       setup at SS -35.7 ps (TNS -1.76 ns), hold at
                                             FF -2.7 ps; port skew of core_clk 54.4 ps at
                                             SS and 56.8 ps at FF (run 039: the same)
clock stage         07:53        1 h 3 min   11 clock leaf buffers, 10 repeaters, 3 hold
                                             buffers moved to 6 hold cells (run 039's
                                             first pass: the same); its route stopped on
                                             DRT-1231 in the stage's session and ended
                                             clean in a second session (section 5);
                                             setup at SS -35.7 ps (TNS -1.01 ns), hold at
                                             FF -22.6 ps
Vt ECO              08:46        53 min      1,677 swaps; setup at SS +3.6 ps, hold at
                                             FF +3.6 ps; port skew of core_clk 28.0 ps at
                                             SS and 45.5 ps at FF (section 6; run 039's
                                             first pass: the same)
==================  ===========  ==========  ============================================

Each stage up to the final report gave run 039's figures to the tenth
of a picosecond, and took 1.5 to 2.8 times run 039's time on the same
thread count (clock tree 1 h 8 min against 39 min, global route 2 h
12 min against 1 h 7 min, 8.7 h of CPU time, detailed route 3 h 41 min
against 1 h 19 min), so this machine is slower than run 039's.

3 The clock stage's route in new sessions
=========================================

In run 039 the clock stage's router stopped on DRT-1231 and was called
again in the same session, and stood at 179 violations through every
later call; a session of its own on the same database, with the same
nets unrouted, routed them clean (run 039, section 8). Commit
``add586f`` calls the router once per session for the nets to route:

* ``hrd_eco_route`` (``flow/scripts/eco_route.tcl``) returns 1 on a
  clean route (antenna repair included) and 0 when the route must go on:
  after DRT-1231 the nets of the pins without access lose their wires,
  after violations the signal nets that the router's report names lose
  theirs.
* ``hrd_eco_route_session`` then places the fill and writes
  ``6_1_fill.odb``, or writes ``<prefix>_<n+1>.odb`` for the next
  session, and writes ``<prefix>.state`` (done or again).
* The clock stage's recipe starts ``flow/scripts/eco_route_session.tcl``
  in a new ``openroad`` while the state says again, up to
  ``ECO_ROUTE_SESSIONS`` (4) sessions counting the stage's own, and fails
  if none is clean or the state is missing.

``make test-route-sessions`` (commit ``6718dd2``) lays out the flow's
own gcd design for asap7 and runs the route on it. Run here at about 21:25 on
two threads beside this run, in 5 min:

.. code-block:: text

   route_sessions: 40 nets lose their wires
   eco_route: 12 of 12 nets named by 12 violations lose their wires
   route_sessions: the first session hands 40 nets on with violations
   eco_route: session 2 of 7_test_route: done
   test-route-sessions: PASS

With ``ECO_ROUTE_SESSIONS=1`` it failed with status 2 (``7_test_route:
the route is not clean after the last of ECO_ROUTE_SESSIONS=1
sessions``). The hand-over after DRT-1231 is not in the test, which has no input
that makes the router stop so (none was tried). Its code is the
one that ran in run 039 but for the new session in place of a second
call.

4 Detailed route again
======================

The first detailed route was stopped at about 02:00, in its second
iteration, when the work of the day was landed. On a new checkout of
commit ``befec82`` with the same build folder, ``make eco-vt
NUM_CORES=14`` started at 03:01. ``make`` kept every stage up to global
routing by its input hash and ran the detailed route from its start.
It read the same counts after each iteration as run 039 and ended with
no violation and the same wire length and via count. The final report
read run 039's figures.

5 The clock stage on the block
==============================

The clock stage's own session made the same changes as the first pass
of run 039's: 11 clock leaf buffers on 4 leaf nets, 10 repeaters on
long wires of failing setup paths, and 3 hold buffers moved to 6 hold
cells. Its router stopped on DRT-1231 after 5 min, as in run 039, at a
pin (``g_lane[1].u_lane.read_slot_q[0]``, pin ``SE``) whose net
``net22067`` had not been touched. That net lost its wires too, the
database was written to ``7_clock_route_2.odb``, and the state said
again. The second session (07:10 to 07:43, fourteen threads) routed
with 273, 19, 4 and then 0 violations after its iterations, found no
antenna violation, placed 130,656 fill cells and wrote ``6_1_fill.odb``.
The final report and GDS followed, and the stage wrote ``6_clk`` at
07:53. Its own lines: ``runs/excerpts/040/clock_route.txt``; the flow's
slack and port skew reports after each stage:
``runs/excerpts/040/slack.txt``.

.. code-block:: text

   eco_route: detailed_route stopped: DRT-1231
   eco_route: 1 more nets lose their wires: net22067
   eco_route: session 1 of 7_clock_route: again
   [INFO DRT-0199]   Number of violations = 273.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: session 2 of 7_clock_route: done

The flow's report on ``6_clk`` read setup at SS -35.7 ps (TNS
-1.01 ns) and hold at FF -22.6 ps, and port skew of ``core_clk``
54.4 ps at SS and 56.8 ps at FF. Run 039's first pass read the same but
for TNS at SS (-1,009.2 ps against -1,013.9 ps) and setup at FF
(+156.1 ps against +148.6 ps); its route had left 179 violations and
this one none. These are the figures
that the threshold-voltage ECO starts from; it closes setup, hold and
port skew where it can.

So ``make eco-clock`` passed on this block with the route in new
sessions, where at commit ``aedaa27`` it stopped with "179 violations
left after the route". This is the DRT-1231 hand-over that the gcd test
does not cover (section 3), seen once here.

6 The threshold-voltage ECO
===========================

The ECO's choosing session on ``6_clk`` (07:53 to about 08:37) swapped
1,677 cells. Its own lines (``7_1_vt_eco.log``):

.. code-block:: text

   vt_eco: setup at SS -6.8 ps, hold at FF -14.4 ps      (after setup round 1)
   vt_eco: setup at SS 0.2 ps, hold at FF -14.4 ps       (setup rounds 2 to 6)
   vt_eco: setup at SS 0.2 ps, hold at FF -6.0 ps        (hold rounds 1 to 4)
   vt_eco: setup at SS 5.2 ps, hold at FF -2.1 ps        (clock branches round 1)
   vt_eco: port skew of core_clk 53.2 ps over 711 port registers, 15 beyond the guard of 45.0 ps
   vt_eco: port skew of core_clk 45.5 ps after the port swaps
   vt_eco: 1677 cells swapped

The hold miss left is at ``u_base_unpack.framing_q``, the port register
behind the late leaf ``clkbuf_leaf_34_core_clk_regs`` (run 039,
section 5). Its leaf, skew and delay buffers took faster twins (-5.7 to
-1.9 ps); the split buffer and the branch buffers above it were kept,
since a faster twin there takes setup at ``_150757_/D`` from 7.4 ps to
between -1.7 and +2.9 ps, or clocks more than 400 cells. The session
prints no slack after its port room and port swaps, which moved that
register to 45.0 ps from the mean. The flow's final report on ``7_vt``
(08:46) read setup at SS +3.6 ps (TNS 0), hold at FF +3.6 ps, and port
skew of ``core_clk`` 28.0 ps at SS and 45.5 ps at FF, run 039's first
pass's figures; so the -2.1 ps above was not left.

7 Where the run stands
======================

``make eco-vt`` ended at 08:46 with ``7_vt``. The views and the sign-off
command had not been run on it when this record was written, so there is
no sign-off verdict for the head's RTL yet. The build folder holds every
stage to ``7_vt`` with its input hash. Next: ``make views``, ``make
release-views``, then the sign-off command with ``--record`` on
``7_vt`` beside ``make -k check-scripts``, and ``--release`` if it
passes.
