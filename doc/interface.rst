.. ============================================================================
.. interface.rst : Trembler-HRD ports, registers and ordering rules
.. ============================================================================

=====================================
Trembler-HRD interface
=====================================

1 Ports
=======

The block has the ports below. Port budgets are in the functional mode and
count from the mean clock arrival at the registers. The DMA engine on the west
feeds both input streams, and the output packetizer on the east drains
``m_out``.

======================  =====  ===  =====  ==========  ==================  =========================================
Port                    Width  Dir  Edge   Clock       Budget              Function
======================  =====  ===  =====  ==========  ==================  =========================================
``core_clk``            1      in   south  (clock)                         core clock, 1.0 GHz
``ring_clk``            1      in   south  (clock)                         ring clock, 100 MHz, asynchronous
``core_rst_n``          1      in   south  core_clk    input 450 ps        core reset, active low, synchronous
``ring_rst_n``          1      in   south  ring_clk    input 5 ns          ring reset, active low, synchronous
``s_base_tdata``        128    in   west   core_clk    input 500 ps        twelve lower-echelon samples
``s_base_tvalid``       1      in   west   core_clk    input 500 ps        sample beat offered
``s_base_tlast``        1      in   west   core_clk    input 500 ps        last beat of a lower row
``s_base_tuser``        1      in   west   core_clk    input 500 ps        first beat of a pass
``s_base_tready``       1      out  west   core_clk    output 400 ps       sample beat accepted
``s_bits_tdata``        128    in   west   core_clk    input 450 ps        128 bits of residual bitstream
``s_bits_tvalid``       1      in   west   core_clk    input 450 ps        bitstream beat offered
``s_bits_tlast``        1      in   west   core_clk    input 450 ps        last beat of a pass
``s_bits_tuser``        1      in   west   core_clk    input 450 ps        first beat of a pass
``s_bits_tready``       1      out  west   core_clk    output 400 ps       bitstream beat accepted
``m_out_tdata``         128    out  east   core_clk    output 400 ps       six columns of an output row pair
``m_out_tvalid``        1      out  east   core_clk    output 400 ps       output beat offered
``m_out_tlast``         1      out  east   core_clk    output 400 ps       last beat of a row pair
``m_out_tuser``         1      out  east   core_clk    output 400 ps       first beat of a pass
``m_out_tready``        1      in   east   core_clk    input 450 ps        output beat accepted
``ring_in_valid``       1      in   north  ring_clk    input 5 ns          ring word present
``ring_in_sop``         1      in   north  ring_clk    input 5 ns          ring word is a header
``ring_in_data``        16     in   north  ring_clk    input 5 ns          ring word
``ring_out_valid``      1      out  north  ring_clk    output 5 ns         ring word present
``ring_out_sop``        1      out  north  ring_clk    output 5 ns         ring word is a header
``ring_out_data``       16     out  north  ring_clk    output 5 ns         ring word
``scan_en``             1      in   south  (static)                        scan shift enable, low in ``func``
``scan_in``             8      in   south  see 1.1                         scan chain inputs
``scan_out``            8      out  south  see 1.1                         scan chain outputs
======================  =====  ===  =====  ==========  ==================  =========================================

1.1 Scan
--------

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
``core_clk`` registers and chain 7 holds ``ring_clk`` registers. In the
``shift`` mode both clocks run at 10 ns. The kit's scan flip-flop has only an
inverted output, so a chain may invert, and the chain's polarity is given with
the netlist. Every clock gate opens while ``scan_en`` is high. The RTL ties
``scan_out`` low, and the chains are stitched after placement.

1.2 Streams
-----------

Beat formats, markers and pass contents are given in sections 3 and 4 of the
specification. Every stream follows the AXI4-Stream rules. A beat offered on
``m_out`` stays unchanged until it is taken. The block does not require
``s_base`` or ``s_bits`` to hold a beat that it has not taken, and takes no
combinational path from an input ``tvalid`` to an output ``tready``.

1.3 Readiness across resets
---------------------------

Each input ready is low while the reset copy that serves its port logic is
asserted. ``core_rst_n`` passes three registers before that copy, so a ready
is low from the third edge after ``core_rst_n`` falls. ``s_base`` can take a
beat from the fourth edge after ``core_rst_n`` rises, and ``s_bits`` from the
fifth. After the release the port discards beats until a commit is taken
(specification, section 6.3). ``m_out_tvalid`` is low from the third edge
after ``core_rst_n`` falls until the first beat of the next pass is computed.

``ring_out_valid`` is low from the third edge of ``ring_clk`` after
``ring_rst_n`` falls until a frame is forwarded after it rises. The node takes
ring words again from the third edge of ``ring_clk`` after ``ring_rst_n``
rises, and drops a word offered before it.

2 Registers
===========

The register map, the ring frame and the commit and status handshakes are
given in section 5 of the specification. A register is reached by a write or
read frame addressed to this node. The host addresses the first instance on
the ring with ``hop`` 0 and the second with ``hop`` 1.

3 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the outputs are the same for
every order.

=====================================  ====================================================
Case                                   Outcome
=====================================  ====================================================
Lane read and router write on one      The write goes first. The lane keeps its request and
bitstream buffer bank in one cycle     is granted in a later cycle. Words go to the banks
                                       in turn, so a bank is written at most every other
                                       cycle. Outputs do not depend on the order.
Reads of two lanes on one bank         The order is free. Outputs do not depend on it.
Raster read and lane group write on    The read goes first and the lane holds its group.
one residual buffer bank               Outputs do not depend on the order.
Read of the oldest row and write of    The oldest row's word is read before the newest
the newest row to one line buffer      row's word is written to the same address.
Shadow write while the commit          Dropped and counted in ``DROPPED``. The shadow
request or its synchronized            value is unchanged.
acknowledge is high
Commit write while the request or      Dropped and counted in ``DROPPED``. No second pass
acknowledge is high                    is armed.
Write to a read-only or unmapped       Ignored and not counted.
address
Commit request open when the core      Taken when the pass ends, arming the next pass.
is running a pass
Core reset while a commit request is   The request is acknowledged without arming, and the
open                                   host commits again (specification, section 6.3).
Ring reset while the request is high   The request falls. A commit request that falls
                                       with a ring reset is taken only if the core takes
                                       it before the fall has passed its synchronizer.
                                       Otherwise it is never taken.
Ring reset between a header and its    The header is forgotten. The node forwards nothing
data word                              until the next header.
Status read while the status           The read returns the last complete copy.
handshake is copying
Input beat offered across a core       Not taken while the port's reset copy is asserted.
reset                                  Taken and discarded after the release until a commit
                                       is taken.
``tuser`` inside a pass                Ignored, and ``BITS_FRAMING`` or ``BASE_FRAMING``
                                       set.
``s_bits_tlast`` before the pass's     The stream is truncated (specification, section
last beat                              4.5).
``m_out_tready`` low on an offered     The beat is held. In the next cycle the whole core
beat                                   holds (specification, section 6.4), and the skid
                                       register keeps any beat completed in the refused
                                       cycle.
=====================================  ====================================================
