.. ============================================================================
.. results.rst : measured latency, throughput and stall results
.. ============================================================================

=====================================
Trembler-HRD measured results
=====================================

1 Measurements
==============

The latency, throughput and stall figures below come from the self-checking
testbench, run on the RTL and on gate-level netlists, and from the stall
reach script on a final database. The testbench drives the ports only,
compares every output beat with the reference model and prints the figures
of section 7.4 of the Trembler-HRD block specification, the latency of each
beat class and the refused cycles of the ``stalls`` run.

The table gives each measurement, the run that made it, and what it ran on.
A is the head's RTL. B and C ran on run 026's netlists and database, whose
RTL is release 1.3's (commit ``754e30d``), and were not repeated on a
layout of the head's RTL.

=====  ==============================================  ==================================================
Name   Run                                             Design and bench
=====  ==============================================  ==================================================
A      ``make test`` at commit ``db2b07b``, check      RTL and bench of commit ``db2b07b``, the twelve
       ``bench`` of the sign-off command               runs once each
B      run 026's ``make signoff``, check ``gatesim``   run 026's synthesized netlist and the netlist
                                                       written from its ``7_vt.odb``, bench of commit
                                                       ``6974704``
C      run 026's ``make check-stall-reach``            run 026's ``7_vt.odb`` at SS and FF, script as
                                                       of flow commit ``a7e8268``
=====  ==============================================  ==================================================

Run 026 was ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
from a clean checkout of flow commit ``a7e8268`` with an empty build
folder. The gate-level check runs all twelve runs on both netlists from
three random starts and from all ones, and in run 026 all 96 passed. Its
cells have no delay and the SRAMs use the project's own models, so A and B
compare cycle behaviour, and timing is left to the sign-off timing checks.
Release 1.3 comes from run 029, whose sign-off command ran the bench on its
final netlist (``gatesim``, 24 of 24 runs passed) and whose stall reach
script ran on its ``7_vt`` (last column of the stall table below).

2 Latency
=========

Latency is counted as in section 7.3 of the specification, from the edge
that accepts the last sample beat that an output beat needs to the first
edge at which the sink samples that beat's valid, with no stall. The
``latency`` run has two whole passes, at the smallest width (``WB`` 4,
12 row pairs) and at the largest (``WB`` 160, 3 row pairs), with the sink
always ready and every one of its 2,112 output beats measured.

The beats of each pass fall into the classes below. The upper row pairs are
0 to ``H - 3``. The bottom row pairs, ``H - 2`` and ``H - 1``, are paced by
the two repeated bottom rows. In each row pair the row start is the first
beat, the row end the beat with ``m_out_tlast``, and the interior every
other beat.

The table gives the latency of each class as A printed it. B gave the same
range for every class on release 1.3's RTL, on both netlists and from every
start, and so did runs 015 and 023.

=======  ==============  ==========  =====  ======================
Width    Row pairs       Class       Beats  Latency (cycles)
=======  ==============  ==========  =====  ======================
WB 4     upper (0-9)     row start   10     6
WB 4     upper (0-9)     interior    140    4 to 10
WB 4     upper (0-9)     row end     10     12
WB 4     bottom (10-11)  row start   2      6
WB 4     bottom (10-11)  interior    28     4 to 10
WB 4     bottom (10-11)  row end     2      12
WB 160   upper (0)       row start   1      6
WB 160   upper (0)       interior    638    4 to 10
WB 160   upper (0)       row end     1      12
WB 160   bottom (1-2)    row start   2      6
WB 160   bottom (1-2)    interior    1,276  4 to 10
WB 160   bottom (1-2)    row end     2      12
=======  ==============  ==========  =====  ======================

The bound of 12 cycles is reached only at row ends, which wait for the
nine half-beats unlocked by the last sample beat of a row, and interior
beats take at most 10, as the specification's count gives. The row pairs
paced by the repeated rows behave exactly like the others, so the bound
holds over whole passes at both widths. The bound leaves no spare cycle.

3 Throughput and pass gap
=========================

The table gives the figures that the testbench prints against their
targets, as A printed them. The ``dense`` run also measures the lane figure
over three further windows of row pairs 2 to 7 of a pass at ``WB`` 160:
every residual a 24-bit escape, every tile starting at bit 97 of a word,
and two thirds of the groups coded with 1-bit codes. The last is printed
without a target, since the lanes' tree cycles bound the rate there.

