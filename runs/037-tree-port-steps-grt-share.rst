.. ============================================================================
.. 037-tree-port-steps-grt-share.rst : clock tree and global route trial
.. ============================================================================

=======================================================================
Run 037: port registers' steps counted above split leaves, repair share
=======================================================================

1 Run
=====

A clean clone of commit ``17ddd5f``, whose build folder took run 035's
stages up to placement (same RTL and same inputs to those stages, so
``make`` kept them): ``make cts NUM_CORES=4``, started at 18:59. Commit
``5444b03`` (the global route's repair on the worst 20% of failing
endpoints) was then pulled into the same clone, and ``make global-route
NUM_CORES=4`` ran from 20:56. The run was stopped after global routing,
since run 036 used the machine's memory for detailed routing; its build
folder holds every stage to ``5_1_grt`` with its input hash, for the head
of ``main`` after ``5444b03``.

Against run 035 it carries two flow changes:

* Commit ``4a324fd``: the useful-skew step after the tree counts, for a
  leaf, the port registers of the split leaves behind it, so that a port
  register takes one step at most.
* Commit ``5444b03``: the repair on the global routes works on the worst
  20% of the endpoints that fail setup (``HRD_GRT_TNS_END_PERCENT``), not
  all of them.

2 Stages
========

Stage times are the flow's own logs, on four threads where run 035 had
twelve.

==================  ===========  ==========  ============================================
Stage               Ended        Elapsed     Figures
==================  ===========  ==========  ============================================
clock tree          20:38        1 h 41 min  316 useful-skew buffers on 162 leaves (run
                                             035: 319), 1,174 lockup latches, setup at
                                             SS -3.2 ps (TNS -14.7 ps), hold at FF +14.9
                                             ps; port skew 53.4 ps at SS over 711 port
                                             registers (run 035: 108.4 ps)
global route        22:37        1 h 43 min  setup at SS -32.6 ps (TNS -1.31 ns), hold at
                                             FF +8.8 ps (run 035: -66.4 ps, -6.72 ns,
                                             +9.9 ps); 800,795 um estimated; repair
                                             4,423 s on 122 of 614 failing endpoints
==================  ===========  ==========  ============================================

3 Clock tree
============

The stage's report after its repairs (``4_slack.rpt``) is the same as
run 035's to the tenth of a picosecond at both corners:

.. code-block:: text

   slow   setup     -3.2 ps  tns      -14.7 ps  hold     28.3 ps
   fast   setup    144.0 ps  tns        0.0 ps  hold     14.9 ps

Its port skew report (``4_port_skew.rpt``, placement parasitics) reads
53.4 ps at SS and 31.3 ps at FF on ``core_clk`` over 711 port registers,
against run 035's 108.4 and 61.8 ps, and ``ring_clk`` 53.9 ps at SS over
78, as in run 035. The register that took five steps in run 035 no
longer sets the figure; ``core_clk`` stays 3.4 ps over the 50 ps limit
by this report. The sign-off command was not run on this run's tree.

4 Global route
==============

No overflow. The repair's table started from -116.1 ps (end-point TNS
-17.8 ns on 614 endpoints; run 035: -128.7 ps, -21.8 ns on 649) and
worked on the worst 122; it ended at -14.5 ps by its own table with 184
endpoints failing, in 4,423 s on four threads (run 035: 8,368 s on
twelve, all 649 endpoints). Hold repair then added 54 buffers (run 035:
80). The stage's report (``5_1_slack.rpt``):

.. code-block:: text

   slow   setup    -32.6 ps  tns    -1309.6 ps  hold     32.3 ps
   fast   setup    143.8 ps  tns        0.0 ps  hold      8.8 ps

The worst path runs from ``u_resid_store.fetch_group_q[1]`` to
``u_resid_store.fetch_coded_q`` (-32.6 ps); the next two end at
``g_lane[0].u_lane.head_q[17]`` and a ``u_vfilter`` row register
(-14.4 and -14.3 ps). No path from ``s_base_tvalid`` is among the worst
three.

5 Decision
==========

Both changes are kept. The port registers' steps no longer set the port
skew after the tree, and the global route ends 33.8 ps closer to timing
than run 035, with 16,133 s of CPU time for the whole stage against run
035's 31,971 s (the flow's logs). The stage still took 1 h 43 min on four
threads, so its wall time on twelve threads is not measured, and the
global route's gain is not split between the two changes, which this
run carries together. Detailed routing, the ECO stages and the
sign-off command were not run on this run's global route.
