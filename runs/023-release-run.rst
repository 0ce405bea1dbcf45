.. ============================================================================
.. 023-release-run.rst : make signoff from a clean checkout, release 1.0
.. ============================================================================

========================================================
Run 023: make signoff from a clean checkout, release 1.0
========================================================

1 Run
=====

A clean clone of commit ``03e6d25`` with an empty build folder:
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``,
started at 21:24 (the first start, at 21:13 on commit ``68af044``, was
stopped and its folder emptied; the second, at 21:24, stopped in the tree
stage on a script error that commit ``03e6d25`` mends, and the make was
started again in the same folder at 21:57, with synthesis, floorplan and
placement kept by their hashes). Twelve threads instead of eight, so that
the whole run fits in the time it had; no other run shared the machine
during its detailed route.

The flow differs from run 019's in one step: in the useful-skew step after
the tree, a port register may take one delay step of 25 ps on its leaf and
its clock gate together (``hrd_skew_clock_leaves`` with a step budget;
run 020 tried the same change as an uncommitted patch).

2 Stages
========

=================  =======  ==================================================
Stage              Time     Figures from the flow's logs and reports
=================  =======  ==================================================
synthesis to       15 min   same inputs as runs 015 and 019
placement
clock tree         50 min   48 clock gates cloned into 103 copies; 108 slow
                            clock nets split (229 buffers, 16 drivers moved);
                            735 delay buffers to balance the leaves (core_clk
                            leaves 460.0 to 524.5 ps at SS); 184 leaves
                            delayed for useful skew with 435 buffers (run 019:
                            143); 5,688 hold buffers; setup at SS -15.2 ps,
                            TNS -0.55 ns, hold at FF -9.8 ps on placement
                            estimates, as run 020
global route       49 min   0 overflow, 818,466 um of wire; the repair ended
                            at -56.5 ps before 1,380 hold buffers; setup at SS
                            -59.9 ps, TNS -4.17 ns, hold +13.6 ps at SS and
                            -2.9 ps at FF (run 019: -32.1 ps, -9.3 and
                            -11.2 ps)
detailed route     1 h 57   violations by iteration 32,221, 4,798, 3,575,
                            135, 4, 2, 1, 1, 0; peak 38.2 GB on twelve
                            threads
final report       6 min    setup at SS -41.3 ps, TNS -1.04 ns; hold -1.6 ps
                            at SS and -6.2 ps at FF; 102,485 cells, 6.6% SLVT
=================  =======  ==================================================

The worst path at global route (``5_1_paths.rpt``) runs from
``g_lane[2].u_lane.word_head_q[0]`` to ``g_lane[2].u_lane.head_q[22]``
through 902 ps of data path in 28 cells, seven of them LVT; its launch
leaf carries one useful-skew buffer and its capture leaf three. The
routing gate (setup at SS within about 20 ps) was not met at global
route: the run went on to detailed routing because it is the release run
and no second full run fitted in the time left.

3 The enable of u_base_unpack's gate clones
===========================================

After the tree (placement estimates, SS, ``func``), the worst path is
again ``s_base_tvalid`` to the enable of ``_153866__clone_4``, at -18.0 ps
in a session of its own on ``4_cts.odb`` (-15.2 ps in the stage's own
report). Its budget, from that path:

=================================================  ==========
Part of the path                                   ps
=================================================  ==========
clock period                                       1000.0
input delay of ``s_base_*``, from the mean         -500.0
the gate's clock ahead of that mean                -140.3
uncertainty at SS                                  -30.0
setup of ``ICGx1_ASAP7_75t_L`` at its enable       -40.7
left for the path from the port                    289.0
port buffer, AND3, NAND2 and a four-stage          307.0
enable tree, all SLVT (two long wires: 86.6
and 74.7 ps)
=================================================  ==========

The reference register of the port budget is clocked at 476.1 ps, and the
gate clone at 335.8 ps. On the reference register's own clock path a
clock gate and the two tree levels below it take 88.4 ps, and every gate
clone has the same kind of subtree, so a gate's enable has that much less
of the cycle than the registers behind it. One useful-skew step (25 ps) is
all that a port register may now take. What remains is in the RTL (an enable from a port
goes straight to a clock gate) or in the gate clones' place (a short
enable tree means clones near the port, and longer trees below them).

4 Scan paths and hold buffers
=============================

The hold repair after the tree found 6,317 endpoints under the hold margin
at FF, the worst at -113.4 ps on ``g_lane[2].u_lane.read_length_q[4]/SI``,
and inserted 5,688 hold buffers; most of the endpoints that it names are
scan inputs (``/SI``). The chains are stitched by location before the
tree, so neighbours in a chain may sit on leaves whose arrivals differ by
up to 64 ps after the balance (core_clk leaves 460.0 to 524.5 ps) and up
to 100 ps more after the useful-skew step. Ordering each chain by clock
arrival after the tree, so that every flip-flop shifts into one clocked no
later than itself, was not tried.

5 Sign-off on the routed database and the ECO stage
===================================================

