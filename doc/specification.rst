.. ============================================================================
.. specification.rst : Trembler-HRD block specification
.. ============================================================================

=====================================
Trembler-HRD block specification
=====================================

1 Overview
==========

Trembler-HRD rebuilds one echelon of one video plane per pass. It takes the
plane of the echelon below (the lower echelon), upsamples it by two in each
direction with a separable four-tap filter, offsets every 2x2 block so that
its mean equals the lower-echelon sample it came from, and adds residuals
decoded from an entropy-coded bitstream. The result leaves at six samples per
core cycle.

The block is one flat ASAP7 macro named ``trembler_hrd`` with two clocks. The
core clock ``core_clk`` runs at 1.0 GHz and carries the whole datapath. The
ring clock ``ring_clk`` runs at 100 MHz and carries a 16-bit daisy-chained
register ring that loads the kernel, the code table and the pass geometry.
Two instances on the gateway chip carry four 2160p60 4:2:2 programs each.

The block has ``LANES`` entropy decoder lanes, a top-level parameter between
4 and 8, set to 4. Each lane synthesizes to about 7,300 cells, and with four
lanes the block already exceeds the planned 51,000 cells, so four comes
nearest (run record 001). A pass whose groups are all coded then runs at four
samples per cycle, and content with up to 10.5 of every 16 groups coded keeps
six (section 7.4).

2 Numbers and arithmetic
========================

2.1 Formats
-----------

The formats below hold everywhere in the block.

===================  ======  ===========================
Quantity             Bits    Format
===================  ======  ===========================
sample               10      unsigned, 0 to 1023
residual             12      two's complement
kernel tap           8       two's complement
filter result        13      two's complement, saturated
===================  ======  ===========================

2.2 Plane geometry
------------------

A pass works on a lower-echelon plane ``B`` of ``W`` columns and ``H`` rows
and produces an output plane of ``2W`` columns and ``2H`` rows. ``W`` is a
multiple of 12 given as ``WB = W / 12`` beats, with ``4 <= WB <= 160``
(48 to 1,920 samples). ``H`` lies between 2 and 1,080. Output row ``y`` and
column ``x`` belong to lower row ``r = y >> 1`` and lower column
``c = x >> 1``. The even output row of a pair has phase ``p = 0`` and the odd
row phase ``p = 1``. Output columns have phase ``q = x & 1`` in the same way.

2.3 Filter passes
-----------------

The kernel has two phases of four taps, ``K[phase][k]``. Every phase should
sum to 64. The block does not check the sum. Both passes use the same kernel.

The vertical pass comes first. For lower column ``c`` and output row
``y = 2r + p``::

    V[y][c] = R( sum over k = 0..3 of K[p][k] * B[rowclamp(r + p - 2 + k)][c] )

The horizontal pass then works on ``V``. For output column ``x = 2c + q``::

    U[y][x] = R( sum over k = 0..3 of K[q][k] * V[y][colclamp(c + q - 2 + k)] )

Phase 0 therefore reads lower rows (columns) ``r - 2`` to ``r + 1`` and
phase 1 reads ``r - 1`` to ``r + 2``. ``colclamp`` limits a column to
``0 .. W - 1``, so the left and right edges replicate. ``rowclamp`` limits a
row to ``0`` and above, so the top edge replicates. Rows ``H`` and ``H + 1``
are the two rows that the source sends after the last lower row (section
3.2), taken as sent. A conforming source repeats row ``H - 1`` there.

``R(s)`` rounds and saturates::

    R(s) = min(max((s + 32) >> 6, -4096), 4095)

The shift is arithmetic. Products and sums are exact, so no intermediate
value wraps.

2.4 Correction and residual add
-------------------------------

Every 2x2 block of ``U`` with top left corner ``(2r, 2c)`` is offset to the
lower-echelon sample ``B[r][c]``::

    S      = U[2r][2c] + U[2r][2c+1] + U[2r+1][2c] + U[2r+1][2c+1]
    offset = B[r][c] - ((S + 2) >> 2)

The shift is arithmetic, so the mean is floored. The output sample is::

    O[y][x] = min(max(U[y][x] + offset + E[y][x], 0), 1023)

where ``E`` is the residual plane of section 4. Results are bit-exact
against the reference model (section 11).

3 Streams
=========

3.1 Beats
---------

