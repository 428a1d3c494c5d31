Verification
============

The decoder is verified by a self-checking top-level testbench (``tb/``) against expected data from the bit-exact model (``model/``). The model writes each test case into ``tests/cases/NAME/``, and the testbench replays it through the ports and compares every output beat.

Test cases
----------

A case is a sequence of segments. For each segment the testbench waits until every output of the previous segment has arrived and ``STATUS`` reads BUSY and DECODING at 0, performs the segment's register writes in order, sends its input beats, and collects its output beats. At the end of each segment ``STATUS.SCHEDULE_FAULT`` must read 0. All files are read with ``$readmemh``, one value a line. You regenerate every case with ``make cases`` and check them against the model with ``make model``.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
   * - ``meta.hex``
     - line 0: number of segments. Then, for each segment, three lines: register writes, input beats, output beats.
   * - ``regs.hex``
     - two lines a write (32 bits each): first the address in bits 15:0, with bits 31:16 holding the output beat that the write waits for (0 for none), then the data
   * - ``rx.hex``
     - one input beat a line, 50 bits: bit 49 ``rx_eob``, bit 48 ``rx_sob``, bits 47:0 ``rx_data``
   * - ``dec.hex``
     - one expected output beat a line, 73 bits: bits 72:65 ``dec_status``, bit 64 ``dec_last``, bits 63:0 ``dec_data``

The files of a segment follow those of the previous segment in the same file. A segment's writes start with ``CONTROL`` with RUN = 0, and the writes that wait for no output beat end with ``CONTROL`` with RUN = 1.

Writes during the output stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write whose address line holds a beat number k in bits 31:16 is issued once output beat k of the segment (counted from 1) has been taken, and the segment ends only after its response. Such writes follow the segment's other writes, in increasing order of k.

The model applies such a write from the codeword two places after the one that holds beat k. When beat k is taken, the codeword after the one being delivered is in decode and the next one has not started, so that codeword is the first to copy the new value. A case must make this hold, and only ``OFFSET`` may be written this way. ``FRONT_END`` and ``CODE`` are copied when a burst or codeword is received, which the output stream does not pin down. ET_EN and MAX_ITER of ``CONTROL`` are copied when a codeword starts decoding, as ``OFFSET`` is, but a case writes ``CONTROL`` only before its segment's input. The offset case makes it hold with codewords of four iterations and the input always valid: a codeword decodes for about 2,400 cycles, while the write reaches the slices within about 100.

Runs
~~~~

The sign-off runs the testbench once for each plusargs entry of the design description's bench, twelve runs in all. Each run replays a case against the model and checks every output beat, its status included, and the RTL's own assertions are checked in all of them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Case
     - Content
   * - ``test=workload``
     - ``workload``
     - Codewords back to back at MAX_ITER 4 and 5 without early termination, the input always valid. Prints the cycles per codeword and per iteration. Every codeword reaches the cap while the next one is loaded and the one after it is staged.
   * - ``test=hazard``
     - ``hazard``
     - The hazard matrix: a layer of 32 before one of 12, two-layer-back and wrap-around column hazards.
   * - ``test=truncate``
     - ``truncate``
     - Bursts ended by ``rx_eob`` and by ``rx_sob`` inside a codeword, one ended inside its preamble, beats outside bursts.
   * - ``test=offset``
     - ``offset``
     - ``OFFSET`` changes between segments with ROW_FLAG set on the odd layers, then an ``OFFSET`` write while a capped codeword decodes.
   * - ``test=code_params``
     - ``code_params``
     - P = S = 0 with a 16-sample preamble, P = 512 and S = 256 with PRE_LOG2 12, and a preamble whose product LLR_GAIN x S1 reaches bit 22.
   * - ``test=low_snr``
     - ``low_snr``
     - Codewords that fail after 12 iterations, then the ``single_error`` burst: a noise-free codeword with one sample at LLR -31 in column 68, the test matrix's column of one check row, which fails after 12 iterations with every data bit right (design review, R15), and a clean one. ``+test=single_error`` runs that burst alone. The sign-off allows 12 runs, so it is not a run of its own. A third segment corrects column 68 on the last write-back beat of an iteration (section Slice mutants).
   * - ``test=backpressure +seed=1`` and ``+seed=4``
     - ``mixed``
     - Random gaps in the input and random stalls of ``dec_ready``.
   * - ``test=core_reset +seed=2``
     - ``mixed``
     - A core reset about 500 beats into a codeword with a read in flight, a second reset timed against a read that the core has just answered, a third reset with an access in its first cycle, the rest of the cut burst, then the whole case again.
   * - ``test=axi_reset +seed=3``
     - ``mixed``, then ``early_term``
     - An AXI reset with a schedule read in flight, and the codewords already started finishing with RUN at 0. Then ``OFFSET`` at 7, a quiet AXI reset, writes to the other slice words, and ``early_term`` without its ``OFFSET`` writes (section Slice mutants). That replay checks every output beat of ``early_term``: a codeword that passes its first iteration, three noisy ones, then MAX_ITER 3 with a codeword corrected in its last iteration. ``+test=early_term`` replays the case alone and is not one of the twelve runs.
   * - ``test=directed``
     - ``directed``
     - Eleven directed tests of port rules, one after the other (section Directed port tests). ``+only=NAME`` runs one of them alone.
   * - ``test=registers``
     - ``early_term``
     - The register map, strobes, DECERR, the MAX_ITER clamps, schedule writes refused and taken while codewords arrive, and faulty schedules.

