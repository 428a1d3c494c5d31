Port mends at the top, and both revisions laid out and signed off again
=======================================================================

Simulation of the top at its ports showed five faults in the RTL frozen at commit 6077e6f, in both revisions. Each is mended at its cause in the top's RTL (commits 8c4db90 to 224e994), the slices and the crossbar are unchanged, and a new run of the bench, ``test=directed``, holds a directed test for each. The top was laid out again from synthesis, the ECO revision's layouts were made again from the base's, and every configuration ran its whole sign-off again, one at a time, with ``--record``.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - The AXI port stayed open for two ``axi_clk`` edges of its reset: a response stayed valid, a write offered as the reset fell completed its handshakes and was lost, and ``ar_held`` fired on a legal reset
     - The readies and response valids were registers of ``ldpc_regs``, cleared only by ``regs_rst_n``, two edges behind the port, and the assertions were disabled by the same delayed reset
     - The five outputs and the three valid inputs of the unit are gated with the first sample of the reset (``axi_port_enable``), as ``port_enable`` gates the stream ports; the assertions are off while the reset is asserted or sampled
   * - A codeword whose last beat was taken at a core reset's first edge was delivered but not counted
     - The ``delivered`` and ``passed`` pulses were registered under the core access unit's reset, which is low from that edge
     - The two pulse registers follow the AXI reset, as the counters do
   * - ``FRONT_END`` and ``CODE`` were copied when the front end reached a beat, which can wait about 1,000 cycles behind a truncated codeword's fill, so a later write or AXI reset reached a burst or codeword already taken at the port
     - The copies, and the preamble length, came from the live register outputs at the head of the input buffer
     - Each buffer entry carries the four fields as they were when the port took the beat (62 flip-flops)
   * - A codeword waiting for a hard-decision buffer could start one cycle after an AXI reset had cleared RUN, with the reset values of MAX_ITER, ET_EN and ``OFFSET``
     - The start was decided on RUN two cycles before the issue copied MAX_ITER and ET_EN, and the slices copy ``OFFSET`` later still, while the reset reaches the registers and the slices at different edges
     - MAX_ITER and ET_EN are copied in the cycle of the RUN decision, and no start is decided from the first ``clk`` sample of the AXI reset, so a start and the slices' copies land before the reset reaches either side (microarchitecture document, the start's edge table)
   * - A block column that no layer names was delivered with the stale content of the hard-decision buffers
     - The slices write those buffers only from the write-back stream
     - The schedule check refuses such a schedule with ``STATUS.SCHEDULE_FAULT``, in the RTL and in the model; the check takes as many cycles as before (285 for the test matrix, 389 for 384 entries)

The interface document states the new rules: the edge from which each port is closed in a reset, when each register is copied, and that every column must appear in a layer.

Directed tests
--------------

The bench may hold twelve runs, so ``test=directed`` takes the place of ``test=early_term`` in the top's design description; ``test=axi_reset`` replays the whole ``early_term`` case and checks every output beat, and the slices' own design descriptions still run ``test=early_term``. The new run plays eleven tests one after the other (verification document, section Directed port tests). On the RTL of commit 6077e6f each test fails on its own (``+only=NAME``), in Verilator and in the four-state simulator, in the base and in the second-offset revision. On the mended RTL the whole run passes in both revisions:

.. code-block:: text

   [155113.499 ns] directed tests passed: 16724 output beats, 74 codewords, 1467 AXI accesses
   BENCH PASS

The test of the start against an AXI reset sweeps the reset from 214 to 233 cycles after ``dec_ready`` rises. On the frozen RTL offsets 220 to 223 gave a codeword with status 0x14 (the reset values); on the mended RTL the codeword starts before the reset 11 times and waits for RUN 9 times, each with the data and status of one of the two allowed settings.

The offset case of the second-offset patch now writes ``FLAG_OFFSET`` 5 against ``OFFSET`` 1 in its first segment, and ``test=offset`` reads ``FLAG_OFFSET`` back before and after a read of ``OFFSET``. The ECO's own control mutants 102 (``u_config.write`` stuck at 1 for ``flag_offset``) and 106 (``address == 6'd3`` stuck at 0) are caught by ``test=offset``, a main run, in the ECO slices' sign-off of this record (``mutants/mutants.csv``), so they no longer rest on the extra second-offset run, which a release run does not count. The pending row ``eco-mutants-release`` is removed.

