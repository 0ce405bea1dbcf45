.. ============================================================================
.. signoff_scripts.rst : the project's own sign-off scripts
.. ============================================================================

=====================================
Trembler-HRD sign-off scripts
=====================================

1 Scripts
=========

The sign-off command judges function, logic, timing and layout. The scripts
below cover the targets of the specification that it does not measure.
``make check-scripts`` runs all of them on the final build, one make target
each, so ``make -k check-scripts`` reports every failure in one pass. The
database defaults to ``6_final.odb`` and can be set with ``FINAL_ODB``.

Each script prints one line that starts with its name and ends in PASS or
FAIL, and exits with 1 on FAIL. A missing tool, file or database, a netlist
statement that cannot be read, a crash or a time-out gives FAIL.

The table below lists the scripts with their bounds and the source of each.

==========================  ===================  ==========================================  ====================================
Script                      Make target          Check and bound                             Source of the bound
==========================  ===================  ==========================================  ====================================
``four_state_sim``          check-four-state     no unknown control output after either      Block implementation specification,
                                                 reset, in Icarus on the RTL                 Verification and sign-off
``scan_shift_sim``          check-scan-shift     every scan chain traced from its input      Specification, section 9, and
                                                 to its output and shifted without a         interface, section 1.1
                                                 mismatch, on the netlist of the database
``check_vt_share.tcl``      check-vt-share       SLVT at most 32% of the placed standard     Specification, section 10
                                                 cells
``check_floorplan.tcl``     check-utilization    frozen outline, starting utilization 52%    Specification, section 9
                                                 within 1.5 points, on ``2_floorplan.odb``,
                                                 with the other floorplan targets
``check_clock_tree.tcl``    check-clock-tree     insertion delay and skew of ``core_clk``    none given, so reported only
                                                 and ``ring_clk`` at SS and FF, fails
                                                 without a built tree
``check_stall_reach.tcl``   check-stall-reach    the stall copies reach every pipeline       Specification, section 6.4
                                                 clock gate, SRAM clock gate and chip
                                                 enable and both readies, with no timing
                                                 exception, and no negative setup slack
                                                 once routed
``check_models.tcl``        check-models         each Liberty model within 10 ps of the      margin derived in section 2.5
                                                 flat extracted block on every port arc,
                                                 at SS and FF
==========================  ===================  ==========================================  ====================================

2 What each script counts
=========================

2.1 Scan shift
--------------

The netlist is written from the database by OpenROAD and read whole. A
statement that the reader does not recognize fails the run. Each chain is
traced from ``scan_in[i]`` through buffers, inverters and lockup latches to
the next scan input. Every repeater path from a flip-flop output is followed,
because placement repair splits some outputs into a functional and a scan
branch, and exactly one scan load must be found. Chains 0 to 6 must be clocked
from ``core_clk`` and chain 7 from ``ring_clk``, every scan flip-flop must lie
on a chain, and no chain may end on a synchronizer's first stage. The bench
then holds ``scan_en`` high with both clocks at 10 ns and shifts a
pseudo-random sequence through each chain for its length plus 64 cycles.
Taps, fill and decaps get empty models.

2.2 SLVT share
--------------

Every standard cell instance is counted except taps, fill and decaps. Tie
cells are counted and macros are not. A cell whose name gives no threshold
flavour fails the check, and so does an unplaced cell.

2.3 Clock tree
--------------

A clock has a tree when its port drives only buffers and inverters. The
script reads the SDC in mode ``func`` with propagated clocks and takes the
late arrival of the rising edge at every register and SRAM clock pin. Clock
gates are nodes of the tree and are not counted as sinks. Insertion delay is
the range of those arrivals and skew is its width. A sink with no propagated
arrival fails the check. The specification bounds neither figure, so the
script reports them. Skew at the registers on port paths is judged by the
sign-off command.

2.4 Stall reach
---------------

The script reads the SDC in mode ``func`` at SS or FF and traces the
combinational fan-out of ``stall_west_q``, ``stall_north_q``, ``stall_south_q`` and
``stall_east_q``. The registers that the specification lets run through a
stall are left out, as listed below.