Both simulators
~~~~~~~~~~~~~~~

The sign-off runs the testbench in Verilator, and the project's own checks use the four-state simulator. Every run must give the same port activity in both, cycle by cycle. The driver and the monitor act at the rising edge of ``clk``, and the order of processes woken by the same edge is left to the simulator. The test sequence therefore changes their settings and reads their counts only at a falling edge of ``clk``, or ``DRIVE_DELAY`` after a rising one.

The gap and stall profiles were once set at the rising edge that follows the resets' release. Verilator ran the monitor's process first, which drew no stall for that cycle, while the four-state simulator ran the sequence first, so the monitor drew one more value. The stall stream was then one draw apart, and the four runs with random gaps delivered codewords at different cycles, although both passed. The sequence now sets the profiles at the next falling edge, and it samples the monitor's counts for ``DECODED``, ``FAILED`` and the AXI reset's bounds at a falling edge too. After the change, the port trace of every run (handshakes of the three interfaces and both resets, sampled at each falling edge of ``clk``) is the same in both simulators for every cycle.

.. list-table:: Cycle of each delivered codeword
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Verilator, before
     - Four-state simulator, before
     - Both, after
   * - ``test=backpressure +seed=1``
     - 11352 14598 19719 23140 23633 24537
     - 11351 14597 19719 23139 23632 24536
     - 11352 14598 19719 23140 23633 24537
   * - ``test=backpressure +seed=4``
     - 13142 16000 22738 23188 24460 25077
     - 13141 16000 22737 23187 24459 25077
     - 13142 16000 22738 23188 24460 25077
   * - ``test=core_reset +seed=2``
     - 10210 12248 32130 34219 36230 36928 38918 39571
     - 10210 12248 32130 34218 36230 36928 38917 39571
     - 10210 12248 32132 34220 36232 36929 38918 39573
   * - ``test=axi_reset +seed=3``
     - 10189 12214 14246 14920 22205 22836
     - 10189 12218 14246 14920 22205 22836
     - 10189 12214 14246 14920 22211 22839

The other eight runs delivered every codeword in the same cycle before the change and still do. The extra core reset of ``test=core_reset`` (section Access answered just before a core reset) later moved its codewords after the reset to cycles 32172 34261 36272 36965 38973 39608, again the same in both simulators.

Directed checks
---------------

Late write-backs of a capped codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When codeword N reaches the cap, codeword N + 1 starts in the cycle after N's last read, and N's slot is to take codeword N + 2. The slot may take loads only after N's decision, which follows its last write-back. ``test=workload`` exercises this case. Every codeword runs to the cap of four or five iterations with the input always valid, so N + 1 is loaded and the first two columns of N + 2 wait in the slices' staging when N ends. Columns are loaded in order, column 0 first. The last layer of the test schedule holds column 0 at position 10 of its 23 circulants, so N writes column 0 back 38 and 39 cycles after its last read. A design that freed the slot at the last read would commit the staged column 0 at the first free bank cycle, at the latest in N + 1's first load gap about 33 cycles after N's last read, and N's write-back would then overwrite it.

A copy of the RTL that frees the slot at the last read of a capped codeword fails ``test=workload`` at codeword 2, beat 0 (at 15,112 ns), and the controller's assertion on load commits fires as soon as codeword 2 starts to load. The design passes.

