.. ============================================================================
.. integration.rst : the block as the chip sees it
.. ============================================================================

=====================================
Trembler-HRD integration notes
=====================================

1 Block
=======

``trembler_hrd`` is one flat hard macro. The gateway chip carries two
instances, each with a DMA engine on its west side feeding ``s_base`` and
``s_bits`` and the output packetizer on its east side draining ``m_out``.
Both instances sit on one 16-bit register ring on ``ring_clk``, and the
host reaches the first with ``hop`` 0 and the second with ``hop`` 1, so the
instances need no strap.

The RTL is frozen at commit ``754e30d``. The figures in these notes come
from run 026, a ``make signoff`` from a clean checkout of flow commit
``a7e8268`` with an empty build folder, and from run 029 (release 1.3,
flow commit ``bf8bbc0``), which took run 026's routed database, gave the
registers at the far end of four slow clock leaf nets a clock buffer of
their own, routed the block again from its global routes, and ran the
threshold-voltage ECO, the views and the sign-off on the result
(``7_vt``); the committed views are run 029's. Run 029 keeps run 026's
outline, pins, placement and scan chains, with four clock buffers added.
Each table, or the sentence that introduces it, names the run of its
figures. The block is signed off (section 10). Latency, throughput and
stall results are given in the Trembler-HRD measured results.

1.1 Outline
-----------

The outline is frozen with the RTL. The flow's floorplan settings fix the
die and core below, which give 52% starting utilization of cells and macros
at about 2:1, with the row count a multiple of eight, and the locked limits
hold the die area to 46,666 um2 at most. Run 026's routed database has the
same outline. Coordinates are in um
from the die's lower left corner, which is the block's origin.

==================  ===================  ====================================
Item                Size (um)            Lower left to upper right (um)
==================  ===================  ====================================
die                 304.290 x 153.360    (0.000, 0.000) to (304.290, 153.360)
core                300.186 x 149.040    (2.052, 2.160) to (302.238, 151.200)
die area            46,666 um2
==================  ===================  ====================================

The long side runs east-west.

1.2 Layers, halos and blockages
-------------------------------

The block uses every metal layer from M1 to M9. Signals and clocks route on
M2 to M7, M1 and M2 carry the cell rails, and supply straps run on M5, M6,
M7, M8 and M9. The whole outline is therefore a blockage on M1 to M9, and
no chip wire may route over the block. The chip reaches the block only at
its pins on the die edge and at its supply pins on M9 (section 3).

The block asks for no halo outside its die. The signal pins sit on the die
edge, and the 2 um margin between die and core holds no cell. Inside, every SRAM
has a row keep-out of 1 um on each side, and the SRAMs' own obstructions end
at M4, under the block's M5 straps.

2 Pins
======

2.1 Sides and layers
--------------------

The pins follow the data flow: both input streams on the west edge, the
output stream on the east, the ring on the north, and clocks, resets and
scan on the south. The floorplan allows M4 and M6 on the west and east
edges and M5 and M7 on the north and south. Port functions are given in
section 1 of the Trembler-HRD interface.

The table gives each pin group as placed in run 026's routed database,
read from the abstract that was written from it, the same file as those of runs 015 and 023. West and east pins are M4
shapes of 0.084 x 0.024 um, north and south pins M5 shapes of
0.024 x 0.084 um, all touching the die edge. The span is the range of pin
centres along the edge, in um.

================================================  =====  =====  =====  =========================
Group                                             Pins   Edge   Layer  Span (um)
================================================  =====  =====  =====  =========================
``s_base_*``, with ``s_base_tready``              132    west   M4     y 64.044 to 76.620
``s_bits_*``, with ``s_bits_tready``              132    west   M4     y 76.716 to 89.292
``m_out_*``, with ``m_out_tready``                132    east   M4     y 64.908 to 77.484
``ring_in_*``, ``ring_out_*``                     36     north  M5     x 31.404 to 34.764
``core_clk``, ``ring_clk``, both resets           4      south  M5     x 151.980 to 152.268
``scan_in[7:0]``                                  8      south  M5     x 2.124 to 2.796
``scan_en``, ``scan_out[7:0]``                    9      south  M5     x 101.676 to 102.444
``VDD``, ``VSS``                                  28     top    M9     section 3
================================================  =====  =====  =====  =========================

The clock and reset pins lie in the 10 um gap between the two line-buffer
pairs, so the chip's clock tree reaches them from the south. The pin
placer sets the positions within the regions of the floorplan script, so a
later run can move them, and the chip floorplan takes them from the
abstract of the run that it integrates.

