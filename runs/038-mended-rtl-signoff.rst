.. ============================================================================
.. 038-mended-rtl-signoff.rst : run 037's global route to sign-off
.. ============================================================================

=====================================================================
Run 038: the mended RTL from run 037's global route to the sign-off
=====================================================================

1 Run
=====

The checkout of ``main`` at commit ``503f2b0`` with run 037's build
folder (every stage up to ``5_1_grt``, with their input hashes; run 037
took run 035's stages up to placement): ``make signoff NUM_CORES=14
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, started at 01:17. ``make`` kept
the five stages up to global routing, since none of their inputs had
changed, and began with detailed routing. While it routed, commit
``8c410e1`` changed only ``flow/scripts/eco_clock.tcl``, whose content
the clock stage's input hash reads when the stage starts, so the clock
stage of this run is that of ``8c410e1``. The RTL is that of commit
``6adca9e``. Nothing else ran on the machine during detailed routing but
a two-thread timing session of about 4 GB for 15 minutes (the trial of
section 3).

2 Stages
========

Stage times are the flow's own logs.

==================  ===========  ==========  ============================================
Stage               Ended        Elapsed     Figures
==================  ===========  ==========  ============================================
to global route     (run 037)    -           kept from run 037 (section 2 of its record)
detailed route      04:50        3 h 32 min  0 violations after 7 iterations (29,885,
                                             3,840, 2,788, 44, 6, 6, 0), 639,466 um,
                                             1,018,035 vias, peak 37.1 GB, 45.2 h of CPU
                                             time on fourteen threads
final report        04:58        8 min       setup at SS -47.7 ps (TNS -0.46 ns), hold at
                                             FF -0.1 ps (run 036: -54.3 ps, -1.69 ns,
                                             +2.0 ps)
clock stage         06:00        about 62    1 hold buffer removed and 1 moved to 2 hold
                    (report)     min         cells, 7 repeaters, 4 slow-net buffers, 7
                                             clock leaf buffers on 4 leaf nets; route 33
                                             min, 0 violations (425 after the first
                                             iteration), peak 37.1 GB; setup at SS -41.6
                                             ps (TNS -0.68 ns), hold at FF +0.1 ps

3 Clock stage
=============

The clock stage's session (the routed block's extraction, the SDC read
after it) read setup at SS -47.7 ps before its changes, equal to the
flow's final report. It gave 7 long wires of failing setup paths a
repeater (among them ``net4555`` and ``net4554`` from the ``s_base``
ports, 72.7 and 73.9 ps over about 177 um), 2 signal nets with slow
edges 4 buffers, and 4 leaf nets 7 clock buffers. Of 2,967 hold buffers
the removal rule of ``543117b`` took one, ``hold27484`` (setup at SS
-5.9 ps, its delay 42.0 ps; hold at FF 41.6 ps less its own 17.3 ps).

The rule of ``8c410e1`` tried one buffer, ``hold27448`` (a BUFx2 in
RVT, setup at SS 4.7 ps through it, 40.7 ps of it its own delay), and
moved it: its two endpoints that needed its delay took an ``HB1xp67``
each, after which the session read, without the buffer, hold of 22.3 and
26.4 ps and setup of 145.4 and 45.3 ps at
``u_tile_router.bits_errors[3]`` and ``u_tile_router.port_state_q[3]``.
No other hold buffer lay on a path below 5 ps of setup at SS. The
trial of the rule on run 036's ``6_final`` (its session up to
legalization, two threads, during this run's detailed route) had moved
one of eight buffers tried, ``hold28093``, to five ``HB1xp67``, and kept
``hold28052`` on ``s_base_tvalid``'s net, whose registers
``u_base_unpack.state_q[1]`` and ``state_q[3]`` would have had -28.5 and
-25.4 ps of setup with a hold cell.

The 35 touched nets were routed with every other wire kept: 425
violations after the first iteration, 26 after the second, none at the
end, in 33 min (run 036: 36 min, run 031: 13 min). The flow's report
after the stage read setup at SS -41.6 ps (TNS -0.68 ns) and hold at FF
+0.1 ps, 6.1 ps better at SS than before the stage (run 036: 2.5 ps
worse).

4 Threshold-voltage ECO
=======================

The ECO's own session (the extraction, the SDC read after it, as the
sign-off command reads it) read setup at SS -41.6 ps (TNS -0.82 ns) and
hold at FF +0.1 ps at its start, against run 036's -69.1 ps. Its steps
read, by the same session:

.. code-block:: text

   vt_eco: setup round 1, 304 paths, 1126 cells faster
   vt_eco: setup at SS -14.3 ps, hold at FF 0.1 ps
   vt_eco: setup round 2, 6 paths, 0 cells faster
   vt_eco: hold round 1, 3 paths, 3 cells slower
   vt_eco: setup at SS -14.3 ps, hold at FF 0.4 ps
   vt_eco: hold round 2, 1 paths, 1 cells slower
   vt_eco: setup at SS -14.3 ps, hold at FF 3.6 ps
   vt_eco: setup after hold round 1, 6 paths, 0 cells faster
   vt_eco: capture leaves round 1, 1 paths, 0 leaf buffers slower
   vt_eco: clock branches round 1, setup: 3 endpoints, 6 swaps
   vt_eco: setup at SS 5.1 ps, hold at FF 3.6 ps
   vt_eco: 1136 cells swapped

The data-path swaps stopped at -14.3 ps after one round, with every cell
of the last six paths SLVT or held for hold; the clock-branch swaps (a
slower twin on the capture branch, a faster one on the launch branch)
then closed setup at SS. One capture leaf was kept, since one of its
loads is a lockup latch.

5 Sign-off
==========

``make signoff`` was stopped when its sign-off command started, after
the views; the views were released (``make release-views``: both models
changed, the abstract did not) and ``signoff run signoff/trembler_hrd.toml
-D build=build/trembler_hrd -D final=7_vt --out build/signoff/trembler_hrd
-j 12 --record`` ran at 06:45, beside ``make -k check-scripts``.
By 07:14 every check that had ended passed but ``clocks``: lock,
rebuilt, design, bench, size, placement, structure, coverage, grid,
crossings, macros, parasitics, electrical, slack (36 items), corners,
lvs, equiv, gatesim, power, ir, mutants, drc, routing, exceptions,
constrained and sdc. ``clocks`` failed two items:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.064211 ns (at most 0.05), core_reset_q$_DFF_P_/CLK at 0.5021, mean 0.4379; 11 of 711 port registers over
   fail port_skew/func/TT/core_clk: 0.052648 ns (at most 0.05), core_reset_q$_DFF_P_/CLK at 0.3787, mean 0.3261; 1 of 711 port registers over

``rtl`` and ``record`` had not ended when this record was written, so
the run has no verdict line here, and the views built by it were not
committed. The flow's report after the clock tree had read 53.4 ps of
port skew at SS (run 037's record); the clock-branch swaps of the ECO
and the routed wires left 64.2 ps.

Excerpts: ``runs/excerpts/038/`` (the flow's slack reports after each
stage, the ECO stages' own lines, the sign-off command's verdict).
