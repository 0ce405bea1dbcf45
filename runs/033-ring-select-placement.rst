.. ============================================================================
.. 033-ring-select-placement.rst : four-word prefetch ring, stopped in placement
.. ============================================================================

=======================================================
Run 033: four-word prefetch ring, stopped in placement
=======================================================

1 Run
=====

A clean clone of commit ``4469b4a`` with an empty build folder:
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``,
started at 08:34 and stopped at 09:08 during the setup repair of the
placement stage. The commit gives each lane a ring of four prefetch words,
so that a tile starting past bit 96 finds its first two words at the tile
change. The floorplan's check read 52.5% starting utilization (run 032:
54.1%).

2 Cause
=======

The placement's setup repair started from -139.1 ps (end-point TNS
-61.3 ns on 894 endpoints):

.. code-block:: text

   [INFO RSZ-0094] Found 894 endpoints with setup violations.
          0* | ... | -139.143 | -23244.0 | -61299.0 | 894 | g_lane\[0\].u_lane.fetch_request$_SDFFE_PP0N_/D

A timing session on ``3_4_place_resized.odb`` (placement parasitics,
ideal clocks, SS) showed two lane paths that the RTL had made longer:

====================================  ========  ===================================================
Endpoint                              Slack     Path
====================================  ========  ===================================================
``g_lane[0].u_lane.fetch_request``    -139.8    ``head_q`` through the code match (720 ps) and
                                                ``offset_carry``, which selected the fetch request
                                                for a pop of the same cycle (a further 365 ps)
``g_lane[2].u_lane.head_q[3]``        -129.6    ``pop_pending_q`` through the ring place
                                                ``word_head_q + pop_pending_q``, which selected a
                                                16:1 chunk pick over the four words
====================================  ========  ===================================================

3 Fix
=====

Commit ``5e41bea`` rotates the ring by ``word_head_q`` from registers
(4:1) and picks the chunk pair from the first three words by
``{pop_pending_q, read_offset_q[6:5]}``, as the three-word ring did, and
takes out the fetch request on a pop of the same cycle, which the four-word
ring does not need. The bench's figures stay as they were (escape run 992,
word edge 993 coded residuals per lane per kcycle). Run 034 lays out that
commit.

Placement timing of the release RTL was measured beside this run (section
4 of run 034's record), since no placement log of runs 030 and 031 was
kept.