3 Supply
========

3.1 Supply pins
---------------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps of the power grid, 14 of each, 1.6 um wide, running north-south over
the core from y 2.151 to 151.209 um at a pitch of 21.6 um. The chip's grid
must join every one of them on M9. The table gives the pins of run 026's
abstract.

====  =====  ============================  ==========  ============
Net   Pins   First pin, x (um)             Pitch (um)  Width (um)
====  =====  ============================  ==========  ============
VDD   14     8.452 to 10.052               21.6        1.6
VSS   14     5.252 to 6.852                21.6        1.6
====  =====  ============================  ==========  ============

Below the pins the grid has M8 straps of 1.6 um at 21.6 um, M7 straps of
0.544 um at 10.8 um, M5 and M6 straps at 5.4 um, and M1 and M2 rails. The
SRAMs join it through M5 over their M4 supply pins.

3.2 IR-drop share
-----------------

The specification holds the block's static drop to 3% of the supply on each
rail. The sign-off command measures that drop from the block's own M9 pins,
taken as ideal supplies, at the power of the ``workload`` run. On the chip
the drop from the chip's supply to those pins adds to the block's own, so
the chip's grid must keep its drop to the M9 pins within the chip's share of
the total budget, that is, the total less the block's 3%. The block's
measured drop (section 9) leaves margin under its 3%, but the chip should
plan with the limit, since the figure rests on estimated SRAM power.

4 Clocks
========

4.1 Core clock
--------------

``core_clk`` runs at 1.0 GHz in the functional mode and at 10 ns in scan
shift. It enters at the south pin and feeds a tree rooted near the centre
of its sinks, with cloned clock gates next to their registers and the nine
SRAM clock pins on the register tree. Port budgets (section 8) count from
the mean clock arrival at the block's registers, so the chip must balance
its tree to that mean arrival, as if the block were one sink with the
insertion delay of section 9. The arrival ranges of section 9 show the
spread inside the block.

4.2 Ring clock
--------------

``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. No path
between the two clocks is timed as synchronous. The configuration and status
cross inside the block by two four-phase handshakes through two-stage
synchronizers, each bus bounded to one core period, so the chip needs no
relation between the two clocks and must not balance one against the other.
The ring runs from instance to instance on ``ring_clk``, so both instances
must take ``ring_clk`` from one source, balanced to their mean arrivals.

5 Resets
========

5.1 Reset pins
--------------

Both resets are active low and synchronous to their own clock, since the
kit's scan flip-flops have no asynchronous reset. The clock must therefore
run while a reset is asserted. A core reset of one cycle is enough.

==============  ==========  ===============================================================
Reset           Clock       Effect
==============  ==========  ===============================================================
``core_rst_n``  core_clk    Clears the pipeline, lanes, buffer pointers, pass state, error
                            flags and pass count. Registered at the pin and passed through
                            two levels of copies, so both input readies and
                            ``m_out_tvalid`` are low from the third edge after the pin
                            falls. ``s_base`` can take a beat from the fourth edge after
                            the pin rises, and ``s_bits`` from the fifth. The ring keeps
                            running.
``ring_rst_n``  ring_clk    Clears the ring node, ``DROPPED`` and the ring side of both
                            handshakes. ``ring_out_valid`` is low from the third edge
                            after the pin falls, and the node takes ring words again from
                            the third edge after it rises. The core finishes its pass.
==============  ==========  ===============================================================

Datapath registers and the shadow configuration have no reset, so
``m_out_tdata`` is meaningful only with ``m_out_tvalid``. At power-up both
resets are asserted together with both clocks running, as in the testbench.
Each reset
may also be asserted alone, in mid-traffic, and the other domain carries on
as section 6.2 of the Trembler-HRD block specification describes.

5.2 Host sequence after a core reset
------------------------------------

After a core reset both input ports take and discard beats until a commit
is taken, and a commit request that was open at the reset is acknowledged
without arming a pass. The host restores a pass in the steps below, so that
samples and residuals of one pass stay together.

1. Stop both streams (``s_base`` and ``s_bits``) at the DMA engine.
2. Read ``STATE`` over the ring until bit 0 (core idle) is 1 and bit 1
   (commit request open) is 0.
3. Commit by writing 1 to ``CONTROL``. The shadow registers keep their
   contents through a core reset, so only the commit is needed.
4. Read ``CONTROL`` until it reads 0 again, which shows that the core has
   taken the commit.
5. Restart both streams at the first beat of a pass, marked by ``tuser``.