A codeword corrected in its last iteration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PASSED is the full parity test of the last iteration performed (interface document, section Decoded data out). A codeword whose last wrong bit is corrected in that iteration after an earlier layer read it wrong is therefore delivered with PASSED = 0, even though its hard decisions satisfy every parity check. The second segment of ``early_term`` holds such a codeword: at MAX_ITER 3 with early termination, its first codeword ends with status 0x03, and the second, whose third iteration passes, with 0x13. ``make model`` checks that the final hard decisions of the first one satisfy every parity row of the schedule, and the testbench compares its status. The workload case shows the same with early termination disabled, in three of its ten codewords.

Offset at a codeword boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice copies ``OFFSET`` at a codeword's first read and applies it from that codeword's first layer close. Codeword N + 1 can start a cycle after N's last read, while N's last layer is still searching, so N's last close must keep N's offset. The third segment of the offset case sends three codewords at MAX_ITER 4 without early termination, with ``OFFSET`` at 3, and writes 0 to ``OFFSET`` once the first output beat has been taken. The model decodes codeword 1 with offset 3 and codeword 2 with offset 0. ``make model`` checks that codeword 1 decoded with offset 0 in its last layer would change 28 of its 226 beats, and a copy of the slice that closes each layer with the offset last copied fails ``test=offset`` at codeword 1 of that segment. The design passes.

A change of offset reaches the output only where the row minima of the last layer lie near or below the clamp of 10. In the model, changes from 1 to 3 and from 1 to 5 showed in none of the trials at 4.0 to 5.0 dB, while 3 to 0 at 4.25 dB changes 28 beats of codeword 1.

Core reset inside a burst
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the input waits for a ``rx_sob``, and beats outside a burst are taken and dropped. ``test=core_reset`` resets the core 480 to 520 beats into a codeword drawn from the case, with the input paused across the reset. The rest of that burst then follows without ``rx_sob``: every beat must be taken, no output beat may appear for the decode time of three codewords plus 2,000 cycles, and ``STATUS`` must read BUSY and DECODING at 0. The whole case is then sent again and must match the model. With seed 2 the reset falls 492 beats into the first codeword of the third burst, and the 2,747 beats after it are dropped.

Access answered just before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access that the core has answered before a core reset reaches the register unit completes normally, so an OKAY can follow the first ``clk`` edge with ``rst_n`` low by up to two cycles of ``axi_clk`` (interface document, section Resets and accesses). The first reset of ``test=core_reset`` comes 0 to 3 cycles after a ``DECODED`` read starts, and the seed decides where that read ends. With seed 2 it ends with SLVERR, as with 8 of the seeds 1 to 10, and only seeds 1 and 9 give an OKAY after the reset.

The run therefore steers a read into the window with a second reset. It times an undisturbed read of ``DECODED`` (10 cycles of ``clk`` from the request to the sampled response), starts another one, and drops ``rst_n`` so that the reset is first sampled at the edge where the register unit takes the core's answer, one cycle after the core gave it. The read must then answer OKAY with the count of codewords delivered, after that edge and within the window. With every seed from 1 to 10 the response is sampled two cycles of ``clk`` after the reset's first edge, in both simulators. With seed 2 the run prints::

   [12039.625 ns] late OKAY window reached: DECODED read answered 00000002 OKAY at 12022.687 ns, 2 clk cycles after the core reset sampled at 12020.805 ns

A copy of the testbench that expects SLVERR for this read fails with seed 2 at 12,039.625 ns. A copy that drops ``rst_n`` one cycle earlier gets SLVERR from the design and fails as well, so the read meets the earliest reset edge that still leaves it an OKAY.

Schedule writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A schedule write answers SLVERR while RUN or ``STATUS.DECODING`` is 1 and is taken otherwise, whatever BUSY reads (interface document, section Registers). ``test=registers`` first writes an entry with RUN at 1 and reads it back unchanged. It then replays the first segment of ``early_term`` at MAX_ITER 12 and clears RUN once the second codeword decodes, while the third and fourth still arrive. It writes entry 0 with ROW_FLAG inverted, with a ``STATUS`` read before and after each write. Because DECODING only falls while RUN is 0, a refused write must follow a read of DECODING at 1, and the first write taken must be followed by a read of DECODING at 0 and BUSY at 1. The entry must read back unchanged after each refusal and changed after the write that is taken.

