Decoder interface
=================

The decoder (``ldpc_dec``) takes bursts of 3-bit soft samples from the receiver, decodes each 17,280-sample codeword of the rate-57/69 quasi-cyclic LDPC code, and hands the information bits to the framer with a status word. Software loads the parity-check matrix and sets the decoder up over an AXI4-Lite slave port. This document gives everything that is seen at the ports and in the registers. It is the reference for the testbench and the model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0625 GHz (0.9412 ns). Clocks every register but the AXI4-Lite side.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 531.25 MHz (1.8824 ns). Synchronous to ``clk``: every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``, and ``axi_clk`` rises on every second ``clk`` edge.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``axi_rst_n``
     - in
     - AXI4-Lite reset, active low, synchronous to ``axi_clk``.

Both resets are sampled at the clock edge and spread inside the design by pipelined trees. ``rx_ready`` and ``dec_valid``, and ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``, are 0 from the clock edge after the first one that samples their reset low until the reset is released. A transfer at that first edge completes. A reset must be held low for at least 16 cycles of its own clock. The two resets are independent, and either can be asserted alone at any time.

Soft samples in
---------------

The receiver delivers 16 samples a beat with a valid/ready handshake on ``clk``. A beat is transferred in a cycle in which ``rx_valid`` and ``rx_ready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rx_valid``
     - in
     - A beat is offered.
   * - ``rx_ready``
     - out
     - The decoder accepts the beat. It is 0 while the core is in reset.
   * - ``rx_data[47:0]``
     - in
     - 16 samples. Sample i lies in bits 3i+2 to 3i. Sample 0 is the earliest.
   * - ``rx_sob``
     - in
     - The beat is the first of a burst.
   * - ``rx_eob``
     - in
     - The beat is the last of a burst. A one-beat burst has both markers set.

A sample is the slicer's 3-bit code s, from 0 (strongest 1) to 7 (strongest 0). Its level is v = 2s - 7, an odd number from -7 to +7.

A burst begins with a preamble of L = 2^PRE_LOG2 samples (L/16 beats), followed by the codewords of the burst, each of NS samples. NS = 17,664 - P - S, where P and S are the punctured and shortened counts (register ``CODE``). At the reset values NS is 17,280 samples, exactly 1,080 beats.

Beats that arrive outside a burst (after a ``rx_eob`` and before the next ``rx_sob``, or after a core reset before the first ``rx_sob``) are accepted and dropped.

Noise estimate and LLR table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the L preamble samples of each burst the decoder forms S1 = sum of abs(v) and S2 = sum of v^2, and then

* D = S2 * L - S1^2,
* scale = 4095 if D = 0, else min(floor(LLR_GAIN * S1 * L / D), 4095),
* for each level v > 0, LLR(v) = min(31, floor((scale * v + 8) / 16)), and LLR(-v) = -LLR(v).

Every sample of the burst's codewords is replaced by LLR(v), a 6-bit value. A positive LLR favours bit 0. PRE_LOG2 and LLR_GAIN are copied from register ``FRONT_END`` at each ``rx_sob``. The input is back-pressured while the table is computed, for at most 40 cycles after the last preamble beat.

Codeword positions
~~~~~~~~~~~~~~~~~~

A codeword has 17,664 positions n = 0 to 17,663 (69 block columns of 256). Positions 0 to P - 1 are punctured: they are not sent and start decoding at LLR 0. Positions 14,592 - S to 14,591 are shortened: they are known zeros, not sent, and start at LLR +31. The NS received samples fill every other position in increasing order. P is a multiple of 16 and S a multiple of 64.

Truncated codewords
~~~~~~~~~~~~~~~~~~~