All three streams are 128-bit AXI4-Stream interfaces. A transfer takes place
on a rising edge of ``core_clk`` at which both ``tvalid`` and ``tready`` are
high. Samples are packed the same way on ``s_base`` and ``m_out``. Sample
``i`` (0 to 11) of a beat lies in bits ``10i + 9`` to ``10i``, and bits 127 to
120 are zero on ``m_out`` and ignored on ``s_base``.

======================  ====================================  ========================================
Stream                  Beat                                  Markers
======================  ====================================  ========================================
``s_base``              12 consecutive samples of one row,    ``tuser`` on the first beat of a pass,
                        sample ``i`` at column ``12j + i``    ``tlast`` on the last beat of every row
``s_bits``              128 bits of the residual bitstream    ``tuser`` on the first beat of a pass,
                                                              ``tlast`` on the last beat of a pass
``m_out``               columns ``6j`` to ``6j + 5`` of an    ``tuser`` on the first beat of a pass,
                        output row pair. Samples 0 to 5 are   ``tlast`` on the last beat of every
                        the even row, 6 to 11 the odd row     row pair
======================  ====================================  ========================================

3.2 Sample stream
-----------------

A pass on ``s_base`` carries ``H + 2`` rows of ``WB`` beats each, in raster
order: lower rows 0 to ``H - 1`` and then row ``H - 1`` twice more. The two
repeated rows exist because output row pairs ``H - 2`` and ``H - 1`` read
below the bottom edge. Every output beat is then paced by a newly accepted
sample beat, which the latency bound of section 7 needs. Rows 0 and 1 only
fill the line buffers.

The block follows its own row and beat count. A beat with ``tlast`` at any
other place than the end of a row, or without it at the end of a row, sets
``BASE_FRAMING`` (section 5.5) and changes nothing else.

3.3 Output stream
-----------------

A pass on ``m_out`` carries ``H`` row pairs of ``4 * WB`` beats each, in
raster order. The output is in step with ``s_base``. The block raises
``m_out_tvalid`` for a beat only when the whole beat is computed, and holds
the beat until it is taken.

4 Residual bitstream
====================

4.1 Tiles
---------

Residuals are coded in tiles of 64 output columns by two output rows. Tile
``t`` of tile row ``r`` covers columns ``64t`` to ``64t + 63`` of output rows
``2r`` and ``2r + 1``. A tile row has ``T = ceil(24 * WB / 64)`` tiles (60 at
1,920 samples) and a pass has ``H`` tile rows, in raster order. A tile holds 16
groups of four columns by two rows. Group ``g`` covers columns ``64t + 4g`` to
``64t + 4g + 3``. Its eight residuals are in the order even row columns 0 to
3, then odd row columns 0 to 3.

The last tile of a row can extend past column ``2W - 1``. Its groups beyond
the edge should be coded empty. If one is coded, it is decoded like any other
group and its residuals are not used.

4.2 Tile rows on the stream
---------------------------

The pass's bitstream on ``s_bits`` is its ``H`` tile rows in order. A tile row
is an index of ``ceil(T / 4)`` beats followed by ``D`` data beats.

Index entry ``k`` lies in bits ``32m + 31`` to ``32m`` of index beat
``k >> 2``, with ``m = k & 3``. Its bits 15 to 0 hold tile ``k``'s length
``L[k]`` in bits. Bits 31 to 16, and entries past ``T - 1`` in the last index
beat, are ignored. Tile ``k`` starts at bit ``S[k] = L[0] + ... + L[k - 1]``
of the tile row's data, and the data has ``D = ceil(S[T] / 128)`` beats.

Bit ``n`` of a tile row's data lies in data beat ``n >> 7`` at ``tdata`` bit
``127 - (n & 127)``, so every beat is read from its most significant bit
down. Bits after ``S[T]`` in the last data beat are padding.

4.3 Tile syntax
---------------

A tile is a presence tree followed by the codes of its coded groups.

The presence tree is a full binary tree with the 16 groups as leaves, sent in
level order with one bit per node. The root comes first. Each node whose bit
is 1 is followed, at the next level and in order from the left, by the bits of
its two children. A node whose bit is 0 has no children on the stream. A
group is coded when its leaf bit and the bits of all its ancestors are 1. A
tile with its root at 0 is one bit long and has no coded group. The longest
tree is 31 bits.

