.. ============================================================================
.. 031-release-run.rst : make signoff from an empty build folder, release 1.4
.. ============================================================================

=============================================================
Run 031: make signoff from an empty build folder, release 1.4
=============================================================

1 Run
=====

A clean clone of commit ``c07f78c`` with an empty build folder:
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``,
started at 17:58. Before its clock stage began (20:33), the checkout was
brought to commit ``3195ea6``, which changes the clock stage's script
(``flow/scripts/eco_clock.tcl``: repeaters on long wires of failing
setup paths, section 3) and comments of the ``Makefile``, and no file that
an earlier stage reads; ``make`` had parsed the ``Makefile`` at the start,
and its recipes are the same in both commits. The first pass of the ECO
stages was stopped, and ``make signoff`` ran again in the same folder
from commit ``b4a7d7d``, which changes the clock stage's script once more
(section 3). Every stage's input hash matches commit ``b4a7d7d``.

The run ended in ``SIGNOFF FAIL`` on the ``rtl`` check (section 5), so
release 1.4 is not made from it: release 1.3 (commit ``17a69f7``) stays
the signed-off release, with its views and ``runs/signoff.csv``. Every
other sign-off check passed. Of the goals of section 6, the skew, the
clean sign-off and the clock delay buffers are not met.

2 Stages
========

Stage times are the flow's own logs (elapsed) and the times at which each
stage wrote its input hash.

==================  ===========  ==========  ============================================
Stage               Ended        Elapsed     Figures
==================  ===========  ==========  ============================================
synthesis           18:01        3 min       -
floorplan           18:03        1 min       -
placement           18:12        9 min       -
clock tree          18:38        26 min      1,122 lockup latches, 1,523 hops between
                                             branches (8,744 before the restitch), setup
                                             at SS -23.9 ps after repair, -27.6 ps
                                             after hold repair
global route        18:58        20 min      setup at SS -49.1 ps (TNS -3.87 ns), hold
                                             at FF +10.1 ps
detailed route      20:28        1 h 29 min  0 violations, 615,323 um, peak 36.0 GB
final report        20:33        5 min       setup at SS -38.5 ps (TNS -0.97 ns), hold
                                             at FF +4.1 ps
clock stage (1st)   20:57        24 min      section 3
Vt ECO (1st)        21:28        31 min      setup at SS +4.7 ps, hold at FF +4.1 ps
views (1st)         stopped      6 min       -
clock stage (2nd)   21:59        24 min      section 4
Vt ECO (2nd)        22:25        26 min      setup at SS +4.6 ps, hold at FF +4.1 ps
views               22:33        8 min       -
sign-off command    22:47        14 min      section 5
==================  ===========  ==========  ============================================

Every figure up to the routed database equals run 030's (same placement
inputs, same flow for those stages): the clock tree, the global route,
the router's iterations (29,680, 3,821, 2,627, 60, 7, 7, 0) and its wire;
the final report's TNS at SS reads -0.973 ns against -0.978 ns.
The detailed route took 1 h 29 min here against 1 h 40 min in run 030,
which shared the machine with other work.

3 Clock stage and threshold-voltage ECO, first pass
====================================================

The clock stage of commit ``3195ea6`` timed ``6_final`` from its own
extraction with the SDC read after it, as the sign-off command reads it:
setup at SS -48.8 ps, on ``s_base_tvalid`` to the enables of cloned
clock gates (``_153866__clone_4`` and four more), with 87 ps of wire over
162 um from the port's buffer to an AND3x4 whose input edge reached
258 ps. The flow's final report, which reads the SDC before the
parasitics, had put the worst path at -38.5 ps in a lane. The stage gave:

* 5 clock buffers on the 4 leaf nets with 18 register clock pins over
  45 ps at TT (worst 79.9 ps), as in run 030's trial;
* 6 repeaters (``setupwire_*``, BUFx12f in SLVT) on the nets over 35 ps
  of wire on the worst paths of the 208 endpoints below 5 ps at SS: the
  port net above (two loads behind the repeater) and five other nets
  with 42 to 83 ps of wire over 43 to 145 um, whose loads include
  ``stall_north_q`` and the clock gate ``_153956_``.