Layout of the top
-----------------

The top was synthesized and laid out again from the committed flow against the partitions' views. The partitions' layouts are those of record 28, made again by the same flow from unchanged inputs, and the ECO was laid into the routed slices again with the same cells (70 and 59 added, none moved).

.. code-block:: text

                                  record 28 (118d110)   record 29
   synthesized cells of the top   12,664                13,215 (4,766 flip-flops)
   placed cells of the top        20,048                20,619
   setup at SS (sign-off)         +52.4 ps              +59.1 ps
   hold, worst of SS and FF       +9.8 ps               +12.4 ps
   power (sign-off, workload)     431.8 mW              431.3 mW
   static drop (sign-off)         5.22 %                5.22 % (pending 'tool:' row)
   static drop (own estimate)     1.08 %                1.08 %
   scan flip-flops in 16 chains   44,336                44,486

Sign-off runs
-------------

Each configuration ran its whole sign-off with ``--record -j 8``, one at a time, in the working checkout (the ECO revision's from the patched copy in ``build/eco/src``). The RTL, testbench, constraints and flow were those of commit 224e994 and the ECO patch of commit e9c9ac3 throughout; the commits that landed meanwhile changed documents, the pending list and the patch's line positions alone.

.. code-block:: text

   04:51-05:01  ldpc_xbar            SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   05:01-05:17  ldpc_slice_ns        SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   05:17-05:34  ldpc_slice_we        SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   05:34-05:52  ldpc_slice_ns_eco    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   05:52-06:58  ldpc_dec             SIGNOFF OPEN (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   06:58-07:13  ldpc_slice_we_eco    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   07:13-07:20  ldpc_xbar (patched copy, --out build/signoff/ldpc_xbar_eco)
                                     SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The partitions' figures equal those of record 28, so ``runs/signoff.csv`` changed only in the top's rows. The top's drop item reads as before, each slice's whole current on one node at its centre:

.. code-block:: text

   OPEN  ir   drop/VDD: 5.2165 % (at most 2), 32.9 mV at g_slice[0].g_ns.u_slice (202.509, 298.429)
              drop/VSS: 5.2073 % (at most 2), 32.8 mV at g_slice[0].g_ns.u_slice (202.509, 298.045)
   PASS  levels       3 of 3 items passed

The top's bench passed 16 of 16 items, coverage 99.3 % of lines and 99.2 % of branches, and mutants 29 of 30 and 17 of 20 in control. The three control survivors are those that the verification document lists (section Mutants that no run catches), and the survivor of the draw over all modules is the slice mutant that the controller never lets reach the slice, as in record 28. The slices' draws leave the survivors of record 28 (30 of 30 and 15 of 20 in each base slice, 30 of 30 and 16 of 20 in each ECO slice). The ECO slices' frozen items found no change of pins, pin order, outline, placement or clock tree against the base's routed databases, and the ECO added 70 and 59 cells.

Own checks
----------

``make own-checks``, ``make own-checks-eco``, the bad inputs and the drop estimates ran in the checkout beside the sign-off runs, on the same layouts (runs record Own checks of the layouts). Every check passed but the tree skew, which is pending. The top's tree now reads 33.2 ps at SS and 33.3 ps at FF against 30 ps (35.2 ps at SS in record 28). Each of the 12 bad inputs gave its fault.

Not done
--------

* The ECO top's run (``ldpc_dec_eco``) on the new top, and with it the ECO revision's drop estimate and hand-off views. It would have ended after the time by which this record had to land. The base's hand-off views were made from this record's runs (``make handoff``, 07:03 to 07:11: 248 files, ``MANIFEST.txt`` naming each level's run and verdict, OPEN for the top, and ``sha256sum -c`` passing).
* The port trace of ``test=directed`` on the mended RTL was not compared between the two simulators. The run passes in both (Verilator in the top's sign-off, the four-state simulator by hand); the traces were compared on the RTL of commit 6077e6f.
* No release runs. The top's recorded figures changed, and a release run holds each figure to the recorded one, so release runs follow the recording of this record.
* Figures of the top's layout quoted in the floorplan document (tree buffers, latencies and placement runs) are those of record 25's top.
