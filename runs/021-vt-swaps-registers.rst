.. ============================================================================
.. 021-vt-swaps-registers.rst : the threshold-voltage ECO widened, on run 015
.. ============================================================================

============================================================================
Runs 021 and 022: more paths, scan flip-flops and a hold guard in the Vt ECO
============================================================================

1 Runs
======

Both are ``flow/scripts/eco_vt.tcl`` and ``eco_vt_apply.tcl`` on run 015's
``6_final.odb``, in flow variants of their own, on four threads where the
stage pins eight, while run 019 routed beside them. Against run 018's
stage they differ as follows.

* Up to eight setup rounds, each on the five worst paths to every endpoint
  below the +5 ps margin (run 018: four rounds, one path an endpoint).
* A cell on those paths takes its faster twin only if hold at FF at its
  pins is above the hold margin (3 ps) and a guard: 5 ps in run 021, 2 ps
  in run 022.
* Scan flip-flops on those paths take their faster twins too, for a
  shorter clock-to-output or setup time; the dont-use list, which keeps
  synthesis and repair off scan flip-flops, is not applied to a placed
  flip-flop's own twin.
* After the hold rounds, up to four more setup rounds with the same guard.
* The cells are all chosen before any is swapped, and each path's cells are
  read before any other timing query: the first attempts stopped the timer
  with an assertion and then a segmentation fault when a hold query freed
  the setup paths found. The list of swaps is written as a Tcl list, since
  the first apply step lost the escaped brackets of register names and
  stopped on ``u_vfilter.g_newest_column[1].rows[93]``.

2 Result
========

Run 021's stage log::

    vt_eco: setup round 1, 54 paths, 374 cells faster
    vt_eco: setup at SS -3.9 ps, hold at FF -2.5 ps
    vt_eco: setup round 2, 6 paths, 6 cells faster
    vt_eco: setup at SS -0.5 ps, hold at FF -2.5 ps
    vt_eco: setup round 3, 2 paths, 3 cells faster
    vt_eco: setup at SS -0.1 ps, hold at FF -2.5 ps
    vt_eco: setup round 4, 1 paths, 0 cells faster
    vt_eco: hold round 1, 1 paths, 1 cells slower
    vt_eco: setup at SS -0.1 ps, hold at FF -1.8 ps
    vt_eco: hold round 2, 1 paths, 1 cells slower
    vt_eco: setup at SS -0.1 ps, hold at FF -0.1 ps
    vt_eco: hold round 3, 1 paths, 0 cells slower
    vt_eco: setup after hold round 1, 1 paths, 0 cells faster
    vt_eco: 385 cells swapped

Of the 385 swaps, 379 are LVT to SLVT (37 of them scan flip-flops), 4 RVT
to LVT and 2 LVT to RVT for hold. Run 022, with the guard at 2 ps, chose
the same 385 cells. The sign-off command's slack check alone on run 021's
database (``signoff run ... -D final=7_vt3 --only slack``, with its own
output folder) read:

::

    OPEN  slack        35 of 36 items passed, 519 s
            fail setup/func/SS: -5.3e-05 ns (at least 0),
            g_lane[0].u_lane.word_head_q[1]$_SDFFE_PP0N_/QN to
            g_lane[0].u_lane.head_q[21]$_DFFE_PP_/D; 1 of 22716 endpoints miss

Hold passes at every corner in both modes (+12.9, +10.6, +1.0 ps), setup
at TT and FF as in run 018. Routing, DRC and the clock checks were not run
on it; the swaps move no cell and no wire. Run 022's database was not
judged by the sign-off command, since its swaps were the same.

=====================  =============  =============  =============
Figure                 Run 015        Run 018        Run 021
=====================  =============  =============  =============
Setup SS func (ps)     -17.7 (31)     -3.8 (2)       -0.05 (1)
Hold FF (ps)           -0.2 (1)       +1.0           +1.0
Cells swapped          -              339            385
=====================  =============  =============  =============

3 Outcome
=========

The last path's cells are all SLVT, so the stage gains one more step: an
endpoint that still fails gets its clock later, the leaf buffer on its
clock pin taking the slower twin, where every load of that leaf has hold
at FF above the guard and 5 ps and setup from its outputs above the margin
and 10 ps, the tree builder's dummy loads aside. Run on run 021's database,
it took ``clkbuf_2_3__f__079734_``, the leaf of ``head_q[21]``, from LVT to
RVT, and the stage's session then read setup at SS +0.3 ps and hold at FF
-0.1 ps (the session reads FF hold about 1 ps below the sign-off command on
these wires, section 2 and run 018). That database was not judged by the
sign-off command. The widened stage, with this step, is the one that
``make signoff`` runs.