Only the 9 clock nets and 12 signal nets touched were routed, with every
other wire kept: 241 violations after the router's first iteration, then
7, 5, 1, 1 and 0, in 12 min 56 s on twelve threads (peak 35.7 GB), no
antenna violation. The stage ran from 20:33 to 20:57.

The threshold-voltage ECO (20:57 to 21:28) started from -38.8 ps at SS:
the port path was mended, and the worst path was again in a lane. Eight
setup rounds took it to -23.9 ps and four more after the hold check (no
hold miss) to -22.7 ps, two capture leaf buffers slower to -16.1 ps, and
five clock branch swaps to +4.7 ps, with hold at FF +4.1 ps throughout;
1,260 cells swapped in all. Its signal
slew step found three nets over 310 ps and gave two port buffers faster
twins; the third, ``net19769``, it could not mend: a BUFx24 in SLVT
(``place19770``) drove it with a 16 ps edge, while 31 of its 62 far
loads saw 322 to 375 ps at FF against the Liberty limit of 320 ps (a
timing session on ``6_clk``). The same net was over the limit in run
030's ``6_final``, so the flow's repair had left it there.

The run was stopped at 21:34, while it wrote the views, since the
sign-off command's electrical check would fail on that net. Commit
``b4a7d7d`` adds to the clock stage a buffer for each group (15 um) of
far loads of a signal net with a load over 300 ps at either corner; the
checkout was brought to it and ``make signoff`` was started again with
the same arguments in the same build folder at 21:35. Every stage up to
``6_final`` kept its result by input hash; the clock stage and everything
after it ran again.

4 Clock stage and threshold-voltage ECO, second pass
=====================================================

The clock stage (21:35 to 21:59) chose as before: 5 clock buffers, the
same 6 repeaters, and now 7 buffers (``slewsplit_*``, BUFx6f in SLVT) on
4 signal nets with a load over 300 ps: 62 loads of ``net19769`` in four
groups of 30, 15, 10 and 7, and 3, 3 and 2 far loads of three port nets.
The touched nets routed in 12 min 51 s (398 violations after the first
iteration, then 13, 9, 1, 1 and 0; peak 36.9 GB), with no antenna
violation. The flow's report on ``6_clk`` read setup at SS -39.0 ps (TNS
-0.67 ns; first pass -0.80 ns) and hold at FF +4.1 ps.

The threshold-voltage ECO (21:59 to 22:25) started from -39.0 ps. Its
eight setup rounds took it to -24.0 ps, four setup rounds after the hold
check (no hold miss) to -22.8 ps, two capture leaf buffers slower to
-16.2 ps and six clock branch swaps to +4.6 ps, with hold at FF +4.1 ps
throughout; no signal net was left over 310 ps. 1,185 cells swapped.

5 Sign-off
==========

``make signoff``'s own sign-off command (22:33 to 22:47, twelve jobs):

.. code-block:: text

   SIGNOFF FAIL trembler_hrd (not signed off): 27 passed; failed: rtl, rebuilt;
   not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed as expected: the committed views are release 1.3's.
``rtl`` failed its random item:

.. code-block:: text

   fail random: 68 differences from the RTL in 64 random runs of 20000 cycles:
   u_line_ram_3.u_macro/wd_in[100] in cycle 0, u_line_ram_3.u_macro/wd_in[101]
   in cycle 0, ... and 63 more

``equiv`` passed (the final netlist against the synthesized one, scan
enable low), as did ``gatesim`` (24 of 24 runs on both netlists). Those
write-data pins take ``u_base_unpack.pair_queue_q[100]`` and its
neighbours through an inverter and two buffers that placement added; no
cell that this run's clock tree stage or ECO added lies on them. The
cause was not found. The same check alone (``--only
rtl``, a folder of its own) on the first pass's ``7_vt``, which has no
signal-net buffers, gave the same 68 differences on the same pins, so the
second pass's buffers are not the cause. The same check alone on other
netlists of this run and of release 1.3 (23:15 to 23:30):

