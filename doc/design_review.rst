Design review
=============

The plan of the decoder was reviewed before design work against the requirements, by working concrete cases through it and recomputing its budgets. Each finding below shows its failing case, the fix in this design and the testbench run, assertion, model report or layout run that covers it. The assertions are in the RTL and fire in every testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Once the reordered schedule drives the stalls to zero, every bank is busy in every cycle. Only the two staged columns can load during a decode, and the other 67 load with the decoder idle, about 4,000 cycles a codeword against 2,950.
     - serious
     - While a column is staged, the controller leaves a two-cycle gap after every 16 circulants (rule 4). Each gap commits two columns, once in the read stream and once in the write-back stream, so a codeword loads in about two iterations.
     - * ``test=workload`` (cycles per codeword at a cap of four, input always valid)
       * the load-gap figures of ``python3 -m model.schedule``
   * - R2
     - A layer of 32 circulants is followed by one of 20. The second layer's write-back falls due while the first one's still runs, so two beats a cycle reach the FIFO pair, the inverse crossbar and one bank.
     - serious
     - A layer's last read comes no earlier than the previous layer's last read plus the length of the previous layer's read stream, gaps included (rule 1), so write-back streams never overlap.
     - * ``test=hazard`` (a layer of 32 before one of 12, against the model)
       * assertions that write-back streams never overlap and that every lag is exactly D
   * - R3
     - A column at position 20 of layer N - 1 and position 0 of layer N + 1, but not in layer N, is read by N + 1 at cycle 92, before N - 1 writes it back at cycle 105. A check of the previous layer alone misses it.
     - serious
     - A scoreboard of the 69 columns holds any read of a column whose write-back is pending (rule 2), for any matrix and across iterations.
     - * ``test=hazard`` (two-layer-back and wrap-around hazards, bit-exact against the model)
       * assertion that no read hits a pending column
   * - R4
     - The early-termination decision needs the last write-back of an iteration and several cycles more. The next iteration writes back right after and changes the hard decisions of a codeword already found to pass.
     - serious
     - With early termination enabled, the first read of an iteration waits for the previous decision (rule 5). The smallest layer is placed last, and the wait is counted in the iteration budget.
     - * ``test=early_term`` (a codeword that passes in its first iteration, output and status against the model)
       * ``test=low_snr``
       * ``test=hazard`` (its first segment runs with early termination)
       * the stall figures of ``python3 -m model.schedule``
   * - R5
     - If raw minima are stored, the offset is applied once to rebuild a layer's old messages and again to form its new ones. Since one layer's write-back overlaps the next one's reads, a flagged layer next to an unflagged one would use the wrong offset in one stream after the two-offset change, and its messages would drift every iteration.
     - serious
     - The check state is stored with the offset already applied when the search closes. The layer-offset register and the row flag meet at that single point, and ``OFFSET`` is copied at each codeword start.
     - * ``test=offset`` (an offset change between codewords, row flags set, against the model)
       * the revision with the second offset repeats it with flagged and unflagged neighbouring layers
   * - R6
     - A core reset two cycles after a slice-window read is accepted clears the read-back path, and the master waits for RVALID forever. An AXI reset alone lets a stale answer return for the next read, and a core reset alone would clear ``OFFSET`` while software thinks it is set.
     - serious
     - Core-side accesses wait while the core is in reset, one in flight ends with SLVERR, and a response launched before an AXI reset is dropped. Slice registers are reset by the AXI reset only.
     - * ``test=core_reset`` and ``test=axi_reset`` (each reset alone in mid-traffic, with an access in flight and another in the first cycle after the reset)
       * ``test=registers``
   * - R7
     - A burst of 20,000 samples ends 2,720 samples into its second codeword. That codeword would be completed with samples of the next burst, from another ONU with another noise level, or wait forever.
     - serious
     - A ``rx_eob`` or a ``rx_sob`` inside a codeword closes it, its missing positions become erasures (LLR 0), and its status is marked truncated.
     - ``test=truncate`` (bursts ending inside a codeword and inside a preamble, a ``rx_sob`` inside a codeword, then a normal burst)
   * - R8
     - In the pinwheel each slice's crossbar span lies at one end of its long edge. A south copy mirrored about the x axis keeps its span at the west end, 82 um from the crossbar, so none of its 832 crossbar pins face it.
     - serious
     - The south and east copies are the north and west layouts turned by 180 degrees, which ASAP7 allows.
     - the top floorplan run recorded in ``runs/``, and ``scripts/check_floorplan.py`` in CI (each span faces its crossbar edge across at most 12 um)
   * - R9
     - The SRAMs are 42 to 46.8 um tall and cannot be turned by 90 degrees. The tall slice layout, about 100 um wide, fits three along its long edge and needs four columns of them, which leaves about 16 um for the lane logic and the pin channels.
     - serious
     - Neighbouring SRAMs are mirrored to share one pin channel, and the floorplan document shows both packings at the same core area before the outline is fixed.
     - placement of both slice layouts, with congestion and utilization at the target, compared in a run record in ``runs/``
   * - R10
     - The plan's area per cell leaves out about 4,700 scan flip-flops in each slice and the 3,328 port flip-flops of the crossbar. The slice then needs about 2,900 um2 of cells and the crossbar about 2,600 um2, and the cluster, about 304 um across, no longer fits a top 290 um tall.
     - serious
     - The estimates are corrected (a top of about 425 x 304 um), and the outlines are fixed at RTL freeze from the first full synthesis.
     - the cell counts and areas by level of the first synthesis, recorded in ``runs/``, from which the floorplan is sized
   * - R11
     - With a lag of 15 cycles, the write of a layer's first write-back beat falls in the cycle in which the next layer reads the same bank.
     - minor
     - D is fixed at 18, an even number, so a write-back always meets a read of the other bank.
     - * assertion that no single-port SRAM sees two accesses in a cycle, in every testbench run
       * assertion that every lag is exactly D
   * - R12
     - A layer of 12 circulants lasts 24 cycles, too few for the 32 check-state accesses that every layer needs.
     - minor
     - The first reads of two consecutive layers are at least 32 cycles apart (rule 3).
     - * ``test=hazard`` (a layer of at most 12 circulants, against the model)
       * the single-port assertion
   * - R13
     - A drop from 32 to 12 circulants needs a stall of 40 cycles, more than a 4-bit field in the schedule entry can hold.
     - minor
     - The schedule holds no stall count. The controller derives every stall at run time.
     - * ``test=hazard`` (the drop from 32 to 12)
       * the assertions of R2

