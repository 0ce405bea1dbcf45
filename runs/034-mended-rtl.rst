.. ============================================================================
.. 034-mended-rtl.rst : make signoff on the mended RTL, not finished
.. ============================================================================

=================================================
Run 034: make signoff on the mended RTL
=================================================

1 Run
=====

A clean clone of commit ``5e41bea`` with an empty build folder:
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``,
started at 09:08. The commit's RTL carries the three mends of release
1.3's RTL (escape word past its length, stall copies at a core reset, the
bitstream writer before lane reads), the lane's four-word prefetch ring and
the pair queue without its duplicate register. The flow is run 031's. The
run had not ended when this record was written; section 5 says how far it
came.

2 Stages
========

Stage times are the flow's own logs.

==================  ===========  ==========  ============================================
Stage               Ended        Elapsed     Figures
==================  ===========  ==========  ============================================
synthesis           09:17        9 min       -
floorplan           09:22        5 min       starting utilization 53.3%
placement           09:49        27 min      setup repair from -146.6 ps (TNS -47.1 ns,
                                             699 endpoints) to -0.59 ps (TNS -3.05 ps)
clock tree          11:14        1 h 25 min  406 useful-skew buffers, 1,224 lockup latches
                                             (1,629 hops between branches), 1,662 hold
                                             buffers, setup at SS -73.6 ps after repair,
                                             -74.2 ps after hold repair
==================  ===========  ==========  ============================================

3 Placement against release 1.3's RTL
=====================================

No placement log of runs 030 and 031 was kept, so release 1.3's RTL was
placed again beside this run with the same flow (a clean clone of commit
``69ba304``, ``make place NUM_CORES=6``, build folder of its own). The
table compares the placement stage's setup repair (SS, placement
parasitics, ideal clocks).

==========================  ===============================  ===============================
Figure                      Release 1.3's RTL (``69ba304``)  This run (``5e41bea``)
==========================  ===============================  ===============================
repair start, WNS           -115.7 ps                        -146.6 ps
repair start, TNS           -32.2 ns on 713 endpoints        -47.1 ns on 699 endpoints
worst endpoint at start     ``g_lane[0].u_lane.head_q[19]``  ``g_lane[1].u_lane.head_q[22]``
after repair, WNS / TNS     -0.48 ps / -0.75 ps              -0.59 ps / -3.05 ps
repair time                 432 s                            786 s
==========================  ===============================  ===============================

The worst path of ``head_q[22]`` before repair arrived at 908 ps on
release 1.3's RTL and at 1,093 ps here. Here it starts at
``read_offset_q[5]``, which selects the chunk pair from the rotated ring,
and passes a node of 13.8 fF that release 1.3's path does not have. The
repair closed both to within a picosecond.

The 4:1 rotation of the ring costs area: the floorplan read 53.3% here
against 52.5% for commit ``4469b4a``'s 16:1 pick (run 033), within the
check's 52% and 1.5 points.

4 Clock tree
============

The clock tree stage took 1 h 25 min, against 26 min in run 031, almost
all of it in the setup repair after the tree, which started from
-198.2 ps (end-point TNS -28.5 ns on 713 endpoints) and held its worst
endpoint at -91.9 ps for some 3,000 iterations while it worked on the
total. A timing session on ``4_cts.odb`` (placement parasitics, SS,
propagated clocks) gives the worst endpoints:

.. code-block:: text

   _155991__clone_1/ENA (ICGx1_ASAP7_75t_L) 1213.13 1287.29  -74.16 (VIOLATED)
   _155992__clone_5/ENA (ICGx1_ASAP7_75t_L) 1226.53 1298.26  -71.73 (VIOLATED)
   ...
   g_lane[1].u_lane.head_q[28]$_DFFE_PP_/D  1380.75 1427.22  -46.47 (VIOLATED)
   u_tile_router.bits_room_q$_SDFFE_PP0N_/D 1413.57 1454.84  -41.27 (VIOLATED)

The eight worst are the enables of ``u_base_unpack``'s two clock gates and
their clones, from ``s_base_tuser`` and ``s_base_tvalid``. The input delay
counts from the port registers' clock arrival (510.8 ps), while the gates'
clock arrives at 288.5 ps, and the enable logic takes 277 ps after the
500 ps budget. The same class of path was the worst of run 031 (+5.0 ps
after the ECO stages), but there the clock tree stage left -27.6 ps in
all.

Release 1.3's RTL was taken through the same stage beside this run (the
placement of section 3, ``make cts NUM_CORES=6``). Its setup repair after
the tree started from -125.5 ps (end-point TNS -19.0 ns on 608
endpoints) at ``_153866__clone_4/ENA``, the same gate, and within 130
iterations the worst endpoint was a lane's ``head_q`` at -68.2 ps. At 11:37, after 1,650 iterations, it stood at -31.6 ps, worst in a lane,
with end-point TNS -9.0 ns, and had not ended; run 031 left -23.9 ps
after this repair.

The worst lane path, to ``g_lane[1].u_lane.head_q[28]`` (-46.5 ps),
starts at ``word_head_q[0]``, which selects the 4:1 rotation of the ring.
Its clock arrives at 526.7 ps and ``head_q``'s at 431.4 ps, since the
useful-skew step delayed the leaf of ``word_head_q``, whose own input comes
from the loop's pop count. The logic from clock to output takes 844 ps, so
the path would meet setup with the two clocks equal.

At placement the enable of ``_155992_`` arrived at 825.8 ps (ideal
clocks) against 755.8 ps for the same gate on release 1.3's RTL. Its
``take`` net drives five loads against three, one of them the pair queue's
load select, and ``s_base_tvalid`` passes one more buffer. Whether the
pair queue's change or the placement's own variation makes the difference
was not found.

5 State at the end of this record
=================================

Global routing began at 11:14. Its setup repair started from -109.0 ps
(end-point TNS -25.1 ns on 843 endpoints), worst at
``g_lane[3].u_lane.head_q[16]``, and stood at -95.7 ps after 550
iterations at 11:37 (run 031 ended this stage at -49.1 ps). The run was
still in global routing when it was stopped, so it has no routed
database, no sign-off command and no release.

The head's RTL therefore misses setup by about 50 ps more than release
1.3's after the clock tree, on two kinds of path: the enables of
``u_base_unpack``'s clock gates from the ``s_base`` ports, and the lanes'
``head_q`` loop, where the ring of four words lengthens the fresh-bits
selection (section 3). Neither was mended in this run.
