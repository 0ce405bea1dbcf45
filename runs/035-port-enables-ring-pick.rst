.. ============================================================================
.. 035-port-enables-ring-pick.rst : make signoff on the mended RTL, second try
.. ============================================================================

=====================================================================
Run 035: make signoff with ungated port registers and the 16:1 pick
=====================================================================

1 Run
=====

A clean clone of commit ``db2b07b`` with an empty build folder:
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``,
started at 12:27. Against run 034 (commit ``5e41bea``) it carries two
changes, each aimed at one of the two kinds of path that run 034's clock
tree stage left failing:

* RTL (commit ``6adca9e``): the lane picks its fresh bits from the ring's
  sixteen 32-bit chunks by ``read_word_q`` and ``read_offset_q[6:5]``,
  registers alone. ``read_word_q`` holds ``word_head_q`` plus
  ``pop_pending_q``. The 4:1 rotation of the ring by ``word_head_q``, on
  run 034's worst lane path, is gone. The bench gives the same figures as
  at ``5e41bea``.
* Flow (commit ``db2b07b``): synthesis leaves off the clock gates every
  register whose enable comes from an input port through logic alone, so
  that the ``s_base`` beat registers' enables no longer end at a gate
  whose clock arrives some 200 ps before the leaves. In a trial on run
  034's canonicalized RTL, 626 registers kept their enable multiplexers
  and 10,284 registers were gated against 10,877.

2 Stages
========

Stage times are the flow's own logs.

==================  ===========  ==========  ============================================
Stage               Ended        Elapsed     Figures
==================  ===========  ==========  ============================================
synthesis           12:37        9 min       274 clock gates (run 034: 285)
floorplan           12:41        4 min       starting utilization 52.3% (run 034: 53.3%)
placement           13:00        19 min      setup repair from -194.2 ps (end-point TNS
                                             -33.5 ns on 681 endpoints) to -0.02 ps, in
                                             378 s (run 034: -146.6 ps, -47.1 ns on 699,
                                             786 s)
clock tree          14:13        1 h 13 min  319 useful-skew buffers, 1,174 lockup latches,
                                             setup at SS -0.9 ps after repair, -3.2 ps
                                             after hold repair (run 034: -73.6 / -74.2 ps)
global route        16:47        2 h 34 min  0 overflow, setup at SS -66.4 ps (TNS -6.72
                                             ns), hold at FF +9.9 ps; repair 2 h 19 min
                                             (run 031: the whole stage 20 min)
detailed route      not ended    -           started 16:49, stopped by the end of the
                                             session (section 6)
==================  ===========  ==========  ============================================

3 Clock tree
============

The clock tree stage (13:00 to 14:13, 1 h 13 min) gave 319 useful-skew
buffers on 162 leaves (run 034: 406) and restitched the scan chains with
1,174 lockup latches (1,543 hops between branches, 9,198 before). Its
setup repair after the tree started from -86.5 ps (end-point TNS -23.5 ns
on 734 endpoints) at ``g_lane[0].u_lane.read_word_q[1]``, against run
034's -198.2 ps (-28.5 ns on 713) at ``u_base_unpack``'s gate enables; no
clock gate enable was among the worst endpoints. The repair's table held
its worst endpoint at -50.1 ps (``g_lane[3].u_lane.head_q[16]``) for some
3,300 of its 4,100 iterations while it worked on the total, and its last
pass ended at -0.05 ps. The stage's own report then read setup at SS
-0.9 ps after the repair and -3.2 ps after hold repair (run 034: -73.6
and -74.2 ps; run 031: -23.9 and -27.6 ps).

A timing session on ``3_place.odb`` (placement parasitics, SS, ideal
clocks) gives the path of ``head_q[16]`` after the placement's repair:
from ``read_offset_q[6]`` through three buffers (fan-out 8, 27 and 12)
and 24 gates, at -0.6 ps. The path to ``read_word_q[1]`` starts at lane
3's length limit register ``g_length[9].limit_aligned_q[3]``, which
synthesis shares among the four lanes, and runs through seven majority
gates of the length compare to the pop decision and the 2-bit add.

A timing session on ``4_cts.odb`` (placement parasitics, SS, propagated
clocks) gives the worst endpoints of ``core_clk``, spread over four units:

