.. ============================================================================
.. 008-eco-on-run-006.rst : first ECO stage on run 006's routed database
.. ============================================================================

=====================================
Run 008: ECO on run 006
=====================================

1 Run
=====

The ECO stage (``make eco``) repairs the routed database of the flat block
in a flow variant of its own, ``eco``. It reads ``6_final.odb``, which is
the database that the sign-off command judged in run 006 and differs from
``5_route.odb`` only by the final report's supply connections, so the
figures before the ECO are run 006's sign-off figures. Its steps are:

* extraction with the rules and via resistances of the sign-off command's
  own extraction (in run 006 the two SPEF files differed only in their date
  line), read for the slow and the fast corner, and the annotation check of
  the project's timing session
* a ``BUFx2_ASAP7_75t_L`` on every scan port that meets a flip-flop
  directly
* a clock buffer at the centre of the registers whose clock pin reads over
  55 ps of slew at the slow corner
* a port register later than the mean core_clk arrival by more than 48 ps
  moves its clock pin up its own gated branch, one buffer at a time, until
  it is within 25 ps of the mean
* ``repair_design`` with 10% slew and capacitance margin, setup repair,
  then up to three rounds of hold repair at the flow's 10 ps margin, each
  followed by a setup check at the slow corner and a setup repair
* detailed placement with every unchanged cell locked, and a global route
  of the nets whose instances were added, moved, resized or reconnected,
  after their wires were removed
* in a second session, the detailed route, antenna repair and filler cells,
  written as ``6_1_fill.odb`` of the variant, then the flow's final report
  and GDS, copied to ``7_eco.*``

The run used a copy of run 006's build folder with its stamps, in a clone
at commit ``d891565`` and then ``a08554f``, on eight threads. Synthesis,
floorplan, clock tree, both routes and the final stage kept their stamps,
but placement did not, since ``scan_stitch.tcl`` changed in commit
``b67151b``. ``make -o final eco`` therefore ran the ECO recipe without
rebuilding any earlier stage.

2 Repair before routing
=======================

The repair session took 8 minutes: 29 s of extraction, 34 s to read the
SPEF twice, 22 s of design repair, 3 min 24 s of setup repair, 12 s of hold
repair and three setup rounds of about 25 s. Its edits were:

* port buffers on ``scan_in[7]`` and ``scan_out[0]`` to ``scan_out[4]``
* ten clock buffers for 52 registers, among them the 33 pins over 60 ps at
  TT in run 006
* ``u_vfilter.older_carry_q[58]`` moved from its leaf net to the output of
  its clock gate ``_153862__clone_2``, from 441.7 to 373.8 ps at SS against
  a mean of 379.1 ps
* 33 buffers on 32 nets for slew and capacitance, 601 cells resized (448 of
  them to another Vt), 23 gates cloned and 193 hold buffers

The 1,768 new or changed cells were legalized with a displacement of
10.1 um at most, and 4,084 of the 4,361 touched nets lost their wires.

A first version hoisted every port register more than 25 ps after the
mean, which moved 139 registers, a hundred of them onto one net. The
threshold was raised to 48 ps, within 2 ps of the limit, so that only
``u_vfilter.older_carry_q[58]`` moves.

The table gives the ECO session's own figures in the flow's mode, where
``scan_en`` is free. Those after repair rest on the extraction for every
net that was left alone and on pin loads only for the nets that changed,
so they are estimates until the routed database is extracted.

===============================  ===============  ===============
Figure                           Extracted        After repair
===============================  ===============  ===============
setup at SS, WNS                 -69.6 ps         -21.1 ps
setup at SS, TNS                 -12,014.9 ps     -204.9 ps
endpoints missing setup at SS    420              33
hold at SS                       -42.6 ps         +24.7 ps
setup at FF                      +101.0 ps        +183.3 ps
hold at FF                       -25.7 ps         +10.0 ps
pins over the slew limit         58               6
===============================  ===============  ===============

The setup paths that remain end at ``u_vfilter.g_copy[2].copy_odd_q[11]``
and its neighbours, whose miss comes from the skew between gated branches
(run 006, section 5). Data path repair took them from -69.6 to -21.1 ps and
then stopped (RSZ-0062). The six slew pins left include the port
``s_base_tdata[41]`` and the enable of clock gate ``_153908_``.

3 Detailed route, stopped
=========================

The detailed route did not finish in any of three attempts, so no routed
ECO database, GDS or sign-off result exists.

In the first attempt the route ran in the repair session. Its first pass
visited the whole block like a full detailed route, more slowly than run
006's, and reached 33.8 GB at 20% after 7 minutes with 0 violations. The
process then held 39.7 GB of the machine's 47, and it was stopped.

In the second attempt the route had a session of its own, and the guides
were taken off the 95,953 nets that kept their wires, so that only the
touched nets would be routed. The first pass was no faster and used as much
memory:

::

    Completing 20% with 0 violations.
    elapsed time = 00:07:03, memory = 30419.57 (MB).
    Completing 30% with 1136462 violations.
    elapsed time = 00:08:46, memory = 35346.52 (MB).

In a third attempt the route again had a session of its own, with every
guide kept, as ``eco_route.tcl`` now stands. It stood at 1,135,830
violations at 30% and 34.9 GB at 40% after 11 min 45 s, and it was stopped
there too. The guides are therefore not the cause of these violations, and
the cause has not been found. Run 006's full route had 6,736 violations at
the same point. Until it is found, an ECO costs at least a full detailed
route (1 hour 45 minutes and 35 GB in run 006).

4 Not run
=========

The fallback for DRT-1231, the antenna repair, the fill, the ECO's final
report, its GDS and the sign-off run on ``7_eco.odb`` (timing, electrical,
clocks) have not run, and the figures of run 006 stand in
``signoff/pending``. The clock buffers and the moved port register are
judged so far only with pin loads on their new nets.