A burst that ends inside a codeword (``rx_eob`` on a beat that is not the codeword's last) closes that codeword. Its missing positions start decoding at LLR 0, the codeword is decoded, and its status marks it as truncated. A ``rx_sob`` that arrives inside a codeword does the same to the open codeword before the new burst starts with that beat. Codewords never mix samples of two bursts. A burst that ends inside its preamble produces no codeword.

Decoded data out
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dec_valid``
     - out
     - A beat is offered. It is 0 while the core is in reset.
   * - ``dec_ready``
     - in
     - The framer takes the beat.
   * - ``dec_data[63:0]``
     - out
     - 64 decoded bits. Bit i of beat j is the hard decision of position 64j + i.
   * - ``dec_last``
     - out
     - The beat is the codeword's last.
   * - ``dec_status[7:0]``
     - out
     - Status of the codeword, the same on each of its beats.

A codeword is delivered as its K = 14,592 - S information positions (punctured ones included, shortened ones left out), in (14,592 - S)/64 beats: 226 beats at the reset values. Codewords leave in the order in which they arrived. Once ``dec_valid`` is 1, the beat and ``dec_valid`` stay unchanged until ``dec_ready`` takes it.

.. list-table:: ``dec_status``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ITERATIONS
     - Iterations performed, 1 to 12.
   * - 4
     - PASSED
     - The full parity test of the last iteration performed passed.
   * - 5
     - TRUNCATED
     - The burst ended inside the codeword.
   * - 7:6
     - 0
     - Reserved, read as 0.

Decoding
--------

The decoder runs layered offset min-sum over the 12 layers of the matrix, in the order of the schedule (see ``SCHEDULE``). The model in ``model/`` gives the exact arithmetic. An iteration passes its full parity test when every parity row of every layer, evaluated on the posteriors that the layer reads, is satisfied and no hard decision changes during the iteration. With early termination enabled the decoder stops after the first iteration that passes. It stops in any case after MAX_ITER iterations.

Control port
------------

The AXI4-Lite slave port runs on ``axi_clk``. It has 16 address bits and 32 data bits. ``awprot`` and ``arprot`` are ignored. The port handles one access at a time. When a read and a write are both waiting, the write is taken first. A write is waiting from its address, and the port then waits for its data. Responses are OKAY (0), SLVERR (2) and DECERR (3).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
   * - ``s_axil_awvalid``, ``s_axil_awaddr[15:0]``, ``s_axil_awprot[2:0]``
     - in
   * - ``s_axil_awready``
     - out
   * - ``s_axil_wvalid``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in
   * - ``s_axil_wready``
     - out
   * - ``s_axil_bvalid``, ``s_axil_bresp[1:0]``
     - out
   * - ``s_axil_bready``
     - in
   * - ``s_axil_arvalid``, ``s_axil_araddr[15:0]``, ``s_axil_arprot[2:0]``
     - in
   * - ``s_axil_arready``
     - out
   * - ``s_axil_rvalid``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out
   * - ``s_axil_rready``
     - in

Registers
~~~~~~~~~

Addresses are byte addresses. The low two address bits are ignored. An address outside the map answers DECERR, and a read of it returns 0. A write to a read-only register is ignored and answers OKAY. Byte strobes apply to ``CONTROL``, ``FRONT_END`` and ``CODE``. A write to the schedule or the slice window with any strobe low answers SLVERR and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C44_5043
     - Fixed identification value.
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x0000_00C2
     - Bit 0 RUN: the decoder may start new codewords. Bit 1 ET_EN: early termination. Bits 7:4 MAX_ITER: iteration cap, taken as 1 when 0 and as 12 when above 12. The field reads back as written.
   * - 0x0008
     - ``FRONT_END``
     - RW
     - 0x0000_0C09
     - Bits 3:0 PRE_LOG2 (4 to 12; a smaller value is taken as 4 and a larger one as 12; the field reads back as written). Bits 15:8 LLR_GAIN.
   * - 0x000C
     - ``CODE``
     - RW
     - 0x0002_0010
     - Bits 9:0 PUNCTURE, P/16. Bits 24:16 SHORTEN, S/64. The sum P + S must not exceed 14,592. A codeword with K = 0 delivers no beat and is counted in neither ``DECODED`` nor ``FAILED``.
   * - 0x0010
     - ``STATUS``
     - RO
     - 0
     - Bit 0 BUSY: a preamble or a codeword is being received, or a codeword waits, is decoded or is delivered. Bit 1 CORE_RESET: the core is in reset. Bit 2 DECODING: a codeword has started decoding and has not finished. Bit 3 SCHEDULE_FAULT: the last check of the schedule failed, and no codeword starts.
   * - 0x0014
     - ``DECODED``
     - RO
     - 0
     - Codewords delivered since the AXI reset, modulo 2^32.
   * - 0x0018
     - ``FAILED``
     - RO
     - 0
     - Codewords delivered with PASSED = 0 since the AXI reset.
   * - 0x0100 to 0x01FC
     - slice window
     - RW
     - see below
     - Registers of the four slices. A write goes to every slice, and slice 0 answers reads.
   * - 0x1000 to 0x15FC
     - ``SCHEDULE``
     - RW
     - none
     - 384 schedule entries, entry e at 0x1000 + 4e.

Reserved bits read as 0.

``FRONT_END`` is copied when a beat with ``rx_sob`` is taken, ``CODE`` when a codeword's first beat is taken, and ET_EN and MAX_ITER, like ``OFFSET``, when the codeword starts decoding, so a write during a codeword takes effect from the next one. Clearing RUN lets the codeword in decode finish and starts no other. Codewords already received wait, and are decoded once RUN is set again.

.. list-table:: Slice window
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0100
     - ``OFFSET``
     - RW
     - 1
     - Bits 2:0: the min-sum offset, subtracted from the check-node minima. Copied by each slice at the start of each codeword.

Other addresses in the slice window read as 0 and answer OKAY.

.. list-table:: Schedule entry
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - COLUMN
     - Block column, 0 to 68.
   * - 14:7
     - SHIFT
     - Circulant shift s: row r of the block connects to column bit (r + s) mod 256.
   * - 15
     - LAYER_END
     - The entry is the last of its layer.
   * - 16
     - ROW_FLAG
     - Reserved for a second offset. Stored and read back.
   * - 31:17
     - 0
     - Read as 0.

The schedule lists the circulants in processing order, layer by layer. It holds exactly 12 layers, each of 2 to 32 entries, and a layer names each column at most once. It ends at the twelfth LAYER_END. Reads are always allowed.

To load a new schedule, clear RUN and wait until STATUS.DECODING reads 0. The codeword in decode finishes first, and codewords that arrive meanwhile are received and wait. A schedule write while RUN is 1 or DECODING is 1 answers SLVERR and changes nothing. Otherwise it is taken, whatever BUSY reads. Set RUN again once the last entry is written.

The decoder checks the whole schedule after every schedule write that is taken and after each core reset: 12 layer ends within the 384 entries (entries after the twelfth LAYER_END are not read), every layer of 2 to 32 entries, columns 0 to 68, no column twice in a layer, and every column 0 to 68 in at least one layer. The check reads one entry a cycle up to the twelfth LAYER_END and takes at most about 400 cycles of ``clk``, during which no codeword starts and SCHEDULE_FAULT reads 0. If the check fails, SCHEDULE_FAULT reads 1 and no codeword starts until a later write gives a schedule that passes. After power-up the schedule memory holds no defined content, so SCHEDULE_FAULT usually reads 1 until the schedule is loaded.

Resets and accesses
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset alone
     - The input, the decode and the output are cleared. Codewords in flight are lost. ``rx_ready`` and ``dec_valid`` are 0 from the ``clk`` edge after the first one that samples ``rst_n`` low until the reset is released, and a transfer at that first edge completes. Every register keeps its value, the slice registers among them. After the reset the input waits for a ``rx_sob``.
   * - AXI reset alone
     - The registers return to their reset values, the slice registers among them. A codeword in flight finishes with the copies taken at its start. An access in progress is dropped and gets no response. ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are 0 from the ``axi_clk`` edge after the first one that samples ``axi_rst_n`` low until the reset is released, and a transfer at that first edge completes.
   * - Access to ``STATUS``, ``DECODED``, ``FAILED``, the slice window or the schedule during a core reset
     - The access waits, and completes normally once the core reset ends. ``STATUS`` answers at once, with CORE_RESET set, unless another access is in progress, which it follows.
   * - Core reset that starts while such an access is in progress
     - An access is in progress once its address has been taken and the core side is out of reset, which it is from the fourth ``clk`` edge after the one that samples ``rst_n`` high. An access that arrives earlier waits, and completes normally once the core side is out of reset. An access in progress ends with SLVERR. A write may or may not have taken effect. An access that the core had answered before the reset reached the register unit completes normally, so an OKAY response can still follow the first ``clk`` edge with ``rst_n`` low by up to two cycles of ``axi_clk``.
   * - Write to ``CONTROL``, ``FRONT_END`` or ``CODE`` during a codeword
     - Takes effect from the next codeword (burst for ``FRONT_END``). ``FRONT_END`` is copied when a beat with ``rx_sob`` is taken, ``CODE`` when a codeword's first beat is taken, and ET_EN and MAX_ITER when the codeword starts decoding.
   * - Write to ``OFFSET`` during a codeword
     - Takes effect from the next codeword.
   * - Schedule write while RUN or DECODING is 1
     - SLVERR, no change.
   * - Schedule write while RUN and DECODING are 0 and codewords are received, wait or are delivered
     - The write is taken. Waiting codewords are decoded with the new schedule once RUN is set.
   * - Read and write waiting together
     - The write is performed first.