* ``u_pack``, the output beat and skid registers
* the stall copies and the core reset copies
* ``u_config``, which holds both handshakes and the active configuration
  that a commit loads while the core is idle

Every other register on ``core_clk`` must sit behind a clock gate whose
enable the stall reaches, or have the stall in its data input. Every SRAM
clock gate enable and ``ce_in`` and both input readies must be reached too.
For each reached target the worst setup and hold paths from the stall copies
are found. A target with no timed path, a path ended by a maximum or minimum
delay, or a capture edge moved by a multicycle path counts as an exception.
The worst setup and hold slacks are reported, and either fails the check
below zero once the database is routed. ``make check-stall-reach`` runs the
script at SS and at FF. A routed database is extracted with the kit's rules
and the SDC is read after the extraction, as the sign-off command reads it,
and a placed one gets placement estimates.

2.5 Models against layout
-------------------------

The script reads the model of one corner and the database it was written
from (``MODEL_DIR`` and ``MODEL_ODB``, by default the views folder and the
database after the ECO). The flat side is extracted afresh with the kit's
rules. Both clocks start at their ports at time 0, every other port is
given a delay of 0 from its clock, the outputs carry the SDC's 4 fF, and
``scan_en`` is held at 0. Both sides get the sign-off derates on cells and
nets, and the SRAMs their 10%, which the model side does not contain.
Paths between the two clocks are left out, because the block bounds its
crossings inside. The script then runs itself in ``sta`` on the model
alone, instanced in a wrapper with the block's ports, under the same
constraints. For each port and edge it compares setup and hold slack at
the inputs and the longest and shortest clock to output at the outputs.
Insertion is compared without derates, as the earliest and latest clock
arrival at the registers and SRAMs against the model's tree path arcs.
An input that reaches no pin (``s_base_tdata[127:120]``) has no path and
is skipped on both sides.

The margin is 10 ps on every arc, or 1% of the core clock period. The
model's output tables are interpolated in load, and where a table starts
above the 4 fF port load it is extrapolated. That gave up to 7.5 ps on
run 006 (``scan_out[5]``, whose table starts at 11.52 fF), so a tighter
bound would fail on table error alone. On the same run the dropped
derates moved input arcs by up to 40.6 ps and the missing short paths
moved early clock to output by up to 292 ps.
An arc found on one side only fails the check, as does a missing
``sta``, database, model or arc section.

3 Failure on bad inputs
=======================

Each script was run once on a bad input made for the purpose. The bad inputs
were written under the build folder and are not kept in the repository.
The table below gives the input and the line that each script printed.

==========================  ===================================================  ====================================================
Script                      Bad input                                            Result
==========================  ===================================================  ====================================================
``four_state_sim``          copy of the RTL with the reset of the output         FAIL, 7,952 unknown control output samples
                            marker bits (``m_out_tuser``, ``m_out_tlast``)
                            removed from ``hrd_pack``
``scan_shift_sim``          placed netlist with the ``SE`` pin of one scan       FAIL, 37 mismatches on chain 3
                            flip-flop of chain 3 tied low
``check_vt_share.tcl``      placed database with every second LVT logic cell     FAIL, SLVT 49.8% of 82,043 cells
                            swapped to its SLVT twin
``check_clock_tree.tcl``    placed database, which has no clock tree             FAIL, ``core_clk`` has no built tree
``check_stall_reach.tcl``   placed database with the enable of one clock gate    FAIL, 1 of 186 targets not reached
                            in ``u_tile_router`` moved to ``core_rst_n``
``check_stall_reach.tcl``   SDC with a multicycle path to one ``ce_in``, a       FAIL, 4 stall path checks carry a timing exception
                            maximum delay to ``s_base_tready`` and a false
                            path to one SRAM clock gate enable
``check_stall_reach.tcl``   run 024's ``7_vt`` at FF with an SDC whose hold      FAIL, stall paths fail hold by 364.6 ps at FF
                            uncertainty is 400 ps
``check_clock_tree.tcl``    final database of run 006 with the wires of all      FAIL, 98,879 of 100,733 drivers carry no parasitics
                            signal nets but one removed
