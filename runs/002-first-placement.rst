.. ============================================================================
.. 002-first-placement.rst : first placement of the complete RTL
.. ============================================================================

=====================================
Run 002: first placement
=====================================

1 Run
=====

``make place`` on the RTL of commit ``e43a9c6`` (``LANES`` 4), the flow of
commit ``b1fd604``, at 1.0 ns. Timing was read on the placed database with
the flow's SDC in mode ``func`` at SS, with placement parasitics, ideal
clocks, scan flip-flops, clock gates, 5% derates and 30 ps uncertainty. The
placement stage had no setup repair, so the figures show what the RTL gives.

2 Result
========

The run gave the figures below.

========================  ============================
Figure                    Value
========================  ============================
cells after synthesis     79,066
cells after placement     82,043, and 7,919 taps
core                      293.44 x 146.88 um
utilization               52.0% at the floorplan, 53.5% placed
WNS, TNS (setup, SS)      -256.5 ps, -61.1 ns
worst hold (SS)           +16.8 ps
========================  ============================

The failing endpoints sort by unit as below.

=================  =========  ===========
Unit               Endpoints  Worst (ps)
=================  =========  ===========
``u_hfilter``      78         -256.5
``u_vfilter``      169        -187.9
``u_pack``         80         -159.9
``u_correct``      40         -130.4
lanes              322        -123.2
``u_tile_router``  33         -79.8
``u_base_unpack``  4          -32.1
=================  =========  ===========

An earlier placement of the same flow with six lanes gave -378.7 ps and
-125.9 ns, with the residual buffers' address inputs at -190 ps.

3 Diagnosis
===========

The worst path runs from ``u_vfilter.newest_even`` to
``u_hfilter.upsampled_even_q``. The newest vertical result fans out through
about 240 ps of buffers to the horizontal products, and then about 27 logic
levels of product, sum, rounding and saturation follow. E3 into the packer
chains three carry-propagate adders (block sum, offset, residual add) before
the clamp. The decoder loop of each lane takes about 1,120 ps from
``pop_pending_q`` to ``head_q``. The residual buffer address was steered by
a stall copy through a priority chain, which the stall must not do.

4 Fix
=====

The RTL of both paths is being restructured without an added stage: the
taps' recoding is computed once per pass, the rounding constant joins the
compression tree, the 2x2 sum, offset and residual add share one compression
tree and one carry-propagate adder, the stall gates only enables, and the
decoder loop keeps only what depends on the current peek. The placement stage
also gains a setup repair with SLVT allowed. Run 003 gives the result.
