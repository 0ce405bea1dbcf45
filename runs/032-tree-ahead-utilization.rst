.. ============================================================================
.. 032-tree-ahead-utilization.rst : lane tree decoded ahead, stopped in placement
.. ============================================================================

==========================================================
Run 032: lane tree decoded ahead, stopped in placement
==========================================================

1 Run
=====

A clean clone of commit ``14932ab`` with an empty build folder:
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``,
started at 07:28 and stopped at 08:05 during the setup repair of the
placement stage. The commit carries the three RTL mends of this RTL
(escape word past its length, the stall copies at a core reset, the
bitstream writer before lane reads) and a lane change that decodes the
waiting tile's presence tree while the tile before it finishes, so that
the tree costs no cycle of its own.

2 Cause
=======

The tree-ahead logic adds a 62-bit and a 31-bit register, a rotate of the
read data and a second copy of the tree decoder to each lane. A synthesis
of the lane change alone on the RTL of commit ``69ba304``, outside this
run, gave 91,225 cells against 85,021 without it, with 432 more flops and
681 um2 more cell area. This run's synthesis gave a Yosys area of
22,918 um2 with the macros, and the floorplan's own check failed on the
frozen outline:

.. code-block:: text

   FAIL: starting utilization 54.1% is not 52% within 1.5
   check_floorplan: floorplan database, core 300.19 x 149.04 um, utilization 54.1%

Run 006 read 52.5% on the same core. The die area is a locked limit, so
the core cannot grow. The placement's setup repair started from -114.9 ps
(end-point TNS -55.0 ns on 917 endpoints, worst in the filters) and stood
near -60 ps after 2,140 iterations, when the run was stopped.

3 Decision
==========

The tree-ahead change is taken out (commit ``5282de9``). The two-thirds
throughput figure stays at 5,933 samples per kcycle and is listed as a
miss; the bench prints it without a target. The lane keeps the fetch
request that counts a pop of the same cycle, which the escape runs need.

===============================  ==================  ==================
Figure                           Commit ``14932ab``  Commit ``5282de9``
===============================  ==================  ==================
two_thirds_samples_per_kcycle    5,996               5,933
two_thirds_coded_per_lane_kcycle 999                 988
escape_run_coded_per_lane_kcycle 993                 990
coded_per_lane_kcycle            1,002               996
starting utilization             54.1%               52.8%
===============================  ==================  ==================

Placement timing of this run was not compared with an earlier run's, since
no placement log of runs 030 and 031 was kept, so how much of the
placement miss came from the density is not known.

``make signoff`` was started on commit ``5282de9`` at 08:13 in a new
build folder, and its floorplan read 52.8% by the same check. It was
stopped at 08:33 in placement, before its setup repair, when commit
``4469b4a`` gave the lane a fourth prefetch word for tiles that start past
bit 96 (run 033).