``check_floorplan.tcl``     floorplan database made by the flow's floorplan      FAIL, starting utilization 45.5% is not 52% within
                            stage from the same netlist with                     1.5 (core 323.46 x 159.84 um)
                            ``CORE_UTILIZATION`` 45
``check_floorplan.tcl``     settings with ``DIE_AREA`` 310 um wide               FAIL, DIE_AREA is not the frozen outline
``check_floorplan.tcl``     floorplan database of run 006 with its die           FAIL, die area 0 0 310 153.36 is not the frozen
                            widened to 310 um                                    outline (and every east pin off the edge)
``check_models.tcl``        copy of the run 006 SS model with the setup of       FAIL, 1 arc beyond 10 ps, ``s_base_tdata[5]`` off
                            ``s_base_tdata[5]`` (rise) 30 ps smaller             by 30.00 ps
``check_models.tcl``        copy of the run 006 FF model with its                FAIL, the model has no hold_rising arcs
                            ``hold_rising`` arcs renamed
``check_models.tcl``        ``PATH`` without ``sta``                             FAIL, sta is not installed
``check_models.tcl``        models as ``write_timing_model`` wrote them for      FAIL at SS, input setup up to 40.6 ps and hold up to
                            run 006, before the derates and the shortest         33.9 ps off, shortest clock to output up to
                            paths were folded in                                 292.0 ps off; FAIL at FF, 26.6, 21.5 and 194.5 ps
==========================  ===================================================  ====================================================

On the floorplan database of run 006, made with ``CORE_UTILIZATION`` 52,
``check_floorplan.tcl`` passed with a core of 300.19 x 149.04 um and a
starting utilization of 52.5%, tap cells included. Since the RTL freeze the
floorplan takes that outline as fixed figures (``DIE_AREA`` and
``CORE_AREA``), and the script holds both the settings and the database to
die 304.290 x 153.360 um and core 300.186 x 149.040 um. The floorplan made
from the fixed figures matched run 006's (52.0% in the flow's own count,
52.5% with taps).

4 Results on the placed database
================================

The scripts were run with ``make -k check-scripts`` on ``3_place.odb``, with
``2_floorplan.odb`` for the starting utilization. The table below gives their
figures.

==========================  ======  ====================================================================
Script                      Result  Figures
==========================  ======  ====================================================================
``four_state_sim``          PASS    no unknown control output after both resets
``scan_shift_sim``          PASS    8 chains, 9,869 scan flip-flops (7 of 1,258 and one of 1,063),
                                    1,322 shift cycles, 2 min 10 s
``check_vt_share.tcl``      PASS    82,043 cells, of which 81,686 LVT, 357 RVT and no SLVT
``check_floorplan.tcl``     PASS    starting utilization 52.6%, core 293.44 x 146.88 um
``check_clock_tree.tcl``    FAIL    no tree yet on ``core_clk``
``check_stall_reach.tcl``   PASS    186 targets (175 clock gates, 9 SRAMs, 2 readies), 7,315 pipeline
                                    registers, no exception, worst setup slack 92.2 ps at a clock
                                    gate enable, with ideal clocks and placement parasitics
==========================  ======  ====================================================================

5 Results on the clock tree database
====================================

The scripts that read the final database were also run on ``4_cts.odb``
from a trial run of the flow's clock tree stage, with propagated clocks and
placement parasitics. The table below gives their figures. Insertion delay
is the range of late arrivals over the sinks, and skew is its width.

==========================  ======  ====================================================================
Script                      Result  Figures
==========================  ======  ====================================================================
``scan_shift_sim``          PASS    8 chains, 10,210 scan flip-flops, 1,371 shift cycles
``check_vt_share.tcl``      PASS    95,321 cells, of which 83,946 LVT, 8,351 RVT and 3,024 SLVT (3.2%)
``check_clock_tree.tcl``    PASS    at SS and FF, figures below
``check_stall_reach.tcl``   PASS    289 targets (278 clock gates, 9 SRAMs, 2 readies), 7,656 pipeline
                                    registers, no exception, worst setup slack 2.3 ps at a clock gate
                                    enable
