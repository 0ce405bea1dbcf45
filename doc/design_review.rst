.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

=====================================
Trembler-HRD design review
=====================================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. The table below keeps each finding with
the failing case, its severity, the fix now in the specification and the bench
run or flow result that covers it. Bench runs are named as ``+test=`` selects
them in ``tb/hrd_tb.sv``.

=====  ========  ===================================================  ===================================================  ====================================
No.    Severity  Failing case                                         Fix                                                  Covered by
=====  ========  ===================================================  ===================================================  ====================================
R1     serious   The last sample beat of a row unlocks more           Taps aligned so that the last beat unlocks nine      ``latency`` at ``WB`` 4 and 160,
                 half-beats than an interior one. With a separate     half-beats (specification 7.2). Offset, residual     every beat of whole passes
                 offset stage the row end missed the bound of 12.     add and clamp share E3.
R2     serious   Row pairs that read below the last lower row need    The source repeats the last row once for each such   ``latency`` over whole passes
                 no new sample, so their beats left thousands of      row pair (specification 3.2).
                 cycles after their last needed sample.
R3     serious   Under just-in-time acceptance the fill rows were     Fill rows are accepted whenever a line buffer has    ``passes``, with ``s_base_tvalid``
                 never accepted and a pass could not start.           room (specification 6.3).                            high from the first cycle
R4     serious   The kit's SRAM model makes read data unknown after   Every SRAM is clocked only in cycles with an access  ``stalls`` on RTL and netlists
                 an edge with ``ce_in`` low, so a read issued before  (specification 6.4).
                 a stall was lost.
R5     serious   Ring writes during an open commit mixed two          One commit arms one pass. Shadow writes are dropped  ``ring``, ``ring_reset``,
                 configurations. A ring reset let the core copy       and counted while the handshake is open. Shadow      ``core_reset``
                 zeroed shadow data. A core reset cleared the status  data and the status holding register have no reset
                 being read.                                          (specification 5.4, 5.5).
R6     serious   Frames marked only by valid lost their framing for   ``ring_in_sop`` marks headers, and a node            ``ring``, ``ring_reset``
                 good after a reset between a header and its data.    resynchronizes on every header (specification 5.2).
R7     serious   After a core reset in mid-pass every later pass was  ``tuser`` marks a pass's first beat. Lanes stop at   ``core_reset``, ``malformed``,
                 out of step, and a far tile offset left a lane       their tile's length, and a tile that overruns it     ``truncated``
                 waiting for ever.                                    gives zeros and ``MALFORMED``.
R8     serious   Readies held low only by the pin register let a      Each ready is held low by the last reset copy of     ``core_reset``, ``framing``
                 beat be accepted before the logic behind it left     its logic (specification 6.2).
                 reset.
R9     serious   With every residual slot full, a word shared by a    The free pointer is the first word of the oldest     ``sparse``
                 completed tile and the next unassigned tile was      tile not yet decoded, counting tiles not yet
                 freed and overwritten.                               handed to a lane (specification 8.2).
R10    serious   Targets of 95% and 10% pass overhead fell short of   5,940 samples per kcycle, 990 coded residuals per    ``workload``, ``dense``,
                 the four programs' rate.                             lane per kcycle and a pass gap of 2,000 cycles.      ``passes``
R11    serious   An ``s_base`` register at the west edge and a        The input register sits beside the vertical pass,    placed timing at SS, floorplan
                 plain four-tap multiply-add did not fit one cycle.   and older products are summed a cycle ahead.         check of ``sample_beat_q``
R12    serious   The readies could not be driven from the east in     A west stall copy drives only the readies.           timing at SS on both readies,
                 their 400 ps output budget.                                                                               ``stalls``
R13    moderate  An escape found by symbol index cost two cycles.     The escape's code word is compared in the loop.      ``dense``
R14    moderate  The kit's SRAM model ORs writes into the old word.   The project's own SRAM models overwrite.             gate-level runs of the bench
R15    moderate  A 64-bit window refilled one word at a time          Each lane drains prefetch registers into its         ``dense``
                 stalled on escape runs.                              window (specification 8.3).
R16    moderate  The unit estimates gave five lanes before hold       ``LANES`` is set from the first placement's cell     cell counts in ``runs/``
                 buffers and repair were counted.                     count.
R17    moderate  The lane band would have held most of the cells      None needed. Placed without guidance, the lane band  ``make region-density`` on the
                 while the south west held almost none.               is at 49.9% and the south west at 33.9%, so the      globally placed database of run
                                                                      ring node and shadow registers stay by the active    007, and its global route
                                                                      registers in the lane band.
R18    minor     Clock and reset pins under the line buffers added    A 10 um gap between the line-buffer pairs carries    pin check, clock latency report
                 insertion delay.                                     the pins.
=====  ========  ===================================================  ===================================================  ====================================

The sign-off run of run 006 ran all twelve bench runs, ``stalls`` among
them, on the synthesised and the final netlist with the project's SRAM
models, and all 24 passed, which covers R14 and R4 on netlists.

R17 was measured on the globally placed database of run 007
(``3_3_place_gp.odb``) with ``make region-density``. Each region is bounded
by the macros around it, in um from the core's lower left corner. Density is
the cell area, taps included, over the area that macros leave free, and the
peak is taken over bins of about 10 um. The table below gives the figures.

==============  ===========  ===========  ========  =========  =========
Region          x            y            Cells     Density    Peak bin
==============  ===========  ===========  ========  =========  =========
south west      45.8-100.4   0.0-65.0     10,856    33.9%      56.4%
lane band       93.3-205.3   84.0-149.0   26,188    49.9%      68.8%
east            205.3-300.2  0.0-149.0    27,889    32.6%      66.4%
whole core      0.0-300.2    0.0-149.0    94,329    36.6%      65.7%
==============  ===========  ===========  ========  =========  =========

