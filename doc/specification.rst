Decoder specification
=====================

The Capricorn-LDPC decoder (``ldpc_dec``) corrects the upstream bursts of a 50G-PON OLT. The OLT line-card chip holds eight decoders, two for each 12.5 Gb/s upstream port, so each decoder must sustain half of its port's line rate. The decoder takes the receiver's 3-bit soft samples, scales them to 6-bit channel LLRs with a noise estimate made once a burst, decodes each codeword by layered offset min-sum over 128 lanes, and hands the information bits with a status byte to the framer. It is built in the ASAP7 kit and runs at 1.0625 GHz.

The block has three levels: the top ``ldpc_dec``, four copies of the slice partition ``ldpc_slice`` and one crossbar partition ``ldpc_xbar``. What is seen at the ports and registers is specified in the interface document, and the partition ports, pipeline cycles and arithmetic in the microarchitecture document. This document ties them together and derives the sizes and margins that they rely on.

Code
----

The parity-check matrix of the rate-57/69 quasi-cyclic mother code has 12 block rows (layers) and 69 block columns of 256 x 256 circulants. A circulant with shift s connects row r of its block to column bit (r + s) mod 256. A codeword has 69 x 256 = 17,664 positions, and the first 57 columns (14,592 positions) carry the information. Software loads the matrix as a schedule of at most 384 circulants (see the interface document, section Registers). The test matrix that the model builds has about 280 circulants in layers of near-equal size, with a dual-diagonal parity part so that its encoder is a plain accumulation.

The code is shortened and punctured to 17,280 transmitted samples. At the reset value of ``CODE`` the first P = 256 positions are punctured and S = 128 positions are shortened, so 17,664 - 256 - 128 = 17,280 samples (1,080 input beats) make a codeword, and 14,592 - 128 = 14,464 information bits leave in 226 output beats. The interface document, section Codeword positions, places the punctured and shortened positions and gives their starting LLRs.

The decoder must accept one codeword per 2,950 cycles. That is 17,280 samples in 2.78 us, or 6.22 Gb/s, half of the 12.44 Gb/s upstream line rate of a port.

Algorithm
---------

The decoder runs layered offset min-sum. For each layer in schedule order it reads the posterior of each column in the layer, subtracts the old check message to form the extrinsic message Q, and searches the minima of each check row. When the layer's last beat has been searched, the offset is applied and the new check state is stored. The new message is then added to Q and the posterior is written back. The exact arithmetic, bit for bit, is in the microarchitecture document, section Arithmetic.

The design takes four methods from the reference paper *Area-efficient 50G-PON LDPC decoder* (Electronics 2023, 12, 3784):

* Reordered processing (section 2.1, Decoding Algorithm, and section 5, Conclusions). The paper reorders both the update steps of a block and the order in which the blocks are processed. This design takes the second. The order of the layers and of the circulants inside each layer is chosen offline, and the model's schedule generator puts the smallest layer last and reads a column shared with the previous layer as late as possible, which keeps the controller's stalls few. The reordered update steps, which store extrinsic values instead of posteriors to save a FIFO, are not used. This design keeps posteriors in the banks and holds Q in the message FIFO from read to write-back.
* Compressed check state (section 3, Design and Implementation). Each check row keeps its minimum, second minimum, index of the minimum and sign product, 16 bits in all, instead of one message an edge.
* Edge-sign storage reuse (section 3.1, Partially Block-Parallel). The sign of each edge message is stored once, in the edge-sign memories, and overwritten in place each iteration. The magnitude of an old message is rebuilt from the check state.
* Early termination by a full parity test (section 3.2, Decoding Early Termination). An iteration passes when no row of any layer had parity 1 and no hard decision changed during it.

The offset is subtracted once, when a layer's search closes, and the check state is stored after it. The old and new messages of a row are therefore formed from the same offset, even while one layer writes back and the next one reads. A second offset for flagged rows can then be added at that single point (see ECO provision).

