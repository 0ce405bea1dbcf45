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