.. code-block:: text

   u_tile_router.beat_pair_q[0][15]$_DFFE_PP_/D      1414.77 1417.98  -3.21
   u_tile_router.bits_room_q$_SDFFE_PP0N_/D          1367.49 1369.24  -1.75
   u_hfilter.complement_even_q[6]$_DFFE_PP_/D        1386.73 1387.75  -1.02
   g_lane[1].u_lane.head_q[23]$_DFFE_PP_/D           1342.68 1343.56  -0.88
   _150607_/ENA (ICGx1_ASAP7_75t_L)                  1294.56 1295.38  -0.82
   g_lane[2].u_lane.head_q[18]$_DFFE_PP_/D           1345.82 1346.64  -0.81
   u_base_unpack.sample_beat_q[31]$_DFFE_PP_/D       1375.40 1376.10  -0.70

4 Synthesized netlist
=====================

The sign-off command's ``rtl`` check (``--only rtl,equiv``, a folder of
its own, three jobs) on this run's ``1_synth`` (14:02 to 14:17) passed 7
of 7 items in 864 s, with 8 of 35,533 compare points on 20,000 random
cycles (``u_hfilter`` row registers); ``equiv`` passed too, but there it
compares the synthesized netlist with itself. Run 031 had failed ``rtl``
on release 1.3's netlist, on the
register that commit ``c825c83`` removed.

5 Global route and port skew
============================

Global routing had no overflow (803,985 um of estimated wire). The flow's
repair on the global routes started from -128.7 ps by its own table
(end-point TNS -21.8 ns on 649 endpoints; run 034: -109.0 ps on 843), and
took 8,368 s, since it works on every failing endpoint
(``-repair_tns 100``) and 649 of them failed. Its report after the stage
(``5_1_slack.rpt``, both corners in one session):

.. code-block:: text

   slow   setup    -66.4 ps  tns    -6718.4 ps  hold     20.0 ps
   fast   setup    136.4 ps  tns        0.0 ps  hold      9.9 ps

Run 031 ended this stage at -49.1 ps (TNS -3.87 ns). The three worst paths
all run from ``s_base_tvalid`` to ``u_base_unpack.sample_beat_q``, whose
enable is now a multiplexer at each register. Of the worst path's 451 ps
after the 500 ps input delay, 106 ps is a hold buffer (``hold28052``,
BUFx2 in RVT), one of the 80 that the repair on the global routes added
for hold, on the port's net ahead of the ``take`` logic and its three-buffer fan-out, so every
register behind that net pays for it. The capture leaf lies behind four
balancing delay buffers and one useful-skew step (clock at 446.6 ps
against the input delay's reference register at 501.1 ps).

The stage's port skew report after the clock tree
(``4_port_skew.rpt``) read 108.4 ps at SS over 711 port registers
(run 034: 49.5 ps over 659), against the 50 ps limit. A timing session on
``4_cts.odb`` (placement parasitics, SDC read after them) found one
register far from the mean: ``u_vfilter.older_carry_q[52]`` at +108.4 ps,
clocked through the clone ``_150551__clone_1`` of a clock gate whose
branch took four useful-skew steps and whose leaf took one more. Every
other port register lay within -22.7 and +32.3 ps, and
``core_reset_q`` at +42.9 ps. The post-tree step allows a port register
one useful-skew step, counting a gate's steps for every register behind
it. A session on ``4_cts.odb`` shows how this register took five: the leaf
buffer ``clkbuf_1_1__f__150551__clone_1_gclk``, which took four steps,
drives two registers (no port register among them), a lockup latch and
three buffers, one of which (``clkskew_14823523``, the fifth step) feeds
the split leaf ``clksplit_6422397`` with six registers, the port register
among them. The step counts a leaf's own registers only, so the four
steps of the leaf above passed the limit unseen.

6 State at the end of this record
=================================

Detailed routing started at 16:49 and had not ended when the session
ended, so this run has no routed database, no sign-off command and no
release. The build folder holds every stage up to ``5_1_grt`` with its
input hash, so ``make signoff`` on the same commit in that folder resumes
at detailed routing.

What this run shows:

* The two changes did what they aimed at: after the clock tree, setup at
  SS read -3.2 ps against run 034's -74.2 ps and run 031's -27.6 ps, and
  no clock gate enable was among the worst endpoints.
* After global routing the head misses setup at SS by 66.4 ps, 17 ps more
  than run 031 at the same stage, on the ``s_base_tvalid`` paths that a
  hold buffer on the port's net lengthens.
* Port skew after the tree misses its limit on one register, behind a
  gate branch with four useful-skew steps.
* The global route's repair took 2 h 19 min, which puts ``make signoff``
  from an empty folder past its 6 h goal.

Not tried in this run: hold repair of the port's paths at their
registers rather than on the port's net; counting, for a leaf's step,
the registers of the split leaves behind it; a lower share of failing endpoints for
the repair on global routes.