With the two codewords waiting, the run then loads five faulty schedules, each changing the last layer: a column twice, a layer of one entry, a layer of 33 entries (ten columns that the layer lacks added after it), column 69, and eleven layer ends. About 400 cycles after each, ``STATUS`` must read SCHEDULE_FAULT at 1 and DECODING at 0. For the first and the last fault RUN is set right after the faulty write, while the check still runs, and no output beat may appear in the next 3,000 and 1,000 cycles. After each fault the sound entries are written back and SCHEDULE_FAULT must read 0. RUN is then set, and the waiting codewords must match the model.

Clipped posteriors
~~~~~~~~~~~~~~~~~~

With check messages clamped at 31, a posterior saturated at 31 loses what lies above it, and later layers can turn a correct bit. ``make model`` builds the plan's example through the model's decoder: column 0 at channel LLR +8 in four layers, each closed by one more column of LLR 8, 15, 29 and 31, all bits 0 and offset 1. With a clamp of 31 the first iteration sends column 0 the messages 7, 14, 28 and 30, and its posterior is 31 after the first iteration and -25 after the second, which the check reports as a flip. With the design's clamp of 10 the messages are 7, 10, 10 and 10, and no posterior turns negative in 50 iterations.

``make model-flips`` (``python3 -m model.flips 40 3.0,3.25,3.5,4.0 30``, about a minute on four processes) decodes 40 codewords at each Eb/N0 with LLR_GAIN 12 and offset 1, for 30 iterations without early termination. It counts the codewords whose hard decisions equal the codeword after some iteration and differ from it after a later one, up to iteration 12 and up to iteration 30, and fails when there is one. The run with the plan's clamp (``python3 -m model.flips 40 3.0,3.25,3.5,4.0 30 31``) fails as it should.

.. list-table:: Codewords of 40 correct at some iteration (flipped later)
   :header-rows: 1

   * - Eb/N0 (dB)
     - Clamp 10, by 12
     - Clamp 10, by 30
     - Clamp 31, by 12
     - Clamp 31, by 30
   * - 3.0
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - 3.25
     - 12 (0)
     - 23 (0)
     - 10 (8)
     - 19 (19)
   * - 3.5
     - 39 (0)
     - 40 (0)
     - 33 (32)
     - 34 (34)
   * - 4.0
     - 37 (0)
     - 37 (0)
     - 33 (33)
     - 33 (33)

With the clamp at 10 no codeword flips. The three codewords at 4.0 dB that are never correct are single wrong bits of the error floor (design review, R15).

LLR table product
~~~~~~~~~~~~~~~~~

The front end forms LLR_GAIN x S1 as a 23-bit product. The third segment of ``code_params`` uses PRE_LOG2 12 and LLR_GAIN 255 with a preamble of magnitudes 7 and 1 (S1 = 17,608), so the product sets bit 22 while the scale, 123, stays below saturation. ``make model`` checks that a table built without bit 22 changes every output beat of the segment.

Mutants that no run catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four mutants of the top survive the mutant check (``signoff run signoff/ldpc_dec.toml --only lock,design,bench,mutants``), and none can be caught by a run within the interface or within the sign-off's time. Each was checked by reading the code, and the first three also by running ``test=core_reset`` or ``test=registers`` on the mutated design, which still passes. The front end's mutant that drops bit 22 of LLR_GAIN x S1 survived earlier runs and is now caught by ``test=code_params``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``ldpc_ctrl_writeback``, ``done_count`` without its reset
     - The count runs for 10 cycles after an iteration's last write-back beat. A core reset lasts at least 16 cycles, during which no write-back is emitted and the count runs out, so the count is 0 whenever the reset ends.
   * - ``ldpc_ctrl_schedule``, the condition that latches ``access_write`` inverted
     - ``access_write`` is read only in the data state, at least four states after the request is taken, and the mutant copies ``sch_req_write`` in each of them. The core-access unit changes ``sch_req_write`` only when it starts another access, after the response. The mutant is equivalent in every reachable state.
   * - ``ldpc_ctrl_schedule``, the condition that updates ``sizes_valid`` at the end of the check inverted
     - The mutant sets ``sizes_valid`` while the check runs and leaves it one cycle late when a fault shows in the last step. A codeword can start only once the issue queue holds the first entry, which the schedule memory delivers at least four cycles after the check ends, and by then the check's result has reached ``sizes_valid``. A faulty schedule written with RUN at 1 during the check, the case that would show it, starts no codeword with the mutant either.
   * - ``ldpc_core_access``, the carry into ``DECODED[31:16]`` stuck at 0
     - It shows after 65,536 deliveries. A codeword takes at least 1,104 front-end beats, so that is over 72 million cycles against about 350,000 for all twelve runs, and the counter has no preset.

