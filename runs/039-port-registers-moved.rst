.. ============================================================================
.. 039-port-registers-moved.rst : the head's RTL from an empty build folder
.. ============================================================================

=====================================================================
Run 039: port registers moved near the mean before global routing
=====================================================================

1 Run
=====

A new checkout of ``main`` at commit ``e1925bb`` on a machine whose build
folder was empty (run 038's was gone): ``make eco-vt NUM_CORES=14``,
started at 14:22. The RTL is that of commit ``6adca9e``. The ``make``
process alone was killed at 14:45, once its clock tree stage had
started, so that the stage ran to its end and wrote its hash but global
routing did not begin; commit ``f3711ba`` (the port
register move of ``flow/scripts/port_skew.tcl`` before global routing,
the port report of every final report, and the threshold-voltage ECO's
port round) was then written, and ``make eco-vt NUM_CORES=14`` ran again
from 15:28. It kept the four stages up to the clock tree by their input
hashes, and the global route's hash is that of ``f3711ba``'s files.

Against run 038 it carries the flow changes of ``f3711ba`` and, from
its threshold-voltage ECO on, ``ec94844`` (section 7); commit
``f324314`` came after the first pass of its clock stage (section 8):

* Before global routing, each port register of ``core_clk`` more than
  30 ps from the mean clock arrival at SS or FF, on placement estimates,
  moves its clock pin to the leaf net of its own clock gate (or of the
  ungated tree of its clock port) within 30 um, or to a net up its own
  clock chain, whose timing brings it nearest the mean. An early
  register with no such net would take a delay buffer.
* Every final report (after detailed routing, the clock stage and the
  ECO) gives port skew by the flow's measure (``6_port_skew.rpt``).
* The threshold-voltage ECO swaps clock buffers above a port register of
  ``core_clk`` still beyond 45 ps, toward the mean, under the slack rules
  of its clock-branch rounds, after giving the worst paths into the data
  pins of the register's leaf the room that the move needs
  (``ec94844``).
* The clock stage's route reroutes the nets that the router's report
  names, and stops if a violation stays (``f324314``).

2 Stages
========

Stage times are the flow's own logs.

==================  ===========  ==========  ============================================
Stage               Ended        Elapsed     Figures
==================  ===========  ==========  ============================================
synthesis           14:28        6 min       -
floorplan           14:31        2 min       -
placement           14:45        14 min      -
clock tree          15:24        39 min      setup at SS -3.2 ps (TNS -14.7 ps), hold at
                                             FF +14.9 ps, port skew 53.4 ps at SS and
                                             31.3 ps at FF over 711 port registers (run
                                             037: the same figures)
global route        16:35        1 h 7 min   11 port registers moved (port skew 53.4 ->
                                             22.6 ps at SS, placement estimates); setup
                                             at SS -41.1 ps (TNS -3.37 ns), hold at FF
                                             +10.0 ps (run 037: -32.6 ps, -1.31 ns, +8.8
                                             ps)
detailed route      17:54        1 h 19 min  0 violations after 7 iterations (21,571,
                                             3,792, 2,539, 55, 18, 18, 0), 641,039 um,
                                             1,027,485 vias, peak 36.7 GB, 16.4 h of CPU
                                             time on fourteen threads
final report        17:59        5 min       setup at SS -35.7 ps (TNS -1.76 ns), hold at
                                             FF -2.7 ps; port skew of core_clk 54.4 ps at
                                             SS and 56.8 ps at FF
clock stage (1st)   18:27        28 min      11 clock leaf buffers, 10 repeaters, 3 hold
                                             buffers moved to 6 hold cells; its route left
                                             179 violations (section 6); setup at SS
                                             -35.7 ps, hold at FF -22.6 ps
Vt ECO (1st)        18:52        24 min      setup at SS +3.6 ps, hold at FF +3.6 ps,
                                             port skew of core_clk 28.0 ps at SS and 45.5
                                             ps at FF (section 7); not kept
clock stage (2nd)   stopped      42 min      commit ``f324314``, 18:53 to 19:35: 179
                                             violations again after each rerouting round
                                             (section 8)
==================  ===========  ==========  ============================================

The clock tree stage took 39 min against run 037's 1 h 41 min on four
threads with the same result to the tenth of a picosecond, so this
machine is faster than run 037's, or less loaded.

3 Port registers before global routing
======================================

The stage's report (``5_port_skew.rpt``, placement estimates, SS and FF
loaded together) reads:

