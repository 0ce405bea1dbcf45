.. ============================================================================
.. 012-eco-second-round.rst : second ECO round on run 011's routed database
.. ============================================================================

=====================================
Run 012: second ECO round
=====================================

1 Run
=====

Run 011 left setup at SS 81.5 ps short on 354 endpoints after the first
ECO round and its full reroute, with hold at FF 7.0 ps short on four scan
endpoints, port skew 52.6 ps on four port registers and clock slew of
71.4 ps at TT on three pins. Run 012 is the second round of ``make eco``
(flow variant ``eco2``, ``HRD_ECO_ROUND=2``) on run 011's ``7_eco.odb``,
copied in as ``7_eco1.odb``. It ran in a clone at commit ``dbd3ff6`` with
the ORFS commands of the round written out by hand, on eight threads, since
the first round had already run in run 011. Its route script is that of
commit ``13480dd``. This is therefore not a ``make signoff`` from a clean
checkout.

The round differs from the first by one step: after the port registers are
moved, ``hrd_skew_clock_leaves`` runs on the extracted database. A leaf or
clock gate whose registers miss setup while the paths that they launch
have at least 35 ps more slack takes a delay buffer (``BUFx2``) ahead of
it, for up to four rounds. Leaves that clock a port register or an SRAM
are left alone.

2 Repair
========

The repair session read run 011's database with its own extraction, which
gave the same slack as run 011's final report. Its steps and results:

* clock pins over 55 ps of slew at SS: two buffers, for 7 registers and 1
* port registers over the mean by more than 48 ps: four registers of
  ``u_base_unpack.pair_queue_q`` moved up two levels of their own gated
  branch, from 452 to 382 ps against a mean of 381.7 ps
* useful skew: 74 leaves and clock gates, 138 delay buffers in four rounds
  (59, 43, 29 and 7 leaves)
* ``repair_design``: 2 buffers for 4 slew misses
* setup at SS: 196 endpoints from -43.6 ps after the skew to +0.02 ps, with
  129 cells resized, 65 pin swaps, 5 clones and 2 buffers
* hold at FF with the 10 ps margin: 304 endpoints, 372 hold buffers; setup
  at SS stayed at 0.0 ps after it
* legalization of 1,151 new or changed instances, with every other cell
  locked

======================  ====================  ====================
Figure                  Start (run 011)       After the repair
======================  ====================  ====================
setup at SS, WNS, TNS   -81.5 ps, -9.97 ns    0.0 ps, 0.0 ns
hold at SS              +25.0 ps              +17.0 ps
setup at FF             +132.4 ps             +169.2 ps
hold at FF              -7.0 ps               +10.0 ps
======================  ====================  ====================

The figures after the repair are the flow's estimates, with the 2,158
changed nets at pin loads only. The setup repair ran without a margin.

3 Detailed route
================

The first attempt kept the wires of the untouched nets and removed those
of the 1,629 changed nets that had any. The router's first pass stood at
1,211,750 violations at 30%, much as run 008's had (1,136,462), and it was
stopped. A probe before the round had routed run 011's database with the
wires of 245 nets removed and no placement change, and stood at 1,520
violations at 60% of its first pass, so the kept wires fail only where
cells were added or moved.

The second attempt removed every signal wire and kept the clock nets'
wires, so that the arrivals the skew was set on would stay. Its first pass
ended at 165,400 violations (run 011: 31,853), and the router stopped in
post-processing:

::

    Error: clknet_1_0__leaf__079847_ 2 pin not visited #guides = 58
    ...
    [ERROR DRT-0206] checkConnectivity error.

The third attempt removed every wire and routed the whole block from its
guides, as in run 011.
That route took 2 h 12 min on eight threads and ended with no violation,
and the antenna check found none:

::

    [INFO DRT-0199]   Number of violations = 31709.
    [INFO DRT-0199]   Number of violations = 4510.
    [INFO DRT-0199]   Number of violations = 3420.
    [INFO DRT-0199]   Number of violations = 120.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

4 Timing
========

The flow's final report after the route, against the repair's estimate:

======================  ====================  ====================  ====================
Figure                  Start (run 011)       Repair estimate       After the route
======================  ====================  ====================  ====================
setup at SS, WNS, TNS   -81.5 ps, -9.97 ns    0.0 ps, 0.0 ns        -79.6 ps, -4.46 ns
hold at SS              +25.0 ps              +17.0 ps              +12.2 ps
setup at FF             +132.4 ps             +169.2 ps             +126.4 ps
hold at FF              -7.0 ps               +10.0 ps              -23.6 ps
======================  ====================  ====================  ====================