After the tree come the coded groups in increasing group order, each as eight
residual codes in the order of section 4.1. A residual code is a code word of
1 to 12 bits (section 4.4). If the code word is the escape, 12 raw bits
follow, which are the residual in two's complement, most significant bit
first. The longest tile is 31 + 128 * 24 = 3,103 bits.

Every residual of a group that is not coded is zero.

4.4 Code table
--------------

The code table is canonical. ``C[l]`` is the number of code words of length
``l`` bits, for ``l = 1..12``. The ``N = C[1] + ... + C[12]`` symbols are
numbered in order of code length, and symbol ``i`` has the value ``Q[i]``, a
12-bit residual, for ``i`` from 0 to 63. The symbol with index ``X`` (the
escape index) is the escape and has no value of its own::

    first[1] = 0                          base[1] = 0
    first[l + 1] = (first[l] + C[l]) * 2  base[l + 1] = base[l] + C[l]

Symbol ``i`` with ``base[l] <= i < base[l] + C[l]`` has the code word
``first[l] + i - base[l]`` of ``l`` bits. The arithmetic is exact, and a table
whose counts break the Kraft inequality is decoded by the same rule.

To decode a residual, the next 12 bits of the tile are read as ``P`` (bits
past the tile's end included). For each length ``l``, ``v[l] = P >> (12 - l)``
is its first ``l`` bits. The code word has the smallest length ``l`` for which
``first[l] <= v[l] < first[l] + C[l]``, and its symbol is
``i = base[l] + v[l] - first[l]``. If ``i`` is the escape index ``X``, the
residual is the 12 raw bits after the code word and takes ``l + 12`` bits.
Otherwise the residual is ``Q[i]`` and takes ``l`` bits. An index ``i`` of 64
or more reads as ``Q[i & 63]``. If no length matches, the tile is malformed.

The escape's code word and length are derived from the table when a commit is
taken, so that the decoder compares them inside its one-cycle loop.

4.5 Malformed and truncated tiles
---------------------------------

A tile is malformed when its length exceeds 3,103 bits, when a peek matches
no code word, or when its tree and codes need more bits than its length.
Trailing bits after the last coded group are padding and are allowed. Every
residual of a malformed tile is zero, and ``MALFORMED`` is set. A malformed
tile still takes its ``L[k]`` bits of the tile row, so the tiles after it keep
their places.

The stream of a pass ends at the beat that the indices make last (the last
data beat of tile row ``H - 1``, or its last index beat when ``D`` is zero).
When ``s_bits_tlast`` comes on an earlier beat, the stream is truncated.
``s_bits`` then accepts nothing more of the pass, and ``TRUNCATED`` is set.
Every tile whose bits are not all received, and every tile of a tile row whose
index was not received, gives zero residuals and does not set ``MALFORMED``. A
tile of length 0 counts as received once every bit before its start has been
received. The rest of the pass runs normally. A missing ``s_bits_tlast`` on
the last beat sets ``BITS_FRAMING``, and the block ends the pass's stream
there all the same.

5 Register ring and configuration
=================================

5.1 Ring frames
---------------

The ring carries 16-bit words on ``ring_clk``. A frame is a header word,
marked by ``ring_in_sop``, followed by a data word. Words are transferred in
cycles with ``ring_in_valid`` high, and idle cycles may separate the header
from its data.

The header holds the fields below.

======  =============  =====================================================
Bits    Field          Meaning
======  =============  =====================================================
15:12   ``hop``        nodes still to pass before the frame is taken
11      ``read``       1 for a read, 0 for a write
10      ``response``   1 for a read response, which no node takes
9:8     reserved       sent as 0, forwarded unchanged
7:0     ``address``    register address
======  =============  =====================================================

5.2 Node behaviour
------------------

A node acts on a complete frame, that is, a header followed by its data word.
A frame with ``response`` set is forwarded unchanged. A frame with ``hop``
above zero is forwarded with ``hop`` decremented. A frame that arrives with
``hop`` at zero is taken. A write is applied (section 5.4) and nothing is
forwarded. A read is answered by a response frame with the same address,
``read`` and ``response`` set, ``hop`` at zero, and the register's value as
its data word.

A forwarded or response frame leaves as its header in the cycle after the
data word arrived and its data word in the cycle after that. The two
instances on the chip therefore need no strap, since the host addresses the
first with ``hop`` 0 and the second with ``hop`` 1.

A node resynchronizes on every header. A header followed by another header
is dropped, and so is a data word with no header before it. From the third
edge of ``ring_clk`` after ``ring_rst_n`` falls until it rises, the node
forwards nothing and forgets a pending header, and a frame that is leaving
can be cut short.

5.3 Registers
-------------

The registers below are written into shadow registers in the ring domain.
The active registers in the core domain are loaded from them when a commit is
taken (section 5.4). Shadow registers have no reset, and every shadow
register reads back its shadow value. Addresses not listed read as zero and
ignore writes.

=========  ===============  ======  ==========================================
Address    Name             Bits    Content
=========  ===============  ======  ==========================================
0x00       ``CONTROL``      0       write 1 to commit. Reads bit 0 as the
                                    request and bit 1 as the synchronized
                                    acknowledge
0x01       ``WIDTH``        7:0     ``WB``, lower width in beats (4 to 160)
0x02       ``HEIGHT``       10:0    ``H``, lower rows (2 to 1,080)
0x04       ``KERNEL0``      15:0    ``K[0][1]`` (15:8), ``K[0][0]`` (7:0)
0x05       ``KERNEL1``      15:0    ``K[0][3]`` (15:8), ``K[0][2]`` (7:0)
0x06       ``KERNEL2``      15:0    ``K[1][1]`` (15:8), ``K[1][0]`` (7:0)
0x07       ``KERNEL3``      15:0    ``K[1][3]`` (15:8), ``K[1][2]`` (7:0)
0x08       ``ESCAPE``       5:0     escape index ``X``
0x10-0x1B  ``COUNT1-12``    6:0     ``C[l]`` at address ``0x0F + l``
0x40-0x7F  ``SYMBOL0-63``   11:0    ``Q[i]`` at address ``0x40 + i``
0x80       ``PASSES``       15:0    passes completed since the last core
                                    reset, wrapping (read only)
0x81       ``ERRORS``       4:0     sticky error flags of section 5.5
                                    (read only)
0x82       ``DROPPED``      15:0    ring writes dropped since the last ring
                                    reset, saturating (read only)
0x83       ``STATE``        1:0     bit 0 core idle, bit 1 commit request
                                    open (read only)
=========  ===============  ======  ==========================================

5.4 Commit handshake
--------------------

Configuration crosses to the core by a four-phase handshake. Writing 1 to
``CONTROL`` raises the request ``commit_request``. The core synchronizes it
in two stages. While the core is idle and sees the request high with its
acknowledge low, it copies every shadow register into its active registers in
one cycle, raises ``commit_acknowledge`` and arms one pass. The ring domain
synchronizes the acknowledge and drops the request, and the core then drops
the acknowledge. The core derives the canonical code values of section 4.4
in the cycles after the copy. A pass starts only after its commit is taken,
and one commit arms exactly one pass. With the core idle, ``CONTROL`` reads 0
again within 12 ring cycles of the commit's write.

A shadow write, including a commit, is applied only while the request and the
synchronized acknowledge are both low. Any other shadow write is dropped and
counted in ``DROPPED``. The host therefore writes the next pass's
configuration and commits it while the current pass runs, and the core takes
the commit when the current pass ends.

5.5 Status
----------

Status returns to the ring domain by a second four-phase handshake. The core
loads a holding register with the pass count, the error flags and the idle
bit whenever its status request and the synchronized status acknowledge are
both low, and then raises the request. The ring domain copies the holding
register into ``PASSES``, ``ERRORS`` and ``STATE`` when it sees the request
and acknowledges. ``PASSES``, ``ERRORS`` and ``STATE`` show a change in the
core within 12 ring cycles. The holding register and the status request have
no reset, so a core reset never changes data that the ring domain may be
copying, and the handshake resumes from whatever state it is in.

The error flags are sticky and are cleared only by a core reset.

=====  ===================  ===============================================
Bit    Flag                 Set when
=====  ===================  ===============================================
0      ``MALFORMED``        a tile was malformed (section 4.5)
1      ``TRUNCATED``        ``s_bits_tlast`` came before a pass's last beat
2      ``BITS_FRAMING``     ``s_bits_tlast`` was missing on a pass's last
                            beat, or ``s_bits_tuser`` came inside a pass
3      ``BASE_FRAMING``     ``s_base_tlast`` or ``s_base_tuser`` was
                            misplaced
4      ``DISCARDED``        an input port discarded a beat (section 6.3)
=====  ===================  ===============================================

6 Clocks, resets and passes
===========================

6.1 Clocks and modes
--------------------

The clock and mode names below are fixed.

==============  ======================================  ===================
Name            Use                                     Period
==============  ======================================  ===================
``core_clk``    datapath, lanes, SRAMs, active config   1.0 ns (``func``),
                                                        10 ns (``shift``)
``ring_clk``    ring node, shadow registers, status     10 ns
                copy, asynchronous to ``core_clk``
``func``        functional mode, ``scan_en`` low
``shift``       scan shift, ``scan_en`` high, both
                clocks at 10 ns
==============  ======================================  ===================

The only crossings are the two handshakes of section 5. Each request and
acknowledge passes a two-stage synchronizer. The configuration and status
buses are held stable while their request is high and are sampled only after
the synchronized request is seen, so each bus is a qualified crossing bounded
to one core period.

6.2 Resets
----------

Both resets are active low and synchronous to their own clock, because the
kit's scan flip-flops have no asynchronous reset. ``core_rst_n`` is registered
at the pin and then passes two levels of register copies, one per region and
one per unit. A reset pulse of one cycle is enough. A unit's local reset copy
forces open every clock gate of the registers that it resets, so a reset takes
effect during an output stall too. Datapath registers and shadow registers
have no reset.

A core reset clears the pipeline, lanes, buffer pointers, pass state, error
flags and pass count. The ring domain keeps running, and a commit that is open
at the reset is acknowledged without arming a pass (section 6.3). A ring reset
clears the ring node, ``DROPPED`` and the ring side of both handshakes.
``PASSES``, ``ERRORS`` and ``STATE`` bit 0 keep their last copy. The core
finishes its pass with the active configuration. A commit request that falls
with a ring reset is taken only if the core takes it before the fall has
passed its synchronizer. Otherwise it is never taken.

No port accepts a transfer while the logic behind it is in reset. Each input
ready is held low by the last reset copy that serves its logic and can rise
only after that copy releases.

6.3 Pass sequence and input ports
---------------------------------

The core is idle from a reset until a commit is taken, and again from the
last output beat of a pass until the next commit. Each input port moves
through the states below.

============  ============  ===================================================
State         Ready         Action
============  ============  ===================================================
discard       high          entered when the port's reset copy releases. Every
                            beat is accepted and dropped, and ``DISCARDED`` is
                            set. Left when a commit is taken
wait          high          beats without ``tuser`` are dropped and set
                            ``DISCARDED``. A beat with ``tuser`` is the
                            pass's first beat
pass          flow control  the pass's beats, up to its last beat by count
idle          low           entered after the pass's last beat. Left for wait
                            when the next commit is taken
============  ============  ===================================================

After a core reset, every commit request that the core sees before it has seen
the request low once is acknowledged without copying or arming. The host
recovers from a core reset by stopping both streams, waiting until ``STATE``
shows the core idle and no request open, committing, waiting until ``CONTROL``
reads 0 again, and restarting both streams at the first beat of a pass.
Samples and residuals of one pass then stay together.

``s_bits`` runs ahead of ``s_base`` as far as the bitstream buffer and the
residual slots allow. ``s_base`` accepts the fill rows 0 and 1 whenever a line
buffer has room, and every later beat only when the horizontal pass needs it
two cycles later (section 7). No sample beat is accepted ahead.

6.4 Output stall
----------------

``m_out`` has an output beat register and a one-beat skid register. The stall
register ``stall_q`` is loaded with ``m_out_tvalid & ~m_out_tready`` every
cycle and has copies per region, all loaded from the same port logic. In the
cycle after a refused beat, ``stall_q`` holds every register of the core
domain except the output and skid registers, the stall and reset copies and
the two handshakes. It disables every SRAM, so that no SRAM gets a clock edge,
and pulls both input readies low. No timing exception applies to these paths.
Because ``stall_q`` rises only on a refused beat, a sink that waits for
``m_out_tvalid`` before raising ``m_out_tready`` still receives every beat.

Every SRAM is clocked through a clock gate enabled only in cycles with an
access, so its read data holds through idle and stalled cycles. The kit's
SRAM model makes the read data unknown after an edge without an access, and
no such edge occurs.

7 Pipeline and latency
======================

7.1 Stages
----------

The newest lower-echelon column passes one register per edge.

=====  =========================================================================
Edge   Stage
=====  =========================================================================
E0     sample beat accepted into the input registers beside the vertical pass
E1     vertical pass of two lower columns, both phases, with round and saturate
E2     horizontal pass of one half-beat (three output columns of both rows),
       with round and saturate, and residuals taken into a staging register
E3     2x2 sum, block offset, residual add and clamp, into the output beat
       register
=====  =========================================================================

Older rows are read from the line buffers one cycle before the vertical pass
needs them, into window registers, so no SRAM read data enters a multiply-add
in the cycle of its read. The products of the older rows and columns are
summed one cycle ahead, so E1 and E2 add only the newest product before
rounding. A 2x2 block can straddle two half-beats. Its first column is kept
for one cycle so that E3 of the second half-beat corrects the whole block.

7.2 Half-beats unlocked by a sample beat
----------------------------------------

The horizontal pass issues one half-beat per cycle. With the tap alignment of
section 2.3, output column ``x = 2c + q`` needs lower columns up to
``c + 1 + q``. A sample beat ``j`` of a row (columns ``12j`` to ``12j + 11``)
therefore unlocks the half-beats listed below.

============  ======================================  ==========
Beat          Output columns unlocked                 Half-beats
============  ======================================  ==========
first         0 to 20                                 7
interior      ``24j - 3`` to ``24j + 20``             8
last          ``24j - 3`` to ``2W - 1``               9
============  ======================================  ==========

The last beat unlocks nine half-beats because the columns that read past the
right edge need no new sample.

7.3 Latency
-----------

Latency is counted in rising edges of ``core_clk``, from the edge that accepts
the last sample beat that an output beat needs (edge 0) to the first edge at
which the sink samples that beat's ``m_out_tvalid`` high. It is measured with
no stall and with the beat's residuals already decoded. The bound is 12.

The ``k``-th half-beat unlocked by a beat accepted at edge 0 is issued by the
horizontal pass at edge ``k + 1`` and loads the output register at edge
``k + 2``. The sink samples the beat at edge ``k + 3``, where ``k`` is the
index of the beat's second half-beat. At the start of a row the horizontal
pass first spends one cycle loading its column history, because the first
half-beat needs three lower columns and the vertical pass delivers two per
cycle. The first beat of a row therefore gains one edge.

==========================  ==========  =========
Output beat                 ``k``       Latency
==========================  ==========  =========
last complete at row start  6           10
last complete in mid-row    7           10
last of a row pair          9           12
==========================  ==========  =========

Row pairs ``H - 2`` and ``H - 1`` are paced by the repeated rows in the same
way as every other row pair, so the bound holds over whole passes. The
pipeline has no spare edge, and no unit may add a stage to the path.

7.4 Throughput
--------------

Within a pass the block produces one half-beat per cycle, or six samples, as
long as the source offers sample beats, the residuals are decoded and the
sink is ready. The one exception is the history cycle at the start of each
row (section 7.3), which costs 1 cycle in 1,281 at ``WB`` 160. A lane spends
one cycle on a tile's presence tree and one cycle on each coded residual (an
escape included), and skips groups that are not coded without a cycle of
their own. A dense tile takes 129 cycles for 128 residuals. A row pair at ``WB`` 160
holds 60 tiles, so four lanes keep six samples per cycle while the tiles code
10.5 of their 16 groups or fewer on average. Above that the lanes bound the
rate. At two thirds of the groups coded the bench measures 5,933 samples per
kcycle, below the 5,940 of the table below, and with every group coded four
samples per cycle.