======================================  ===============  ========  ===============================================
Figure                                  Target           Measured  Basis
======================================  ===============  ========  ===============================================
``samples_per_kcycle``                  5,940 or more    5,996     ``workload``, one pass at ``WB`` 160, 5,120
                                                                   beats in 10,246 cycles
``coded_per_lane_kcycle``               990 or more      996       ``dense``, 46,080 coded residuals over four
                                                                   lanes in 11,566 cycles, beats 1,280 to 5,119
``escape_run_coded_per_lane_kcycle``    990 or more      992       ``dense``, 46,080 escapes in 11,608 cycles
``word_edge_coded_per_lane_kcycle``     990 or more      993       ``dense``, 46,080 coded residuals in 11,599
                                                                   cycles
``two_thirds_samples_per_kcycle``       5,940, missed    5,933     ``dense``, 3,840 beats in 7,766 cycles, 988
                                                                   coded residuals per lane per kcycle
``pass_gap_cycles``                     2,000 or less    344       ``passes``, five passes, each commit open
                                                                   before the pass ahead of it ends
``latency_max_cycles``                  12 or less       12        ``latency``, section 2
======================================  ===============  ========  ===============================================

B printed 5,996, 995, 344 and 12 for the first figures on release 1.3's
RTL, whose bench had no further windows.

4 Stalls
========

4.1 Stall run
-------------

The ``stalls`` run has four passes (``WB`` 4, 13, 8 and 30), each with its
own sink. The sink is ready at random half the time, then waits for valid
before it accepts, then refuses one or two cycles at a time, and finally
refuses 1, 4, 16 or 39 cycles at a time. The sources offer beats at random
in the first and last passes and always in the other two. Every beat is compared with the model, and the
testbench checks in every cycle that a refused beat stays on ``m_out``
unchanged, and that both input readies are low in the cycle after a
refused beat. The table gives the outcome of A and of B in run 026. A runs
with the first seed. The starts of B reseed the testbench's random draws,
so the refusals differ between starts, while the start of all ones keeps
the first seed. B ran release 1.3's RTL, on which the RTL itself also gave
1,617 refused cycles.

=========================  ======  ============  ===============  ======
Design                     Start   Beats         Refused cycles   Result
=========================  ======  ============  ===============  ======
RTL (A)                    seed 1  1,028         1,702            pass
both netlists (B)          seed 1  1,028         1,617            pass
both netlists (B)          seed 2  1,028         1,708            pass
both netlists (B)          seed 3  1,028         1,331            pass
both netlists (B)          ones    1,028         1,617            pass
=========================  ======  ============  ===============  ======

4.2 Stall reach
---------------

The specification requires the registered output ready to reach every
pipeline register, SRAM enable and both input readies in the next cycle,
with no timing exception. The stall reach script (C) traced the four stall
copies on run 026's final database at SS and at FF, with extracted
parasitics and propagated clocks. The table gives its figures.

=====================================  ===================================================  ==============
Figure                                 Run 026 (C)                                          Run 029 (C)
=====================================  ===================================================  ==============
targets reached                        293 of 293 (282 clock gates, 9 SRAMs, 2 readies)     293 of 293
pipeline registers covered             8,083, each behind a reached clock gate or with the  8,083
                                       stall at its input
paths with a timing exception          none                                                 none
worst setup slack, SS                  45.8 ps, at the enable of clock gate ``_153966_``    49.1 ps, same
worst setup slack, FF                  276.1 ps, at ``s_base_tready``                       276.1 ps, same
worst hold slack, SS                   107.5 ps, at ``u_line_ram_1`` ``ce_in``              107.9 ps, same
worst hold slack, FF                   27.5 ps, at ``u_line_ram_1`` ``ce_in``               27.5 ps, same
=====================================  ===================================================  ==============

The stall paths carry no exception, so the sign-off command times them
with every other path in both modes at SS, TT and FF. The slack at the nine
SRAM targets rests on the SRAMs' typical-only view with a 10% derate and is
an estimate.

5 Not measured
==============

Latency was measured at ``WB`` 4 and 160 only, and only without stalls and
with residuals decoded ahead, since the specification bounds no other case.
No simulation with cell or wire delays was run. The stall reach script was
not run at TT.
