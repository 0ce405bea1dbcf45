.. ============================================================================
.. 016-leaves-on-global-routes.rst : clock leaves balanced again on global routes
.. ============================================================================

===============================================
Run 016: clock leaves balanced on global routes
===============================================

1 Run
=====

On the global routes of run 013 the clock leaves moved by +3 to +84 ps
from their balanced arrivals after the tree. Run 016 tried balancing them
again there. A hook before the flow's global route routed the block once,
timed the leaves on those routes (``estimate_parasitics -global_routing``)
and gave early leaves delay buffers as ``hrd_balance_clock_leaves`` does
after the tree (``BUFx2``, 90th percentile, 8 ps), with an incremental
global route and legalization after each round; the flow's own global
route and repair were to follow. It started from a copy of run 015's
placement and rebuilt the same tree (setup at SS after the tree -28.5 ps,
as in run 015), on eight threads, beside run 015. The hook was a one-off
and is not in the repository.

The first attempt stopped at the first ``insert_buffer`` in the same
floating-point exception as run 014's probe C
(``dpl::Opendp::pointOffMacro`` from ``insertBufferPostProcess``). With one
``detailed_placement`` before the first insertion it ran.

2 Results
=========

::

    balance_clock_leaves: core_clk 1094 leaves, 9595 sinks, 456.4 to 630.7 ps, target 549.9 ps
    balance_clock_leaves: round 1, 310 delay buffers
    ...
    balance_clock_leaves: round 7, 0 delay buffers
    balance_clock_leaves: core_clk leaves now 542.0 to 623.7 ps, 1160 delay buffers in all

=====================  =====================  =====================
Figure at SS           Before the balance     After the balance
=====================  =====================  =====================
setup, WNS and TNS     -152.5 ps, -29.31 ns   -165.8 ps, -49.89 ns
hold at SS, FF         -29.5, -52.6 ps        -43.3, -40.8 ps
=====================  =====================  =====================

Both figures are on the first global route, before the flow's repair.
On those routes the leaves of ``core_clk`` spread over 174 ps (after the
tree's balance and before its useful-skew step, on placement estimates:
62 ps). Balancing them to the 90th
percentile took 1,160 delay buffers and made setup worse by 13.3 ps and
TNS by 20.6 ns. The paths were not read one by one. A likely cause: the leaves
that the useful-skew step delayed after the tree are among the late ones,
and bringing the other leaves up to them undoes that skew.
The run was stopped before the flow's repair, and the step was not kept.