The bench measures the four figures below.

================================  ==========================================  ========
Figure                            Definition                                  Target
================================  ==========================================  ========
``samples_per_kcycle``            output samples per 1,000 cycles from the    5,940
                                  first to the last beat of a pass at         or more
                                  ``WB`` 160, source and sink always ready
``coded_per_lane_kcycle``         coded residuals per lane per 1,000 cycles   990
                                  from the first beat of row pair 2 to the    or more
                                  last beat of a pass at ``WB`` 160 with
                                  every in-plane group coded, the bitstream
                                  port not the bound
``latency_max_cycles``            section 7.3, over every beat of whole       12
                                  passes at ``WB`` 4 and 160                  or less
``pass_gap_cycles``               cycles from the last beat of a pass to the  2,000
                                  first beat of the next, the next commit     or less
                                  already open
================================  ==========================================  ========

The lane figure's window starts at row pair 2 because the residual store can
hold up to 32 decoded tiles when the output starts, and that lead is used up
within the first two row pairs. The lane figure is also taken, with the same
target, over row pairs in which every residual is a 24-bit escape. With more than six lanes the output, not the
lanes, bounds ``coded_per_lane_kcycle``.

8 Units
=======

8.1 Unit list
-------------

The top instantiates every unit and every SRAM wrapper. One module lies in
each file, with the prefix ``hrd_``.