The sign-off command's slack and clock checks on the routed database
``6_final``, in a folder of their own beside the make
(``runs/excerpts/023/signoff.txt``): setup at SS -56.7 ps on 176
endpoints, TNS -2.09 ns, worst ``s_bits_tvalid`` to the enable of
``_153956_``; hold at FF -6.2 ps on 3 endpoints, met at SS and TT.

``make eco-vt`` (commit ``03e6d25``, twelve threads) swapped 1,476 cells.
Its session read -81.7 ps and TNS -4.53 ns at the start and -43.6 ps and
-0.22 ns at the end; setup rounds 2 to 8 and the rounds after hold each
swapped 9 to 73 cells without moving the worst path, which ends on a clock
gate's enable; the hold rounds found 3 paths and one cell to slow, and
hold at FF stayed at -6.2 ps; 4 leaf buffers took slower twins.

6 Sign-off
==========

The complete sign-off run of ``make signoff`` on ``7_vt``, with
``--record`` (``runs/signoff.csv``):

::

    FAIL  rebuilt      1 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst u_ring_node.register_write_data[9]$_DFFE_PP_/D
                 0.3252 ns (at most 0.32), _126820_/A1 0.3248 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.018687 ns (at least 0), s_base_tuser to _153866__clone_4/ENA;
                 6 of 22716 endpoints miss, by 0.06384 ns in all
            fail hold/func/FF: -0.006151 ns (at least 0), u_resid_store.hold_data_q[0][86]$_DFFE_PP_/QN
                 to g_lane[3].u_lane.group_data[86]$_DFFE_PP_/SI; 3 of 21749 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 78.946 ps (at most 60), u_vfilter.base_pair_q[19]$_DFFE_PP_/CLK;
                 6 of 10649 pins over
    SIGNOFF FAIL trembler_hrd (not signed off): 25 passed; failed: electrical, rebuilt;
            open: slack, clocks; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the committed models were run 015's; they
were released from this run's views, and the check then passed on the
same build (``--only rebuilt``, in a folder of its own). The abstract is
unchanged from run 015's. ``electrical`` has a pending row from this run
on.

=========================  ===============  ==============  ==============
Figure                     Run 015          Run 019         Run 023
                           (6_final)        (6_final)       (7_vt)
=========================  ===============  ==============  ==============
Setup SS func (ps)         -17.7 (31)       -59.4 (66)      -18.7 (6)
TNS SS func (ns)           -0.18            -0.65           -0.064
Setup TT / FF func (ps)    +131.8 / +179.7  -               +81.2 / +133.8
Hold SS / TT / FF (ps)     +12.9 / +10.6    -8.4 / -10.8    +11.5 / +0.3
                           / -0.2           / -11.6         / -6.2 (3)
Port skew core_clk SS      131.1 (95)       31.0 (0)        42.2 (0)
Port skew TT / FF          108.8 / 95.1     24.6 / 20.7     32.2 / 24.5
Clock slew TT (ps)         95.8 (35)        68.9 (3)        78.9 (6)
Signal slew SS             pass             not run         325.2 ps (3)
IR drop, worst rail        1.42%            not run         1.62% (VSS)
Power at TT (mW)           63.5             not run         64.6
Placed cells               101,979          not run         102,485
Wire (um)                  651,530          not run         660,412
=========================  ===============  ==============  ==============

Port skew passes at every corner with one step for port registers, at
42.2 ps against 50 ps at SS (run 020's estimate after the tree: 38.7 ps).
Setup at SS comes to -18.7 ps on 6 endpoints from run 019's -59.4 ps on 66,
all on the enables of port-driven clock gates. Routing, DRC (on the 100
windows drawn), LVS, equivalence, the rtl check, gate-level simulation,
IR drop and power pass.

The project's own scripts, run by the same make after the sign-off
command, all passed: four-state reset simulation; scan shift on 8 chains of
10,649 cells in 1,434 cycles; SLVT 8.0% of 102,485 cells; the floorplan and
utilization check; the clock tree at SS (core_clk insertion 411.3 to
566.6 ps, mean 455.0 ps, skew 155.3 ps; ring_clk 341.5 to 411.0 ps, skew
69.6 ps) and at FF (core_clk 251.1 to 330.0 ps, skew 78.9 ps; ring_clk
195.0 to 236.2 ps, skew 41.2 ps), with 11,330 hold buffers and 1,170 clock
delay buffers; the stall reach (293 targets, none missed, worst setup slack
45.8 ps at ``_153966_/ENA``, no exception); and the models against flat
timing at SS and FF (every arc within 10 ps; worst 0.76 ps). The make took
5 h 26 min of wall time from 21:24 to 02:50, of which 33 min were lost in
the stopped tree stage.

7 Outcome
=========

Release 1.0 is made from this run, not signed off. What stays open, each
with a pending row: setup at SS on the enables of clock gates driven from
the west-edge ports (cause in section 3; the next step is in the RTL or in
the place of the gates, since the ECO cannot reach an enable and one step
of useful skew is all that port skew leaves), hold at FF on three scan
paths behind skewed gates with RVT hold buffers already (a scan order by
clock arrival after the tree, section 4, or a larger hold margin at global
route), clock slew at TT on 6 pins that the placement estimate does not
see, and signal slew at SS on one port buffer's long net, 5 ps over.
