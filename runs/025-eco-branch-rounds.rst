.. ============================================================================
.. 025-eco-branch-rounds.rst : ECO stage with clock-branch rounds, session only
.. ============================================================================

=========================================================================
Run 025: the ECO stage with clock-branch rounds on run 023's routed block
=========================================================================

1 Run
=====

A clean checkout of commit ``711c74c`` in run 023's build folder:
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``.
As in run 024, every stage up to ``6_final`` kept its database by the
hashes of its inputs, and only the threshold-voltage ECO and what follows
it ran. The machine was replaced while the sign-off command was running on
the new ``7_vt``, and the build folder was lost with it, so this run has
no sign-off figures. What follows is from the ECO session's own log, read
before the machine went.

2 Changes since run 024
=======================

Commit ``1bbf717`` runs the clock-branch step in up to three rounds, each
on a fresh extraction, and leaves alone every branch that clocks the SDC's
reference register for port budgets. Commit ``711c74c`` gives the path
searches their margins in the timer's unit, since they had searched at
0 ps, and lets the branch step take every endpoint below its goal.

3 Results
=========

The session chose ``u_base_unpack.sample_beat_q[53]`` as its reference
register, behind ``_153866__clone_5``. In run 024 the faster twin of that
gate had moved the reference clock by about 4.5 ps, which is the gap
between run 024's session (-6.5 ps) and its sign-off (-13.1 ps); this run
left that branch alone.

==============================  ==============================  ==============================
Figure (ECO session)            Run 024                         Run 025
==============================  ==============================  ==============================
setup at SS, func               -6.5 ps                         -5.1 ps
hold at FF                      +0.6 ps                         +3.3 ps
cells swapped                   1,335                           1,836
==============================  ==============================  ==============================

The last failing endpoint was ``g_lane[2].u_lane.head_q[22]``. Every swap
on its capture branch was refused, because slower capture buffers would
have taken the hold slack of ``g_lane[2].u_lane.head_q[19]`` at its scan
input from 5.1 to 3.2 ps, under the setup swaps' guard of 5 ps although
above the hold margin of 3 ps. Commit ``a7e8268`` lets the branch step
keep hold at the hold margin instead.
