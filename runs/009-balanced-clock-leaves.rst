.. ============================================================================
.. 009-balanced-clock-leaves.rst : clock leaves balanced after the tree
.. ============================================================================

=====================================
Run 009: balanced clock leaves
=====================================

1 Run
=====

Run 006 missed setup at SS by 67.6 ps on a path between two gated branches
of ``core_clk`` 172 ps apart. The tree builder balances the clock gates'
CLK pins as one macro tree and builds a separate tree behind each gate, but
nothing balances those trees against each other. On run 007's tree the
register clock pins of ``core_clk`` arrived between 360.7 and 473.4 ps at
SS, with the gates 4 to 7 buffers below the root and 0 or 2 levels above
their registers.

Commit ``37e50c0`` adds ``balance_clock_leaves.tcl`` to the tree stage. It times every leaf
driver, the cell whose output drives register or SRAM clock pins, and puts
``BUFx2_ASAP7_75t_L`` delay buffers ahead of each early leaf, or ahead of
its clock gate when every leaf of the gate is early, until the leaf's mean
arrival is within 8 ps of the clock's 90th percentile. The same commit
moves the port buffers beside their pins after global placement, and gives
every design repair a 20% slew and 10% capacitance margin.

Run 009 ran ``make global-route`` in a clean clone of commit ``37e50c0``
with an empty build folder, on eight threads. The tree stage was run again
at commit ``49eecae``, which only changes how the script looks up register
pins by name, and gave the same figures to the last digit. The message of
commit ``2fddecb`` says that names with bus brackets had matched no pin;
that was wrong, since every sink was timed in both attempts. The run was
stopped during the timing repair on the global routes, as the repair was
not converging.

2 Placement
===========

The port buffer script moved 419 port buffers beside their pins, and the
resizer then buffered the long nets behind them. The timing repair after
detailed placement ended at -0.48 ps (TNS -0.75 ps) at SS.

3 Clock tree
============

The leaf balancing took eight rounds and 440 delay buffers. The flow's log
gives the spread of the leaves' mean arrivals at SS:

::

    balance_clock_leaves: core_clk 1085 leaves, 9595 sinks, 359.5 to 483.7 ps, target 446.5 ps
    balance_clock_leaves: core_clk leaves now 438.5 to 472.8 ps, 440 delay buffers in all

The table compares ``check_clock_tree.tcl`` on ``4_cts.odb`` of runs 007
and 009, with parasitics estimated from placement, and the flow's slack
report after the stage's repair.

===================================  =====================  =====================
Figure                               Run 007                Run 009
===================================  =====================  =====================
core_clk at SS, insertion and skew   360.7 to 473.4, 112.7  435.5 to 473.9, 38.4
core_clk at FF, insertion and skew   212.8 to 299.2, 86.4   256.1 to 300.4, 44.3
ring_clk at SS, insertion and skew   334.9 to 360.4, 25.5   338.3 to 363.6, 25.2
ring_clk at FF, insertion and skew   189.0 to 207.1, 18.1   189.4 to 207.1, 17.8
setup at SS, WNS and TNS             -34.0 ps, -0.19 ns     -36.1 ps, -6.77 ns
hold at SS and FF                    +10.7 ps, +4.6 ps      +10.3 ps, +5.1 ps
hold buffers (own script)            7,869                  8,021
===================================  =====================  =====================

Skew fell to a third at SS and to half at FF, but the hold buffer count did
not fall. Most hold repair is on scan paths between neighbouring flops,
whose hold is set by the clock's on-chip variation rather than by skew.

Setup got worse. With the branches balanced, every path pays the full 5%
OCV of two trees that part at the clock port, about 45 ps, where before a
path into a late gated branch had gained from its skew. Paths that had
lived on that gain now fail: 387 endpoints at SS after the stage.

4 Global route, stopped
=======================

The timing repair on the global routes started from 723 failing endpoints,
worst -144.1 ps, and after 4,360 iterations stood at -76.0 ps (TNS -13.1
ns), with the lanes' ``head_q`` registers worst. The run was stopped there.

::

       0* | ... | -144.130 | -21473.6 | -34827.6 | 723 | u_vfilter.g_newest_column\[1\].rows\[111\]$_DFFE_PN_/D
    4360* | ... |  -76.028 | -13090.6 | -11354.0 | 723 | g_lane\[2\].u_lane.head_q\[9\]$_DFFE_PP_/D

5 Diagnosis and next step
=========================

A timing query on run 009's ``4_cts.odb`` showed that 343 of the 387
failing endpoints end on registers whose own outputs have more slack than
the miss, so delaying their clock would trade slack that is not needed for
slack that is. Commit ``7540922`` adds that step (``hrd_skew_clock_leaves``)
after the tree's design repair: a leaf whose registers miss setup while the
paths they launch have 35 ps more, or a clock gate whose enable misses,
takes one delay buffer a round. On run 009's ``4_cts.odb`` it took TNS at SS
from -6.68 to -0.75 ns and WNS from -36.1 to -27.8 ps with 133 buffers on 83
leaves, before any data path repair. Run 010 carries it through the flow.

Not run: hold repair and the antenna check on the global routes, detailed
routing, sign-off and the check scripts.