Quantization
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Reason
   * - channel LLR, posterior
     - 6 bits, -31 to +31
     - The reference paper reaches an output BER below 1e-12 with a 6-bit decoder (section 4.2, BER Performance Test). The range is symmetric so that sign-magnitude and two's complement convert without error (section 2.2, Quantization).
   * - check message
     - sign and 5-bit magnitude, 0 to 10
     - The magnitude is clamped at 10 when the search closes, which keeps what a 6-bit posterior saturated at 31 loses at each layer small. With the clamp at 31 the model's decode collapsed after the first iteration at every SNR from 3.5 to 10 dB once the channel LLRs used more than a quarter of their range. With 10 and the reset LLR_GAIN of 12, 38 to 40 of 40 codewords decode from 3.5 to 12 dB (see the table below).
   * - extrinsic message Q
     - 7 bits, -41 to +41
     - The difference of two 6-bit values is exact, so Q is never saturated. Only the new posterior is saturated.
   * - message FIFO entry
     - 8 bits a lane
     - Q and the sign of the posterior that was read, which gives the hard-decision change flag at write-back.
   * - row search
     - 6 bits
     - abs(Q) reaches 41 and the search starts from 63.
   * - check state of a row
     - 16 bits
     - min1 (5), min2 (5), index (5, a position 0 to 31 in a layer of at most 32 circulants) and sign product (1). Four rows fill a 64-bit word.
   * - edge sign
     - 1 bit an edge
     - The rest of an old message comes from the check state.
   * - offset
     - 3 bits
     - 0 to 7, the slice register ``OFFSET``.

The clamp and the reset LLR_GAIN were chosen with the model on the test matrix, 40 codewords at each Eb/N0 (offset 1, early termination, cap 12), as ``python3 -m model.convergence GAIN 10 40 EBN0`` prints them. Codewords decoded without error, and the mean iterations of those:

.. list-table::
   :header-rows: 1

   * - Eb/N0 (dB)
     - 3.5
     - 4
     - 4.5
     - 5
     - 6
     - 7
     - 8
     - 10
     - 12
   * - LLR_GAIN 12 (reset)
     - 38, 8.4
     - 40, 5.1
     - 40, 4.0
     - 39, 3.4
     - 40, 2.9
     - 40, 2.2
     - 40, 2.0
     - 40, 2.0
     - 40, 2.0
   * - LLR_GAIN 16
     - 34, 7.4
     - 35, 4.9
     - 35, 4.0
     - 38, 3.4
     - 38, 2.8
     - 40, 2.3
     - 38, 2.1
     - 40, 2.0
     - 40, 2.0

With the clamp at 31 no LLR_GAIN from 4 to 64 decoded every Eb/N0, and at LLR_GAIN 64 every codeword with a channel error failed. The failures that remain at gain 16 are single wrong bits in columns with one or two check rows, whose channel LLR exceeds what 10 times their degree can correct. That error floor is open (design review, R15).

At the reset LLR_GAIN the floor lies in the parity columns 57 to 68, of one and two check rows, whose bits are not delivered. A single wrong channel LLR in a clean codeword is corrected up to these magnitudes, of 4, 7, 13, 22 and 31 tried:

.. list-table::
   :header-rows: 1

   * - Check rows of the column
     - 1 (column 68)
     - 2 (columns 57 to 67)
     - 3
   * - Wrong LLR corrected
     - 7 (not 13)
     - 13 (not 22)
     - 22 (not 31)

On larger samples, ``python3 -m model.floor`` (seed 18) gives the codewords failed and the wrong information bits below. Every failure at 4 dB and above is a wrong parity bit with the data right, which you see as PASSED 0 after 12 iterations.

.. list-table::
   :header-rows: 1

   * - Eb/N0 (dB)
     - 3.5
     - 4
     - 4.5
     - 5
     - 9
     - 10
   * - Codewords
     - 400
     - 400
     - 400
     - 400
     - 2,000
     - 2,000
   * - Failed, wrong information bits
     - 19, 653
     - 17, 0
     - 13, 0
     - 9, 0
     - 3, 0
     - 1, 0

A column of one check row with a wrong LLR of 31 cannot be corrected within a 6-bit posterior and 5-bit messages, since a message of at most 31 less the offset leaves its posterior at 0 at best. The rules compared in the run record Error floor of the decoder (wider clamps, and Q held at a saturated posterior) lower the failures but leave that case, and the design keeps the clamp at 10.

Data flow
---------

Each of the 128 lanes carries two bits of a block column. Column bit k lives in lane k/2 and half k mod 2, so a circulant takes two beats (half 0, then half 1). Slice n holds lanes 32n to 32n + 31, as variable-node lanes and as check lanes. The rotation that connects them is given in the microarchitecture document, section Lanes and columns.

For each beat:

#. The controller reads the schedule and sends the beat's read command to all four slices.
#. Each slice reads 32 posteriors (6 bits each) from variable-node bank h and sends them to the crossbar.
#. The crossbar rotates all 128 lanes forward and returns to each slice its 32 check lanes.
#. The check lanes form Q, push it into the message FIFO, store its sign in the edge-sign memory and update the row search.
#. After the layer's last beat, the write-back stream pops the FIFO, adds the new message and sends the posterior (6 bits) with its change flag (1 bit) back through the inverse rotation.
#. The variable-node side writes the posterior to its bank and its sign to the hard-decision memory.

The channel LLRs of the next codeword arrive from the front end while the current one decodes. The controller sends each column to the slices' staging registers (two columns a slice) and commits each staged half to its bank in a cycle that the decode leaves free. When both staging entries are full, the input is back-pressured. After the last iteration, the output unit reads the finished codeword from its hard-decision buffer while the next codeword writes the other buffer.

Pipeline
--------

The chain from a layer's last bank read to its first bank write is 15 cycles long. The cycle numbers are those of the microarchitecture document, section Pipeline.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Pipeline cycles
   * - variable-node SRAM read
     - 2
     - c0, c1
   * - forward path: slice output, crossbar input and crossbar output registers
     - 3
     - c2 to c4
   * - check lane: slice input register, Q and search update, search result
     - 3
     - c5 to c7
   * - FIFO pop and new posterior
     - 3
     - u0 to u2
   * - inverse path: slice output, crossbar input and crossbar output registers
     - 3
     - u3 to u5
   * - bank write
     - 1
     - u6
   * - total
     - 15
     -

The lag D from a layer's last read (its c0) to its first write-back (its u6) is fixed at 18 cycles. D must be even, so that a write-back always falls in the bank that is not being read (see Memories). It must also leave the closed check state (c8) ready before the first write-back forms its message (u2), and it must stay within 20 cycles, the lag on which the iteration budget rests. With 18 the closed state is ready four cycles before it is needed, and the lag is two cycles under the limit. Because D is fixed, the write-back stream of a layer is an exact copy of its read stream, and the access schedule under Memories follows from that.

Controller stall rules
----------------------

The controller issues one circulant (two beats) or one two-cycle gap at a time, so every stall is a whole circulant and the half-0 beats keep one cycle parity. It stalls for five reasons, which the microarchitecture document states exactly (section Controller issue rules):

#. Write-back streams never overlap. A layer's last read comes no earlier than the previous layer's last read plus the length of the previous layer's read stream, gaps included.
#. A scoreboard of the 69 columns marks each column from its read until its write-back of half 1, and a read of a marked column waits. This covers a column written back by any earlier layer, also across the iteration boundary, for any matrix.
#. The first reads of two consecutive layers are at least 32 cycles apart, for the check-state accesses.
#. While a column is staged, a gap follows every 16 circulants, for the load commits.
#. With early termination enabled, the first read of an iteration waits for the previous iteration's decision.

Memories
--------

Every SRAM is single-port. The slice holds 13 and the top one, 53 in all.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Words used
     - Use
   * - variable-node bank 0 and bank 1
     - ``fakeram_256x64``
     - 3 a bank, 6 a slice
     - 138 of 256
     - 192 bits (32 lanes x 6) a word, address {slot, column}, two codeword slots (decode and load) of 69 columns
   * - check state
     - ``fakeram_256x64``
     - 1 a slice
     - 192 of 256
     - 12 layers x 64 rows x 16 bits, 16 words a layer
   * - edge signs
     - ``fakeram_256x64``
     - 2 a slice
     - 192 of 256 each
     - 64 signs of one circulant a word, 384 circulants alternating between the two
   * - hard decisions
     - ``fakeram7_256x32``
     - 2 a slice
     - 138 of 256 each
     - ping-pong buffers, address {column, half}
   * - message FIFO
     - ``fakeram7_64x256``
     - 2 a slice
     - at most 63 of 64
     - memory h holds the beats of half h, 32 lanes x 8 bits
   * - schedule
     - ``fakeram7_128x64``
     - 1 in the top
     - 128 of 128
     - three 17-bit entries a word, 384 entries

Access schedule
~~~~~~~~~~~~~~~

No memory may see two accesses in one cycle. The read stream alternates between bank 0 and bank 1 every cycle, and gaps are two cycles long, so the beats of half 0 always fall on cycles of one parity (half-0 cycles) and those of half 1 on the others. A write-back follows its read by the layer's read stream length (even) minus 1 plus D (even), an odd number of cycles, so it lands on the other parity.

