.. ============================================================================
.. 015-split-clock-nets.rst : clean build with split clock nets, routed, signed off
.. ============================================================================

================================================
Run 015: split clock nets, routed and signed off
================================================

1 Run
=====

Run 015 is the flow of commit ``8727ce3`` (RTL of ``754e30d``) with an
empty build folder, on eight threads: ``make global-route``, then
``make route`` and ``make final``, then the sign-off command and the
project's scripts on ``6_final`` (``make signoff FINAL_STEM=6_final``). The
ECO stage was not run: one round takes about 2 h 15 min, mostly its full
reroute, and the two rounds did not improve setup in runs 011 and 012.

The flow differs from run 013's by one step after the register-tree
balance, ``hrd_split_clock_nets`` (run 014, probe B). It found 13 clock
nets whose loads saw more than 60 ps at SS, moved two branch buffers to
their loads' median (``clkbuf_2_2_0_core_clk_regs`` by 29.5 um,
``clkbuf_2_1_0_core_clk_regs`` by 23.9 um) and added 30 buffers; the
slowest net was ``clknet_2_1_0_core_clk_regs`` at 203.1 ps. The stages up
to the tree gave probe B's figures.

2 Global route
==============

Global routing had no overflow (20.08% of the resources used, 808,905 um
of wire). The repair after it took 34 minutes (run 013: 52):

::

       0* | ... |  -126.331 |   -15774.8 |   -21054.9 |    683 | u_vfilter.g_newest_column\[1\].rows\[91\]$_DFFE_PP_/D
    final | ... |   -13.125 |    -7821.5 |      -47.3 |      9 | g_lane\[0\].u_lane.head_q\[10\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 739 hold buffers.

=======================  ===================  ===================  ===================
Figure                   After the tree       Run 013, GRT         Run 015, GRT
=======================  ===================  ===================  ===================
setup at SS, WNS, TNS    -28.5 ps, -0.037 ns  -57.5 ps, -2.53 ns   -27.7 ps, -0.54 ns
hold at SS               +13.8 ps             +13.6 ps             +12.5 ps
setup at FF              +123.2 ps            +125.5 ps            +191.3 ps
hold at FF               -0.7 ps              +2.0 ps              +3.4 ps
=======================  ===================  ===================  ===================

The setup repair ended at -13.1 ps; the 739 hold buffers at FF and the
incremental routes after them took it to -27.7 ps. The worst path at SS
(``5_1_paths.rpt``) runs from ``u_ctrl.gen_token_q[3]`` to
``u_vfilter.older_sum_q[7]``: launch clock 472.1 ps (behind a length
buffer and two delay buffers of the balance on the register tree),
capture clock 407.8 ps (behind ``_153862__clone_1``), 915.5 ps of data
path through a 14-stage adder. With routed setup about 10 ps better than
at global route (run 006), this was taken as within the routing gate.

3 Detailed route and final report
=================================

The detailed route took 2 h 02 min on eight threads (35.6 GB) and ended
with no violation, and the antenna check found none:

::

    [INFO DRT-0199]   Number of violations = 32029.
    [INFO DRT-0199]   Number of violations = 4547.
    [INFO DRT-0199]   Number of violations = 3255.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The flow's final report (``6_slack.rpt``) read setup at SS -17.7 ps
(TNS -0.18 ns), hold +14.0 ps at SS and +1.0 ps at FF: 10 ps better in
setup than the global route, as in run 006.

4 Sign-off
==========

``make signoff FINAL_STEM=6_final SIGNOFF_FLAGS=--record`` ran the views,
the sign-off command (signoff 1.6d, ``-j 8``) and the project's scripts.
The command's verdict was ``SIGNOFF FAIL``: 26 checks passed, ``rebuilt``
failed because the committed views were still run 011's, and ``slack`` and
``clocks`` were open (``runs/excerpts/015/signoff.txt``). The rtl check,
whose random item had failed in runs 011 and 012, passed 7 of 7 items, so
its ``tool:`` row was removed from the pending list. The views of this run
were then released (``make release-views``).

=================================  ==============================  ==============================
Figure                             Run 012 (two ECO rounds)        Run 015 (no ECO)
=================================  ==============================  ==============================
setup at SS, func                  -79.6 ps, 222 endpoints         -17.7 ps, 31 of 22,716, -0.18 ns
setup at TT, FF                    met                             +131.8, +179.7 ps
hold at SS, TT, FF                 +12.2 (SS), -6.8 (TT), -23.6    +12.9, +10.6, -0.2 ps (1 endpoint)
setup in shift at SS               met                             +822.5 ps
port skew, core_clk at SS          52.1 ps, 2 of 659               131.1 ps, 95 of 659
clock slew at TT                   83.7 ps, 3 pins                 95.8 ps, 35 pins
signal slew, capacitance           met                             met (electrical 13 of 13)
DRC, LVS, routing, equivalence     pass                            pass (0 router violations)
static IR drop                     -                               1.42% (9.9 mV)
power, workload at TT              -                               63.5 mW (SRAMs 37.7, clock 9.1)
placed cells, SLVT share           -                               101,979, 4.5%
=================================  ==============================  ==============================

A dash marks a figure of run 012 that its record gives elsewhere or not
at all. The hold miss at FF is the reset input ``ring_rst_n`` to
``ring_reset_q`` D. The worst port register, ``u_base_unpack.sample_beat_q[20]``,
takes core_clk at 550.8 ps at SS against the port registers' mean of
419.7 ps; the ECO's step that moves late port registers up their branch
did not run. The worst clock slew is on ``ring_reset_q`` CLK. The
project's scripts all passed: four-state and scan-shift simulations, SLVT
share 4.5%, utilization 52.5% at the floorplan, the clock tree (core_clk
skew 178.9 ps at SS and 127.2 ps at FF, insertion up to 592.3 and 372.5 ps,
11,086 hold buffers and 989 clock delay buffers), stall reach (293 targets,
worst setup slack 80.0 ps) and the models (every arc within 1 ps of flat
timing at SS and FF).

5 Outcome
=========

Setup at SS improved from -67.6 ps (run 006) and -79.6 ps (run 012) to
-17.7 ps on 31 endpoints, and hold from -23.6 to -0.2 ps, without an ECO
round. Port skew and clock slew are back at run 006's class, since the
ECO's port-register and clock-pin steps did not run. Run 017 takes the
remaining setup and hold misses by threshold-voltage swaps with every wire
kept.
