.. ============================================================================
.. handoff_views.rst : views of the block for chip integration
.. ============================================================================

=====================================
Trembler-HRD hand-off views
=====================================

1 Views
=======

The block is handed to chip integration as the views below. ``make views``
writes them into ``build/trembler_hrd/views/`` from the final database
that ``FINAL_STEM`` names. By default that is the database after the
threshold-voltage ECO stage (``7_vt``), which swaps cells for their twins
of another threshold voltage and keeps every wire, and ``make views``
makes that stage first. ``FINAL_STEM=6_final`` takes the routed database
as it left the flow. ``VIEWS_FROM`` names another database stem, and no stage is then
run. Every openroad process of the target runs on four threads, and each
Liberty model is written by a process with its corner alone loaded. The
abstract and the two models are also committed under ``views/``, copied
there by ``make release-views``, and the sign-off run checks that they
equal the ones just built.

The committed views were written in run 029 (release 1.3: ``make
signoff`` from a clean checkout of flow commit ``bf8bbc0``, its build
folder holding run 026's routed stages) from its threshold-voltage ECO
database ``7_vt``, after its clock stage, and released before its
sign-off command ran, which then passed ``rebuilt`` on them. The sizes
in the table are run 029's; the other figures below are run 026's unless
named.

==============================  ======================================  ============  ==========
File                            Content                                 Size (bytes)  Committed
==============================  ======================================  ============  ==========
``trembler_hrd.gds``            layout with fill, the final GDS         137,806,406   no
``trembler_hrd.lef``            abstract: outline, pins, obstructions   74,123        yes
``trembler_hrd_func_ss.lib``    timing model, mode func, SS             490,974       yes
``trembler_hrd_func_ff.lib``    timing model, mode func, FF             489,808       yes
``trembler_hrd.v``              final netlist                           12,119,577    no
``trembler_hrd_power.v``        final netlist with supply pins          15,194,559    no
``trembler_hrd_ss.spef``        extracted parasitics, SS                166,290,576   no
``trembler_hrd_ff.spef``        extracted parasitics, FF                166,290,576   no
``trembler_hrd_func.sdc``       constraints of mode func                342,071       no
``trembler_hrd_shift.sdc``      constraints of mode shift               337,130       no
==============================  ======================================  ============  ==========

2 Abstract
==========

The outline is 304.29 x 153.36 um. The 453 signal pins lie on the block
edge on M4 (east and west) and M5 (north and south). The power grid makes
its M9 straps the supply pins: 14 straps of VDD and 14 of VSS, each 1.6 um
wide at a pitch of 21.6 um, running north to south over the core. The
abstract covers M1 to M8 whole with obstructions. M9 gets none, because
the straps are the only M9 shapes of the block and an obstruction over
the whole layer would bury the supply pins; the script stops if any other
M9 supply shape is found. The netlist with supply pins leaves out taps,
fill and decaps, as the final netlist does.

3 Timing models
===============

Each model is written by ``write_timing_model`` from the functional SDC
without ``set_driving_cell``, on a fresh extraction of the database. The
tool leaves out ``set_timing_derate`` and gives each output the arc of
its longest path only, so two changes are made to its output from flat
timing of the same corner:

* the setup and hold values of each input edge carry what the sign-off
  derates (5% on cells and nets, 10% on the SRAMs) cost that path, since a
  top can derate the model's delays but not its timing checks, and
* each output has a second clock to output arc for its shortest path,
  marked with ``sdf_cond : "early"``, which the timer uses for early
  arrivals only.

Delay arcs and the insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``core_clk`` and ``ring_clk``) stay without
derates, and the top must derate the instance as it derates its own cells.
The models carry no clock uncertainty. Note that the ``area`` attribute
(25,257 um2 in run 026's models) is the cell area, not the outline, and
that ``VDD`` and ``VSS`` appear as input pins without arcs.

``make check-models`` times each model and the flat block at its corner
on the same port arcs and fails beyond 10 ps. The method is given in
section 2.5 of the Trembler-HRD sign-off scripts. In run 026 the check
passed at both corners, on the released models against ``7_vt``. The
table gives the number of arcs compared and the worst difference, model
minus flat, with its port. In run 029 it passed again, with the same
worst differences on the clock-to-output arcs (0.76 and -0.69 ps at SS,
0.75 and -0.68 ps at FF, all at ``s_bits_tready``).

======================  =====  ===================================  ==================================
Arcs                    Count  SS (ps)                              FF (ps)
======================  =====  ===================================  ==================================
input setup             566    -0.00 (``ring_in_data[4]``, fall)    0.00 (``ring_in_data[8]``, fall)
input hold              566    -0.00 (``s_base_tdata[115]``, fall)  -0.00 (``s_base_tdata[82]``, rise)
clock to output, late   302    0.76 (``s_bits_tready``, rise)       0.75 (``s_bits_tready``, rise)
clock to output, early  302    -0.69 (``s_bits_tready``, rise)      -0.68 (``s_bits_tready``, rise)
insertion               8      0.00 (``ring_clk``, min fall)        0.00 (``ring_clk``, max fall)
======================  =====  ===================================  ==================================

4 Constraints and parasitics
============================

Each mode SDC is the project SDC as the timer holds it after sourcing in
that mode with the clock tree built, and it sources nothing. The port
delays count from the clock pin of one register per clock in each mode,
the one nearest the mean clock arrival at both SS and FF, which is written
out by name.
The crossing bounds name their endpoint pins one by one. The table gives
the reference registers of run 026's SDCs.

=====  ============  ===========================================
Mode   Clock         Reference register
=====  ============  ===========================================
func   ``core_clk``  ``u_base_unpack.sample_beat_q[56]``
func   ``ring_clk``  ``u_config.shadow_symbols_q[307]``
shift  ``core_clk``  ``u_config.derive_wrap_q[5]``
shift  ``ring_clk``  ``u_config.status_acknowledge_q``
=====  ============  ===========================================

The hand-off SDCs were compared with the project SDC on run 006 only, and
the comparison was not repeated on later runs. Timed at SS on the run 006
database and SPEF, the two SDCs of run 006 (reference registers
``u_line_store.window_words_q[444]`` and
``u_config.shadow_symbols_q[103]``) gave the figures below against the
project SDC, which picks its reference register for the loaded corner
alone. The setup difference is a port path
(``m_out_tready`` to ``stall_west_q``), whose reference register arrives
at another time.

=====  ======================  ====================  ====================
Mode   Figure                  Project SDC (ps)      Hand-off SDC (ps)
=====  ======================  ====================  ====================
func   worst setup slack       -67.59                -69.04
func   worst hold slack        -41.22                -41.19
func   setup TNS               -11,943.5             -11,996.3
shift  worst setup slack       848.51                848.51
shift  worst hold slack        -28.11                -28.26
=====  ======================  ====================  ====================

FF was not timed this way. The kit has one set
of extraction rules, so the SS and FF parasitics hold the same
extraction.
