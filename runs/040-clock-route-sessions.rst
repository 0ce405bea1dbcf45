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
started at 19:44. The RTL is that of commit ``6adca9e``; every flow input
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
detailed route      not ended    -           started 23:37; 30,397 violations after its
                                             first iteration, 38 min in; still in its
                                             second iteration at 01:59 (3,447 at 60%)
==================  ===========  ==========  ============================================

Each stage gave run 039's figures to the tenth of a picosecond, and took
1.5 to 2 times run 039's time on the same thread count (clock tree 1 h
8 min against 39 min, global route 2 h 12 min against 1 h 7 min, 8.7 h
of CPU time), so this machine is slower than run 039's.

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

4 Where the run stands
======================

Its detailed route had not ended when this record was written, so the
clock stage has not run with its new route on this block, and there is
no ``6_clk``, ``7_vt``, views or sign-off verdict for the head's RTL. The
build folder holds every stage to global routing with its input hash.
Next: ``make signoff NUM_CORES=14 SIGNOFF_JOBS=12`` on that folder (the
detailed route, the final report, the clock stage, the ECO, the views
and the sign-off command with the project's scripts).