As in run 011, the repair did not survive the full reroute, although TNS
halved. The worst path is again between the gated branches of
``_153862__clone_2`` (launch at 504.6 ps) and ``_153861__clone_1``
(capture at 354.9 ps, behind one of the round's delay buffers), with
891.6 ps of data path from ``u_vfilter.older_carry_q[2]`` to
``u_vfilter.newest_even[7]``. Two causes are seen in the logs. The repair
saw every new or changed net without any wire (``EST-0027 no estimated
parasitics. Using wire load models``), so its buffers and resized cells
looked faster than they are once routed (``rebuffer21167`` takes 42.2 ps
on that path). And the full reroute moves the clock arrivals that the
useful skew and the setup repair were set on. A repair that gives changed
nets estimates from an incremental global route, with a setup margin, and
a route that keeps the clock wires are the next steps. Neither was run.

5 Check scripts
===============

``make -k check-scripts`` on run 012's ``7_eco.odb`` passed every script.
The clock tree script gave, against run 011:

============================  =====================  =====================
Figure                        Run 011                Run 012
============================  =====================  =====================
core_clk at SS, insertion     316.1 to 497.2 ps      315.9 to 504.6 ps
core_clk at FF, insertion     185.4 to 318.5 ps      185.4 to 325.6 ps
ring_clk at SS, insertion     307.3 to 363.9 ps      308.5 to 364.1 ps
ring_clk at FF, insertion     175.8 to 211.2 ps      176.6 to 211.1 ps
hold buffers                  10,456                 10,828
clock delay buffers           -                      138
============================  =====================  =====================

The other scripts: scan shift 8 chains, 10,649 flip-flops, 1,434 cycles,
no mismatch; SLVT 6.8% of 100,467 cells; stall reach 295 targets, worst
setup 47.6 ps, no exception; four-state pass; floorplan pass (52.5%);
model check within 10 ps at SS and FF on the views written from run 012's
database.

6 Sign-off
==========

The sign-off command ran on run 012's ``7_eco.*`` with its views
(``signoff run signoff/trembler_hrd.toml -D build=build -D final=7_eco
-j 8 --record`` in the clone, whose ``runs/signoff.csv`` was not kept).
The verdict was ``SIGNOFF FAIL``, 26 checks passing, with rtl failed and
slack and clocks open:

::

    FAIL  rtl          6 of 7 items passed
            fail random: 68 differences from the RTL in 64 random runs of 20000 cycles:
                 u_line_ram_3.u_macro/wd_in[100] in cycle 0, ...
    OPEN  slack        31 of 36 items passed
            fail setup/func/SS: -0.079559 ns ..., 222 of 22718 endpoints miss, by 4.49 ns in all
            fail hold/func/TT: -0.006805 ns, u_base_unpack.row_index_q[9] ... write_mask_q[3]/D; 2 of 21751
            fail hold/func/FF: -0.023609 ns, the same path; 6 of 21751
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.052132 ns (at most 0.05), ...rows[215]/CLK at 0.3318, mean 0.384
            fail slew/func/TT: 83.731 ps (at most 60), u_base_unpack.write_mask_q[0]/CLK; 3 of 10649 pins over

Electrical, DRC, LVS, routing, IR drop, power, gatesim (24 of 24), equiv
and rebuilt passed. Against run 011 the round halved TNS and the port
skew count, and lost hold at TT and FF and clock slew at TT. Run 011's
database stays the one whose views are released.

7 The random RTL differences
============================

Runs 011 and 012 both fail only the random item of the rtl check, on
line RAM write data in cycle 0. The two netlists before and after the ECO
(run 006's ``6_final.v`` and run 011's ``7_eco.v``) were compared once
with Yosys and ABC, outside the repository, with every flip-flop, clock
gate and SRAM as a cut point and ``scan_en`` at 0: all 34,435 compare
points (register and clock gate inputs, SRAM inputs and the outputs) were
proved equal, and a netlist with one inverter changed to a buffer was
found unequal. The ECO therefore changed no logic.

In the RTL, ``u_base_unpack.sample_beat_q`` and the top slot of
``u_base_unpack.pair_queue_q`` load the same input bits (119 to 100) on
the same condition and have no reset, so synthesis keeps one register for
both, and every line RAM's ``wd_in[100..119]`` comes from
``pair_queue_q[100..119]`` in both netlists. A random start that gives the
two RTL registers different values shows up exactly there, from cycle 0
until the first accepted beat, which is where all the reported
differences lie. The check states that merged registers are handled, so
the item is in the pending list as a ``tool:`` row, with the proof items,
equiv and gatesim standing in.
Run again with that row (``--only rtl``), the check reads ``OPEN``, so
with it the verdict of run 012 would be ``SIGNOFF OPEN``.

8 Not run
=========

A third round, a repair with estimated wires on the changed nets, and
``make signoff`` from a clean checkout with both rounds were not run.