.. code-block:: text

   port skew of core_clk before: 53.4 ps over 711 port registers, 11 beyond the guard of 30.0 ps
   u_vfilter.older_carry_q\[52\]$_DFFE_PP_: 53.4 ps at core_clk slow, clock pin from clksplit_net_6422396 to clknet_1_1__leaf__150551__clone_1_gclk (5.8 um away), now 9.0 ps; 3 nets tried
   core_reset_q$_DFF_P_: 42.9 ps at core_clk slow, clock pin from clksplit_net_14622478 to clknet_leaf_64_core_clk_regs (12.4 um away), now 1.8 ps; 2 nets tried
   u_base_unpack.newest_pair_q\[2\]$_DFFE_PP_: 32.7 ps at core_clk slow, clock pin from clksplit_net_14822480 to clknet_leaf_44_core_clk_regs (23.1 um away), now -4.4 ps; 6 nets tried
   (six more newest_pair_q registers to clknet_leaf_44_core_clk_regs, two to clknet_leaf_45_core_clk_regs)
   port skew after: 22.6 ps, 0 beyond the guard; 11 clock pins moved, 0 delay buffers, 0 left

These are the 11 registers that run 038's sign-off command found over
50 ps at SS on its ``7_vt``, where ``core_reset_q`` read 64.2 ps: each
sat behind a split buffer of ``split_clock_nets.tcl`` below a leaf whose
leaf balance had delayed it toward the 90th percentile of the leaf
arrivals. ``core_reset_q`` moved up its own chain to the net of its leaf
buffer ``clkbuf_leaf_64_core_clk_regs``. The move took about 30 min of
the stage, since each candidate net is timed by a full estimate.

A trial of the same step on a tree built from this run's placement in a
session of its own (the tree stage up to its useful-skew step, without
its scan restitch and repairs) read 54.3 ps before and, at a guard of
35 ps, 33.9 ps after, moving two registers; at a guard of 25 ps it moved
the same 11 as here and left 20.7 ps. The comment in
``port_skew.tcl`` gives that trial's figure for ``core_reset_q`` (44.5
ps); this run's tree read 42.9 ps.

4 Global route
==============

No overflow. The repair's table ended at -42.5 ps with 505 endpoints
failing, and the stage's report (``5_1_slack.rpt``) reads:

.. code-block:: text

   slow   setup    -41.1 ps  tns    -3372.3 ps  hold     30.7 ps
   fast   setup    127.8 ps  tns        0.0 ps  hold     10.0 ps

The worst paths at SS run from ``g_lane[1].u_lane.read_offset_q[5]`` to
the same lane's ``head_q`` (-41.1, -32.0 and -29.3 ps), the lanes' loop
that bound runs 035 to 038 too; no port path is among them. Run 037 read
-32.6 ps here from the same tree.

The repair's table had stood at -55.6 ps after 380 iterations and worked
on 653 endpoints at first (the 20% share of the setting).

5 Port skew once routed
=======================

The final report's port skew (``6_port_skew.rpt``, the extraction of
``6_final``, SS and FF loaded together):

.. code-block:: text

   core_clk slow   port skew   54.4 ps over 711 port registers
   core_clk fast   port skew   56.8 ps over 711 port registers
   ring_clk slow   port skew   51.5 ps over 78 port registers
   ring_clk fast   port skew   29.8 ps over 78 port registers