=======================  =======================================================
Unit                     Function
=======================  =======================================================
``hrd_base_unpack``      ``s_base`` port state, just-in-time acceptance, input
                         registers ``sample_beat_q`` and ``pair_queue_q``
                         beside the vertical pass, newest-row writes to the
                         line store
``hrd_line_store``       four line buffers in rotation, window registers
``hrd_vfilter``          vertical pass, two lower columns and both phases per
                         cycle
``hrd_hfilter``          horizontal pass, one half-beat per cycle
``hrd_correct``          2x2 mean and offset, residual add, clamp
``hrd_pack``             output beat register and skid register
``hrd_ctrl``             pass sequencer, row and column counters, pass count
``hrd_tile_router``      ``s_bits`` port state, index and bitstream writes,
                         tile dispatch to lanes, free pointer
``hrd_lane``             presence tree, canonical decode with escape, group
                         writes
``hrd_resid_store``      32 tile slots over the residual buffers, presence
                         maps, raster-order reads into staging registers
``hrd_ring_node``        ring frames and register access
``hrd_config``           shadow and active registers, both handshakes, code
                         derivation
``hrd_sync``             two-stage synchronizer
``hrd_clock_gate``       clock gate with scan enable
``hrd_sram_256x128``     256 x 128 SRAM with its clock gate
``hrd_sram_256x32``      256 x 32 SRAM with its clock gate
=======================  =======================================================