Slice mutants
~~~~~~~~~~~~~

The slices are tested where they stand, through the top's testbench, so a slice mutant counts only when it reaches the decoder's ports. Two facts of the top limit what a slice can show there. Only slice 0 answers register reads, so the ``OFFSET`` of slices 1 to 3 shows only in the codewords that they decode. A slice's ``inv_chk`` reaches the slices through the crossbar, and they use it only with a write-back beat. The slice's command inputs come from the controller alone, which keeps to the command rules of the microarchitecture. The top's draw mutates one slice instance. The draws of ``ldpc_slice_ns`` and ``ldpc_slice_we`` mutate that layout's module, which is slices 0 and 2 or slices 1 and 3.

You run each draw with ``signoff run CONFIG --only mutants -j 4 --out DIR`` for ``signoff/ldpc_dec.toml``, ``signoff/ldpc_slice_ns.toml`` and ``signoff/ldpc_slice_we.toml``. The mutant list of each draw is in ``DIR/mutants/mutants.csv``, and the numbers below are its numbers for the default seed.

.. list-table:: Surviving slice mutants by draw
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - Top, over all modules
     - 4 of 30, all in the slices (6, 13, 24, 30)
     - 1 of 30 (13, equivalent within the interface)
   * - North and south slice, over all modules
     - 0 of 30
     - 0 of 30
   * - North and south slice, control logic
     - 5 of 20 (96, 98, 102, 105, 107)
     - 5 of 20, none observable at the top's ports (96, 98, 102, 105, 107)
   * - East and west slice, over all modules
     - 1 of 30 (9)
     - 0 of 30
   * - East and west slice, control logic
     - 5 of 20 (96, 98, 102, 105, 107)
     - 5 of 20, as for the north and south slice

The top's control draw leaves three survivors, all outside the slices (section Mutants that no run catches).

The slice window is checked in ``test=axi_reset``. After the case, the run writes 7 to ``OFFSET``, applies an AXI reset of 16 cycles with no access in flight, and reads ``OFFSET`` back as 1. It then writes all ones to the slice words at 0x0104, 0x0108, 0x0110, 0x0120, 0x0140 and 0x0180, one address bit each, reads each back as 0 and ``OFFSET`` as 1 again. Finally it replays ``early_term`` with its ``OFFSET`` writes left out, which is right only when every slice holds 1. The testbench fails when a replayed segment writes ``OFFSET`` with another value or defers a write. A slice that closes with offset 7 while the others use 1 changes the second codeword of ``early_term`` (5 iterations, passed): it takes 8 to 10 iterations with one such slice, and fails after 12 with two.

