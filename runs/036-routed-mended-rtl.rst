.. ============================================================================
.. 036-routed-mended-rtl.rst : run 035's build routed, with the hold-buffer ECO
.. ============================================================================

=======================================================================
Run 036: the mended RTL routed, hold buffers removed in the clock stage
=======================================================================

1 Run
=====

A copy of run 035's build folder (every stage up to ``5_1_grt`` of commit
``db2b07b``, with their input hashes) and a clean clone of ``db2b07b``:
``make signoff NUM_CORES=11 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record``,
started at 18:55. ``make`` kept the five stages up to global routing,
since none of their inputs had changed, and began with detailed routing.
While it routed, commit ``543117b`` (branch ``run036``, on ``db2b07b``,
merged into ``main`` as ``ce082bd``) changed only
``flow/scripts/eco_clock.tcl``, whose content the clock stage's input hash
reads when the stage starts, so the clock stage of this run is that of
``543117b``. The RTL is that of commit ``6adca9e``.

The clock stage of ``543117b`` removes each buffer of hold repair
(``hold`` and a number) whose worst setup slack through it at SS is below
5 ps and whose worst hold slack through it at FF, less its own delay on
that path, is 15 ps or more; its loads move to its input net, which is
routed again with the other nets that the stage touches. In a trial on
run 035's ``5_1_grt.odb`` (placement estimates, no detailed route), 29 of
3,197 hold buffers were chosen, among them ``hold28052`` on
``s_base_tvalid``'s net (83.2 ps of hold slack at FF, 36.1 ps of it the
buffer's), and setup at SS went from -71.7 ps to -5.2 ps with the worst
hold at both corners unchanged.

2 Stages
========

Stage times are the flow's own logs.

==================  ===========  ==========  ============================================
Stage               Ended        Elapsed     Figures
==================  ===========  ==========  ============================================
to global route     (run 035)    -           kept from run 035 (section 2 of its record)
detailed route      23:10        4 h 14 min  0 violations after 7 iterations (21,544 after
                                             the first), 641,793 um, 1,030,781 vias, peak
                                             35.9 GB (run 031: 1 h 29 min, 615,323 um)
final report        23:19        9 min       setup at SS -54.3 ps (TNS -1.69 ns), hold at
                                             FF +2.0 ps (run 031: -38.5 ps)
clock stage         00:17        57 min      1 hold buffer removed, 4 repeaters, 8 slow-net
                                             buffers, 5 clock leaf nets split; route 0
                                             violations; setup at SS -56.8 ps (TNS -1.85
                                             ns), hold at FF -4.0 ps (flow's report)
Vt ECO              not ended    -           started 00:17 from setup at SS -69.1 ps
                                             (TNS -3.47 ns), hold at FF +4.0 ps by its
                                             own session; -17.6 ps and +0.3 ps after
                                             four rounds; stopped (section 4)
==================  ===========  ==========  ============================================

The detailed route took 2.9 times run 031's time on about the same
threads: its first iteration left 21,544 violations and its second took
80 min. The reason was not looked into.

3 Clock stage and the hold buffers
==================================

The clock stage's session (the routed block's extraction, the SDC read
after it) read setup at SS -66.6 ps before its changes. It gave 31
register clock pins over 45 ps at TT on 5 leaf nets a buffer, 4 long
wires of failing setup paths a repeater (among them ``net4555``, 75.4 ps
over 175.9 um from the port ``s_base_tvalid``), and 4 signal nets with
slow edges 8 buffers. Of 3,197 hold buffers it removed one,
``hold28014`` (setup at SS -8.7 ps, hold at FF 28.9 ps less its own
11.5 ps).

``hold28052`` stayed. A timing session on this run's ``6_final.odb``
with its extraction and the SDC read after it (the clock stage's own
setting) gives, through it, setup at SS -66.6 ps with 85.3 ps of the
buffer's, and hold at FF +26.7 ps with 28.3 ps of the buffer's: without
it hold would miss by about 1.6 ps by this estimate (wires unchanged), on the path from ``s_base_tvalid``
through the buffer and ``_147264_`` (AND3x2) to
``u_base_unpack.state_q[1]``. The trial on run 035's global route had
read 83.2 ps there with placement estimates and the stage's written SDC,
so the rule chose it there and not here. The buffer's two loads share
it: ``_147264_`` leads to the hold-critical register, and on run 035's
global route ``_079946_`` led to the ``sample_beat_q`` registers, whose
setup the buffer lengthens. Moving the hold delay to the hold-critical register's input,
and off the loads that do not need it, was not tried.

4 State at the end of this record
=================================

The clock stage's route of the touched nets began at 23:36; its first
iteration ended with 403 violations after 14 min (peak 36.3 GB), and the
route ended with none at 00:12, 36 min in all (run 031: 13 min). The
stage's final report read setup at SS -56.8 ps and hold at FF -4.0 ps.
The threshold-voltage ECO started at 00:17; its own session (the
extraction, the SDC read after it, as the sign-off command reads it)
read setup at SS -69.1 ps (TNS -3.47 ns) and hold at FF +4.0 ps at its
start, against run 031's -38.8 ps, from which that ECO gained 43.6 ps.
Its rounds read, by the same session:

.. code-block:: text

   vt_eco: setup round 1, 376 paths, 923 cells faster
   vt_eco: setup at SS -19.4 ps, hold at FF 0.3 ps
   vt_eco: setup round 2, 47 paths, 56 cells faster
   vt_eco: setup at SS -19.0 ps, hold at FF 0.3 ps
   vt_eco: setup round 3, 21 paths, 11 cells faster
   vt_eco: setup at SS -17.6 ps, hold at FF 0.3 ps
   vt_eco: setup round 4, 21 paths, 6 cells faster
   vt_eco: setup at SS -17.6 ps, hold at FF 0.3 ps

The run was stopped at 00:32 in its fifth round, before the views and
the sign-off command, since the swaps had stopped gaining and setup
stood 17.6 ps short. The build folder holds every stage up to ``6_clk`` with its
input hash, for the branch ``run036`` at ``543117b``, so ``make
signoff`` in a checkout of that commit in the same folder runs the
threshold-voltage ECO again from its start.

What this run shows:

* The head's RTL routes with no violation from run 035's global route,
  and the flow's final report reads setup at SS -54.3 ps and hold at FF
  +2.0 ps, against run 031's -38.5 ps before its ECO stages.
* Detailed routing took 4 h 14 min, 2.9 times run 031's.
* The clock stage left setup at SS 2.5 ps worse by the flow's report and
  hold at FF at -4.0 ps, and the threshold-voltage ECO starts 30.3 ps
  further from timing than run 031's did. It gained 51.5 ps in four
  rounds and stood at -17.6 ps, the last two rounds gaining nothing, so
  threshold-voltage swaps alone do not close this layout.
* The hold buffer on ``s_base_tvalid``'s net carries hold at FF on the
  routed block, so removing it whole, as the rule of ``543117b`` would,
  does not serve; its loads that do not need it would.