.. list-table::
   :header-rows: 1

   * - Memory
     - Half-0 cycle
     - Half-1 cycle
   * - variable-node bank 0
     - read
     - write-back or load commit
   * - variable-node bank 1
     - write-back or load commit
     - read
   * - message FIFO 0
     - push (c6 of a half-0 beat)
     - pop (u0 of a half-0 write-back)
   * - message FIFO 1
     - pop
     - push
   * - edge-sign memory e mod 2
     - read of circulant e (both beats)
     - write of circulant e, after its half-1 beat

The edge-sign write of circulant e must fall on a half-1 cycle. Circulants e, e + 2 and e + 4 share a memory and read it on half-0 cycles, so a write an odd number of cycles after the read never meets one.

A load commit takes a cycle in which its bank has neither a read nor a write-back. A two-cycle gap in the read stream frees bank 0 in one cycle and bank 1 in the other, which commits both halves of the oldest staged column. The same gap, replayed in the write-back stream, frees both banks again, so each gap commits two columns.

The check-state memory serves 32 accesses a layer. The slice reads the 16 words of a layer's old state before the layer's first beat reaches c6, and writes the 16 words of its closed state after c8 of its last beat. Rule 3 gives each layer at least 32 cycles, one for each access.

The hard-decision buffer of the decoding codeword is written in u6 of each write-back beat, and the output unit reads only the other buffer. The controller reads one schedule word for three circulants, at most one word in six cycles, and places software accesses to the schedule between its own reads.

Sizes and margins
-----------------

Lanes
~~~~~

An iteration passes every edge of the matrix through the lanes once. The test matrix has about 280 x 256 = 71,700 edges, so an iteration lasts about 71,700/lanes cycles plus the stalls. With 64 lanes that is 1,120 cycles, far above the 720 allowed, and at least 100 lanes are needed. 128 is the only power of two in the accepted range (64 to 128) that meets the budget, and it lets a 256-row circulant pass in two beats.

Cycles per iteration
~~~~~~~~~~~~~~~~~~~~

An iteration of the test matrix is its 560 beats plus the stalls of the five rules. The table compares the estimate from the rules with the figures of ``python3 -m model.schedule``, which emulates the issue rules cycle by cycle on the ordered test matrix (layers of 23 and 24 circulants, 23 last).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Schedule report
   * - beats, 280 circulants of two beats
     - 560
     - 560
   * - load gaps (rule 4), one after every 16 circulants while a column is staged
     - about 36
     - 35.0
   * - rule 1, layer-size drops, and load gaps that lengthen the previous layer
     - a few, more while loading
     - 6.0, or 33.9 while loading
   * - column stalls (rule 2) and short layers (rule 3)
     - depend on the matrix and its order
     - 0
   * - decision wait (rule 5), with early termination enabled
     - D + 2n(last) + about 10 = 74
     - 71.8
   * - iteration without a load
     -
     - 566.0
   * - iteration while loading
     -
     - 628.9
   * - iteration with early termination, without a load
     -
     - 642.0
   * - iteration with early termination, while loading
     -
     - 704.0
   * - limit
     - 720
     - 720

The decision wait runs from the iteration's last read until the first read of the next one. It covers the lag D, the last layer's write-back (2n(last) cycles) and about 12 cycles from the last bank write until the decision reaches the issue logic. A load costs about 63 cycles an iteration, its 35 cycles of gaps and about 28 more of rule 1, because each gap also lengthens the write-back stream that the next layer's last read must clear.

The worst case, early termination enabled during a load, leaves 16 cycles (2%) of the 720. The other cases leave 78 to 154 cycles. Column stalls are the part that a change of matrix or of the generator's order can move, so check the schedule report whenever you change either.

Cycles per codeword
~~~~~~~~~~~~~~~~~~~

The next codeword starts as soon as it is loaded, its hard-decision buffer is free and the previous codeword's last read has been issued, under the same five rules. A codeword loads during about two of its predecessor's four iterations, and no decision wait is needed after an iteration at the cap. At four iterations, with early termination disabled and the input always valid, the schedule report gives 2,390 cycles a codeword, 560 cycles (19%) under the 2,950 allowed. Even four iterations at the worst iteration length (4 x 704 = 2,816 cycles) stay 134 cycles under it.