8.2 Memories
------------

All nine memories are single-port macros with one access per cycle. On the
bitstream buffer the router's write goes first, and a lane's read waits for a
later cycle. On every other memory reads have priority over writes, and a
writer holds its word in a local register until its bank is free.

======================  =================  ===============================================
Instance                Master             Use
======================  =================  ===============================================
``u_tile_index_ram``    fakeram7_256x32    tile start offsets, four tile rows of 64 tiles
``u_bits_ram_0``, _1    fakeram_256x128    512-word circular bitstream buffer, bank by
                                           word address bit 0
``u_resid_ram_0``, _1   fakeram_256x128    32 tile slots of 16 groups, one 96-bit group
                                           per word, bank by group bit 0
``u_line_ram_0`` to _3  fakeram_256x128    one lower row each, 160 words of 12 samples
======================  =================  ===============================================

The bitstream buffer's free pointer is the first word of the oldest tile that
is not yet decoded, counting tiles not yet handed to a lane. A tile is handed
to a lane only when all its words are in the buffer and its residual slot is
free, so a lane never waits for a word that has not been written. A lane can
still hold a decode step for a cycle while its prefetch reads a word, and the
dense figure includes these holds. The longest tile spans 26 words. A group that is not coded is recorded only in its
slot's presence map. The raster read takes zeros for it and does not read the
residual buffer. No word of a line, bitstream or residual buffer is read
before it has been written since power-up. The tile index memory is not held
to this rule, because a truncated stream can leave entries unwritten that are
still read. A lane writes a tile's presence map when the tile ends, and writes
an empty map for a malformed tile.