The rules are those of the microarchitecture document, section Controller issue rules. Other runs of the testbench (``test=code_params``, ``test=backpressure``) cover function that no finding touches. The throughput with early termination enabled is estimated from the schedule report and not measured, because ``test=workload`` runs with it disabled.

Review of the changes made during design
----------------------------------------

The changes that design work made to the reviewed plan (the message clamp and reset LLR gain, the decision wait of rule 5, the rule-1 gap from counted layer sizes, the layer-size bounds, the edge-sign packing, the unread row flag and the top's two strips) were reviewed the same way, by working cases through the documents, the model and the RTL. The review also covered a failure that the model showed before the clamp was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - With check messages clamped at 31, the range of the 6-bit posterior, a posterior saturated at 31 loses what lies above 31 at every layer that reads it. At LLR gains whose channel LLRs use more than a quarter of the range, the model's decode collapsed after its first iteration at every Eb/N0 from 3.5 to 10 dB, ending with about 14,000 wrong bits of 14,464.
     - serious
     - Messages are clamped at 10 when a layer closes, and the reset LLR gain is 12 (specification, section Quantization).
     - * ``python3 -m model.convergence`` (the table of the specification)
       * every testbench run, bit-exact against the model
   * - R15
     - A message can never exceed 10, so the posterior of a column with d check rows moves by at most 10d. A wrong channel LLR above that is never corrected: at 10 dB and gain 16 a single wrong sample at level -3 in column 68 (one check row, LLR -24) or at level -5 in a parity column (two rows, LLR -31) fails all 12 iterations. At gain 16, 34 to 38 of 40 codewords passed from 3.5 to 8 dB, every failure a single wrong bit.
     - serious
     - Partly fixed: the reset LLR gain is 12. The floor itself stays open. At gain 12 it lies in the parity columns, whose bits are not delivered: 3 of 2,000 codewords fail at 9 dB and 1 of 2,000 at 10 dB, each with every information bit right, and a single wrong LLR is corrected up to 7, 13 and 22 in columns of one, two and three check rows. No rule within the 6-bit posterior and 5-bit messages corrects a wrong LLR of 31 in a column of one row, so the arithmetic is unchanged. Q held at a saturated posterior with the clamp at 13 lowers the failures from 58 to 15 of 1,600 codewords from 3.5 to 5 dB but leaves that case, and needs a decision of its own. Removing the floor needs a 7-bit posterior (four SRAMs a bank, 61 SRAMs in the decoder instead of 53) or a matrix in which every column has at least three check rows.
     - * ``python3 -m model.floor`` (run record Error floor of the decoder)
       * ``test=single_error``: one wrong sample at LLR -31 in column 68, which fails after 12 iterations with every data bit right, as the model expects
   * - R16
     - Software clears RUN to load a new matrix, and a burst starts while it writes the entries. BUSY rises, so the remaining writes answer SLVERR, and once the codeword is loaded BUSY stays 1 for as long as RUN is 0. Setting RUN again decodes on a mix of old and new entries, and a mix that names a column twice in a layer stops the decode on the scoreboard for good.
     - serious
     - Fixed. Schedule writes are refused only while RUN is 1 or a codeword is in decode (``STATUS.DECODING``), since the front end, the loader and the output never read the schedule. The layer-size pass checks the schedule (12 layer ends, 2 to 32 entries a layer, columns 0 to 68, no column twice in a layer), holds codeword starts while it fails and reports ``STATUS.SCHEDULE_FAULT``.
     - * ``test=registers``: writes refused while RUN or DECODING is 1, taken during reception, faulty schedules
       * RTL assertion on load commits against the slot's write-backs (controller)

Cases from a second review of the plan
--------------------------------------

A second review read the plan and the requirements and raised six cases, without running anything. Each was tried on the design as it stands with the test named in the last column (verification document, section Directed checks). Where the case held for the plan but not for this design, the row says what in the design prevents it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Case
     - Held for the plan
     - Outcome in this design
     - Covered by
   * - C1
     - Check messages up to 31 with a posterior clipped at 31: in a correct region at LLR +8 with columns in four layers, iteration 2 forms Q = 31 - 28 and then Q = 5 - 30, and every correct bit flips.
     - yes
     - Already handled. Messages are clamped at 10 (R14), so Q never drops below 21 when the posterior is saturated. The example runs through the model's decoder and flips with the plan's clamp and not with the design's. Over 30 iterations at 3.0 to 4.0 dB no decoded codeword turns wrong again with the clamp at 10, against up to 34 of 40 with the clamp at 31.
     - * ``make model`` (the plan's example)
       * ``make model-flips`` (the flip count, failing with the clamp at 31)
   * - C2
     - After a codeword reaches the cap, its last write-backs land in its slot after the next codeword's first columns have been committed there.
     - yes
     - Already handled. A slot is freed for loading only by the decision that follows its codeword's last write-back (microarchitecture, section Controller issue rules). A controller assertion now checks every load commit against the write-backs of the slot's previous codeword, and a copy of the RTL that frees the slot at the last read fails ``test=workload``.
     - * ``test=workload`` (column 0 at position 10 of the last layer)
       * controller assertions on load commits and write-backs
   * - C3
     - A codeword whose last wrong bit is corrected in iteration 12 after an earlier layer read it wrong satisfies every parity row but cannot be reported as valid, and the plan defines neither the stop rule nor the status.
     - yes
     - Settled in the interface document and the model, not changed. PASSED means that the last iteration performed proved parity: every row satisfied on what each layer read and no hard decision changed. Such a codeword is delivered with PASSED = 0 and is counted in ``FAILED``; a framer that discards on PASSED = 0 loses it. A read-only parity pass after an unproven last iteration would report it, at the cost of one more pass over the schedule for each unproven codeword and a slice mode without write-back; it is not built.
     - * ``test=early_term`` (a codeword corrected in its last iteration, status 0x03)
       * ``make model`` (its hard decisions satisfy every row)
   * - C4
     - A schedule write during a decode has no defined outcome, and refusing it while the decoder is busy can block the AXI port for as long as traffic lasts.
     - yes
     - Fixed (R16). Writes answer SLVERR while RUN or ``STATUS.DECODING`` is 1 and are taken otherwise, during reception too, and each accepted schedule is checked before a codeword starts (``STATUS.SCHEDULE_FAULT``).
     - * ``test=registers`` (writes refused and taken in traffic, five faulty schedules)
   * - C5
     - Codeword N + 1 starts a cycle after N's last read and copies a new offset while N's last layer is still searching, so N closes with the new offset.
     - yes
     - Already handled. The slice copies the offset at a codeword's first read and hands it to the layer-offset register at each layer's first search update, so a layer closes with the offset of its own codeword. A copy of the slice that closes with the offset last copied fails ``test=offset``. The ECO's second offset enters through a multiplexer in front of the same register (specification, section ECO provision), and its own copy must be taken at the codeword's first read in the same way.
     - * ``test=offset`` (an ``OFFSET`` write while a capped codeword decodes)
   * - C6
     - After a core reset in mid-burst the rest of the burst arrives without ``rx_sob``, and the plan does not say whether it is dropped or starts a misaligned codeword.
     - yes
     - Already handled. The interface document states that after a core reset the input waits for a ``rx_sob`` and drops beats outside a burst.
     - * ``test=core_reset`` (a reset about 500 beats into a codeword, the rest of the burst dropped)
