Microarchitecture
=================

The decoder is built from four slices (``ldpc_slice``), one crossbar (``ldpc_xbar``) and the top level (``ldpc_dec``), which holds the front end, the controller, the schedule SRAM, the registers and the output. All three levels run on ``clk`` alone, except the AXI4-Lite registers of the top, which run on ``axi_clk``. This document fixes the partition ports, the pipeline and its cycle numbers, the controller's issue rules and the arithmetic. The port-level behaviour is in the interface document.

Lanes and columns
-----------------

A block column of 256 bits is spread over 128 lanes and two halves: column bit k lives in lane k/2 (integer division) and half k mod 2. Slice n holds lanes 32n to 32n + 31, both as variable-node lanes and as check lanes. A check row r of a layer lives in check lane r/2 and check half r mod 2.

A circulant with shift s = 2t + b takes two beats, half h = 0 first and then h = 1. In the beat that reads variable-node half h, check lane c works on check half g = h xor b and takes variable-node lane (c + t + b(1 - h)) mod 128. The forward rotation is therefore rot = (t + b(1 - h)) mod 128, with ``out[c] = in[(c + rot) mod 128]``, and the inverse rotation of the same beat is ``out[v] = in[(v - rot) mod 128]``.

Arithmetic
----------

All values are two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - posterior P, channel LLR
     - 6 bits, -31 to +31
   * - check message R
     - sign and 5-bit magnitude, 0 to 10
   * - extrinsic message Q = P - R_old
     - 7 bits, -41 to +41, no saturation needed
   * - check state of a row
     - min1 (5), min2 (5), index of min1 (5), sign product (1): 16 bits, magnitudes stored after the offset
   * - offset
     - 3 bits

The sign of a value is 1 when it is negative, so 0 counts as positive. The hard decision of a position is the sign of its posterior.

For each layer, in schedule order, each of its circulants at position pos (0 to n - 1 inside the layer) and each row of the layer:

1. R_old is 0 in the first iteration of a codeword. Otherwise its magnitude is min2 when pos equals the stored index and min1 otherwise, and its sign is the stored sign product xor the stored edge sign of this edge.
2. Q = P - R_old. The new edge sign is sign(Q).
3. The row's search keeps min1, min2 and the index over abs(Q), in position order, starting from 63 and 63. A value below min1 moves min1 to min2 and becomes min1 with its position. A value below min2 only (not equal) becomes min2. The sign product is the xor of sign(Q). The row parity is the xor of sign(P).
4. When the layer closes, each row stores min1' = min(max(min1 - offset, 0), 10), min2' likewise, the index and the sign product.
5. At write-back, R_new has magnitude min2' when pos equals the index and min1' otherwise, and sign equal to the sign product xor sign(Q). The new posterior is P' = Q + R_new, saturated to -31 and +31. The hard decision changes when sign(P') differs from sign(P).

An iteration passes when no row of any layer had parity 1 and no hard decision changed during the iteration. Because a read never overtakes a pending write-back of the same column (see the issue rules), a passing iteration proves that the hard decisions satisfy every parity check.

Pipeline
--------

Cycle numbers count from the cycle in which the slice's command input register holds a beat (c0 for a read, u0 for a write-back). In cycle c0 the address is at the SRAM, which samples it at the end of that cycle.

.. list-table:: Read side
   :header-rows: 1

   * - Cycle
     - Where
     - What
   * - c0
     - slice
     - read command in the command register, variable-node bank h read
   * - c1
     - slice
     - SRAM output
   * - c2
     - slice output ``fwd_vn``
     - posteriors of bank h (32 x 6 bits)
   * - c3
     - crossbar input register
     -
   * - c4
     - crossbar output ``fwd_out_N``
     - rotated by ``fwd_rot`` as presented in c2
   * - c5
     - slice input register ``fwd_chk``
     -
   * - c6
     - slice
     - Q register. Q is written to the message FIFO at the end of c6, and the row search updated.
   * - c7
     - slice
     - search result of the layer's last beat
   * - c8
     - slice
     - closed check state (after the offset) of the layer