.. list-table:: Slice survivors
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - Reason
     - Result
   * - Top 30 (slice 3) and east-west 9: ``config_reset_n`` or ``config_port_n`` stuck at 1
     - The slice keeps its ``OFFSET`` through an AXI reset. Every case writes ``OFFSET`` with 1, its reset value, so no run reached a slice whose value differed before the reset. Slice 0 answers the read after the reset, so a mutant in slices 1 to 3 showed nowhere.
     - Caught by ``test=axi_reset``: the replay fails at codeword 1 of ``early_term``, with status 0x1A for the expected 0x15 in the top's draw and 0x0C (failed after 12 iterations) in the east and west draw.
   * - Top 24 (slice 2): ``address == 6'd0`` stuck at 1 in the ``OFFSET`` write
     - Every write to the slice window reaches ``OFFSET``. ``test=registers`` writes word 1 of the window, but every later segment writes ``OFFSET`` again, and slice 2 never answers a read.
     - Caught by ``test=axi_reset``: the write to 0x0104 sets ``OFFSET`` of slice 2 to 7, and the replay fails at codeword 1 of ``early_term`` (status 0x18 for the expected 0x15).
   * - Top 6 (slice 0): ``write_back_u6`` inverted in ``st_hd_change``
     - The flag drops changes at write-back beats and repeats the change flags of the last beat in idle cycles, since the crossbar holds ``inv_chk`` after a beat. A change on a beat followed by an idle cycle still arrives, one cycle late. With early termination the next iteration starts only after the decision, so a change on the last beat of an iteration lasts into the next one, which then cannot pass. No case changed a bit on the last beat of an iteration before a passing one, nor did 18 more codewords at 3.0 to 4.0 dB.
     - Caught by the third segment of ``test=low_snr`` (status 0x13 for the expected 0x12). The layer that ends in column 68 is moved last, and 32 odd rows of column 68 arrive just across zero (LLR 2). The last beat of the first iteration, half 1 of column 68, corrects them in every slice, and the second iteration passes.
   * - Top 13 (slice 2): ``valid[0]`` stuck at 1 in ``layer_start_c0``
     - Equivalent at the top's ports. The controller loads ``cmd_rd_layer_start`` and ``cmd_rd_valid`` at the same issue and clears the layer start at the next edge, in phase 1. Phase is held at 1 in reset, so the flag is also 0 out of reset. ``layer_start[0]`` at 1 therefore implies ``valid[0]`` at 1.
     - Equivalent within the interface.
   * - Slice draws 96: reset value of ``step`` in the check-state unit at 1
     - Equivalent at the slice's ports. ``step`` is read only while ``active`` is 1 (by ``write_step``, ``memory_read`` and the next ``active``), or by the state memory's address and the fill address in cycles with no read or write. ``active`` leaves its reset only at a layer start, which also loads ``step`` with 0.
     - Equivalent.
   * - Slice draws 98: ``edge_load_c3`` stuck at 1 as the load of ``sign_c4``
     - Equivalent at the slice's ports. ``sign_c4`` is used only through ``addend_c5`` and ``carry_c5``, which take 0 in the first iteration, and only a beat valid in c5 and c6 reaches the search, the FIFO and the edge memory. Such a beat had ``edge_load_c3`` at 1 in the cycle before, since ``valid`` and ``first_iter`` are shifted alike. Other cycles change only the memories' write-data pins while idle.
     - Equivalent.
   * - Slice draws 102: ``read_c6 && !half_c6`` stuck at 1 as the load of ``half0_sign``
     - Equivalent within the interface. ``half0_sign`` is written to the edge memory only with a half-1 beat in c6. The controller sends half 1 in the cycle after half 0 of the same circulant, so the register holds half 0's signs then in both designs.
     - Equivalent within the interface.
   * - Slice draws 105: ``active`` stuck at 0 as the condition of its own update
     - Equivalent within the interface. ``active`` stays 1 after the first layer start and ``step`` wraps every 32 cycles, so the unit repeats the reads of the next layer's old state and the write of a pending closed layer. The controller starts layers at least 32 cycles apart, so the first lap always completes as in the design. The repeated reads then load the same words into the buffer of the next layer, since only the previous layer's words are written. The pending bit of that buffer is set again only by the next layer's close, which follows the next layer start. The mutant costs power only.
     - Equivalent within the interface.
   * - Slice draws 107: ``write_back_u1`` stuck at 1 as the load of lane 11's ``carry_u2``
     - The slice's ``inv_chk`` changes in cycles without a write-back beat, which the slice layout's own ports show. In the top, the crossbar passes ``inv_chk`` to ``inv_vn``, and the receiving slice uses it only with ``write_back_u6``. In a write-back cycle the register holds the same value in both designs.
     - Not observable at the top's ports. Only a testbench of the slice alone could catch it.

Directed port tests
-------------------

``test=directed`` runs eleven tests on the ``directed`` case, one task each, and prints each test's name as it starts and as it passes. The run ends at the first test that fails, so you see each test's own failure with ``+test=directed +only=NAME``. Every test checks at the ports and in the registers only.

The monitor takes a beat at the first edge of ``clk`` that samples ``rst_n`` low, like at any other edge, and ignores ``dec_valid`` at the later edges of the reset. The other runs deliver the same beats in the same cycles as before this change. The port trace of each directed test is the same in both simulators from the first cycle in which the reset has set the outputs, where the four-state simulator starts from unknown values.

.. list-table:: Results on the RTL frozen at commit 6077e6f
   :header-rows: 1
   :widths: 26 74

   * - Test
     - First failure
   * - ``axi_reset_response``
     - ``rvalid`` 1 at edge 2 of the AXI reset
   * - ``axi_reset_write``
     - ``awready`` and ``wready`` 1 at edge 2 of the AXI reset
   * - ``axi_reset_read_waiting``
     - the RTL's assertion ``u_regs.ar_held`` fires in the first reset (``arvalid or araddr changed before arready``)
   * - ``core_reset_count``
     - ``DECODED`` reads 0 after the first codeword
   * - ``copy_front_end``
     - codeword 1 differs from its first beat
   * - ``copy_after_preamble``
     - the burst's codeword differs from its first beat
   * - ``copy_pre_log2``
     - codeword 1 comes out truncated (PRE_LOG2 6)
   * - ``copy_axi_reset``
     - codeword 1 comes out truncated
   * - ``copy_code``
     - codeword 1 differs from its first beat
   * - ``start_after_axi_reset``
     - codeword 2 comes out with status 0x14 at offset 220
   * - ``schedule_coverage``
     - ``SCHEDULE_FAULT`` reads 0