The workload run of the testbench measures both figures on the RTL with early termination disabled (cycles per codeword at a cap of four, and one iteration without load gaps as the difference between caps of five and four). The iteration with early termination enabled is taken from the schedule report and is not measured on the RTL.

Loading
~~~~~~~

A codeword is 69 columns. Each load gap commits two columns, and an iteration of 280 circulants has about 17.5 gaps while a load is pending, so a codeword loads in about two iterations (69 / 35). That is half the decode time of the previous codeword at four iterations. A column is 16 front-end beats, so the two columns that a gap commits need 32 beats of input, which the input delivers in the 34 cycles between gaps when it is always valid. At the line rate, one codeword arrives in about 2,950 cycles and the gaps simply follow the input, because rule 4 only applies while a column is staged.

Message FIFO depth
~~~~~~~~~~~~~~~~~~

A beat stays in the FIFO from c6 of its read to u0 of its write-back. For a layer whose read stream is L cycles long, that is L + D - 13 cycles. A layer of 32 circulants without gaps (L = 64) gives 69 cycles, and in that time one FIFO memory receives at most one beat in two cycles, so it holds at most 35 beats of its 64 words. Gaps inside a layer lengthen its stay while the next layer keeps pushing. Rule 1, however, keeps the layer after next from reading until this layer's pops have nearly ended, so a memory holds the beats of at most two layers, never more than 63. The slice asserts that the FIFO never overflows.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Clocks
   * - ``clk``
     - 1.0625 GHz (0.9412 ns)
     - every register of the partitions and of the top, except the AXI4-Lite side
   * - ``axi_clk``
     - 531.25 MHz (1.8824 ns)
     - the AXI4-Lite registers of the top

Both are inputs. ``axi_clk`` is synchronous to ``clk`` and rises with every second rising edge of ``clk``. The paths between the two are timed as synchronous paths, with no synchroniser and no false path. The handshake between the AXI registers and the core side is a request held until a toggle answers it, so neither side needs to know the phase of ``axi_clk``. Nothing in the block is asynchronous.

There are two modes. In func, both clocks run at their full rates and ``scan_en`` is 0. In shift, ``scan_en`` is 1 and both clocks run at 100 MHz (10 ns).

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the AXI domain. Both are synchronous and active low, each is registered at the edge of its own clock and spread by a pipelined tree, and either can be asserted alone at any time. The AXI reset also reaches the ``clk`` domain as a timed path, for the slices' registers (``cfg_rst_n``) and the codeword counters. The crossbar has no reset, because nothing in it outlives a beat.

A core reset alone clears the input, the decode and the output and keeps all registers, the slices' registers among them. An AXI reset alone returns the registers to their reset values and lets a codeword in flight finish with the register copies taken at its start. The interface document, section Resets and accesses, gives the outcome for each case, including AXI accesses that meet a reset.

Power and IR drop
-----------------

The static IR-drop limit is 3% of the supply on each rail. A cell in a partition sees the drop of the top's grid down to the partition's M6 supply pins plus the drop of the partition's own grid, and the two add. The budget is therefore split: 2% to the top, whose M8 and M9 straps carry the current of the whole block from the chip's bump array, and 1% to each partition. The floorplan document states the bump pitch that the top's grid assumes.

The IR-drop analysis takes 4 mW for each ``fakeram_256x64`` and 2.5 mW for each other SRAM. A slice draws 9 x 4 + 4 x 2.5 = 46 mW in its SRAMs, and the block draws 4 x 46 + 2.5 = 186.5 mW. The activity of the standard cells comes from the testbench's workload run.

Scan
----

The design is full scan. Every flip-flop is replaced by its scan twin after the floorplan, and the chains are stitched by location after a first global placement. Clock gates are inserted by synthesis where the RTL has enables, and their test enable is driven by ``scan_en`` so that all registers are clocked in shift.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops (first estimate)
   * - slice
     - 8 (``scan_in[7:0]``)
     - about 9,100, about 1,140 a chain
   * - crossbar
     - 4 (``scan_in[3:0]``)
     - 3,328 port flip-flops, about 830 a chain
   * - top
     - 16 (``scan_in[15:0]``)
     - the partitions' chains and the top's own

Each top chain runs through one chain of two slices, chains 8 to 11 also through a crossbar chain, and ends in a chain of the top's own flip-flops. The microarchitecture document, section Top (``ldpc_dec``), gives the order. Chains 8 to 11 are the longest, about 2 x 1,140 + 860 = 3,140 flip-flops plus the top's share of about 280, so a full shift takes about 34 us at 100 MHz.

