.. ============================================================================
.. 018-vt-swaps-applied.rst : run 017's swaps applied in a session of their own
.. ============================================================================

============================================================
Run 018: threshold-voltage swaps applied to the routed wires
============================================================

1 Run
=====

Run 017's list of 339 swaps (``7_vt_swaps.rpt``) applied to run 015's
``6_final.odb`` by ``flow/scripts/eco_vt_apply.tcl`` (commit ``53b56f4``),
which reads the routed database, calls ``swapMaster`` on each listed cell
and writes the database; no extraction runs in that session. The final
report and the GDS were then made in the flow variant ``ecovt``, and the
result copied to ``7_vt``. On it, with its own output folder:

``signoff run signoff/trembler_hrd.toml -D final=7_vt --only
slack,clocks,routing,drc,equiv,electrical -j 8``

The other checks were not run on it. The tool's lines are in
``runs/excerpts/018/signoff.txt``.

2 Result
========

::

    PASS  equiv        6 of 6 items passed, 53 s
    PASS  electrical   13 of 13 items passed, 204 s
    FAIL  slack        35 of 37 items passed, 205 s
    OPEN  clocks       11 of 16 items passed, 673 s
    PASS  routing      6 of 6 items passed, 842 s
    PASS  drc          3 of 3 items passed, 879 s

Routing and DRC pass, as on run 015's database: the swaps need no new
wires. Setup at SS in ``func`` reads -3.8 ps on 2 of 22,716 endpoints
(TNS -0.004 ns), worst ``g_lane[0].u_lane.word_head_q[0]`` to
``g_lane[0].u_lane.head_q[19]``; TT +131.8 ps, FF +179.7 ps. Hold is met in
both modes at every corner: SS +12.9 ps, TT +10.6 ps, FF +1.0 ps. The
slack check fails on the pending list's hold row, which nothing fails under
any more. Port skew and clock slew read as in run 015 (131.1 ps and
95.8 ps), since the clock tree was not touched.

=====================  =============  =============
Figure                 Run 015        Run 018
=====================  =============  =============
Setup SS func (ps)     -17.7 (31)     -3.8 (2)
TNS SS func (ns)       -0.18          -0.004
Hold FF (ps)           -0.2 (1)       +1.0
Routing, DRC           pass           pass
Port skew SS (ps)      131.1          131.1
Clock slew TT (ps)     95.8           95.8
=====================  =============  =============

The worst path still holds three LVT cells (``_123250_`` and ``_123253_``,
``OA211x2``; ``_123252_``, ``OR3x1``), so run 017's record was wrong to
say that the last paths were all SLVT: its rounds took one path per
endpoint, and as those paths' cells were swapped another path to the same
endpoint became the worst. The stage now takes five paths per endpoint, up
to eight rounds, guards hold at FF on each cell it speeds up, and takes
setup once more after the hold swaps.

3 Diagnosis of the clock misses
===============================

Port skew. On run 015's ``4_cts.odb`` (placement estimates, SS, ``func``),
125 of the 745 registers on port paths arrived more than 50 ps from the
mean of all register clock pins, all of them late, and every one lay
behind ``clkskew_*`` buffers of the useful-skew step after the tree: four
of them ahead of each clone of the ``u_base_unpack`` clock gate, whose
enable (from ``s_base_tvalid``) missed setup, so 100 ``sample_beat_q``
and 16 ``pair_queue_q`` registers took about 70 ps more. That step leaves
port registers out only in the ECO.

Clock slew. On ``7_vt`` extracted at TT, the 35 pins over 60 ps sit on
leaf nets of gated branches and of ``ring_clk`` whose loads lie 25 to 80 um
from their leaf buffer: ``ring_reset_q`` 80 um from
``clkbuf_1_0__f_ring_clk_regs`` (95.8 ps), ``u_tile_router.disp_*`` about
38 um from their buffer (up to 84.0 ps), ``u_vfilter`` rows 27 to 47 um
(up to 83.1 ps). After the tree those same pins read 35 to 59 ps at SS with
placement estimates, below the 60 ps limit at which the clock nets were
split, so none of them was split.

4 Outcome
=========

The database of run 018 passes every check that was run except setup at SS
(-3.8 ps) and the two clock items; it is the best routed database so far.
The clock tree step now passes the port registers to the useful-skew step
as fixed, and splits clock nets at 30 ps estimated, in groups of 25 um,
with a far group's buffer three quarters of the way out (commit
``a1e2ae2``); ``make signoff`` takes this ECO stage (``FINAL_STEM`` 7_vt).
