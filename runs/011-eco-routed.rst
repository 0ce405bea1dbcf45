.. ============================================================================
.. 011-eco-routed.rst : run 008's ECO routed again from its guides
.. ============================================================================

=====================================
Run 011: ECO routed from its guides
=====================================

1 Run
=====

Run 008 repaired run 006's routed database and stopped in the ECO's
detailed route, whose first pass stood at about 1,136,000 violations a
third of the way through with the untouched nets' old wires kept. Commit
``6d655e7`` changes ``eco_route.tcl`` to remove every signal wire before
the route, so that the router routes the whole block from its guides, as
in a full detailed route.

Run 011 ran that route on run 008's ``7_eco_groute.odb`` (the ECO's
repaired and globally routed database), then the flow's final report and
GDS in the flow variant ``eco``, and copied the results to ``7_eco.*``. It
was started by hand with the ORFS command of ``make eco``'s route step,
since the repair step had already run in run 008, on eight threads. The
flow settings were those of main at the time, whose changes after run 006
(slew margins, clock leaf steps, port buffers after global placement) do
not touch the route or the final report. This is therefore not a
``make signoff`` from a clean checkout.

2 Detailed route
================

95,953 nets lost their wires before the route. The route took 1 h 54 min
(1 h 45 min in run 006, with a global route running beside it for its
first half hour) and ended with no violation, and the antenna check found
no net or pin violation:

::

    [INFO DRT-0199]   Number of violations = 31853.
    [INFO DRT-0199]   Number of violations = 4333.
    [INFO DRT-0199]   Number of violations = 3248.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

3 Timing
========

The table gives the flow's slack reports: run 006's extracted database
before the ECO, the ECO's estimate before its route (run 008, with the
changed nets at pin loads only), and the final report after the route.

======================  ====================  ====================  ====================
Figure                  Before (run 006)      ECO estimate          After the route
======================  ====================  ====================  ====================
setup at SS, WNS, TNS   -69.6 ps, -12.01 ns   -21.1 ps, -0.20 ns    -81.5 ps, -9.97 ns
hold at SS              -42.6 ps              +24.7 ps              +25.0 ps
setup at FF             +101.0 ps             +183.3 ps             +132.4 ps
hold at FF              -25.7 ps              +10.0 ps              -7.0 ps
======================  ====================  ====================  ====================

The hold repair held at SS and most of it at FF, but the setup repair did
not survive the new route. The ECO repaired setup against the old
extraction with pin loads on the 4,084 changed nets, and the route that
followed rewired every net, so the worst paths, between gated clock
branches, came back. A setup repair on the new extraction, followed by
another route of the changed nets, would be the next round.

4 Check scripts
===============

``make -k check-scripts`` on ``7_eco.odb`` passed every script. The clock
tree script, with extracted parasitics, gave the figures below against run
006's; the ECO's clock buffers for slow clock pins add their delay to the
registers behind them, which widened both spreads.

============================  =====================  =====================
Figure                        Run 006                Run 011
============================  =====================  =====================
core_clk at SS, insertion     313.3 to 480.1 ps      316.1 to 497.2 ps
core_clk at FF, insertion     183.8 to 308.0 ps      185.4 to 318.5 ps
ring_clk at SS, insertion     307.3 to 334.6 ps      307.3 to 363.9 ps
ring_clk at FF, insertion     175.8 to 197.5 ps      175.8 to 211.2 ps
hold buffers                  10,263                 10,456
============================  =====================  =====================

The other scripts: scan shift 8 chains, 10,649 flip-flops, 1,434 cycles,
no mismatch; SLVT 6.7% of 99,946 cells; stall reach 295 targets, worst
setup 45.7 ps, no exception; four-state pass; floorplan pass; model check
within 10 ps at SS and FF on the views written from ``7_eco.odb``.

5 Sign-off
==========

The sign-off command ran on ``7_eco.*`` (``signoff run signoff/trembler_hrd.toml
-D build=... -D final=7_eco -j 8``), with the views and the check scripts
written beside it. Its lines for the open items:

::

    FAIL  electrical   13 of 15 items passed
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.081546 ns ..., 354 of 22718 endpoints miss, by 9.981 ns in all
            fail hold/func/FF: -0.006992 ns, u_base_unpack.discarded_q ... to ...write_mask_q[1]/SI; 4 of 21751
            fail hold/shift/FF: -0.006992 ns, the same path
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.052616 ns (at most 0.05), 4 of 659 port registers over
            fail slew/func/TT: 71.416 ps (at most 60), 3 of 10649 pins over
    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.built: there is no file build/eco_trembler_hrd/views/*.lef

The rows for port buffers and signal slew were removed from the pending
list, since nothing fails under them now, and the others carry run 011's
figures. Hold at SS and TT, signal slew at every corner and the port
buffers pass. The rebuilt check ran before ``make views`` had written the
abstract, and is run again on its own below.

The verdict and the remaining failures:

::

    PASS  drc          3 of 3 items passed
    FAIL  rtl          6 of 7 items passed
            fail random: 48 differences from the RTL in 64 random runs of 20000 cycles:
                 u_line_ram_3.u_macro/wd_in[101] in cycle 0, ...
    PASS  routing      6 of 6 items passed
    FAIL  record       19 of 20 items passed
            fail hold_slack_ns: -0.006992, recorded as -0.041216 (within 0.02)
    SIGNOFF FAIL trembler_hrd (not signed off): 24 passed; failed: rtl, electrical,
                 rebuilt, record; open: slack, clocks

Run again on its own after the views were written, ``--only rebuilt``
passed (3 of 3). The record check fails because hold improved beyond the
recorded figure's tolerance; ``runs/signoff.csv`` keeps run 006's figures,
since run 011 is not a clean-checkout run. Equivalence passed (6 of 6), but
the random comparison of the final netlist with the RTL found 48
differences, all on write data of ``u_line_ram_3`` in cycle 0, where run
006's netlist had none. Their cause in the ECO's edits has not been found,
and this ECO database is not to be handed off until it is.

Not run: a second ECO round, and ``make signoff`` from a clean checkout.