A timing session on ``6_final`` with its SPEF read for each corner and
the SDC read after it lists the latest port registers: all 18 clock pins
of ``clknet_leaf_34_core_clk_regs`` (``u_base_unpack``'s ``reset_q``,
``state_q``, ``write_mask_q``, ``row_index_q`` and ``framing_q``, two
other port registers and three registers off port paths) at 53.9 to 54.4
ps after the mean at SS and 56.3 to 56.8 ps at FF; the earliest port
registers sit 24.5 ps before it at SS. These registers were less than 16
ps from the mean on placement estimates before global routing, so the step of
section 3 left them. Their leaf hangs, below a split buffer, a delay
buffer of the leaf balance and a useful-skew buffer, from
``clkbuf_3_1_0_core_clk_regs`` at (76.7, 91.7) um, whose branch wire to
the split buffer ``clksplit_14022473`` at (142.2, 92.7) um reads 60.2 ps
at SS and 62.6 ps at FF once extracted: the split step placed that buffer
among its loads, 65 um from its driver, and the routed wire is far slower
than the placement estimate of it. Since the wire's delay is about the
same at both corners while the mean is not, the register's distance from
the mean is larger at FF. Their setup at SS is -0.8 to +13.5 ps at six
of their data pins (paths from the ``s_base`` ports, three of them
through hold buffers that the clock stage keeps), with 144 to 726 ps at
their outputs, which is why the useful-skew step delayed the leaf.

6 Clock stage, first pass
=========================

The clock stage of commit ``f3711ba`` (its ``eco_clock.tcl`` is that of
``8c410e1``) ran on ``6_final`` from 17:59. Its session read setup at SS
-42.2 ps before its changes. It found 20 of 12,512 register clock pins
over 45 ps at TT on 4 leaf nets (worst 70.0 ps) and gave them 11 clock
buffers, gave 10 long wires of failing setup paths a repeater, removed
none of 3,047 hold buffers, and moved 3 of the 6 hold buffers on failing
setup paths to 6 hold cells at their endpoints. The buffers on the paths
into ``u_base_unpack.write_mask_q[0]``, ``write_mask_q[2]`` and
``state_q[1]`` stayed, since those registers would have had -47.4 to
-77.2 ps of setup with a hold cell.

The 44 touched nets were routed with every other wire kept. The router
stopped once on DRT-1231, ``net22067`` lost its wire as the script
provides, and the route then read 452, 198 and 183 violations after its
first three iterations and 179 from the 4th to the 64th: 112 shorts, 27
metal spacing, 27 end-of-line keep-out, 7 cut spacing, 4 end-of-line
spacing and 2 cut shorts, each between a touched net (``net4555``,
``net19161``, ``net17821``, ``net17152``, the leaf net
``clknet_1_1__leaf__078426_`` and others) and a kept wire or the VDD
rail. The script of ``8c410e1`` did not read the router's report, so the
stage wrote ``6_clk`` with them. The flow's report on ``6_clk`` read
setup at SS -35.7 ps (TNS -1.01 ns), hold at FF -22.6 ps and port skew
54.4 ps at SS and 56.8 ps at FF. A timing session on ``6_clk`` with the
SDC read after the extraction read hold at FF -14.4 ps at
``u_base_unpack.framing_q`` from ``s_base_tuser``, one of the late leaf's
registers.

7 Threshold-voltage ECO, first pass
===================================

The ECO of commit ``ec94844`` on that ``6_clk``, by its own session:

.. code-block:: text

   vt_eco: setup round 1, 382 paths, 1601 cells faster
   vt_eco: setup at SS -6.8 ps, hold at FF -14.4 ps
   vt_eco: setup round 2, 12 paths, 37 cells faster
   vt_eco: setup at SS 0.2 ps, hold at FF -14.4 ps
   vt_eco: hold round 3, 3 paths, 2 cells slower
   vt_eco: setup at SS 0.2 ps, hold at FF -6.0 ps
   vt_eco: clock branches round 1, setup: 2 endpoints, 2 swaps
   vt_eco: clock branches round 1, hold: 2 endpoints, 4 swaps
   vt_eco: setup at SS 4.1 ps, hold at FF -0.4 ps
   vt_eco: port skew of core_clk 51.6 ps over 711 port registers, 15 beyond the guard of 45.0 ps
   vt_eco: port room round 1, 1 paths below 11.3 ps, 7 cells faster, 2 back for hold
   vt_eco: clksplit_14022473 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL for port register _150756_, 51.3 to 47.7 ps from the mean
   vt_eco: clkbuf_3_1_0_core_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL for port register _150756_, 47.7 to 45.1 ps from the mean
   vt_eco: port skew of core_clk 45.5 ps after the port swaps
   vt_eco: 1673 cells swapped

