.. ============================================================================
.. 027-eco-port-reference.rst : ECO stage again on run 026's routed database
.. ============================================================================

=====================================================
Run 027: ECO stage again on run 026's routed database
=====================================================

1 Run
=====

A clean clone of the flow at commits ``1901f7d`` to ``ceffb76`` (RTL
``754e30d``), advanced by ``git pull`` between attempts, with a build folder that held run 026's stages up to the
routed database (``6_final``). No input of those stages changed since run
026, which gave run 023's figures exactly on the same twelve threads, so
``make`` kept them by their input hashes, and the run started at the ECO
stage. It is therefore not a run from an empty build folder. The last
attempt was ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` at commit ``ceffb76``, from 18:51 to 20:23. The
run tried two changes:

* a clock stage (``eco_clock_nets.tcl``, ``eco_clock.tcl``): clock leaf
  nets that drive a register clock pin over 45 ps at TT take a
  non-default rule of twice the width and spacing on M2 to M7 and are
  routed again, since the 78.9 ps of run 026 came from leaf wires on M2
  and M3 (the global router keeps ``MIN_CLK_ROUTING_LAYER`` for the tree's
  inner nets only);
* the threshold-voltage ECO judges port paths against the mean clock
  arrival, as the sign-off command's one-corner choice of reference does,
  and no longer refuses the clock branch of its own reference register.

2 Clock stage
=============

The TT session listed four nets, its own lines:

.. code-block:: text

   eco_clock_nets: clknet_1_0__leaf__153942__clone_3_gclk, 2 pins over 45.0 ps, wire M2 22.5, M3 52.3 um
   eco_clock_nets: clknet_2_0__leaf__153818__clone_1_gclk, 3 pins over 45.0 ps, wire M2 26.9, M3 61.7, M4 4.0 um
   eco_clock_nets: clknet_1_1__leaf__153862__clone_3_gclk, 2 pins over 45.0 ps, wire M3 56.8, M4 5.1, M5 17.8, M2 15.8 um
   eco_clock_nets: clknet_1_0__leaf__153862__clone_3_gclk, 1 pins over 45.0 ps, wire M3 38.7, M2 10.5, M4 20.7, M5 22.4, M6 3.5 um
   eco_clock_nets: 8 of 10658 register clock pins over 45 ps at TT on 4 nets, worst 78.9 ps

Its extraction gave the sign-off command's figures on run 026 (78.9 and
69.6 ps at the same pins).

First route, with every other wire kept (commit ``1901f7d``, eleven
threads): the router's first pass ended with 4,815 violations and its
second with 3,996; 50 minutes in, the third stopped on
``[ERROR DRT-1231] Pin u_resid_store.entry_data_q\[0\]\[185\]$_DFFE_PP_/D
does not have access point``, a net that the stage had not touched.

Second route, the whole block from its global routes (commit
``0eb8132``, twelve threads): the first pass ended with 32,653 violations
after 26.5 minutes (the flow's own route: 32,221 after 23.8), and the run
was stopped in the second pass after one hour, since the route would have
needed about two hours and the ECO and sign-off another 1.5 h after it.
The clock stage is therefore off by default (``CLOCK_ECO=1``), and no
figure of it was measured.

3 ECO stage
===========

First session (commit ``53e58fb``, twelve threads, from ``6_final``): the
port budgets counted from ``u_base_unpack.sample_beat_q[53]``, 0.1 ps
from the mean at SS and -0.2 ps at FF, so the correction was small. The
branch of ``_153866__clone_5`` was tried and refused: its gate on a hold
path from ``u_base_unpack.sample_beat_q[69]`` (8.8 to 1.9 ps), its clock
buffers on hold at ``u_base_unpack.sample_beat_q[77]/SI``, since the
session took the reference's move off every pin of the branch; and every
capture buffer of ``g_lane[2].u_lane.head_q[22]`` after the first two was
refused at 4.0 ps of setup on ``head_q[25]`` under the 5 ps margin. It
swapped the same 1,837 cells as run 026, byte for byte, and was stopped
before its sign-off, which would have repeated run 026's.

Second session (commit ``ceffb76``): the reference's move is taken off
only pins whose worst path starts or ends at a port, and the branch step
leaves other pins 3 ps of setup instead of 5 ps.

Its own lines:

.. code-block:: text

   vt_eco: setup at SS -18.5 ps, hold at FF -6.2 ps
   vt_eco: port budgets count from u_base_unpack.sample_beat_q\[53\]$_DFFE_PP_ (core_clk,...), 0.1 ps from the mean at SS and -0.2 ps at FF
   vt_eco: clksplit_7921203 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL for setup g_lane[2].u_lane.head_q[22]$_DFFE_PP_/D, 0.2 to 3.0 ps
   vt_eco: _153866__clone_5 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL for setup _153866__clone_5/ENA, -2.5 to 5.0 ps
   vt_eco: _153866__clone_5 moves the port budgets' reference by 5.4 ps
   vt_eco: clock branches round 1, setup: 10 endpoints, 20 swaps
   vt_eco: clock branches round 1, hold: 8 endpoints, 27 swaps
   vt_eco: setup at SS 3.0 ps, hold at FF 3.2 ps
   vt_eco: clock branches round 2, setup: 2 endpoints, 1 swaps
   vt_eco: clock branches round 3, setup: 1 endpoints, 0 swaps
   vt_eco: signal slew, 2 nets over 310 ps, 2 drivers faster
   vt_eco: 1840 cells swapped

The capture branch of ``head_q[22]`` took a swap that the 5 ps floor had
refused, and the gate ``_153866__clone_5`` took its faster twin, which
lowers the setup time at its enable; its move of the session's reference
counted only on port paths of its branch. The remaining capture buffers
of ``head_q[22]`` were refused on hold at FF under 3 ps.

4 Sign-off
==========

``SIGNOFF FAIL``, 26 checks passing (``runs/excerpts/027/signoff.txt``).

===============================  ======================  ======================
Figure                           Run 026                 Run 027
===============================  ======================  ======================
setup, func, SS / TT / FF        -3.1 / +95.8 / +141.6   +3.0 / +95.9 / +142.0
setup endpoints missing at SS    2, TNS -0.005 ns        0
hold, func, SS / TT / FF         +8.3 / +4.7 / +3.2      +8.3 / +4.7 / +3.2
port skew core_clk, SS/TT/FF     42.2 / 32.2 / 24.4      42.2 / 32.2 / 24.4
clock slew at TT                 78.9 ps on 6 pins       78.9 ps on 6 pins
signal slew at SS, worst         312.6 ps                312.6 ps
IR drop VSS / VDD                1.62% / 1.26%           1.62% / 1.26%
power, workload at TT            64.6 mW                 64.6 mW
wire                             660,412 um              660,412 um
===============================  ======================  ======================

Setup at SS is met in both modes, worst ``g_lane[2].u_lane.head_q[22]``
at +3.0 ps; ``s_base_tuser`` to ``_153866__clone_4/ENA`` is the worst
at TT and FF. ``slack`` failed only on the pending row for setup at SS,
under which nothing failed any more, and the row was removed.
``rebuilt`` failed because the committed views were run 026's (76
entries of the SS model and 70 of the FF model differ, on the
``s_base`` inputs' constraints); the views were then released from this
run. ``clocks`` stays open on the clock slew at TT, unchanged, since the
clock stage did not run.

5 Project scripts
=================

All passed: four-state, scan shift (8 chains, 10,649 cells, 1,434 cycles), SLVT 8.4% of 102,485 cells, floorplan, clock tree (``core_clk`` skew 155.3 ps at SS, insertion up to 566.6 ps), stall reach (setup 45.8 ps at SS and 275.8 ps at FF, hold 107.5 and 27.5 ps), models within 0.76 ps at SS and 0.75 ps at FF. The model check in the make compared run 026's committed models with run 027's flat timing; after the release, ``signoff run --only rebuilt`` on the same build, in a folder of its own, passed 3 of 3 items.

6 Outcome
=========

Setup at SS closed on run 026's routed database by the ECO stage alone.
Open: clock slew at TT (78.9 ps on 6 pins), whose clock stage is written
and unmeasured. Release 1.2 is made from this run, not signed off, with
the note that its build folder held run 026's routed stages.
