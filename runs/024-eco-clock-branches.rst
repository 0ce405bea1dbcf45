.. ============================================================================
.. 024-eco-clock-branches.rst : ECO stage again on run 023's routed block
.. ============================================================================

======================================================
Run 024: the ECO stage again on run 023's routed block
======================================================

1 Run
=====

A clean checkout of commit ``d77e749`` in run 023's build folder:
``make eco-vt NUM_CORES=12``, then
``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``.
Every stage up to ``6_final`` kept its database, since the hashes of its
inputs were those of run 023, so only the threshold-voltage ECO, the views,
the sign-off command and the own scripts ran. The ECO stage took 44
minutes on twelve threads, 38 of them in the session that chooses the
swaps, and the sign-off command 20.

2 Causes
========

Three causes were found on run 023's ``7_vt`` before this run.

The ECO session read setup at SS -43.6 ps where the sign-off command read
-18.7 ps on the same path, ``s_base_tuser`` to the enable of
``_153866__clone_4``. The SDC counts port budgets from the clock pin of
the register nearest the mean arrival, chosen when the SDC is read. The
session read the SDC before extracting, so its choice was made on pin loads
alone and fell on a register whose extracted arrival was 480.5 ps, against
455.6 ps for the sign-off command's choice. The session now reads the SDC
after the extraction, and its start on run 023's ``6_final`` read -56.7 ps,
exactly the sign-off command's figure for that database.

The ECO's guards compared slacks read as pin properties, which the timer
gives in ps, with margins in seconds, so the hold guard of 5 ps and the
setup room of 30 ps stood at 0 ps.

Four of the six failing endpoints were clock gate enables, which the
capture-leaf step left alone (``endpoint _153866__clone_4 kept: no scan
flip-flop``). On ``_153866__clone_4``, its faster twin gave the gate 6.8 ps
of setup, and each of the two single-load buffers ahead of it 5.4 ps as
RVT. The over-limit slew was on the 145 um net of the port buffer
``input154`` (``BUFx2_ASAP7_75t_L``), and the hold misses at FF sat behind
chains of LVT skew buffers.

3 Fix
=====

Commit ``d77e749`` reads the SDC after extraction in the ECO session and in
the check scripts' timing session, compares every slack in seconds, and adds
two steps to ``eco_vt.tcl``. The clock-branch step walks up the clock
branch of each failing endpoint, one buffer or gate at a time, and keeps a
swap only if the endpoint gains and every other pin that the branch clocks
keeps its setup and hold above the margins. The slew step gives the driver
of a net above 310 ps its faster twin. The session's own lines:

.. code-block:: text

   vt_eco: _153866__clone_4 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL for setup _153866__clone_4/ENA, -18.4 to -11.6 ps
   vt_eco: clkskew_34922471 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for setup g_lane[2].u_lane.head_q[22]$_DFFE_PP_/D, -12.3 to -5.8 ps
   vt_eco: clock branches, setup: 8 endpoints, 5 swaps
   vt_eco: clock branches, hold: 3 endpoints, 16 swaps
   vt_eco: setup at SS -6.5 ps, hold at FF 0.6 ps
   vt_eco: net net153, driver input154 faster, slew 325.2 to 298.9 ps
   vt_eco: 1335 cells swapped

4 Results
=========

The sign-off command ended ``SIGNOFF FAIL``, 25 checks passing. The table
compares its figures with run 023's, both on ``7_vt``.

==============================  ==============================  ==============================
Figure                          Run 023                         Run 024
==============================  ==============================  ==============================
setup at SS, func               -18.7 ps on 6, TNS -0.064 ns    -13.1 ps on 5, TNS -0.046 ns
hold at SS / TT / FF            +11.5 / +0.3 / -6.2 ps          +11.9 / +6.1 / +0.6 ps
signal slew at SS               325.2 ps on 3 pins              312.6 ps, no pin over 320 ps
clock slew at TT                78.9 ps on 6 pins               78.9 ps on 6 pins
port skew, core_clk, SS         42.2 ps                         42.4 ps
cells swapped by the ECO        1,476                           1,335 (1,324 to SLVT)
SLVT share                      8.0%                            7.9%
==============================  ==============================  ==============================

Hold at every corner and signal slew are met, and their pending rows
failed as empty. ``rebuilt`` failed because the committed views are run
023's. The worst setup path is now ``s_base_tuser`` to the enable of
``_153865_``, for which every clock-branch swap was refused in the session.

The session ended at -6.5 ps, while a fresh session on the new ``7_vt``
started at -11.9 ps and the sign-off command read -13.1 ps. The SDC's
reference register is chosen once, and the branch swaps had moved clock
arrivals under it, so the session's port paths were judged against a
clock that the swaps had shifted. A second pass of the step on this
database, in a session of its own, brought setup to -0.2 ps in that
session with eleven more swaps, all on the four gates' branches. Commits
``1bbf717`` and ``711c74c`` leave alone every branch that clocks the
reference register, run the step in up to three rounds, and give the path
searches their margins in ps, which they also took as seconds. Clock slew
is unchanged, since those pins sit on the wire of their leaf nets and a
faster leaf buffer gains about 1 ps.