The hold branch round had already given the late leaf's chain faster
buffers for the hold miss at ``framing_q`` (its leaf buffer, the
useful-skew and leaf-balance buffers and ``clkbuf_2_0_0_core_clk_regs``),
which took port skew from 56.8 to 51.6 ps; the port round then swapped
the two buffers left above the leaf. The session's end read setup at SS
+3.6 ps and hold at FF +3.6 ps, and the flow's report on ``7_vt``:

.. code-block:: text

   slow   setup      3.6 ps  tns        0.0 ps  hold     24.0 ps
   fast   setup    147.5 ps  tns        0.0 ps  hold      3.6 ps
   core_clk slow   port skew   28.0 ps over 711 port registers
   core_clk fast   port skew   45.5 ps over 711 port registers

This ``7_vt`` carries the clock stage's 179 routing violations, so no
views were built from it and the sign-off command was not run on it.

8 Clock stage, second pass
==========================

Commit ``f324314`` makes the clock stage's route read the router's
report: every signal net that it names loses its wire and the route runs
again, up to three rounds, and a violation left after them stops the
stage. Read by ``hrd_route_violation_count`` in a plain Tcl shell, the
first pass's report gives 179 violations, the clean report of this run's
detailed route 0, and a missing report stops with an error. ``make eco-vt
NUM_CORES=14`` ran again from 18:53 on the same build, keeping every
stage to ``6_final``.

Its session made the same changes as the first pass, and its route went
as before: DRT-1231 on ``net22067``, then 452, 198, 183 and 179
violations, and 179 to the 64th iteration. The first round of the new
step took the wires off the 99 signal nets that the router's report
named; their route read 809 violations after its first iteration and
179 again at its 64th, with the same 99 nets named. The stage was
stopped by hand at 19:35 in the second round, since the rounds did not
converge and the step would have stopped it with an error after the
third. The build folder holds every stage to ``6_final`` with its input
hash and the first pass's ``6_clk``, whose stage hash was removed when
the second pass started, so ``make`` runs the clock stage again.

Of the first pass's 179 violations, 56 lie on M3, 48 on M6, 32 on M4 and
22 on M2; the nets most often named are the new wires of the stage's
setup repeaters and the nets they cut (``net14783`` with ``net15944``
13 times, ``net17613`` with VSS 10 times and with VDD 7 times,
``net4555``, ``net17152``, ``net17893``, ``setupwire_7_net``), and the
nearest new cells are the setup repeaters and the moved hold cells. In
run 038 the same stage (7 repeaters, one moved hold buffer) routed with
no violation. Whether the router's second call in the session after
DRT-1231 keeps stale pin access, or the new cells' pins are the cause,
was settled by a session of its own on the first pass's ``6_clk``
(fillers removed, the 99 nets' wires taken off, ``detailed_route
-droute_end_iter 12`` on fourteen threads, from 19:34): its route read
630, 23, 6 and 0 violations after its first four iterations and ended
with none in about 16 min, with no DRT-1231. The same nets routed clean
in a new session and not in the clock stage's, whose router had stopped
once on DRT-1231 and was called again in the same session. That trial's
database was not carried on: it has no fill and no final report, and
the clock stage must route clean by itself.

9 Where the run stands
======================

No ``6_clk`` without routing violations, so no ``7_vt``, views or
sign-off command, for the head's RTL. Release 1.3 (commit ``17a69f7``,
RTL ``754e30d``) stays the signed-off release. Next: the clock stage's
route in a session of its own once the router has stopped on DRT-1231
(the trial above), then the clock stage, the ECO, the views released
before the sign-off command with ``--record``, the project's scripts and
``--release``.