==========================  ======  ====================================================================

The clock tree script gave the figures below.

============  ======  =====  ================  =========
Clock         Corner  Sinks  Insertion (ps)    Skew (ps)
============  ======  =====  ================  =========
``core_clk``  SS      9,156  363.8 to 477.0    113.2
``core_clk``  FF      9,156  220.7 to 299.3    78.7
``ring_clk``  SS      1,063  311.0 to 330.9    19.9
``ring_clk``  FF      1,063  174.5 to 189.6    15.2
============  ======  =====  ================  =========

6 Results on the final database
===============================

``make signoff`` of run 026 (a clean checkout of flow commit ``a7e8268``
with an empty build folder) ran the scripts on its threshold-voltage ECO
database ``7_vt.odb``, with ``2_floorplan.odb`` for the starting
utilization. The clock tree, stall reach and model scripts read the
extraction into the timer through a SPEF written and read back, and fail
when more than a tenth of the drivers carry no parasitics; on run 006 they
had timed pin loads alone, since the timer does not use the database's own
copy of the extraction. The table gives run 026's figures.

==========================  ======  ====================================================================
Script                      Result  Figures
==========================  ======  ====================================================================
``four_state_sim``          PASS    no unknown control output after both resets
``scan_shift_sim``          PASS    8 chains, 10,649 scan flip-flops, 1,434 shift cycles, no mismatch
``check_vt_share.tcl``      PASS    102,485 cells, of which 81,812 LVT, 12,087 RVT and 8,586 SLVT (8.4%)
``check_floorplan.tcl``     PASS    starting utilization 52.5%, core 300.19 x 149.04 um
``check_clock_tree.tcl``    PASS    at SS and FF, figures below; 11,330 hold buffers, 1,170 clock delay
                                    buffers
``check_stall_reach.tcl``   PASS    293 targets (282 clock gates, 9 SRAMs, 2 readies), 8,083 pipeline
                                    registers, no exception; at SS worst setup 45.8 ps (``_153966_``
                                    enable), hold 107.5 ps; at FF setup 276.1 ps, hold 27.5 ps
``check_models.tcl``        PASS    at SS and FF, section 7
==========================  ======  ====================================================================

============  ======  =====  ================  =========
Clock         Corner  Sinks  Insertion (ps)    Skew (ps)
============  ======  =====  ================  =========
``core_clk``  SS      9,595  411.3 to 566.6    155.3
``core_clk``  FF      9,595  251.1 to 330.0    78.9
``ring_clk``  SS      1,063  341.5 to 411.0    69.6
``ring_clk``  FF      1,063  195.0 to 236.2    41.2
============  ======  =====  ================  =========

The core_clk sinks include the nine SRAM clock pins. The mean insertion
is 455.1 ps at SS and 277.8 ps at FF; the latest sink at FF is
``u_tile_router.sum_beat_q[1]``.

7 Results of the model check
============================

``make check-models`` ran in run 026 on the models that ``make views``
wrote from ``7_vt``, against that database. It passed at both corners. The table gives
the number of arcs compared and the worst difference, model minus flat,
with its port.

======================  ======  =====  ================================  ================================
Arcs                    Count   Unit   SS                                FF
======================  ======  =====  ================================  ================================
input setup             566     ps     -0.00 (``ring_in_data[4]``)       0.00 (``ring_in_data[8]``)
input hold              566     ps     -0.00 (``s_base_tdata[115]``)     -0.00 (``s_base_tdata[82]``)
clock to output, late   302     ps     0.76 (``s_bits_tready``, rise)    0.75 (``s_bits_tready``, rise)
clock to output, early  302     ps     -0.69 (``s_bits_tready``, rise)   -0.68 (``s_bits_tready``, rise)
insertion               8       ps     0.00                              0.00
======================  ======  =====  ================================  ================================

The input arcs agree by construction once the derates are folded in,
because the fold measures the same flat slacks. Before the fold, on run
006's models with the derates off on both sides, they agreed within 0.01 ps at SS, which shows
that ``write_timing_model`` itself matches the flat block there; this was
not run at FF.
