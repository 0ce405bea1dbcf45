.. ============================================================================
.. 029-clock-far-buffers.rst : far registers of slow clock leaves on own buffers
.. ============================================================================

===================================================================
Run 029: far registers of slow clock leaves on buffers of their own
===================================================================

1 Run
=====

The checkout of runs 027 and 028, brought forward to commit ``bf8bbc0``
(RTL ``754e30d``), with their build folder, which
held run 026's stages up to the routed database (``6_final``); ``make``
kept those by their input hashes, so the run is not one from an empty
build folder. The commands were ``make eco-clock CLOCK_ECO=1
NUM_CORES=12`` from 02:48, then ``make signoff CLOCK_ECO=1 NUM_CORES=12
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``. The question was the fifth
attempt at the clock slew at TT named by run 028: shorten the far pins'
wire instead of widening it.

2 Cause and fix
===============

A timing session at TT, SS and FF on run 027's ``7_vt`` (one corner a
session, the project's timing session with extraction) read the slow pins'
geometry and slack. Each slow pin belongs to a register 23 to 33 um
(Manhattan, cell origins) from its leaf buffer, on a leaf net of 5 to 11
loads whose other registers sit within 8 um of the buffer; the router took
60 to 90 um of wire, mostly on M2 and M3, to reach them:

==========================================  ===========================  ==========  ================
Leaf net                                    Slow pins (TT)               To buffer   Wire
==========================================  ===========================  ==========  ================
``clknet_2_0__leaf__153818__clone_1_gclk``  3: 77.5 to 78.6 ps           24-29 um     M2 26.9, M3 61.7
``clknet_1_1__leaf__153862__clone_3_gclk``  2: 78.9 ps                   27 um       M3 56.8, M5 17.8
``clknet_1_0__leaf__153862__clone_3_gclk``  1: 69.6 ps                   33 um       M3 38.7, M5 22.4
``clknet_1_0__leaf__153942__clone_3_gclk``  2: 46.7, 47.3 ps             23-25 um     M2 22.5, M3 52.3
==========================================  ===========================  ==========  ================

The eight registers have setup slack of 54.8 ps or more at SS into them
and 85.6 ps or more out of them, and hold slack of 75.6 ps or more at FF
into them, so a later clock edge of some 10 to 25 ps at them costs no
path. The clock stage (``flow/scripts/eco_clock.tcl``) therefore gives
each group of slow pins of one leaf net (within 15 um of each other) a
``BUFx4f_ASAP7_75t_L`` at their centre, driven by the leaf net: the leaf
wire then ends at one buffer input, and the registers take their edge
from a few um of wire. Only the four new buffers are placed (legalized
by at most 1.1 um, every other cell locked).

3 Clock stage
=============

First attempt (commit ``0ce6b4d``): with every other wire kept, the
router's first iteration found 3,515 violations, 1,721 of them metal
spacing on M1 and 1,732 on M2, away from the four leaf nets and the new
nets; the second still had 3,469 at 80% of its course, when the route was
stopped, about 40 minutes in (``runs/excerpts/029/clock_stage_kept_wires.txt``).
Run 027's kept route had shown the same 1,721 on M1. The wires that the
flow's own session left do not route again as they stand in the database,
for a cause not found here. The stage therefore routes the whole block
again from its global routes by default (``CLOCK_ROUTE=all``), as the ECO
rounds of runs 011 and 012 did.