ECO provision
-------------

A later revision gives check rows that the schedule flags (``ROW_FLAG``) a second programmable offset. It is made as an ECO in the slice alone, and the top, the crossbar, the outlines, the pins, the macro placement and the clock tree stay frozen. The change may add or move at most 200 slice cells, and its new flip-flops join existing clock leaves and scan chains. Both revisions ship.

The base design prepares for it in three ways:

* The row flag of every schedule entry is carried to each slice on ``cmd_rd_row_flag``. Nothing in this revision reads it.
* The offset is applied at one point, the close of the minimum search, where one layer-offset register feeds all 32 check lanes. The slice decodes its registers from the configuration broadcast, and the top forwards the whole slice window without decoding it, so a new slice register needs no change in the top.
* The slice keeps about 5% free sites near the layer-offset register.

The change adds the flag's delay to the close of the search, a second offset register in the slice window, and a multiplexer in front of the layer-offset register that the delayed flag drives. Because the state is stored after the offset, a flagged layer next to an unflagged one is closed with its own offset even while their streams overlap.

Size estimates
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (first estimate)
     - Cell area
     - SRAMs
     - Utilization
     - First outline
   * - slice (x4)
     - 19,000
     - about 2,900 um2
     - 13, 10,135 um2
     - 52%
     - about 154 x 102 um (ns) and 102 x 154 um (we)
   * - crossbar
     - 22,000
     - about 2,600 um2
     - none
     - 48%
     - about 74 x 74 um
   * - top, own logic
     - 13,000
     -
     - 1
     -
     - about 425 x 304 um for the whole block

The block places about 4 x 19,000 + 22,000 + 13,000 = 111,000 cells and 53 SRAMs. Utilization is standard-cell area (without fill, tap or decap cells) over the core area that the macros leave free. The slice's first outline is 10,135 + 2,900 / 0.52 = about 15,700 um2 at 1.5:1, and the crossbar's 2,600 / 0.48 = about 5,400 um2 as a square. The cell areas count about 4,700 scan flip-flops in a slice and the 3,328 port flip-flops of the crossbar at 0.36 um2 each. The four slices and the crossbar form a cluster about 304 um square, which sets the height of the 1.4:1 top. The floorplan document derives the placement and both slice packings.

These outlines were estimates, to be corrected from the cell counts of the first full synthesis, never by changing the function. The planned size in each level's limits is twice its estimate (38,000, 44,000 and 26,000 cells).

The first full synthesis (run record First synthesis by level) gave 24,686 cells and 9,070 flip-flops for the slice, 30 % over its estimate, because the double-buffered old and closed check state alone holds 4,096 flip-flops; 18,616 cells for the crossbar; and 12,145 for the top's own logic. The corrected sizes are:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Cell area with scan
     - Outline
   * - slice (x4)
     - about 25,000
     - about 9,100
     - 5,186 um2
     - 175.5 x 117.4 um (ns) and 117.4 x 175.5 um (we)
   * - crossbar
     - about 18,600
     - 3,440
     - 2,735 um2
     - 76.7 x 76.7 um
   * - top, own logic
     - about 12,400
     - about 4,500
     - 2,449 um2
     - 484.2 x 345.9 um for the whole block

The block synthesizes to about 130,000 cells and 53 SRAMs, and the cluster of slices and crossbar is 331.4 um square. The floorplan document derives the outlines from these figures.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 7b838e4, after the first full pass took every level to GDS and through the sign-off. A later change of the RTL needs a reason from a report, a review or a failing test, and names it. One change followed, at commit 6077e6f: the top's sign-off (run record Top: first whole sign-off) pairs hardened blocks by their masters and failed equivalence, the RTL comparison, DRC, LVS and levels because one slice module stood for two layouts. Each slice layout is now a module of its own, ``ldpc_slice_ns`` for the north and south copies and ``ldpc_slice_we`` for the east and west ones, both a thin wrapper of ``ldpc_slice``. The error floor (design review, R15) was studied for a change of the arithmetic within the formats, and none was adopted. A second change of the top's RTL followed, at commits 8c4db90 to 224e994: the directed tests of the testbench's port rules (verification document, section Directed port tests) fail on the RTL of commit 6077e6f. The control port now closes at the first edge of its reset, a delivery at a core reset's first edge is counted, ``FRONT_END`` and ``CODE`` travel with each beat through the front end's input buffer, a codeword start takes every copy from one register state across an AXI reset, and the schedule check refuses a schedule that leaves a column out of every layer. The slices and the crossbar did not change. The RTL is frozen again at commit 224e994.

