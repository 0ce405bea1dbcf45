.. ============================================================================
.. 006-release-signoff.rst : clean checkout to GDS and the first sign-off run
.. ============================================================================

=====================================
Run 006: clean checkout to sign-off
=====================================

1 Run
=====

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit ``dada577``
whose ``build`` folder, a link to an empty folder, held nothing. The RTL is
that of commit ``754e30d``, ``LANES`` 4, and the flow runs on eight threads
(``NUM_CORES`` 8). Against run 005, commit ``dada577`` adds
``balance_register_tree.tcl`` to the clock tree stage.

The table gives the stage times and peak memory from the flow's logs and
the wall time of the sign-off command and the scripts. ``make signoff``
took 3 hours 20 minutes in all, 2 hours 50 minutes of it to GDS.

===================  ============  ===========
Step                 Wall time     Peak memory
===================  ============  ===========
synthesis            3 min 11 s    1.0 GB
floorplan            1 min 13 s    1.2 GB
global placement     4 min 37 s    2.1 GB
resize               0 min 38 s    1.3 GB
detailed placement   3 min 9 s     1.5 GB
clock tree, repair   15 min 29 s   2.5 GB
global route         30 min 54 s   3.7 GB
detailed route       1 h 45 min    35.0 GB
fill, final report   5 min 27 s    4.6 GB
sign-off command     21 min        -
own scripts          8 min         -
===================  ============  ===========

2 Results before detailed routing
=================================

The table gives the flow's own figures at each stage, at SS unless stated.
Setup and hold after the tree are the repair's, with placement parasitics,
and those at global route are from ``post_global_route.tcl``, with
global-route parasitics.

=============================  ======================  ======================
Figure                         SS                      FF
=============================  ======================  ======================
floorplan core                 300.19 x 149.04 um      -
floorplan die                  304.29 x 153.36 um      -
starting utilization           52.5%, taps included    -
register tree leveling         1 of 5 buffers removed  -
core_clk latency, skew         291 to 472 ps, 181 ps   167 to 298 ps, 131 ps
ring_clk latency, skew         287 to 360 ps, 74 ps    163 to 207 ps, 45 ps
setup after the tree           -37.0 ps, -4.6 ns       +133.1 ps
hold after the tree            +14.5 ps                +6.6 ps
hold buffers after the tree    6,518                   -
global route overflow          0                       -
setup at global route          -77.8 ps, -14.7 ns      +146.3 ps
hold at global route           +17.0 ps                -8.5 ps
hold buffers at global route   2,001                   -
=============================  ======================  ======================

The register tree leveling measured a mean arrival of 445.8 ps at the 403
ungated registers of ``core_clk`` and 425.8 ps at its 9,183 gated ones, and
removed one of the five delay buffers of 33.3 ps ahead of the register
tree; on ``ring_clk`` the means were 347.3 and 342.9 ps and it removed
none. The core_clk latencies include the SRAM clock pins, which arrive
earliest. Global routing used 20% of the M2 to M7 resources (M2 31%, M3
30%, M7 2%) with 804 mm of wire, and found no antenna violation.

The flow's clock skew report after the tree names its worst setup pair on
``core_clk``: the stall copy ``stall_east_q``, whose clock arrives at
467 ps, and a clock gate whose clock pin arrives at 239 ps. The stall
reaches every clock gate enable, and those enables sit upstream of the
leaves, so the stall's paths have about 230 ps less than a period.

3 Detailed routing and the final database
=========================================

Detailed routing left 32,017 violations after its first iteration, then
4,384, 3,245, 127, 10 and none, in 1 hour 45 minutes on eight threads with
35.0 GB at its peak. The flow's final report, with the SPEF read for each
corner, gave setup -67.6 ps (TNS -11.3 ns) and hold -41.1 ps at the slow
corner, and setup +122.6 ps and hold -24.2 ps at the fast one. The final
database holds 99,677 standard cells without taps and fill: 82,578 LVT,
10,900 RVT and 6,199 SLVT (6.2%).

4 Sign-off run
==============

``make signoff`` ran the sign-off command with no pending list, and it
ended in ``SIGNOFF FAIL`` with 25 checks passed and slack, clocks,
electrical and record failed; record failed only because
``runs/signoff.csv`` did not exist yet. Commit ``418acfb`` added
``signoff/pending``, and the command ran again on the same build with
``--record`` (commit ``418acfb``, ``-j 12``). It ended in ``SIGNOFF OPEN``:
25 checks passed, slack, clocks and electrical open, and frozen, antenna,
rebuilt, levels, faults and record not applicable. Its figures are in
``runs/signoff.csv`` and its check lines in ``runs/excerpts/006``.