=====================================================  ==================================
Netlist                                                ``rtl``
=====================================================  ==================================
this run, ``1_synth`` (synthesis)                      fail, 44 differences, same pins
this run, ``3_place`` (written from the database)      fail, 68 differences, same pins
this run, ``4_cts`` (written from the database)        pass, 7 of 7
this run, ``6_final``                                  fail, 68 differences, same pins
this run, ``7_vt``, first and second pass              fail, 68 differences, same pins
release 1.3 (run 029), ``1_synth``                     fail, 44 differences, same pins
release 1.3 (run 029), ``7_vt``                        pass, 7 of 7
=====================================================  ==================================

This run's ``1_synth.v`` differs from release 1.3's only in the source
paths of its ``src`` attributes (the checkout's folder name), and its
cells and nets are the same; yet the check fails on it, and it passes on
this run's ``4_cts``, which lies between two failing netlists of the same
flow. The differences all sit on write-data pins of ``u_line_ram_3`` in
the first cycle, which a register without reset
(``u_base_unpack.pair_queue_q``) drives through inverters and buffers.
Release 1.3's own synthesized netlist fails the same way, and ``equiv``
proves each final netlist equal to the synthesized one with scan enable
low, so the verdict of the random item changes between netlists of the
same function. Whether the check or the design is at fault was not
settled; no pending row was written for it, and it stays a listed
failure.

The command's lines are in ``runs/excerpts/031/signoff.txt``, the clock
stage's choices in ``clock_stage.txt`` and the class table in
``hold_classes.txt`` beside it.

Figures from the command, run 029 (release 1.3) beside them:

==========================================  ==========================  ==========================
Figure                                      Run 031                     Run 029
==========================================  ==========================  ==========================
setup, func, SS / TT / FF                   +5.0 / +96.8 / +143.8 ps    +3.8 / +94.6 / +142.2 ps
hold, func, SS / TT / FF                    +17.9 / +14.4 / +4.1 ps     +8.0 / +4.5 / +3.0 ps
setup, shift, SS                            +832.9 ps                   +829.4 ps
worst setup path at SS                      ``s_base_tuser`` to         ``s_base_tvalid`` to a
                                            ``_153866__clone_4/ENA``    cloned gate's enable
worst hold path at FF                       ``sample_beat_q[13]`` to    a scan path
                                            ``u_line_ram_3`` ``wd_in``
``core_clk`` mean arrival, SS / TT / FF     430.2 / 320.3 / 259.1 ps    423.0 / 317.2 / 259.2 ps
clock skew (command's figure)               156.2 ps                    152.9 ps
clock slew at TT                            43.2 ps                     43.5 ps
placed cells                                94,750                      102,489
cell area                                   13,587.5 um2                13,915.5 um2
wire                                        614,916 um                  660,344 um
static IR drop                              1.41%                       1.63%
power, ``workload`` at TT                   64.4 mW                     64.6 mW
==========================================  ==========================  ==========================

Power on the ``workload`` run at TT, by the command's split: macros 37.7
mW, clock network 9.9 mW, registers 4.6 mW, combinational cells 12.2 mW
(the hold cells among them; the command does not split them out),
leakage 1.37 mW of the total.


Project scripts (``make check-scripts``, 22:47 to 23:07): four-state,
scan shift (8 chains, 10,649 cells, 1,434 cycles, with the 1,122 lockup
latches), VT share (SLVT 7.8% of 94,750 cells), floorplan, clock tree
(``core_clk`` 427.5 to 561.4 ps at SS, 134.0 ps; 253.6 to 332.1 ps at FF,
78.5 ps), hold classes and models (within 10 ps) passed.
``check_stall_reach`` failed: 20 of 315 targets missed, all of them clock
gates that clock a lockup latch and no pipeline register (``_154059_`` and
its clones, ``_154060_`` to ``_154072_``, the configuration's gates).
The latches hold no pipeline state, so the script now exempts
``scan_lockup_*`` as it exempts the configuration's registers; run again
on this ``7_vt`` it passed at SS (293 targets, no exception, setup 42.7 ps,
hold 167.2 ps) and at FF (setup 236.4 ps, hold 71.1 ps).

Release bars: after ``make release-views`` in the run's checkout,
``signoff run signoff/trembler_hrd.toml -D build=build/trembler_hrd -D
final=7_vt --out build/signoff/release -j 12 --release`` (22:47 to
23:02) gave ``SIGNOFF FAIL trembler_hrd (not signed off): 29 passed;
failed: rtl``, with ``rebuilt`` and ``record`` passing. The views and
``runs/signoff.csv`` of this run are not committed, since it is no
release.

Hold buffers by class
---------------------

``make check-clock-tree`` (``scripts/hold_classes.tcl``) on this run's
``7_vt`` at FF with extracted parasitics, against release 1.3's table
(run 030, section 2):

===================  ===========  ========  ===============  ===============
Class                Release 1.3  Run 031   Worst hold (ps)  Mode
===================  ===========  ========  ===============  ===============
scan                 7,005        608       14.7             shift
SRAM                 327          182       10.3             func
register             1,243        1,410     6.1              func
port                 732          158       14.0             func and shift
other                5            5         -                func
scan and register    1,667        107       16.8             func and shift
scan and SRAM        337          68        16.0             func and shift
scan, SRAM, reg.     10           0         -                -
SRAM and register    4            9         12.6             func
all hold buffers     11,330       2,547
lockup latches       0            1,122
together             11,330       3,669
===================  ===========  ========  ===============  ===============

Of the 2,547, 2,501 are HB4xp67 in RVT, 43 BUFx2 in RVT and 3 BUFx4 in
SLVT; the scan hops that needed 9,019 buffers in release 1.3 need 783
with the chains stitched again and 1,122 lockup latches. Register to
register hold grew by 167 buffers. The worst hold path at FF,
``u_base_unpack.sample_beat_q[13]`` to ``u_line_ram_3`` ``wd_in[13]`` at
+4.1 ps (sign-off command), ends on an SRAM pin. Hold slack from
``4_cts`` to ``7_vt`` at FF, endpoints that started under 20 ps: worst
loss 10.9 ps over every scan endpoint and 10.3 ps over every register
endpoint, inside the 16 ps margin. The 1,170 clock delay buffers are the
same as in run 030 (735 from balancing, 435 from useful skew).

6 Goals
=======

Goals of the clock tree and hold recovery, on this run's ``7_vt`` (second
pass), against release 1.3 (run 029):

=================================================  ====================================  =====================  ==============
Goal                                               Run 031                               Run 029                Met
=================================================  ====================================  =====================  ==============
hold buffers and lockup latches, 4,500 or fewer    2,547 and 1,122 (3,669)               11,330 and 0           yes
placed cells, 96,000 or fewer                      94,750                                102,489                yes
``core_clk`` skew at SS, 100 ps or less            156.2 ps (command), 134.0 ps (probe)  152.9 ps               no (section 7)
clock slew at TT, 60 ps or less, no full reroute   43.2 ps                               43.5 ps, full reroute  yes
hold at FF no worse than +3.0 ps                   +4.1 ps                               +3.0 ps                yes
setup at SS no worse than +3.8 ps                  +5.0 ps                               +3.8 ps                yes
port skew ``core_clk`` within 50 ps                48.3 ps at SS                         36.6 ps                yes
every sign-off check passing, nothing pending      ``rtl`` fails                         yes                    no
power on ``workload`` at TT                        64.4 mW                               64.6 mW                reported
clock delay buffers only where a branch needs one  1,170                                 1,170                  not tried
``make signoff`` from an empty folder, 6 h         4 h 7 min (below)                     about 7 h              yes (below)
=================================================  ====================================  =====================  ==============

Time: the stages of one pass, from the empty folder to the sign-off
command, took 2 h 35 min to ``6_final``, 24 min for the clock stage, 26
min for the threshold-voltage ECO, 8 min for the views and 14 min for the
sign-off command, 3 h 47 min in all, and the project's scripts 20 min
after it (4 h 7 min). ``make signoff`` ended at 23:07 with status 2.
From the start at 17:58 to the sign-off command's verdict at 22:47 took
4 h 49 min of wall time, and to the end of the scripts 5 h 9 min, the
stopped first pass's 1 h 1 min of ECO stages included.

7 Clock skew
============

The goal is ``core_clk`` skew at SS over the register and SRAM clock
pins of 100 ps or less. A probe session (not committed) followed every
such pin's clock path back to the root on run 030's routed database
(``6_final``, the flow's extraction, SDC read after it) and split its
arrival at SS into the delay of the useful-skew buffers (``clkskew_*``)
and the rest:

======================================  ======  =============  ==========
Pins                                    Count   Arrival (ps)   Spread
======================================  ======  =============  ==========
all                                     10,560  427.4 - 561.4  134.0 ps
all, useful-skew delay taken out        10,560  421.8 - 505.6  83.7 ps
no useful-skew buffer                   7,950   427.4 - 505.6  78.2 ps
one step                                760     448.2 - 526.4  -
two steps                               325     470.1 - 520.4  -
three steps                             450     487.0 - 555.4  -
four steps (about 110 ps)               1,075   510.1 - 561.4  -
SRAM clock pins                         9       435.6 - 451.4  -
======================================  ======  =============  ==========

The spread is set by useful skew: the latest tenth of the pins lie behind
three or four steps, which the setup paths into the lanes' head registers
take. The worst routed path, ``g_lane[2].u_lane.word_head_q[0]`` to
``head_q[22]``, runs through some thirty cells, launches behind one step
and captures behind three. The tree without those steps spreads 78 to
84 ps, so no balance of the tree alone brings the whole under 100 ps while
the steps stay.

Attempts on the goal, each judged at the clock tree stage and global
route against this run's own stages (run 026's placement inputs, same
figures as run 030):

1. Useful skew capped at two rounds (run 030): setup at SS after the clock
   tree stage -38.6 ps against -14.7 ps. Not kept.
2. A window: a leaf takes a useful-skew step only while its latest sink
   stays within 85 ps of the clock's first percentile of sink arrivals
   (placement estimates). In a build folder of its own from this run's
   placement, three threads: after the clock tree stage the pins spread
   99.4 ps against 137.0 ps (same probe on ``4_cts``), with 374
   useful-skew buffers against 435, setup at SS -13.3 ps (TNS -0.06 ns)
   against -27.6 ps (-1.16 ns) and port skew 31.0 ps against 29.0 ps.
   After global routing setup at SS read -86.0 ps (TNS -5.22 ns) against
   -49.1 ps (-3.87 ns), hold at FF +9.4 ps against +10.1 ps. Not kept:
   the paths that the missing steps served fail once the wires are
   global routes.
3. Setup repair ahead of the useful skew, window kept (same build folder
   and threads): setup at SS was -52.9 ps after that repair and -0.7 ps
   (TNS -0.003 ns) after the clock tree stage, with 187 useful-skew
   buffers, a spread of 81.9 ps and port skew 37.7 ps. After global
   routing setup at SS read -62.8 ps (TNS -5.61 ns), hold at FF +10.0 ps.
   Not kept.

Each trial ended worse than the flow it would replace at the stage where
it was judged: the first at the clock tree stage, the other two at global
route (this run: -49.1 ps). The placement estimates of the clock tree
stage rated the last two better than they were, since the paths that lose
their steps miss only once the wires are global routes. The goal stays
open at this run's figure (section 6), with its limit: the lanes'
setup paths need up to four steps of about 27 ps on a tree that spreads
78 ps without them. The trials' changes are not committed; each is a few
lines in ``post_cts.tcl`` and ``balance_clock_leaves.tcl``, described here.
