.. ============================================================================
.. 001-trial-synthesis.rst : first synthesis and the lane count
.. ============================================================================

=====================================
Run 001: trial synthesis and LANES
=====================================

1 Purpose
=========

The first synthesis of the complete RTL sets ``LANES``. The requirement puts
the block at about 51,000 placed cells and accepts 4 to 8 lanes.

2 Runs
======

Both runs used ``make synth`` (the flow's own synthesis script, clock gates
inferred, LVT mapping at the slow corner) on the RTL of commit ``f0feb00``,
differing only in ``LANES``. The cell counts below are Yosys's statistics
after mapping, buffers included, taps and fill not yet present.

The table gives the figures.

=========  =========  ==========  =============  ================
``LANES``  Cells      Flip-flops  Area (um2)     Logic area (um2)
=========  =========  ==========  =============  ================
4          79,066     9,869       21,458         10,145
6          93,662     11,711      23,325         12,012
=========  =========  ==========  =============  ================

One lane costs about 7,300 cells. Even four lanes exceed 51,000, so
``LANES`` is set to 4, the nearest value allowed. Placement adds taps, repair
and hold buffers, so the placed count will be higher still.

3 Cause of the excess
=====================

The units came out two to three times their plan estimates. Unit-level
synthesis, before clock gating, gave about 10,000 cells per lane against
3,500 (symbol lookup about 1,400, presence map decode about 670, three
128-bit prefetch words), 24,500 for the two filter passes against 13,000
(radix-4 Booth products with every older column in its own coefficient slot),
and 9,100 for the configuration registers against 4,500 (about 2,150
flip-flops for the shadow, active and derived copies of the code table).

4 Consequence
=============

With four lanes the decoders bound the rate at four coded residuals per
cycle. A pass whose groups are all coded runs at four samples per cycle, and
the six-sample rate holds for content with at most about two thirds of its
groups coded. The bench's ``workload`` run measured 5,996 samples per kcycle
with four lanes.