The lane band stays below the 66 to 75% of the failing case and below the
placement target of 62%. Its peak bin is within three points of those of the
east region and the whole core, which is the global placer's spread around
its target. The south west is no longer nearly empty, because the placer
fills it with logic of lanes 0 and 1. The first global route of run 007
found no overflow on any layer, with 19.7% of the routing resources used.

The ring node and shadow registers are not in the south west. The placer put
them beside the active registers that they load, as the table below shows.
Distances are taken from each group's centroid.

================  =====  ===========  ===========  ==============  ===========  ==============
Group             Cells  Box x        Box y        Centroid        Core corner  South west
================  =====  ===========  ===========  ==============  ===========  ==============
ring node         77     64.3-165.4   81.1-143.9   133.3, 120.9    180.0 um     64.8 um
shadow registers  941    140.3-199.1  86.7-140.9   174.4, 110.6    206.5 um     86.9 um
================  =====  ===========  ===========  ==============  ===========  ==============

Steering them to the south west would take 371 um2 of flip-flops, about
five points of density, out of the lane band. The figures above do not call
for that, and it would lengthen the 941 shadow-to-active crossings. Only
registers keep their module's name after synthesis flattens the design, so
the ring node's gates are not counted in either group. R17 is closed on
these figures.

2 Second review
===============

A second reading of the plan found the cases below.

=====  ========  ===================================================  ===================================================  ====================================
No.    Severity  Failing case                                         Fix                                                  Covered by
=====  ========  ===================================================  ===================================================  ====================================
S1     serious   A core reset soon after a commit was taken let       After a core reset, requests are acknowledged        ``core_reset``
                 ``s_bits`` restart at the next pass while            without arming until the request has been seen low,
                 ``s_base`` still offered the old one, and the core   and both ports discard beats until a new commit
                 could take the still-open request a second time.     (specification 6.3).
S2     serious   A bitstream cut short left a lane waiting for a      A tile is handed to a lane only when all its words   ``truncated``
                 word that never came, and the block hung.            are present, and ``s_bits_tlast`` before the last
                                                                      beat truncates the pass (specification 4.5).
S3     serious   A one-cycle core reset during an output stall        A unit's reset copy forces its clock gates open      ``core_reset``
                 reached no gated register.                           (specification 6.2).
S4     serious   Counted to the edge that samples valid, the row end  Latency is defined to the sampling edge, and the     ``latency``
                 took 13 edges.                                       taps are aligned for nine half-beats (7.2, 7.3).
S5     moderate  One 128-bit next-word register could not sustain     Two prefetch registers per lane                      ``dense``, with runs of 24-bit
                 one escape per cycle.                                (specification 8.3).                                 escapes
=====  ========  ===================================================  ===================================================  ====================================

3 Clock tree and hold review
============================

The plan's clock tree and hold recovery, read against release 1.3's
figures, gave the cases below. Runs are named as in ``runs/README.rst``.

=====  ========  ===================================================  ===================================================  ====================================
No.    Severity  Failing case                                         Fix                                                  Covered by
=====  ========  ===================================================  ===================================================  ====================================
C1     serious   The worst setup path at SS ends on a cloned clock    Gates fed from a port or ``stall_q`` keep their      port skew and setup at SS in the
                 gate's enable from ``s_base_tvalid``. Lifting early  arrival against the mean, with no buffer between     clock tree stage's reports (run 030:
                 sinks raises the mean of the port budgets, and a     gate and root. Setup at SS and port skew are         29.0 ps, run 026 29.9 ps); sign-off
                 buffer after such a gate pulls its clock pin         reported after the clock tree stage.                 slack and clocks checks of run 031:
                 earlier.                                                                                                  setup at SS +5.0 ps, port skew 48.3 ps
C2     serious   A lockup latch fails the structure check unless it   Lockup latches carry the prefix ``scan_lockup_``     ``scan_shift_sim`` on the restitched
                 is an allowed latch, and a latch after a             and are allowed latches. A synchronizer's stages     netlist (run 030 probe); sign-off
                 synchronizer's first stage makes it feed two cells.  stay consecutive, and no latch follows a first       structure and crossings checks
                                                                      stage.                                               passed in run 031 (1,122 latches)
C3     serious   Leaves built on M5 resistance route on M2 and M3,    The stage after routing stays, as an incremental     ``make test-reroute`` (run 030, not
                 and far pins reached 70 to 79 ps at TT.              route of the nets that it touched.                   completed); clocks check of run 031:
                                                                                                                           43.2 ps at TT, 13 min route
C4     serious   Hold repaired to the bare uncertainty on estimated   The clock tree stage's hold margin is 16 ps, the     class table of ``make
                 clock wires ends some 7 ps short once routed.        worst class's loss to routing in release 1.3         check-clock-tree`` (release 1.3:
                                                                      (15.3 ps on scan).                                   worst loss 15.3 ps); slack check of
                                                                                                                           run 031: hold at FF +4.1 ps
C5     moderate  At 5,000 hold buffers the cell count stays over      Hold buffers and lockup latches together 4,500 or    class table (run 030 at global
                 96,000.                                              fewer.                                               route: 3,669; run 031 routed: 3,669,
                                                                                                                           94,750 cells)
=====  ========  ===================================================  ===================================================  ====================================

C3's estimate side is not changed. On release 1.3's clock tree database,
placement estimates gave every register clock pin the same slew with M5's
resistance and with the platform's clock resistance (2.7 times as high),
so neither shows the far pins before routing (run 030).
