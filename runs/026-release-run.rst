.. ============================================================================
.. 026-release-run.rst : make signoff from a clean checkout, release 1.1
.. ============================================================================

========================================================
Run 026: make signoff from a clean checkout, release 1.1
========================================================

1 Run
=====

A clean clone of commit ``a7e8268`` with an empty build folder:
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``,
started at 06:20 and ended at 11:12. Continuous integration's checks ran beside it during synthesis and
placement.

The flow up to the routed database is run 023's (commit ``03e6d25``):
no file that a stage before the ECO reads has changed since, and the run
used the same twelve threads. The ECO stage is the one of commits
``d77e749`` to ``a7e8268`` (runs 024 and 025): the session reads the SDC
after extraction as the sign-off command does, compares slacks in one
unit, swaps clock branches of failing endpoints in up to three rounds
while leaving alone the branch of the port budgets' reference register,
gives slow signal nets a faster driver, and keeps hold at 3 ps in the
branch step.

2 Stages
========

Every stage up to the routed database gave run 023's figures: 48 clock gates cloned into 103 copies, 735 delay buffers, 5,688 hold buffers after the tree; 818,466 um of global wire and 1,380 hold buffers; router violations 32,221, 4,798, 3,575 and so on to 0. The tree ended at 07:17, global routing at 08:03, detailed routing at 09:50 and the final report at 09:55.

3 ECO stage
===========

The session took 29 minutes. Its own lines:

.. code-block:: text

   vt_eco: setup at SS -18.5 ps, hold at FF -6.2 ps
   vt_eco: clock branches round 1, setup: 10 endpoints, 18 swaps
   vt_eco: clock branches round 1, hold: 8 endpoints, 27 swaps
   vt_eco: setup at SS -2.6 ps, hold at FF 3.2 ps
   vt_eco: clock branches round 2, setup: 3 endpoints, 0 swaps
   vt_eco: signal slew, 2 nets over 310 ps, 2 drivers faster
   vt_eco: 1837 cells swapped

The branch of ``_153866__clone_5`` was left alone because it clocks the session's reference register, ``u_base_unpack.sample_beat_q[53]``. The sign-off command chose ``u_hfilter.complement_even_q[1]`` at SS.

4 Sign-off
==========

``SIGNOFF FAIL``, 25 checks passing (``runs/excerpts/026/signoff.txt``). Setup at SS -3.1 ps on 2 endpoints, TNS -0.005 ns; TT +95.8 ps, FF +141.6 ps; hold +8.3, +4.7 and +3.2 ps; port skew 42.2, 32.2 and 24.4 ps; clock slew at TT 78.9 ps on 6 pins; signal slew 312.6 ps at worst; IR drop 1.62% on VSS; power 64.6 mW; 102,485 cells. ``rebuilt`` failed on run 023's models and passed once run 026's were released (``--only rebuilt``, a folder of its own). The hold and electrical pending rows failed as empty.

5 Project scripts
=================

All passed: four-state, scan shift (8 chains, 10,649 cells, 1,434 cycles), SLVT 8.4% of 102,485 cells, floorplan 52.5%, clock tree (``core_clk`` 411.3 to 566.6 ps at SS, 251.1 to 330.0 ps at FF), stall reach (setup 45.8 ps at SS and 276.1 ps at FF, hold 107.5 and 27.5 ps), models within 0.76 ps.

6 Outcome
=========

Release 1.1 is made from this run, not signed off. Open: setup at SS (-3.1 ps on 2 endpoints) and clock slew at TT (78.9 ps on 6 pins), each with a pending row.