.. list-table:: Write-back side
   :header-rows: 1

   * - Cycle
     - Where
     - What
   * - u0
     - slice
     - write-back command in the command register, message FIFO read
   * - u1
     - slice
     - FIFO output
   * - u2
     - slice
     - FIFO register, R_new formed
   * - u3
     - slice output ``inv_chk``
     - P' and the change flag (32 x 7 bits)
   * - u4
     - crossbar input register
     -
   * - u5
     - crossbar output ``inv_out_N``
     - rotated back by ``inv_rot`` as presented in u3
   * - u6
     - slice input register ``inv_vn``
     - variable-node bank h and hard-decision memory written at the end of u6
   * - u7
     - slice output ``st_hd_change``
     - any of the 32 change flags set

The lag D from a layer's last bank read (c0 of its last beat) to its first bank write (u6 of its first write-back) is 18 cycles, so the first write-back command of a layer reaches the slice in c0 + 12 of the layer's last read, and the closed state (c8) is ready four cycles before the write-back needs it (u2). D is even, so a write falls in the other bank from the read of the same cycle.

Ports between partitions are driven by a register on one side and captured by a register on the other. A signal that the controller drives in cycle k is in the slice's input register in cycle k + 1. The controller therefore issues a read command one cycle before its c0, drives ``fwd_rot`` so that it reaches the crossbar port in c2, and ``inv_rot`` so that it reaches it in u3.

Controller issue rules
----------------------

The controller reads the schedule and issues one circulant (two beats, h = 0 then h = 1) at a time, or a two-cycle gap. Stalls are whole gaps, so every beat of half 0 falls on cycles of one parity. The write-back stream of each layer is a copy of its read stream, beats and gaps alike, that starts D cycles after the layer's last read. The controller holds these rules:

1. Write-back streams never overlap: the last read of layer L + 1 is not earlier than the last read of layer L plus the length of layer L's read stream (its gaps included). This is the general form of the stall of 2(n(L) - n(L + 1)) after a layer that is followed by a shorter one.
2. A scoreboard marks each column from the issue of its read until its write-back of half 1, and a circulant whose column is marked waits.
3. The first reads of two consecutive layers are at least 32 cycles apart, for the 16 reads and 16 writes of check state that each layer needs.
4. While a column is staged for loading, a gap follows every 16 circulants. The gap frees each bank for one cycle when it passes the read stream and again when it reaches the write-back stream, and each free cycle commits one half of the oldest staged column.
5. With early termination enabled, the first read of an iteration waits until the previous iteration's decision is known. With it disabled, iterations follow each other with no wait.

Rule 5 is stronger than the plan's iteration-boundary stall: no read of an iteration that may be abandoned is ever issued, so the message FIFO never holds beats that are not written back.

A codeword starts when it is completely loaded, RUN is 1, and the hard-decision buffer that it will write has been read out. The bank slot that a finished codeword leaves becomes the load slot once its last write-back is done.

The start is decided in one cycle, on that cycle's RUN, and the copies of MAX_ITER and ET_EN are taken in the same cycle and carried with the decision to the issue (``start_ready`` and ``go_start``), so that a codeword never takes CONTROL from another register state than the RUN that started it. No start is decided once the first ``clk`` register of the AXI reset (``cfg_root``) has sampled it. With E1 at ``clk`` edge k, the first ``axi_clk`` edge that samples ``axi_rst_n`` low, the edges are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers and slices
     - Latest start
   * - k
     - ``axi_root`` samples the reset; the control port closes
     - decided in the cycle after k at the latest, on RUN, MAX_ITER and ET_EN of that cycle
   * - k + 1
     - ``cfg_root`` samples the reset
     - ``start_ready``, the last that can be 1; an issue at an early-termination decision
   * - k + 2
     - ``regs_rst_n``, ``slice_cfg_rst_n`` and ``access_cfg_rst_n`` fall; ``start_ready`` stays 0
     - ``go_start``; the issue from idle
   * - k + 3
     - the slices' ``cfg_rst_n`` port register
     - ``cmd_rd_cw_start`` to the slices
   * - k + 4
     - ``ldpc_regs`` resets CONTROL; the slices' ``config_reset_n`` falls
     - the codeword's first read in c0
   * - k + 5
     - the slices reset ``OFFSET`` (and ``FLAG_OFFSET``)
     - the slices copy them, with the values from before the reset

The codeword either starts on the values from before the reset or waits for RUN and takes those written after it.

Partition ports
---------------

