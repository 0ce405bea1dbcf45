.. ============================================================================
.. 017-vt-swap-eco.rst : threshold-voltage swaps on run 015's routed database
.. ============================================================================

=====================================================
Run 017: threshold-voltage swaps with every wire kept
=====================================================

1 Run
=====

Each ECO round of runs 011 and 012 ended in a full reroute, which undid
its setup repair, and the router cannot keep wires (run 014). A cell
swapped for its twin of another threshold voltage keeps its outline and
its pins, so such an ECO needs no placement or routing change, only a new
final report and GDS ('signoff help closing', Power). Run 017 is
``make eco-vt`` (``flow/scripts/eco_vt.tcl``, commit of this record) on
run 015's ``6_final.odb``, on eight threads, with the margins of the
Makefile: setup paths at SS below +5 ps take faster twins (RVT to LVT to
SLVT) on every data-path cell, and hold paths at FF below +3 ps take a
slower twin on the path's cell with the most setup slack, if above
30 ps. Registers, clock gates, clock-net cells and macros are left alone.
After each round the block is extracted again. The swaps took 9 minutes,
the final report and GDS 5 more.

2 Swaps
=======

::

    vt_eco: setup round 1, 32 paths, 321 cells faster
    vt_eco: setup at SS -8.8 ps, hold at FF -2.5 ps
    vt_eco: setup round 2, 3 paths, 4 cells faster
    vt_eco: setup at SS -6.5 ps, hold at FF -2.5 ps
    vt_eco: setup round 3, 3 paths, 8 cells faster
    vt_eco: setup at SS -5.4 ps, hold at FF -2.5 ps
    vt_eco: setup round 4, 3 paths, 7 cells faster
    vt_eco: setup at SS -3.8 ps, hold at FF -2.5 ps
    vt_eco: hold round 1, 1 paths, 1 cells slower
    vt_eco: setup at SS -3.8 ps, hold at FF -1.8 ps
    vt_eco: hold round 2, 1 paths, 1 cells slower
    vt_eco: setup at SS -3.8 ps, hold at FF -0.1 ps
    vt_eco: hold round 3, 1 paths, 0 cells slower
    vt_eco: 339 cells swapped

Of the 339 cells, 333 went from LVT to SLVT, 3 from RVT to SLVT, 1 from
RVT to LVT, and 2 from LVT to RVT for hold; 92 of them were ``XNOR2x2``.
The session, with both corners loaded, read hold at FF -2.5 ps at the
start where the sign-off command read -0.2 ps. The setup rounds stopped
after four, with the cells of the last three paths already SLVT.

3 Sign-off
==========

``signoff run signoff/trembler_hrd.toml -D final=7_vt --only
slack,clocks,electrical,drc,equiv,routing`` on the result, with its own
output folder. The other checks were not run on it.

::

    PASS  equiv        6 of 6 items passed, 59 s
    PASS  electrical   13 of 13 items passed, 348 s
    FAIL  slack        35 of 37 items passed, 348 s
    OPEN  clocks       11 of 16 items passed, 784 s
    FAIL  drc          2 of 8 items passed, 822 s
    FAIL  routing      5 of 20 items passed, 933 s

Timing gave setup at SS -3.8 ps on 2 of 22,716 endpoints (TNS
-0.004 ns), worst ``g_lane[0].u_lane.word_head_q[0]`` to
``g_lane[0].u_lane.head_q[19]``, and hold met at every corner in both modes
(+12.9 ps at SS, +10.6 at TT, +1.0 at FF), so the hold row of the pending
list read as stale. Port skew and clock slew read as in run 015. But the
database failed routing and DRC, which run 015's had passed:

::

    fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS
    fail rule/V1.M2.EN.2: 30910 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rule/M3.S.6: 2568 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail rules/Corner_Spacing/M3: 7332 in .../routing/violations.txt ...

45,225 router violations in all and 33,928 DRC markers on the 100 windows
drawn, spread over the die and on nets of cells that were not swapped
(``_000003_`` and ``_057888_``, for one).

4 Outcome
=========

The swaps took setup from -17.7 to -3.8 ps and met hold without a cell
moved, but the database they wrote does not stand: its routing and DRC
fail over the whole die, far beyond the 339 swapped cells. The LEF views
of an LVT cell and its SLVT twin have the same pins and differ only in
their implant obstructions (compared for ``XNOR2x2``). A comparison of the
databases found the cause: the wire of net ``_000003_``, whose cell was
not swapped, has 139 entries in run 015's ``6_final.odb`` and 26 in the
ECO session's output, with the same instance and net counts. The
extraction in that session rewrote the wires, and the session then wrote
its database.

The stage now chooses the swaps in the extracting session, which no longer
writes a database, and applies its list (``7_vt_swaps.rpt``) to the routed
database in a session of its own (``flow/scripts/eco_vt_apply.tcl``). The
apply step was run once by hand on run 017's list (339 cells swapped), with
the final report and GDS after it; the sign-off command has not judged that
result. Run 015's database stays the best one, and ``make eco-vt`` is not
part of ``make signoff``.