A ring reset alone needs no stream action. A commit request that falls with
a ring reset is taken only if the core takes it before the fall has passed
its synchronizer. Otherwise it is never taken. The core leaves idle when it
takes a commit, so if ``STATE`` shows the core idle and ``PASSES`` has not
advanced, the commit was lost and the host commits again.

6 Ring programming
==================

Each register access is one frame of two 16-bit words, a header marked by
``ring_in_sop`` and a data word. The header holds the hop count, the read
and response bits and the address (specification, section 5.1). Writes go
to shadow registers in the ring domain, and a commit copies them into the
core's active registers while the core is idle, arming exactly one pass. A
shadow write, a commit included, is applied only while the commit request
and its synchronized acknowledge are both low. Any other write is dropped
and counted in ``DROPPED``.

A pass is programmed in the steps below.

1. Read ``CONTROL`` until bit 0 (request) and bit 1 (synchronized
   acknowledge) are both 0.
2. Write ``WIDTH`` and ``HEIGHT``, the four kernel words, ``ESCAPE``,
   ``COUNT1`` to ``COUNT12`` and ``SYMBOL0`` to ``SYMBOL63``, or only those
   that change, since the shadow registers hold their values.
3. Write 1 to ``CONTROL``.
4. Read ``DROPPED`` to confirm that no write of the burst was lost.

After power-up or a core reset, the streams start only once ``CONTROL`` has
read 0 after the commit.

The commit for the next pass can be written while the current pass runs,
once the previous commit's handshake has returned to idle. The core takes it
when the current pass ends, and the pass gap of the Trembler-HRD measured
results, section 3, assumes that.

7 Scan
======

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
``core_clk`` registers and chain 7 holds ``ring_clk`` registers. The chains
are stitched by location after global placement, so their lengths and
polarity belong to one run's netlist. The table gives those of run 026's
``7_vt``, as traced by the scan shift script, which are those of runs 015 and 023 too (8 chains, 10,649 cells, 1,434 shift cycles).

=====  ============  ======  ================
Chain  Clock         Length  Polarity
=====  ============  ======  ================
0-5    ``core_clk``  1,370   non-inverting
6      ``core_clk``  1,366   non-inverting
7      ``ring_clk``  1,063   inverting
=====  ============  ======  ================

``scan_en`` high selects the scan inputs of every flip-flop and opens every
clock gate, and both clocks then run at 10 ns. ``scan_en`` low is the
functional mode. Each sign-off mode holds ``scan_en`` constant, so no path
from it is timed, and the chip's test controller should change it only
while both clocks are stopped. ``scan_en`` must be low in the functional mode.

8 Port budgets
==============

The budgets below are the time that the chip may take outside the block,
counted from the mean clock arrival at the block's registers. An input
budget is the latest arrival at the pin after that edge, and an output
budget is the time that the chip's path from the pin needs before the next
edge. Every minimum is 0 ps. Inputs are timed with a ``BUFx2_ASAP7_75t_R``
driver and outputs with a 4 fF load. The ``shift`` mode keeps the same
absolute budgets at its 10 ns period.

=========================================================  ========  ======  ======
Ports                                                      Clock     Input   Output
=========================================================  ========  ======  ======
``s_base_*`` inputs                                        core_clk  500 ps
``s_bits_*`` inputs, ``m_out_tready``, ``core_rst_n``      core_clk  450 ps
``m_out_*`` outputs, ``s_base_tready``, ``s_bits_tready``  core_clk          400 ps
``scan_in[6:0]``, ``scan_en``                              core_clk  450 ps
``scan_out[6:0]``                                          core_clk          400 ps
``scan_in[7]``                                             ring_clk  450 ps
``scan_out[7]``                                            ring_clk          400 ps
``ring_in_*``, ``ring_rst_n``                              ring_clk  5 ns
``ring_out_*``                                             ring_clk          5 ns
=========================================================  ========  ======  ======

Inside the block the clocks carry 30 ps of setup uncertainty on
``core_clk``, 300 ps on ``ring_clk`` and 8 ps of hold uncertainty on both,
with 5% on-chip variation on cells and nets. The registers on port paths
must lie within 50 ps of the mean arrival on ``core_clk`` and 500 ps on
``ring_clk`` (section 9 gives the measured spread). The only timing
exceptions bound the two handshakes inside the block.

9 Measured characteristics
==========================

