.. ============================================================================
.. 004-first-route.rst : first clock tree and routing of the block
.. ============================================================================

=====================================
Run 004: clock tree and global route
=====================================

1 Run
=====

The back-end stages ran for the first time on RTL commit ``bf3a836`` (the
restructured sample path, with the residual path of run 002), ``LANES`` 4,
eight threads. Synthesis, floorplan and placement ran through ``make cts``
with the flow of commit ``7d966f3``, before the placement repair of commit
``5627da1``. The clock tree stage then ran as the flow target ``do-cts`` on
that placement with the SDC of commit ``b595c49``, since the placement's
own SDC differed only in the flow mode's ``scan_en`` exception. Global and
detailed routing followed as the flow targets ``do-5_1_grt`` and
``do-5_2_route``. Figures are in mode ``flow`` (``scan_en`` free), from the
flow's own reports, not from the sign-off command.

The table gives the stage times and peak memory.

===================  ============  ===========
Step                 Wall time     Peak memory
===================  ============  ===========
synthesis            4 min 0 s     0.95 GB
floorplan            1 min 28 s    1.2 GB
global placement     6 min 6 s     2.1 GB
resize and legalize  1 min 31 s    1.4 GB
clock tree, repair   23 min 56 s   2.6 GB
global route         8 min 40 s    3.6 GB
detailed route       over 45 min   22 GB
===================  ============  ===========

Detailed routing shared the eight cores with run 005 from its start, and
its first pass left 33,331 violations after about 30 minutes.

2 Faults found and fixed
========================

Four faults of the flow showed up in this run. Each fix is committed.

The crossing exceptions were lost at the floorplan. ``scan_replace.tcl``
destroys the plain flip-flops whose D pins the ``set_max_delay`` and
``set_false_path -hold`` exceptions name, and the exceptions then stood
with no ``-to`` list. Every stage from the floorplan on read
``set_max_delay 1000 -from [get_clocks core_clk]`` and hold false paths
from both clocks. The script now removes the exceptions and reads the SDC
again on the scan netlist (commit ``18c71cf``).

In the flow mode ``scan_en`` was timed at 1 ns into every scan enable, and
gave the worst slack of the first repair after the tree (-381 ps). A
multicycle of ten periods then turned the ring-clock enables into hold
checks 80 ns off, and hold repair began to buffer them. Both sign-off
modes hold ``scan_en`` constant, so the flow mode now makes its paths false
(commits ``7d966f3`` and ``b595c49``).

The tree builder padded each SRAM's own clock gate, which had no register
behind it, with 16 delay buffers, and the SRAM clock arrived at 844 ps.
The gates are now taken off the tree with their SRAMs, sized to ICGx5 for
the 25 fF clock pin, and hung on the nearest leaf that feeds the other
clock gates (commit ``7941708``).

The slack reports after the tree printed zeros, because the timer's scene
figures are in seconds (commit ``2cfc131``).

3 Results
=========

The table gives the figures of each stage. Setup and hold after the tree
are the repair's own, with placement parasitics; those at global route
are from ``post_global_route.tcl``.

=============================  =====================  ======================
Figure                         SS                     FF
=============================  =====================  ======================
cells after synthesis          82,478                 -
cells after placement          84,802, 7,975 taps     -
cells after the tree           95,321 (4,042 hold)    -
SLVT share after the tree      3.2%                   -
core_clk latency, skew         327 to 488 ps, 161 ps  195 to 304 ps, 109 ps
ring_clk latency, skew         269 to 331 ps, 61 ps   152 to 190 ps, 37 ps
setup after the tree           -86.3 ps, -13.3 ns     -
hold after the tree            +10.0 ps (margin 10)   +10.0 ps (margin 10)
global route overflow          0                      -
setup at global route          -368.9 ps, -143.0 ns   -207.8 ps, -2.05 ns
hold at global route           -30.2 ps               -39.7 ps
=============================  =====================  ======================

The core_clk figures include the SRAM clock pins, which arrive earliest.
Global routing used 21% of the M2 to M7 resources (M2 36%, M7 2%), with
833 mm of wire. The excerpts are in ``excerpts/004``.

4 Diagnosis
===========

The worst path at global route runs from ``s_base_tvalid`` into the enable
of a clone of the input register's clock gate. The enable net of that gate
reaches 25 clones across the south east, carries 98 fF and reaches the
gate with 549 ps of slew, and the gate's clock arrives 80 ps ahead of the
mean. Repair after the tree had seen the shorter placement estimate, and
this run skipped the repair on the global routes. That repair is on again
(commit ``7163502``). The worst hold paths at FF are scan shift paths into
``u_vfilter`` registers.

5 Not done
==========

The final report, the GDS and the sign-off run had not started when this
record was written. Run 005 (RTL ``68e0006``, the flow of commit
``7941708`` with the placement repair) had reached its clock tree.

Both runs were then stopped before they ended. Detailed routing of this run
stood at 24,831 violations halfway through its second pass, after 25
minutes of that pass at 32 GB. The setup repair after the tree in run 005
had reached the lines below when it stopped, with the worst endpoint the
enable of a cloned clock gate.

::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS   |   StTNS  |   EnTNS  | Viol
    1477*|      13 |     768 |      193 |     14 |  46 | +0.1% | -38.860 | -13386.3 | -12701.5 |  983

So the placement repair and the newer RTL took setup after the tree from
-86.3 ps to about -39 ps, before the repair on global routes.
