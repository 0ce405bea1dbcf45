.. ============================================================================
.. 005-release-route.rst : first run to GDS from a clean checkout
.. ============================================================================

=====================================
Run 005: clean checkout to GDS
=====================================

1 Run
=====

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit ``93b79c1``
whose ``build`` folder started empty. The RTL is that of commit ``754e30d``,
``LANES`` 4, and the flow runs on eight threads (``NUM_CORES`` 8). Commit
``93b79c1`` adds ``repair_design`` ahead of the timing repair after the tree,
which buffers the enables of cloned clock gates for slew.

The table gives the stage times and peak memory from the flow's logs. The
run stopped in the first iteration of detailed routing, with 6,753
violations at 30% of it, when its machine was shut down, and its build
folder was lost with the machine. Nothing after global routing was
recorded, and the sign-off command never ran on it.

===================  ============  ===========
Step                 Wall time     Peak memory
===================  ============  ===========
synthesis            3 min 31 s    0.6 GB
floorplan            1 min 7 s     1.2 GB
global placement     6 min 11 s    2.1 GB
resize               0 min 50 s    1.3 GB
detailed placement   4 min 22 s    1.5 GB
clock tree, repair   21 min 8 s    2.5 GB
global route         33 min 28 s   3.5 GB
detailed route       stopped       -
===================  ============  ===========

2 Results before detailed routing
=================================

The table gives the flow's own figures at each stage, at SS unless stated.
Setup and hold after the tree are the repair's, with placement parasitics,
and those at global route are from ``post_global_route.tcl``.

=============================  =====================  ======================
Figure                         SS                     FF
=============================  =====================  ======================
cells after synthesis          85,021                 -
setup after placement repair   +0.06 ps               -
clock gates cloned             48 gates, 105 copies   -
core_clk latency, skew         291 to 492 ps, 202 ps  167 to 313 ps, 146 ps
ring_clk latency, skew         287 to 360 ps, 74 ps   163 to 207 ps, 45 ps
setup after the tree           -83.1 ps, -18.3 ns     +110.0 ps
hold after the tree            +18.1 ps               +6.5 ps
hold buffers after the tree    2,779                  -
global route overflow          0                      -
setup at global route          -91.2 ps, -28.3 ns     +114.8 ps
hold at global route           +17.1 ps               +3.9 ps
cells at global route          98,671                 -
=============================  =====================  ======================

The core_clk latencies include the SRAM clock pins, which arrive earliest.
Global routing used 20% of the M2 to M7 resources (M2 31%, M3 30%, M7 2%)
with 802 mm of wire, and found no antenna violation.

3 Diagnosis of the setup miss
=============================

The worst path after the tree runs from ``word_head_q`` to ``head_q`` in
lane 3. The launching register hangs on the tree of ungated registers and
its clock arrives at 472 ps, and the capturing register sits behind a clock
gate and its clock arrives at 344 ps, so 128 ps of skew stand against a
data path of 905 ps. The tree builder had put five delay buffers between
the ``core_clk`` port and the root of the register tree, to level it with
the macro tree of clock gates by its own estimate. Over all 9,586
registers of ``core_clk``, the 403 ungated ones arrived 37 ps after the
9,183 gated ones on average. The clock gates' own clock pins arrive between
238 and 357 ps.

``flow/scripts/balance_register_tree.tcl`` (commit ``dada577``) measures
both means after the tree and removes the delay buffers that their
difference covers. Applied to this run's tree database in a scratch
session, it removed one buffer, and setup at SS went from -83.1 to
-59.3 ps and TNS from -17.9 to -11.5 ns before any further repair. Run 006
carries it.

4 Outcome
=========

Run 005 showed that the flow runs from a clean checkout through global
routing with no overflow and no antenna violation, and that setup after the
tree was missed by the skew between the ungated register tree and the gated
branches. Run 006 repeats the whole flow from a clean checkout of commit
``dada577``, which levels the register tree, and carries on to the
sign-off run.