8.3 Residual path
-----------------

The tile router writes each tile row's index into the tile index memory as
start offsets, and its data words into the bitstream buffer. It hands tiles
in order to lanes, each lane holding one tile in decode and one waiting. Tile
number ``n`` of a pass (counted over all tile rows) uses residual slot
``n mod 32``. A lane holds a 64-bit window fed from a ring of four 128-bit
prefetch registers, one being drained while the others are filled, so that a
run of escapes decodes at one residual per cycle and the next tile's first
two words wait ready at a tile change, even while the tile before still
reads its last two. The decoder loop peeks 24 bits and compares them
with the ends of the 12 length ranges, registered when the pass starts, and
with the escape, all in parallel. The match then picks one of the window
contents shifted ahead by every possible code length, with or without the
12 raw bits. The symbol value is looked up one stage later.

The residual store reads groups in raster order one half-beat ahead into
staging registers and presents the residuals of the next half-beat to the
correction stage.

9 Floorplan
===========

The block is about 2:1, long side east-west, at 52% starting utilization of
cells and macros over the core. The plan's first estimate was 7,500 um2 of
cells and 11,600 um2 of macros, a core of about 275 x 138 um. The flow sizes
the core from the synthesized area instead, and with four lanes run 003 gave
a core of 299.81 x 149.04 um in a die of 303.91 x 153.36 um. Macros are 16.72 um wide
and 84 um tall (42 um for the tile index). They lie flush with the north or
south core edge, in R0 or MY only, in pin-facing pairs that share a 14 um
channel for their pins and drivers. North and south macros never share an x
range, since two 84 um rows overlap in a 138 um core.