The first pass sized the outlines from the cell area with scan flops, before the clock trees, hold repair and setup repair, which added 17 % to the slice's cell area and 14 % to the crossbar's. The outlines are therefore fixed at the freeze from the routed cell areas of that pass (commit dcfc377) and the utilization targets:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (routed, first pass)
     - Macro area
     - Core area at the target
     - Outline (die)
   * - slice (x4)
     - 6,168 um2
     - 10,135 um2 (13 SRAMs with halos)
     - 6,168 / 0.52 + 10,135 = 21,997 um2
     - 182.682 x 122.256 um (ns), 122.256 x 182.616 um (we)
   * - crossbar
     - 3,129 um2
     - none
     - 3,129 / 0.48 = 6,518 um2
     - 81.864 x 81.864 um
   * - top
     - 3,419 um2 of its own
     - 4 slices, the crossbar and one SRAM
     - set by the cluster
     - 505.386 x 360.990 um

Each outline keeps the core margin of its level. The slice's width and height keep the rotated copies' pins on the top's tracks (an odd multiple of 0.018 um across the ns layout, 0.024 um over a multiple of 0.192 um up the we layout), and the crossbar's side is a multiple of 0.216 um. The top's outline follows from the cluster with 10 um channels and the 12 um south channel at 1.4 to 1. The sign-off limits hold these as goals on the die area: 22,400 um2 for a slice, 6,750 um2 for the crossbar and 186,000 um2 for the top.

Limits
------

The specification's limits are locked in the sign-off limits of each level. They apply at SS (0.63 V, 100 C) with 5% OCV, and hold is also checked at FF.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - ``clk`` period, ``axi_clk`` period, shift
     - 0.9412 ns, 1.8824 ns, 10 ns
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - ``rx_*`` (receiver, adjacent)
     - 375 ps outside the block, inputs and outputs
   * - ``dec_*`` (framer, farther)
     - 425 ps outside the block, inputs and outputs
   * - ``s_axil_*``
     - 940 ps outside the block, on ``axi_clk``
   * - every other port, and every port in shift
     - 50% of its clock's period outside the block
   * - driver and load at the top's ports
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - SLVT share
     - at most 28% of cells in each level
   * - utilization
     - slice 52%, crossbar 48%
   * - channels between partitions in the top
     - at most 12 um
   * - static IR drop
     - 3% a rail: 1% in each partition, 2% in the top
   * - routing layers
     - partitions M1 to M6 with the supply on M6, top M1 to M7 with the supply on M8 and M9
   * - cycles per iteration, cycles per codeword at four iterations
     - at most 720, at most 2,950

Changes from the reviewed plan
------------------------------

The plan was reviewed against the requirements before design work, and the design review document lists what the review found. The design has since departed from the reviewed plan in these points:

* Decision wait. The plan held the first write-back of each iteration until the previous iteration's early-termination decision. The controller holds the first read instead (rule 5), so that no read is ever issued for an iteration that may be abandoned, and the message FIFO never holds beats that are not written back. It costs about D + 2n(last) + 10 cycles an iteration with early termination enabled (71.8 cycles on the test matrix), which the iteration budget above includes.
* Write-back overlap. The plan sized the stall after a layer followed by a shorter one as 2(n(L) - n(L + 1)) cycles. The controller enforces the general form at run time, at the last read of each layer, from the actual length of the previous layer's read stream. That length includes load gaps and column stalls, which a count of circulants misses.
* Layer size. The plan bounded a layer at 32 circulants only. A layer holds 2 to 32 circulants, because with a single circulant each row of the layer would have one edge, whose new message would be formed from the search's start value.
* Edge-sign memories. The plan split them into even and odd beats. They hold even and odd circulants instead, with both beats of a circulant in one word. A circulant's 64 signs in a slice fill one word exactly, so each circulant costs one whole-word read at its half-0 beat and one whole-word write after its half-1 beat, and alternating the circulants puts all reads on half-0 cycles and all writes on half-1 cycles.
* Row flag. The plan delayed the row flag to the close of the search in the base design. The base design carries it to each slice but does not delay it, because nothing in this revision would use that logic. The change adds the delay within its 200 cells.