Second attempt (commit ``bf8bbc0``), from 02:48: the TT session listed the
same eight pins on the same four nets as run 027; the four buffers were
legalized by at most 1.1 um; every wire was removed (102,910 nets besides
the eight touched ones) and the block routed from its global routes on
twelve threads in 1 h 50 min (the flow's own route of run 026: 1 h 47 min),
with 32,373, 4,761, 3,460, 109, 2, 2 and 0 violations after its seven
iterations (the flow's route of run 026: 32,221, 4,798, 3,575 and 135
after its first four).
The antenna check found no violation, and 131,868 fill cells were placed
again. The stage ended at 04:50, its session's peak memory 36.4 GB.

The stage's database, by the clock stage's own TT session (the project's
timing session with extraction, the functional mode), with run 027's
figures from the same script:

==================================  ==============  ==============
Register clock pins at TT           Run 027         Run 029, ``6_clk``
==================================  ==============  ==============
worst slew                          78.9 ps         43.3 ps
pins over 60 ps                     6               0
pins over 45 ps                     8               0
==================================  ==============  ==============

The worst pins are now ``u_base_unpack.newest_pair_q[10..15]`` (41.6 to
43.3 ps), which the stage did not touch. The new buffers drive their
registers with 6.5 to 10.4 ps edges; three take their input at 11.6 to
18.4 ps, and ``clkfar_3``, the lone far register of
``clknet_1_0__leaf__153862__clone_3_gclk``, at 77.4 ps, since the leaf wire
to it stays long: a buffer input has no clock slew limit.

4 ECO stage, views and sign-off
===============================

``make signoff CLOCK_ECO=1 NUM_CORES=12 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` then ran the threshold-voltage ECO on the clock
stage's database (04:51 to 05:26). Its session read setup at SS -32.1 ps
and hold at FF -8.6 ps on the new route (run 027's session on run 026's
route: -34.7 and -6.2 ps), and after its rounds +5.0 ps and +3.0 ps, with
1,698 cells swapped (run 027: 1,837). The views were built from its
``7_vt`` (05:27 to 05:35).

The sign-off command's first start was stopped once the views were
built, the views were released from the same build (``make
release-views``: both Liberty models changed, the abstract did not), and
the command ran again with the same arguments from 05:40 (commit
``3401462``, which differs from ``bf8bbc0`` by the pending list, emptied
since the clock stage's own TT check read 43.3 ps, and by this record),
with the project's scripts beside it (``make check-scripts``):

.. code-block:: text

   SIGNOFF PASS trembler_hrd: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` was written, not compared (``--record``); ``runs/signoff.csv``
holds the figures.

==========================================  ==========================  ==========================
Figure (sign-off command unless named)      Run 027                     Run 029
==========================================  ==========================  ==========================
setup, func, SS / TT / FF                   +3.0 / +95.9 / +142.0 ps    +3.8 / +94.6 / +142.2 ps
setup, shift, SS                            +828.3 ps                   +829.4 ps
hold, both modes, SS / TT / FF              +8.3 / +4.7 / +3.2 ps       +8.0 / +4.5 / +3.0 ps
port skew ``core_clk``, SS / TT / FF        42.2 / 32.2 / 24.4 ps       36.6 / 28.5 / 22.0 ps
port skew ``ring_clk``, SS / TT / FF        59.4 / 43.7 / 35.5 ps       59.9 / 44.4 / 36.1 ps
clock slew at TT                            78.9 ps, 6 pins over 60     43.5 ps, none over
signal slew, worst                          312.6 ps                    312.7 ps (FF)
wire                                        660,412 um                  660,344 um
static drop VSS / VDD                       1.62% / 1.26%               1.63% / 1.26%
power, ``workload`` at TT                   64.6 mW                     64.6 mW
cells, SLVT share (VT share script)         102,485, 8.4%               102,489, 8.2%
clock tree, SS ``core_clk`` (script)        411.3 to 566.6 ps           411.8 to 564.6 ps
clock tree, FF ``core_clk`` (script)        251.1 to 330.0 ps           251.5 to 330.7 ps
hold buffers (clock tree script)            11,330                      11,330
stall reach, worst setup SS (script)        45.8 ps                     49.1 ps
models against flat timing (script)         0.76 ps SS, 0.75 ps FF      0.76 ps SS, 0.75 ps FF
==========================================  ==========================  ==========================

Every check of the project's scripts passed: four-state, scan shift (8
chains, 10,649 cells, 1,434 cycles), VT share, clock tree, stall reach
(293 targets, no exception) and models. ``make picture`` on the run's
``7_vt`` drew the same image, byte for byte, as run 026's: the four new
buffers do not show at its scale.

5 Release bars
==============

``signoff run signoff/trembler_hrd.toml -D build=build/trembler_hrd -D
final=7_vt --out build/signoff/release -j 12 --release`` on the same build
and checkout, from 05:58 to 06:12:

.. code-block:: text

   SIGNOFF PASS trembler_hrd: 30 passed; not applicable: frozen, antenna, levels, faults

Here ``record`` compared the run's figures with the ``runs/signoff.csv``
just written, 20 of 20 within their bounds.

6 Outcome
=========

Kept, and release 1.3: the clock stage is on by default (``CLOCK_ECO=1``,
``CLOCK_ROUTE=all``), the pending list is empty, the views and
``runs/signoff.csv`` are run 029's. The clock slew at TT fell from 78.9 ps
on 6 pins to 43.5 ps with none over 60 ps, setup and hold moved by 1.3 ps
or less at every corner, and port skew on ``core_clk`` fell by 2.4 to 5.6
ps.

Left open: the run reused run 026's routed stages, so no complete run from
an empty build folder stands behind release 1.3 (about 7 h on twelve
threads with the clock stage). The kept-wire route of the first attempt
was not explained: its metal-spacing violations on M1 and M2 lay away from
every touched net, and the stage routes the whole block again instead,
which costs 2 h. The measured results of the latency run are still run
026's. Hold at FF keeps 3.0 ps, under the 4 to 6 ps that flat timing of
a chip has read worse on this kit.
