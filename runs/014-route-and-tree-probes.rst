.. ============================================================================
.. 014-route-and-tree-probes.rst : kept wires, split clock nets, GRT estimates
.. ============================================================================

=============================================================
Run 014: probes of the router, the tree and the ECO estimates
=============================================================

1 Runs
======

Run 014 is three probes on earlier databases, each on eight threads. None
of them reached sign-off, and the scripts of the first and third are
one-off sessions that are not in the repository.

* A. Detailed routing of run 012's second-round database
  (``7_eco_groute.odb``) with the untouched nets' wires kept, to find why
  the kept wires of runs 008 and 012 did not route.
* B. A new step after the register-tree balance that splits slow clock
  nets (``flow/scripts/split_clock_nets.tcl``), first alone on run 013's
  ``4_cts.odb`` and then in the flow, from a copy of a clean checkout's
  placement through the clock tree and global route.
* C. An ECO session on run 012's ``7_eco.odb`` that estimates its changed
  nets from an incremental global route instead of pin loads.

2 Probe A: kept wires in detailed routing
=========================================

Of 101,013 nets, 98,729 kept their wires and 2,284 had none. The router was
run with ``-droute_end_iter 0`` on that database. It read 920,773 guides
and assigned tracks to every net, the nets with kept wires too, so it
routes each net again from its guides whatever wires it already has. Its
first pass reported 1,211,750 violations at 30% and 3,083,857 at 100%
(31 minutes, 37 GB), then 2,889 connectivity breaks with pins not visited,
and it ended in a segmentation fault without a DRC report.

This router therefore does not route incrementally around kept wires. The
way that 'signoff help closing' (ECOs) gives, held nets made special in a
DEF, routed in a scratch session and spliced back, was not tried. The ECO
stage keeps routing every net again.

3 Probe B: split clock nets
===========================

Run 013's worst launch leaf, ``clkbuf_leaf_6_core_clk_regs``, hangs on
``clknet_2_1_0_core_clk_regs``, whose driver stands at (96.5, 98.5) beside
the east edge of ``bits_ram_1`` (x = 95.3 um) while its 11 loads lie from
x = 23.6 to 72.1 um and y = 54.8 to 132.8 um. Its loads see 155.6 ps of
slew at SS. A timing session on that ``4_cts.odb`` found seven more clock
nets whose loads see more than 60 ps at SS: ``clknet_2_2_0_core_clk``
93 ps, the gated nets of the ``_153866`` clones 76 to 81 ps,
``delaynet_29`` 74 ps, ``net21123`` 116 ps (``clkbuf_leaf_25`` at
x = 293 um on a net that the length repair buffered),
``clknet_2_2_0_core_clk_regs`` 68 ps and ``clknet_2_0_0_core_clk`` 67 ps.

``hrd_split_clock_nets`` takes each clock net driven by a buffer or a clock
gate, with two loads or more, whose slowest load sees more than 60 ps at
SS. A buffer driver that stands more than 20 um outside its loads' box
moves to their median. The loads are then cut in two at the median along
the longer side until each group spans 50 um or less; the group nearest
the driver stays on it, and every other group gets a ``BUFx12f`` at its
median (halfway to the driver when that is further than 50 um).

Alone on run 013's ``4_cts.odb`` it found 11 nets, moved 2 drivers and
added 25 buffers. After legalization every one of those nets was at 60 ps
or less, ``clknet_2_1_0_core_clk_regs`` at 53.1 ps from 155.6 ps, except
one new net at 76.2 ps and the single-load gated net of
``_153824__clone_1`` (``ICGx1``, 71.4 ps), which the step leaves alone.

In the flow, from a clean checkout's placement, the step found 13 nets,
moved 2 drivers and added 30 buffers. The tree then read:

=============================  ====================  ====================
Figure after the tree          Run 013               Probe B
=============================  ====================  ====================
leaves before the balance      -                     348.8 to 479.5 ps
leaves after the balance       438.5 to 472.8 ps     448.1 to 510.2 ps
delay buffers (balance)        -                     526
useful-skew step               178 leaves, 463       178 leaves, 463
setup at SS, WNS, TNS          -3.0 ps, -0.016 ns    -28.5 ps, -0.037 ns
hold at SS, FF                 -12.3, -30.0 ps       +13.8, -0.7 ps
repair at global route, start  -159.0 ps             -126.3 ps
=============================  ====================  ====================

The global-route repair stood at -45.3 ps (TNS -12.27 ns) about 1,950
iterations in, against run 013's final -57.5 ps, when the machine running
it stopped, so the probe has no final global-route figure. Run 015 runs the
step from a clean checkout.

4 Probe C: ECO estimates from global routes
===========================================

On run 012's ``7_eco.odb`` the session's extraction read setup at SS
-79.7 ps and hold at FF -28.5 ps (sign-off: -79.6 and -23.6 ps). A new
global route with ``estimate_parasitics -global_routing`` read setup at
-89.3 ps, 9.6 ps below the extraction, as run 006's global route had read
about 10 ps below its routed figure, and hold at FF -23.6 ps. Two ways of
repairing on those estimates failed:

* edits after the global route: the first ``insert_buffer`` stopped in a
  floating-point exception in the detailed placer (``pointOffMacro``,
  called from the buffer insertion's legalization);
* edits before a new global route: the estimate read +49.1 ps, which no
  other figure supports, with missing-route warnings (EST-0026), and
  ``repair_design`` stopped on RSZ-0074 (global routes reach 1 of 2 pins
  of a net).

The ECO stage stays as it is, with the changed nets at pin loads.

5 Outcome
=========

The router cannot keep wires (A), and estimates from global routes could
not be had in an ECO session (C), so each ECO round still ends in a full
reroute. The split step (B) removed the slow clock nets after the tree and
started the global-route repair 32.7 ps higher than run 013. It is in the
flow from run 015 on.