The residuals flow along the north and the samples along the south. The
regions below are given in um from the core's lower left corner.

==============  =========  ================================================================
Region          x          Contents
==============  =========  ================================================================
west            0-42       ``s_bits`` registers and tile router (north), unpacker control
                           and the west stall copy (south)
south west      42-92      ring node, shadow registers, core reset registers
north           30-90      tile index, bitstream buffer pair
north centre    90-196     lanes and the active code table
south           92-200     two line buffer pairs with a 10 um gap for the clock and
                           reset pins, window registers
north east      200-247    residual buffer pair
east            200-275    ``s_base`` input register, vertical and horizontal passes,
                           correction, packer, east stall copies
==============  =========  ================================================================

West and east pins use M4 and M6, north and south pins M5 and M7. Signals
route on M2 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails,
M5 and M6 straps at 5.4 um, M7 straps to reach M8, and M8 and M9 straps of
1.6 um, with M9 as the block's power pins. Macros join the grid through M5
over their M4 pins. The static drop stays within 3% per rail with 4 mW per
256x128 and 1.5 mW per 256x32 SRAM.

The ``core_clk`` tree is rooted near the centre of its sinks and fed from the
pin in the line-buffer gap. Clock gates are cloned next to their registers,
and the SRAM clock pins hang on the register tree. Eight scan chains are
stitched by location after global placement, seven on ``core_clk`` and one on
``ring_clk``, and no chain ends on a synchronizer's first stage.

10 Timing plan
==============

The core period is 1.0 ns at SS, 0.63 V, 100 C, with 5% OCV on cells and
nets, 30 ps setup and 8 ps hold uncertainty. The SRAMs have a typical view
only, so their arcs carry a 10% derate and the 218 ps read becomes 240 ps. A
path has about 800 ps of logic after clock-to-output and setup.

================================  ==============================================================
Path                              Plan
================================  ==============================================================
decoder loop                      64-bit window, 24-bit peek, 12 range compares and the escape
                                  in parallel, one-hot pick of a pre-shifted window; symbol
                                  lookup one stage later
vertical and horizontal passes    older products summed a cycle ahead in carry-save form, so E1
                                  and E2 add one product, round and saturate
``s_base`` to E0                  the port path crosses the block within its 440 ps
``stall_q`` fan-out               buffer tree of 400 ps from the east copies, 250 ps from the
                                  west copy to the readies
SRAM inputs                       about 50 ps of hold at FF, from delay buffers by the macro
code table and kernel             one active copy each, at the centre of its users, timed as
                                  ordinary single-cycle paths
core reset                        two levels of register copies after the pin register
================================  ==============================================================

Flip-flops and clock buffers are LVT. Repair may use SLVT up to 32% of the
cells and RVT for hold and leakage.

11 Verification
===============

The reference model (``model/hrd_model.py``) implements sections 2 to 5 bit
for bit and writes the bench's stimulus and expected output into
``tests/cases/``. The self-checking bench (``tb/hrd_tb.sv``) drives the ports
only, compares every output beat and status read with the model, and prints
the four figures of section 7.4. The bench's model of the 256 x 128 macro
fails a run in which a word is read before it has been written (section 8.2).