Every partition port is registered inside its partition. Widths are bits.

Slice (``ldpc_slice``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, registered at the port
   * - ``fwd_vn``
     - out
     - 192
     - lane i (0 to 31) in bits 6i + 5 to 6i
   * - ``fwd_chk``
     - in
     - 192
     - check lane i in bits 6i + 5 to 6i
   * - ``inv_chk``
     - out
     - 224
     - check lane i: P' in bits 7i + 5 to 7i, change flag in bit 7i + 6
   * - ``inv_vn``
     - in
     - 224
     - variable-node lane i, same packing
   * - ``cmd_rd_valid``
     - in
     - 1
     - read beat
   * - ``cmd_rd_col``
     - in
     - 7
     - block column
   * - ``cmd_rd_slot``
     - in
     - 1
     - codeword slot of the banks; the bank address is {slot, column}
   * - ``cmd_rd_half``
     - in
     - 1
     - variable-node half h
   * - ``cmd_rd_chk_half``
     - in
     - 1
     - check half g
   * - ``cmd_rd_pos``
     - in
     - 5
     - circulant position in the layer
   * - ``cmd_rd_layer``
     - in
     - 4
     - layer number in schedule order, 0 to 11
   * - ``cmd_rd_layer_start``
     - in
     - 1
     - first beat of the layer
   * - ``cmd_rd_layer_end``
     - in
     - 1
     - last beat of the layer
   * - ``cmd_rd_first_iter``
     - in
     - 1
     - first iteration of a codeword: R_old is 0
   * - ``cmd_rd_cw_start``
     - in
     - 1
     - first beat of a codeword: the slice copies its registers, which apply from the codeword's first layer close
   * - ``cmd_rd_edge``
     - in
     - 9
     - circulant number in the iteration, 0 to 383, for the edge-sign memories
   * - ``cmd_rd_row_flag``
     - in
     - 1
     - reserved row flag of the schedule entry
   * - ``cmd_wb_valid``
     - in
     - 1
     - write-back beat
   * - ``cmd_wb_col``, ``cmd_wb_slot``, ``cmd_wb_half``, ``cmd_wb_chk_half``, ``cmd_wb_pos``
     - in
     - 7, 1, 1, 1, 5
     - as for the read
   * - ``cmd_wb_layer_odd``
     - in
     - 1
     - layer number mod 2, which selects the closed-state buffer
   * - ``cmd_wb_hd_buf``
     - in
     - 1
     - hard-decision buffer written by this codeword
   * - ``cmd_ld_valid``
     - in
     - 1
     - commit half ``cmd_ld_half`` of the oldest staged column to bank ``cmd_ld_half`` in this c0
   * - ``cmd_ld_half``, ``cmd_ld_col``, ``cmd_ld_slot``
     - in
     - 1, 7, 1
     -
   * - ``ld_valid``
     - in
     - 1
     - channel LLR beat for this slice
   * - ``ld_beat``
     - in
     - 2
     - beat of the slice's part of the column, 0 to 3
   * - ``ld_data``
     - in
     - 96
     - 16 LLRs, LLR i in bits 6i + 5 to 6i. LLR i of beat j is column bit 64n + 16j + i.
   * - ``hd_rd_valid``, ``hd_rd_buf``, ``hd_rd_addr``
     - in
     - 1, 1, 8
     - hard-decision read, address {column, half}
   * - ``hd_rd_data``
     - out
     - 32
     - lane i in bit i, valid three cycles after the request is on the port
   * - ``cfg_rst_n``
     - in
     - 1
     - AXI reset, active low, for the slice registers
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - register access, word address inside the slice window
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid two cycles after the request is on the port
   * - ``st_parity_fail``
     - out
     - 1
     - pulse in c9 of a layer's last beat: some row of the layer had parity 1
   * - ``st_hd_change``
     - out
     - 1
     - u7 of each write-back beat
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan; ``scan_out`` is 0 until scan is inserted

A channel LLR beat is in the staging register one cycle after it is on the port. The slice stages two columns. The controller sends a column's beats only when a staging entry is free, and commits a half only after the column's last beat has been on the port for two cycles.

Crossbar (``ldpc_xbar``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     -
   * - ``fwd_in_0`` to ``fwd_in_3``
     - in
     - 192 each
     - variable-node lanes 32N to 32N + 31 of slice N
   * - ``fwd_out_0`` to ``fwd_out_3``
     - out
     - 192 each
     - check lanes of slice N, two cycles after the input
   * - ``fwd_rot``
     - in
     - 7
     - rotation of the beat on ``fwd_in_*`` in the same cycle
   * - ``inv_in_0`` to ``inv_in_3``
     - in
     - 224 each
     - check lanes of slice N
   * - ``inv_out_0`` to ``inv_out_3``
     - out
     - 224 each
     - variable-node lanes of slice N, two cycles after the input
   * - ``inv_rot``
     - in
     - 7
     - rotation of the beat on ``inv_in_*`` in the same cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The crossbar has no reset: it holds no state that outlives a beat.

Top (``ldpc_dec``)
~~~~~~~~~~~~~~~~~~

The top's ports are in the interface document. Its scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain k of the top starts at one of the top's own flip-flops beside ``scan_in[k]``, runs through chain k mod 8 of slices 2(k/8) and 2(k/8) + 1, then, for k = 8 to 11, through crossbar chain k - 8, and ends in the top's own chain k, whose last flip-flop stands beside ``scan_out[k]``. The floorplan document gives the lengths.

Memories
--------

Every SRAM is single-port, so its wrapper carries an assertion that no two users reach it in one cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Address and use
   * - variable-node bank h
     - ``fakeram_256x64``
     - 3 a bank, 6 a slice
     - {slot, column}; read in c0, written in u6 or by a load commit in c0
   * - check state
     - ``fakeram_256x64``
     - 1 a slice
     - 16 words a layer (4 rows of 16 bits a word), 16 reads and 16 writes a layer
   * - edge signs
     - ``fakeram_256x64``
     - 2 a slice
     - memory e mod 2 holds circulant e (both beats, 32 bits each) in word e/2; read at the beat of half 0, written after the beat of half 1
   * - hard decisions
     - ``fakeram7_256x32``
     - 2 a slice
     - ping-pong buffers, address {column, half}
   * - message FIFO
     - ``fakeram7_64x256``
     - 2 a slice
     - memory h holds the beats of half h, 32 x 8 bits (Q and sign(P)) a word
   * - schedule
     - ``fakeram7_128x64``
     - 1 in the top
     - three 17-bit entries a word, entry e in word e/3 at bit 17(e mod 3)

A kit SRAM gives undefined read data in a cycle after its enable was low. Read data is therefore captured only in the cycle after a read.

Top-level units
---------------

The top is split into these units. Each is a module of its own, and the signals between them are single-cycle on ``clk`` unless stated.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - front end
     - ``ldpc_frontend``
     - preamble statistics, LLR table, codeword assembly with punctured, shortened and truncated positions
   * - controller
     - ``ldpc_controller``
     - schedule SRAM, issue rules, scoreboard, write-back stream, load staging and commits, early termination, codeword sequencing
   * - output
     - ``ldpc_output``
     - hard-decision read-back and the decoded data stream
   * - registers
     - ``ldpc_regs`` (``axi_clk``) and ``ldpc_core_access`` (``clk``)
     - AXI4-Lite slave, registers, counters, core-side accesses and the configuration broadcast
   * - resets
     - ``ldpc_reset_tree``
     - pipelined reset trees of both domains

Front end to controller
~~~~~~~~~~~~~~~~~~~~~~~

A valid/ready stream of assembled beats, 1,104 a codeword (positions 16j to 16j + 15 in beat j).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``fe_valid``, ``fe_ready``
     - 1, 1
     - handshake
   * - ``fe_data``
     - 96
     - 16 LLRs, LLR i in bits 6i + 5 to 6i
   * - ``fe_last``
     - 1
     - beat 1,103 of the codeword
   * - ``fe_truncated``
     - 1
     - with ``fe_last``: the codeword was truncated
   * - ``fe_shorten``
     - 9
     - with ``fe_last``: the codeword's S/64, for the output length

Controller to output
~~~~~~~~~~~~~~~~~~~~

The controller and the output unit sit in opposite strips, so every signal between them is driven by a register and captured by a plain register on arrival. A signal that one unit drives in cycle k therefore reaches the other unit's logic in cycle k + 1. The controller sends a codeword only when the output unit is idle, and sends the next one only after ``out_ready``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``out_valid``
     - 1
     - pulse: a decoded codeword is complete in a hard-decision buffer, and the output unit takes it
   * - ``out_ready``
     - 1
     - pulse: the last beat of the codeword taken has left (or it had no beats), and the unit is idle again
   * - ``out_buf``
     - 1
     - its buffer
   * - ``out_status``
     - 8
     - its status
   * - ``out_shorten``
     - 9
     - its S/64
   * - ``out_free``
     - 1
     - pulse: the output unit has read the buffer it took, which may now be written again
   * - ``out_delivered``, ``out_passed``
     - 1, 1
     - pulse when the last beat of a codeword leaves, with its PASSED bit, for the counters

The controller counts itself busy from a codeword's end until ``out_ready`` returns, so ``ctrl_busy`` covers every cycle in which ``out_busy`` is on its way. The output unit drives ``hd_rd_*`` of all four slices and takes ``hd_rd_data`` of each.

Core access to controller
~~~~~~~~~~~~~~~~~~~~~~~~~

Schedule accesses from ``ldpc_core_access``. The controller arbitrates them against its own schedule reads.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``sch_req_valid``, ``sch_req_ready``
     - 1, 1
     - request handshake
   * - ``sch_req_write``, ``sch_req_index``, ``sch_req_wdata``
     - 1, 9, 17
     - entry index 0 to 383
   * - ``sch_rsp_valid``
     - 1
     - pulse, one for each request
   * - ``sch_rsp_rdata``, ``sch_rsp_error``
     - 17, 1
     - read data; the write was refused (RUN or DECODING)

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``ldpc_regs`` drives the fields of ``CONTROL``, ``FRONT_END`` and ``CODE`` to the core as plain signals (``cfg_run``, ``cfg_et_en``, ``cfg_max_iter``, ``cfg_pre_log2``, ``cfg_llr_gain``, ``cfg_puncture``, ``cfg_shorten``). The clocks are synchronous, so these are timed paths and need no synchroniser. The core units copy them where the interface document says. The front end takes ``cfg_pre_log2``, ``cfg_llr_gain``, ``cfg_puncture`` and ``cfg_shorten`` with every beat that its port accepts and carries them through its two-beat input buffer. A burst then uses the values that came with its ``rx_sob`` beat and a codeword those that came with its first beat, even where that beat waits in the buffer behind a truncated codeword's fill or the previous burst's table. ``STATUS.BUSY`` is the OR of ``fe_busy``, ``ctrl_busy`` and ``out_busy``, the last registered on arrival. ``STATUS.DECODING`` is set while either bank slot holds a codeword that has started and not ended, and the schedule unit refuses writes while it or RUN is 1. The pass that counts the layer sizes after each accepted write also checks the schedule, one cycle behind the parse, and ``STATUS.SCHEDULE_FAULT`` gives its result. Codeword starts wait for a pass without a fault. The check fails a schedule in which some block column appears in no layer, because a slice writes the hard decisions of a column only from its write-back stream, and such a column would be delivered with whatever its buffer held. A record of the 69 columns is cleared at the start of the pass and set from the parse, a cycle ahead of the other conditions. Its AND is taken in registered groups of eight, so a column that only the last entry names still counts, and the result comes in the same cycle as that of the other conditions. The counters take ``out_delivered`` and ``out_passed`` a cycle after the output unit drives them, through registers that follow the AXI reset like the counters, so that a codeword whose last beat is taken at the first edge of a core reset is counted.

The control port closes at the first ``axi_clk`` edge that samples ``axi_rst_n`` low (``axi_root``), two edges before the tree resets ``ldpc_regs``, as the sampled core reset closes ``rx_ready`` and ``dec_valid``: it gates ``awvalid``, ``wvalid`` and ``arvalid`` into the unit and ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` out of it, so a transfer is taken at that edge at the latest and none until the reset ends. The unit's checks that a waiting address holds are off while ``axi_rst_n`` is low or sampled low, since a master may drop its valid signals in reset.

``ldpc_core_access`` talks to ``ldpc_regs`` by a request held stable until a response toggle comes back, so neither side needs to know the phase of ``axi_clk``. It drives the slices' ``cfg_*`` ports and takes ``cfg_rdata`` of slice 0.