AXI reset at the port
~~~~~~~~~~~~~~~~~~~~~

Edge 1 is the first edge of ``axi_clk`` that samples ``axi_rst_n`` low. A transfer at edge 1 completes. From edge 2 until the release, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` must read 0, and the three tests check this at every edge of their resets. The master fails any response that follows the release, since the reset drops the access in progress.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test
     - Drives and checks
   * - ``axi_reset_response``
     - A read of ``CONTROL`` is answered while ``rready`` is 0, and ``axi_rst_n`` falls after the next edge for 18 to 22 cycles. ``CONTROL`` must then read its reset value.
   * - ``axi_reset_write``
     - A master that is not reset with the port offers a write of 0x50 to ``CONTROL`` (RUN 0, MAX_ITER 5) in the cycle in which ``axi_rst_n`` falls, and holds it until its handshake. The reset lasts 18 to 22 cycles. The write must be taken after the release and answered OKAY, and ``CONTROL`` must read 0x50.
   * - ``axi_reset_read_waiting``
     - A write response is held with ``bready`` at 0, and a read of ``ID`` waits for ``arready``. The master, reset with the port, drops ``arvalid`` with the reset, and in a second reset one edge later. Each reset lasts 16 to 20 cycles. No assertion of the RTL may fire, and ``ID`` must read back after each release.

Core reset at a codeword's last beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_reset_count`` sends the two bursts of segment 0 (MAX_ITER 1, a noise-free codeword that passes with status 0x11, then one that fails with status 0x01), one at a time. The monitor holds ``dec_ready`` at 0 while a codeword's last beat is offered. It then raises ``dec_ready``, and ``rst_n`` is driven low in the same cycle for 16 to 20 cycles, so that the beat is taken at the first edge that samples the reset. After each reset, ``DECODED`` and ``FAILED`` must have grown by the codewords that the monitor took since the test began, the one taken at the reset's edge included.

Copies of FRONT_END and CODE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst copies ``FRONT_END`` when its ``rx_sob`` beat is taken at the port, and a codeword copies ``CODE`` when its first beat is taken. Segments 1 to 3 send a first burst and then, with no gap, a burst of one codeword, at MAX_ITER 2 without early termination, so that the LLR table and the framing show in every output beat. A given number of cycles after the second burst's ``rx_sob`` beat is taken, the test writes a register or resets the AXI port, and every output beat must still equal the model's, which decodes with the copies taken at the port. In the model, the second burst's codeword decoded with the value written instead differs in 218 to 226 of its 226 beats.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Test
     - First burst
     - Event after the ``rx_sob`` beat
   * - ``copy_front_end``
     - PRE_LOG2 5, LLR_GAIN 20, the codeword cut by ``rx_eob`` after 65 beats (segment 1)
     - LLR_GAIN 200 written after 100 cycles
   * - ``copy_after_preamble``
     - PRE_LOG2 5, LLR_GAIN 20, the preamble alone, ended by the next burst's ``rx_sob`` (segment 2)
     - LLR_GAIN 200 written at once, so that it takes effect a few cycles after the second preamble's last beat
   * - ``copy_pre_log2``
     - as ``copy_front_end``
     - PRE_LOG2 6 written after 100 cycles, then in a second replay PRE_LOG2 4
   * - ``copy_axi_reset``
     - as ``copy_front_end``
     - an AXI reset of 16 to 20 cycles after 100 cycles, then ``OFFSET`` and ``CONTROL`` written again, while ``FRONT_END`` and ``CODE`` keep their reset values
   * - ``copy_code``
     - PRE_LOG2 4, LLR_GAIN 20, the codeword cut after 65 beats (segment 3)
     - PUNCTURE 17 written after 100 cycles. By then the port must have taken the codeword's first beat as well as the ``rx_sob`` beat.

Start after an AXI reset
~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL``'s ET_EN and MAX_ITER, like ``OFFSET``, are copied when a codeword starts decoding. A codeword that waits across an AXI reset must therefore start either before the reset with the copies then in force, or after RUN is set again with the values written after the reset.

``start_after_axi_reset`` sends the three codewords of segment 4 with ``OFFSET`` 7 and ``CONTROL`` 0x21 (RUN, MAX_ITER 2, early termination off) while the monitor holds ``dec_ready`` at 0. The first two fill the output, and the third waits for a hard-decision buffer. Once two reads of ``STATUS``, 100 cycles apart, give DECODING 0 and BUSY 1, ``dec_ready`` rises, and an AXI reset of 20 cycles follows while the first codeword leaves. After the release, ``OFFSET`` 6 and ``CONTROL`` 0x63 (RUN, MAX_ITER 6, early termination) are written. The first two codewords must match segment 4, and the third must match either segment 4 (status 0x02) or segment 5 (the same input with the second settings, status 0x06).

The test repeats this once for each offset from 214 to 233, the offset being the number of ``clk`` cycles from the edge that raises ``dec_ready`` to the first edge that samples ``axi_rst_n`` low. On the frozen RTL, offsets 220 to 223 start the third codeword with wrong copies (status 0x14 with the reset values, or status 0x02 with another offset), 214 to 219 wait for RUN and 224 on start before the reset. The window moves with the path from ``axi_rst_n`` to RUN. With the register unit reset from the first edge that samples ``axi_rst_n``, it lay at 224 to 227, so the range reaches six cycles past that. To save time, each trial's codewords are sent while the previous trial's third codeword decodes, once it has started, with ``OFFSET`` 7 and ``CONTROL`` 0x21 written again. ``+start_first=N`` and ``+start_last=N`` change the range.

Schedule that leaves a column out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule check fails unless every block column from 0 to 68 appears in at least one layer. ``schedule_coverage`` writes the test schedule with column 43, an information column of four layers, left out. Its first entry is entry 95, so only entries 95 to 279 are written. Each layer end that the column held moves to the entry before it, and the four entries after the new twelfth layer end are cleared, so that the schedule keeps 276 circulants and breaks no other rule. About 400 cycles later ``STATUS`` must read SCHEDULE_FAULT 1. RUN is then set and the noise-free burst of segment 0 is sent. 3,000 cycles after its last beat no output beat may have appeared, and ``STATUS`` must read BUSY 1, DECODING 0 and SCHEDULE_FAULT 1. Once the sound entries are written back, SCHEDULE_FAULT must read 0, and with RUN set the codeword must match the model.

Every schedule of the other runs names all 69 columns. The faulty schedules of ``test=registers`` that leave a column out are already expected to fail the check for another reason, so none of their expectations changes.

Outputs and accesses after reset
--------------------------------

``make reset-x-rtl`` simulates the RTL in the four-state simulator from an unknown start, and ``make reset-x-gates`` does the same with the synthesized netlists and the kit's cell models. The bench asserts both resets together, then the core reset alone, then the AXI reset alone, each for 16 cycles of ``axi_clk``. After each release it watches the control outputs for 600 cycles of ``clk``, and none may be unknown. In the same cycles it writes ``CONTROL`` (RUN at 0), which the register unit holds, and ``OFFSET``, which goes through the core to the slices, and reads each back. The first write starts one cycle of ``axi_clk`` after the release. Each of the 12 accesses must answer OKAY, with a known response and, for a read, the value written. The RTL and the synthesized netlists pass alike, with 1,800 cycles without an unknown output and 12 accesses answered OKAY.

.. list-table:: The check on bad inputs
   :header-rows: 1
   :widths: 40 30 30

   * - Command
     - Bad input
     - Result
   * - ``make reset-x-bad`` (``scripts/reset_x.py --view rtl --skip-reset axi``)
     - ``axi_rst_n`` never asserted
     - FAIL: 24,120 unknown values, none of the 12 accesses answered
   * - ``scripts/reset_x.py --view rtl --unmapped-access``
     - every access sent to the unmapped address 0x0020
     - FAIL: all 12 accesses answered DECERR
   * - ``scripts/reset_x.py --view gates`` with either bad input
     - as above, on the netlists
     - FAIL, with the same counts

The gate-level view reads the netlists of the top, both slice layouts and the crossbar where synthesis writes them (``--netlist LAYOUT=PATH`` names another one), and fails when one is missing. Either view fails when the simulator is not set or the simulation ends without its result line.