The table gives the figures that the chip needs, all from run 029: the
sign-off command's checks on ``7_vt`` and the project's scripts in the same
run. Mean arrival is the reference of the port budgets. Arrival range is
the late arrival over every register and SRAM clock pin with the 5% late
derate, from the clock tree script. Figures marked (estimate) rest on the
SRAMs' typical-only view, whose arcs carry a 10% derate at every corner,
or on the SRAM power figures of the specification.

=================================================  =============================  ===================
Figure                                             Value (run 029)                Source
=================================================  =============================  ===================
``core_clk`` mean arrival, SS / TT / FF            423.0 / 317.2 / 259.2 ps       sign-off, clocks
``ring_clk`` mean arrival, SS / TT / FF            324.9 / 234.9 / 186.4 ps       sign-off, clocks
``core_clk`` arrival range, SS                     411.8 to 564.6 ps              clock tree script
``core_clk`` arrival range, FF                     251.5 to 330.7 ps              clock tree script
``ring_clk`` arrival range, SS / FF                341.1-411.4 / 195.0-236.9 ps   clock tree script
``core_clk`` port register spread, SS / TT / FF    36.6 / 28.5 / 22.0 ps          sign-off, clocks
``ring_clk`` port register spread, SS / TT / FF    59.9 / 44.4 / 36.1 ps          sign-off, clocks
clock slew at TT, worst register clock pin         43.5 ps, none over 60 ps       sign-off, clocks
worst setup slack, func, SS / TT / FF (estimate)   +3.8 / +94.6 / +142.2 ps       sign-off, slack
worst hold slack, func, SS / TT / FF (estimate)    +8.0 / +4.5 / +3.0 ps          sign-off, slack
static drop, VDD / VSS (estimate)                  1.26% / 1.63% (11.4 mV)        sign-off, ir
power, ``workload`` run at TT (estimate)           64.6 mW, SRAMs 37.7 mW         sign-off, power
placed standard cells                              102,489, SLVT 8.2%             VT share script
=================================================  =============================  ===================

Every setup and hold figure includes paths into and out of the SRAMs, read
at 240 ps instead of the typical 218 ps at every corner. The power and drop
take the SRAMs at 4 mW per 256x128 and 1.5 mW per 256x32 macro, the
specification's figures, in place of a characterized view. Hold inside the
block is met at FF by 3.0 ps only. Flat timing of a chip
with the block inside has read hold a few ps worse than the block alone on
this kit, so the chip should time the block flat, with its netlist and
SPEF, before it relies on the Liberty model's hold figures.

10 Checks and open items
========================

10.1 What was checked
---------------------

Run 029 ran the sign-off command on ``7_vt`` in both modes at SS, TT and
FF, and the project's scripts. The table gives what each check covered
and what it left out.

===========  ==================================================  ==============================================
Check        Covered                                             Not covered
===========  ==================================================  ==============================================
DRC          the flow's KLayout deck for the kit, on the         the other windows, and markers in rules that
             windows of 10 um that the command draws,            stock blocks also break, not judged. The
             100 of 496, no violation
LVS          GDS metal and vias traced to every cell pin and     devices, since the kit has no LVS deck. The
             all ports, no open and no short                     SRAMs as their abstracts only
Antenna      the flow's check after detailed routing, no         sign-off antenna check (the kit has no
             violation                                           antenna rules, N/A)
Equivalence  final against synthesized netlist with ``scan_en``  compare points against the RTL that rest on
             low, and the final netlist against the RTL          random runs instead of a proof. ``scan_en``
                                                                 high
Simulation   the twelve bench runs on the synthesized and the    timing simulation with delays
             final netlist, zero delay, from four starts each
IR drop      static drop from the M9 pins                        dynamic drop, current density
Scan         eight chains traced and shifted without mismatch    capture and fault coverage
===========  ==================================================  ==============================================

``make views`` wrote the hand-off views from run 029's ``7_vt`` in the same
run, and the abstract and the Liberty models at SS and FF are committed
with the block, as the Trembler-HRD hand-off views describe.

10.2 Open items
---------------

Run 029 ended in ``SIGNOFF PASS`` (29 checks passed; frozen, antenna,
levels, faults and record not applicable), with nothing on the sign-off
configuration's pending list, and the project's scripts passed. Clock
slew at TT, open through release 1.2 at 78.9 ps on 6 pins, reads 43.5 ps
with no register clock pin over 60 ps: the registers at the far end of
the four slow leaf nets take their edge from a buffer of their own. The
run reused run 026's routed stages, so no complete run from an empty
build folder stands behind release 1.3.

Hold is met at every corner in both modes, by 3.0 ps at FF, and signal
slew, capacitance and port skew are met at every corner.