The table gives the worst slack and TNS per mode and corner, in ps.

=====  ======  ==========  =========  =========  ========
Mode   Corner  Setup       Setup TNS  Hold       Hold TNS
=====  ======  ==========  =========  =========  ========
func   SS      -67.6       -11,940    -41.2      -41.2
func   TT      +50.9       0          -28.4      -28.4
func   FF      +102.4      0          -24.2      -33.8
shift  SS      +798.8      0          -41.2      -41.2
shift  TT      +865.9      0          -28.4      -28.4
shift  FF      +902.9      0          -24.2      -33.8
=====  ======  ==========  =========  =========  ========

The other figures of the run:

* routing: no router violation, 651.6 mm of wire on M2 to M7, 1,041,708
  vias; global routing had no overflow and its antenna check found no
  violation, and the sign-off command has no antenna rules for the kit
  (antenna N/A)
* DRC: no violation on the 100 of 496 windows that the deck ran on, and
  47,959 markers in 18 rules that stock blocks break too, not judged
* LVS: passed, by tracing the GDS's metal and vias to the cells' pins; the
  kit has no LVS deck, so no device was extracted
* equivalence of the final and the synthesised netlist with ``scan_en`` 0,
  and the final netlist against the RTL: passed, with 8 of 33,517 compare
  points resting on 20,000 random cycles instead of a proof
* gate-level bench on the synthesised and the final netlist: 24 of 24 runs
* power on the workload run: 62.3 mW, of which the SRAMs 37.7 mW (from
  Liberty and the specification's macro figures), clock 7.9 mW and leakage
  1.4 mW; glitch power is left out
* static IR drop: 1.63% (11.4 mV), limit 3%
* clocks: mean arrival of core_clk 379 ps at SS and 234 ps at FF, of
  ring_clk 293 and 169 ps; skew figure 113 ps; port skew 62.5 ps at SS
* utilization of the final core: 56.9%, cells and macros

5 The misses
============

Each miss is a row of ``signoff/pending`` with its figure and cause.

* Setup at SS in ``func``: the worst path runs from
  ``u_vfilter.older_sum_q[2]`` to ``u_vfilter.g_copy[2].copy_even_q[11]``.
  Its launch clock arrives at 479 ps, through a delay buffer, a leaf buffer
  of 105 ps and a cloned clock gate, and its capture clock at 307 ps, so
  172 ps of skew between two gated branches stand against 798 ps of data
  path. Setup reads -37.0 ps after the tree, -77.8 ps at global route and
  -67.6 ps routed.
* Hold on ``scan_in[7]`` to the first scan input of chain 7, in both modes
  at every corner (-41.2 ps at SS): the scan stitch joins the port to the
  chain with no buffer, and the flow's hold repair never buffered it. At FF
  a second endpoint, ``u_config.config_taps[16]`` to
  ``u_vfilter.even_digits[24]``, misses by 9.6 ps.
* ``scan_in[7]`` and five ``scan_out`` ports have no port buffer, for the
  same cause.
* Signal slew above 0.32 ns on 27 to 50 pins, among them a port buffer's
  input and the enable of a cloned clock gate.
* Clock slew of 99.3 ps at TT on 33 register clock pins, and port skew of
  62.5 ps at SS on one port register of ``u_vfilter``.

The next step is an ECO stage on the routed database, as a scripted stage
of the flow: port buffers on the scan ports, hold and slew repair, and
setup repair of the gated branches' skew; it has not been written.

6 Project scripts
=================

``make signoff`` ran the scripts after the sign-off command, and all
passed. The clock tree and stall scripts had timed pin loads only, since
the extraction stayed in the database; commit ``89ff493`` reads it into
the timer, and both ran again on the same database. Trembler-HRD sign-off
scripts, section 6, gives the figures: SLVT 6.2%, starting
utilization 52.5%, eight chains shifted without a mismatch, core_clk
insertion 313 to 480 ps (skew 167 ps) at SS and 184 to 308 ps (124 ps) at
FF, ring_clk 307 to 335 ps (27 ps) and 176 to 198 ps (22 ps), and the stall
reaching all 295 targets with 53.6 ps of setup slack at worst.

7 RTL freeze
============

The RTL is frozen at commit ``754e30d``, the RTL that run 006 routed and
signed off. A later RTL change needs a reason from a report, a review
finding or a failing test. The die outline that the 52% starting
utilization gives is 304.290 x 153.360 um, a die area of 46,666 um2, with a
core of 300.186 x 149.040 um.
