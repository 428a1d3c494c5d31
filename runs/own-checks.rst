Own checks of the layouts
=========================

ECO top on the mended top, record 30
------------------------------------

The own checks ran in the working checkout on the layouts of record 30, built again from an empty build folder at commit b18cbcb, beside its sign-off runs (four threads): ``make -k scan-shift-eco flat-timing-eco eco-top-frozen`` from 08:58, ``make ir-estimate-eco`` at 10:54, after the ECO top's run and the base crossbar's run, the base's checks one by one (``make -k CHECK``) from 11:21, the bad inputs from 11:33, and ``make ir-estimate ir-estimate-bad`` at 11:46, after the base top's run. Every figure equals that of record 29.

.. code-block:: text

   scan shift         PASS  slices 8 chains of 9,070 flip-flops each, crossbar 4 of 3,440, top 16 of 44,486
   reset, unknowns    PASS  RTL and gates: 1,800 cycles after 3 resets, 0 unknown, 12 accesses OKAY
   flat timing        PASS  +32.2 / +23.3 / +9.3 ps flat, +51.7 / +33.3 / +12.9 ps through the views
   utilization        PASS  51.3 % / 52.0 % / 48.3 % against 52, 52 and 48 % +- 2
   SLVT share         PASS  7.6 / 7.0 / 0.7 / 9.1 % against 28 %
   channels           PASS  eight channels of 9.98 to 10.05 um
   clock skew         FAIL  tall slice 33.7 ps at SS and 36.0 ps at FF, top clk 33.2 ps at SS and 33.3 ps at FF, over 30 ps (pending)
   drop estimate      PASS  1.08 % worst against 2 %
   ECO scan shift     PASS  ECO slices 8 chains of 9,078 flip-flops each, top 16 of 44,518
   ECO flat timing    PASS  +32.0 / +22.8 / +9.3 ps flat, +51.7 / +33.3 / +12.9 ps through the views
   ECO drop estimate  PASS  1.08 % worst against 2 %, at the schedule SRAM
   ECO top frozen     PASS  the ECO top's DEF is the base's routed DEF byte for byte

Each of the 12 bad inputs gave its fault, with the figures of record 29: 20 and 14 scan mismatches in chain 3, 24,120 unknown values, 12 of 12 accesses not OKAY, 62,082 and 62,107 drivers without parasitics, 55.0 % utilization, 100 % SLVT, a 13.98 um channel, 319.1 ps of skew, a differing byte in the top's DEF, and a drop of 64.14 % with point loads.

Port mends, record 29
---------------------

The own checks ran in the working checkout on the layouts of record 29, beside its sign-off runs (four threads): ``make own-checks`` from 05:03, ``make -k scan-shift-bad reset-x-bad flat-timing-bad layout-targets-bad clock-skew-bad`` from 05:55, ``make own-checks-eco`` and ``make -k own-checks-eco-bad`` from 06:11, and ``make ir-estimate ir-estimate-bad`` at 06:55, after the top's run had written its power. The partitions' figures are those of the section below. The ECO revision's drop estimate was not run, since the ECO top's run was not made on the new top.

.. code-block:: text

   scan shift         PASS  slices 8 chains of 9,070 flip-flops each, crossbar 4 of 3,440, top 16 of 44,486
   reset, unknowns    PASS  RTL and gates: 1,800 cycles after 3 resets, 0 unknown, 12 accesses OKAY
   flat timing        PASS  +32.2 / +23.3 / +9.3 ps flat, +51.7 / +33.3 / +12.9 ps through the views
   utilization        PASS  51.3 % / 52.0 % / 48.3 % against 52, 52 and 48 % +- 2
   SLVT share         PASS  7.6 / 7.0 / 0.7 / 9.1 % against 28 %
   channels           PASS  eight channels of 9.98 to 10.05 um
   clock skew         FAIL  tall slice 33.7 ps at SS and 36.0 ps at FF, top clk 33.2 ps at SS and 33.3 ps at FF, over 30 ps (pending)
   drop estimate      PASS  1.08 % worst against 2 %
   ECO scan shift     PASS  ECO slices 8 chains of 9,078 flip-flops each, top 16 of 44,518
   ECO flat timing    PASS  +32.0 / +22.8 / +9.3 ps flat, +51.7 / +33.3 / +12.9 ps through the views
   ECO drop estimate  not run (no run of the ECO top on the new top)
   ECO top frozen     PASS  the ECO top's DEF is the base's routed DEF byte for byte

Each of the 12 bad inputs gave its fault, as the harness quotes it: 20 and 14 scan mismatches in chain 3, 24,120 unknown values, 12 of 12 accesses not OKAY, 62,082 and 62,107 drivers without parasitics, 55.0 % utilization, 100 % SLVT, a 13.98 um channel, 319.1 ps of skew, a differing byte in the top's DEF, and a drop of 64.14 % with point loads.

Release runs, commit 118d110
----------------------------

The own checks ran in the fresh clone of record 28 on the layouts that its ``make signoff`` had built, by hand beside the make's sign-off runs rather than after them, so that they ended within the session (four threads, then two for the bad inputs): ``make -k scan-shift reset-x flat-timing layout-utilization layout-slvt layout-channels clock-skew`` from 13:00, ``make -k scan-shift-eco flat-timing-eco eco-top-frozen`` from 13:42, and ``make own-checks-bad own-checks-eco-bad`` from 14:11. The drop estimate reads the top's whole sign-off run, so it ran after the base top's run (``make ir-estimate``); the ECO revision's estimate was not run, since the ECO top's release run was not made (record 28). Every figure equals that of the section below.

.. code-block:: text

   scan shift         PASS  slices 8 chains of 9,070 flip-flops each, crossbar 4 of 3,440, top 16 of 44,336
   reset, unknowns    PASS  RTL and gates: 1,800 cycles after 3 resets, 0 unknown, 12 accesses OKAY
   flat timing        PASS  +32.2 / +23.3 / +9.3 ps flat, +48.6 / +26.5 / +10.2 ps through the views
   utilization        PASS  51.3 % / 52.0 % / 48.3 % against 52, 52 and 48 % +- 2
   SLVT share         PASS  7.6 / 7.0 / 0.7 / 11.2 % against 28 %
   channels           PASS  eight channels of 9.98 to 10.05 um
   clock skew         FAIL  tall slice 33.7 ps at SS and 36.0 ps at FF, top clk 35.2 ps at SS, over 30 ps (pending)
   drop estimate      PASS  1.08 % worst against 2 %, after the base top's release run
   ECO scan shift     PASS  ECO slices 8 chains of 9,078 flip-flops each, top 16 of 44,368
   ECO flat timing    PASS  +32.0 / +22.8 / +9.3 ps flat, +48.6 / +26.5 / +10.2 ps through the views
   ECO drop estimate  not run (no release run of the ECO top)
   ECO top frozen     PASS  the ECO top's DEF is the base's routed DEF byte for byte

Bad inputs, and a fault in their harness
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 14:11 the bad inputs ran with the harness of commit 118d110, and every one of the 12 reported that its check had failed as it must. One had not judged its input: the drop estimate's bad input (each partition's current on one via array) stopped at once with ``ir_estimate: no instance power table .../signoff/ldpc_dec/power/instances.tsv``, since the base top's run had not yet written its power, and the harness took any failing exit as the failure it wanted.

Commit e2a3bb7 gives each bad input the fault that it must produce, as a pattern that the check's output must hold (the fault line of the layout and skew checks, the mismatch line of the scan shift, the verdict line of the drop estimate, the differing byte of the frozen stand-in), and fails a check that stops without it. In the working checkout with an empty build folder, ``make ir-estimate-bad`` and ``make eco-top-frozen-bad`` now fail, the first on ``no database`` (exit 1), the second on cmp's missing file (exit 2). In a clone of commit e2a3bb7 that read the build folder of record 28 (``make -k own-checks-bad own-checks-eco-bad``, from 14:54), 11 of the 12 bad inputs gave their fault, each quoted by the harness (20 and 14 scan mismatches in chain 3, 24,120 unknown values, 12 of 12 accesses not OKAY, 62,082 and 62,107 drivers without parasitics, 55.0 % utilization, 100 % SLVT, a 13.98 um channel, 319.1 ps of skew, a differing byte in the top's DEF), and the drop estimate's failed the harness, since the top's run was still missing. After that run, at 16:20, ``make ir-estimate-bad`` gave its fault: ``ir_estimate: FAIL, worst 64.14 % of the supply against 2.00 % (point loads)``.

Clean make signoff, commit 2d2fc67
----------------------------------

``make signoff`` ran ``make own-checks`` and ``make own-checks-eco`` in the fresh clone of record 27, after its eight sign-off runs, on the layouts that the make had just built (eight threads). Every figure equals that of the two sections below. The bad inputs were not run in the clone.

.. code-block:: text

   scan shift         PASS  slices 8 chains of 9,070 flip-flops each, crossbar 4 of 3,440, top 16 of 44,336
   reset, unknowns    PASS  RTL and gates: 1,800 cycles after 3 resets, 0 unknown, 12 accesses OKAY
   flat timing        PASS  +32.2 / +23.3 / +9.3 ps flat, +48.6 / +26.5 / +10.2 ps through the views
   utilization        PASS  51.3 % / 52.0 % / 48.3 % against 52, 52 and 48 % +- 2
   SLVT share         PASS  7.6 / 7.0 / 0.7 / 11.2 % against 28 %
   channels           PASS  eight channels of 9.98 to 10.05 um
   clock skew         FAIL  tall slice 33.7 ps at SS and 36.0 ps at FF, top clk 35.2 ps at SS, over 30 ps (pending)
   drop estimate      PASS  1.08 % worst against 2 %
   ECO scan shift     PASS  ECO slices 8 chains of 9,078 flip-flops each, top 16 of 44,368
   ECO flat timing    PASS  +32.0 / +22.8 / +9.3 ps flat, +48.6 / +26.5 / +10.2 ps through the views
   ECO drop estimate  PASS  1.08 % worst, from the ECO slices' runs
   ECO top frozen     PASS  the ECO top's DEF is the base's routed DEF byte for byte

ECO port buffer, commit 07a1221
-------------------------------

After the ECO's port buffer moved to its pin (record 26), the ECO revision's own checks ran again in the working checkout on commit 07a1221 (two threads), on the ECO slices of 21:59 and 22:00 and the base's top and crossbar of record 25. The drop estimate ran after the ECO top's whole sign-off run, whose power it reads.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO revision
   * - scan shift, every chain (``scan-shift-eco``)
     - PASS: wide slice chain 3 of 1,142, tall slice chains 3 and 4 of 1,135 and 1,141; the top's 16 chains hold 44,368 flip-flops
   * - flat timing, setup SS / hold SS / hold FF (``flat-timing-eco``, functional)
     - PASS: +32.0 / +22.8 / +9.3 ps flat, +48.6 / +26.5 / +10.2 ps through the views; shift mode +4,347.8 / +24.8 / +9.5 ps flat
   * - static drop estimate, spread loads (``ir-estimate-eco``)
     - PASS: 1.08 % worst; north slice 0.96 % with its own 0.36 %; top cells 0.61 % on VDD
   * - the top's own layout kept (``eco-top-frozen``)
     - PASS: the ECO top's DEF is the base flow's routed DEF byte for byte

Every figure equals that of the section below. The bad inputs of the ECO checks (``make own-checks-eco-bad``) ran on the same layouts, and each check fails on its bad input as it must: the scan shift with 14 mismatches on the wide slice's chain 3, the flat timing with 62,107 drivers of ``g_slice[1]`` without parasitics and hold -12.3 ps at SS, and the frozen stand-in on the base top's DEF before repair and fill.

Both revisions, commit fe9caff
------------------------------

The own checks ran one at a time in the working checkout on commit fe9caff (``build/exp/run_own.sh`` calling each make target, two threads), on the layouts of record 25: the base partitions of record 22, the top of 17:12 with the new M8 and M9 grid and the bounded row-flag net, and the ECO slices of 16:58. The drop estimates ran after the tops' whole sign-off runs, whose power they read.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - scan shift, every chain
     - PASS: 36 chains; the top's 16 chains hold 44,336 flip-flops
     - PASS (``scan-shift-eco``): ECO wide slice chain 3 of 1,142, tall slice chains 3 and 4 of 1,135 and 1,141
   * - unknown outputs and AXI responses after reset
     - PASS: 1,800 cycles, 0 unknown, 12 accesses OKAY
     - not run
   * - flat timing, setup SS / hold SS / hold FF (functional)
     - PASS: +32.2 / +23.3 / +9.3 ps flat, +48.6 / +26.5 / +10.2 ps through the views
     - PASS: +32.0 / +22.8 / +9.3 ps flat, +48.6 / +26.5 / +10.2 ps through the views
   * - utilization, SLVT share, channels
     - PASS: 51.3 / 52.0 / 48.3 %; SLVT 7.6 / 7.0 / 0.7 / 11.2 %; channels 9.98 to 10.05 um
     - not run (the ECO changes no outline)
   * - clock skew at the flip-flops
     - FAIL: tall slice 33.7 ps at SS and 36.0 ps at FF, the top's clk 35.2 ps at SS (bound 30 ps); wide slice 29.7 ps, crossbar 7.2 ps
     - not run
   * - static drop estimate, spread loads (``ir-estimate``)
     - PASS: 1.08 % worst (schedule SRAM, VSS); north slice 0.96 % with its own 0.36 %; top cells 0.61 %
     - PASS (``ir-estimate-eco``, from the ECO runs' power): the same figures, 1.08 % worst
   * - the top's own layout kept (``eco-top-frozen``)
     - 
     - PASS: the ECO top's DEF is the base flow's routed DEF byte for byte; it fails on the base top's DEF before repair and fill

``make ir-estimate-bad`` fails as it must: with each partition's current on the one via array nearest its centre the estimate reads 64.1 %. ``make clock-skew-bad`` still fails (319.1 ps at SS) now that the slow-leaf database carries its own parasitics; the check used to read the base layout's parasitics for any database given with ``--db``.

On the frozen outlines
----------------------

``make signoff`` ran the own checks after the top's sign-off in the clean clone of record 22 (commit f37d8d2, layouts of commit 4d030da). The scan shift check crashed on both slices there: it looked up the netlist's module under the level's name, which each slice layout no longer has. With that fixed (commit 79b0dfd), both slices pass on the same layouts in the working checkout, whose flow figures equal the clone's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Verdict
   * - scan shift
     - crossbar 4 chains, 3,440 flip-flops; top 16 chains, 44,336 flip-flops; each slice 8 chains, 9,070 flip-flops (working checkout); every bit out after exactly its chain's length
     - pass
   * - reset, RTL and gates
     - 1,800 cycles after three resets (both, core, AXI), 0 unknown values, 12 accesses answered OKAY with the data written
     - pass
   * - flat timing
     - setup +32.2 ps at SS; hold +23.2 ps at SS and +9.3 ps at FF; shift mode hold +9.5 ps at FF
     - pass
   * - utilization
     - 51.3 % (wide), 52.0 % (tall), 48.3 % (crossbar), within two points of 52 % and 48 %
     - pass
   * - SLVT share
     - 7.6 %, 7.0 %, 0.7 %, top 14.7 %, against 28 %
     - pass
   * - channels
     - eight channels of 9.98 to 10.05 um, against 12 um
     - pass
   * - clock skew at the flip-flops
     - wide slice 29.7 / 29.0 ps, tall slice 33.7 / 36.0 ps, crossbar 7.2 / 7.3 ps (SS / FF), top clk 36.5 / 26.7 ps, axi_clk 5.0 / 8.1 ps, against 30 ps
     - fail (tall slice, top at SS)

Each check failed on its bad input in the working checkout (``make own-checks-bad``): two flops of chain 3 swapped (20 mismatches), ``axi_rst_n`` never asserted, every access sent to an unmapped address (12 of 12 answered DECERR), the wide slice's parasitics on the tall copy, the wide slice in a die 4.4 um lower (which the earlier tolerance of six points passed), the crossbar in SLVT alone, the east slice 4 um further east, and one of the crossbar's clock leaves on a slow buffer. The floorplan check now holds each slice to the crossbar's pins on the facing edge, and fails on a north slice moved 60 um west (record 21).

The sections below are the first pass's figures.

The sign-off command does not flush the scan chains, look for unknown outputs after reset, time the hierarchy flat, or measure the floorplan's targets and the clock trees against their bounds. The project's own checks do, one make target each (``scripts/checks.mk``). This record gives their figures on the databases of today's re-made partitions and the first routed top, and what each check does on a bad input.

The checks ran with the scripts of commit 1529a71, on these databases:

.. list-table::
   :header-rows: 1

   * - Layout
     - Database
     - Written (UTC)
   * - ``ldpc_slice_ns``
     - ``final.odb``, ``final.spef``, ``reports/scan_chains.rpt``
     - 04:14:35, 04:14:41, 04:09:31
   * - ``ldpc_slice_we``
     - the same
     - 04:18:22, 04:18:28, 04:13:41
   * - ``ldpc_xbar``
     - the same
     - 04:15:43, 04:15:47, 04:13:40
   * - ``ldpc_dec``
     - the same, routed
     - 05:07:14, 05:07:18, 05:04:37
   * - synthesized netlists
     - ``build/<level>/synth/<level>.v``
     - top 04:20:07, slice 04:06:14, crossbar 23:26:12 the day before

The wide slice's final database dates from 04:14:35, just before 04:15, but the same make run wrote it that re-made the other two partitions, and no later run replaced it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Limit
     - Result
     - Verdict
   * - scan shift, every chain of every level
     - ``make scan-shift``
     - every bit out after exactly the chain's length, with its inversions
     - 36 chains, 65,916 flip-flops, no mismatch
     - PASS
   * - known control outputs after reset, RTL and gates
     - ``make reset-x``
     - no X or Z in 600 cycles after reset
     - 0 unknown values in both
     - PASS
   * - flat timing of the hierarchy
     - ``make flat-timing``
     - no negative slack
     - setup +53.3 ps at SS; hold +15.3 ps at SS and +2.8 ps at FF; crossing paths within 1.4 ps of the views
     - PASS
   * - utilization
     - ``make layout-utilization``
     - 52 % (slice), 48 % (crossbar), within 6 points
     - 59.8 %, 60.8 %, 54.7 %; top 4.4 %
     - FAIL
   * - SLVT share of the cell area
     - ``make layout-slvt``
     - at most 28 %
     - 7.9 %, 9.3 %, 0.7 %; top 9.6 %
     - PASS
   * - channels between partitions
     - ``make layout-channels``
     - at most 12 um
     - eight channels of 9.98 to 10.05 um
     - PASS
   * - clock skew at the flip-flops
     - ``make clock-skew``
     - the tree's bound, 30 ps
     - 30.9 ps (wide slice, SS), 45.6 and 39.2 ps (tall slice, SS and FF)
     - FAIL

``make own-checks`` runs all seven and counts the failures.

Scan shift
----------

``scripts/scan_shift.py`` writes the level's netlist from its final database, without fill and taps, reads the chain report and holds ``scan_en`` at 1 (the case value of the shift constraints) and every other input low. A random stream goes into every ``scan_in`` at once at 100 MHz in the four-state simulator, with the kit's cell models copied for all three threshold flavours (``scripts/cell_models.py``) and the SRAM models of ``models/``. The kit's own ``SDFH`` and ``ICG`` models served, so no model was written by hand. The testbench expects ``scan_out`` to stay X until the chain is full and then to give each bit exactly the chain's length later, inverted once for every flip-flop. In the last 16 cycles it also compares the output of every flip-flop with the bit that its position in the report must hold.

At the top, the chains are traced through the netlist from each ``scan_in`` across the partitions' ports and checked against the top's own report, which names each partition flip-flop as ``PARTITION/NAME``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops per chain
     - Flip-flops
     - Cycles shifted
   * - slice, ``ns``
     - 8
     - 1,133 or 1,134
     - 9,070
     - 1,150
   * - slice, ``we``
     - 8
     - 1,133 or 1,134
     - 9,070
     - 1,150
   * - crossbar
     - 4
     - 860
     - 3,440
     - 876
   * - top
     - 16
     - 2,651 or 2,652; 3,130 for chains 8 to 11
     - 44,336
     - 3,146

Chains 8 to 11 of the top run through the south and east slices and the crossbar. A whole run takes 15 s for a slice and 40 s for the top.

Known outputs after reset
-------------------------

``tests/unit/check_reset_x.sv`` asserts both resets for 16 cycles of ``axi_clk``, releases them with every input idle, and checks on every falling edge of ``clk`` for 600 cycles that ``rx_ready``, ``dec_valid``, ``dec_last``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid`` are neither X nor Z. ``scripts/reset_x.py`` runs it on the RTL and on the three synthesized netlists with the kit's cell models.

.. code-block:: text

   outputs after reset: rx_ready 1 dec_valid 0 dec_last 0 awready 0 wready 0 bvalid 0 arready 0 rvalid 0
   result: 600 cycles checked, 0 unknown values
   reset X check gates: PASS, no control output unknown in 600 cycles after reset

No access is made, so ``bvalid`` and ``rvalid`` stay 0 and ``bresp`` and ``rresp`` are never judged.

Flat timing
-----------

``scripts/flat_timing.py`` writes the netlists of the routed top and of the three partition layouts (each renamed to its layout, without fill and taps) and times them in OpenSTA, one corner and one mode a session as the sign-off does: setup and hold at SS, hold at FF, in the functional and the shift mode of ``constraints/ldpc_dec.*.sdc``. Each partition copy gets its layout's extracted parasitics by ``read_spef -path`` (the wide slice's on ``g_slice[0]`` and ``g_slice[2]``, the tall slice's on ``g_slice[1]`` and ``g_slice[3]``) and the top its own. The clocks are propagated through the top's tree and every partition's. The partitions' SRAMs take the 10 % derate of the partitions' own constraints. A second session of each corner and mode times the top alone through the partitions' timing views, with the same parasitics at the top, for comparison. The flat design has 180,906 instances, and a session takes 5 to 12 minutes on a busy machine.

.. list-table:: Worst slack (ps), TNS 0 everywhere
   :header-rows: 1

   * - Mode
     - Check
     - Flat
     - Through the views
   * - func
     - setup, SS
     - +53.3
     - +79.9
   * - func
     - hold, SS
     - +15.3
     - +29.3
   * - func
     - hold, FF
     - +2.8
     - +11.4
   * - shift
     - setup, SS
     - +4,298.1
     - +4,298.1
   * - shift
     - hold, SS
     - +18.5
     - +29.3
   * - shift
     - hold, FF
     - +7.4
     - +11.7

The flat run's worst paths lie inside the partitions, where the views see nothing: setup in the crossbar (``u_xbar/inv_out_q[278]``, +53.3 ps against +50.4 ps in the crossbar's own final report) and hold at FF on a write-data pin of an edge-sign SRAM of ``g_slice[0]`` (+2.8 ps against +3.4 ps in the wide slice's own final report). The views' worst paths are the top's own, within 1.5 ps of the top's final report (+78.4 ps setup, +29.3 and +11.4 ps hold).

On the paths that cross a partition's edge, the two agree within 1.4 ps:

.. list-table:: Worst crossing paths, functional mode (ps)
   :header-rows: 1

   * - Paths
     - Check
     - Flat
     - Views
   * - ``g_slice[0]`` configuration read-back to ``u_core_access``
     - setup, SS
     - +150.1
     - +149.7
   * - ``u_controller`` load data to ``g_slice[2]``
     - setup, SS
     - +177.7
     - +176.3
   * - slice to crossbar (``fwd_vn``), worst of the four
     - hold, SS
     - +118.8
     - +117.9
   * - slice to crossbar (``fwd_vn``), worst of the four
     - hold, FF
     - +31.6
     - +31.0

In shift mode the worst crossing hold at FF is +40.1 ps flat (``g_slice[2]`` ``inv_chk`` into the crossbar) against +31.0 ps through the views, which are written in the functional mode alone.

OpenSTA leaves 192 drivers without parasitics in the flat design: 166 inside the partition copies (54 in each wide slice, 29 in each tall one) and 26 at the top. They are outputs that drive nothing, mostly the unused carry outputs of full adders. In the wide slice 11 of them are ``INVx1`` cells whose output net has no load. The check fails when a copy has more than 100.

The first run, on the placed top of 04:20 with parasitics estimated from placement and ideal clocks at the top, gave -77.6 ps of setup flat (``g_slice[1]`` to ``scan_out``) and -165.3 ps through the views (``scan_in`` to ``g_slice[0]``). The routed top has superseded it.

Utilization, SLVT share and channels
------------------------------------

``scripts/layout_targets.py`` reads each final DEF with the kit's LEFs and the partitions' abstracts. Utilization is the standard-cell area (no taps, fill or decap) over the core area that the SRAMs, and at the top the partitions, leave free. The target and its tolerance are those of ``flow/<level>/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Free core (um2)
     - Utilization
     - SLVT share
   * - slice, ``ns``
     - 34,190
     - 6,066.3
     - 10,149.1
     - 59.8 %
     - 7.9 %
   * - slice, ``we``
     - 34,898
     - 6,168.2
     - 10,148.4
     - 60.8 %
     - 9.3 %
   * - crossbar
     - 22,486
     - 3,128.7
     - 5,715.4
     - 54.7 %
     - 0.7 %
   * - top
     - 20,186
     - 3,418.6
     - 77,053.4
     - 4.4 % (reported only)
     - 9.6 %

Every partition is over its target by more than the tolerance: the slices by 7.8 and 8.8 points, the crossbar by 6.7. The floorplan document expects this growth from hold buffers, clock buffers and the ``scan_en`` tree, so the targets hold at placement and not after routing. Either the targets are meant for placement alone, and the check should then read the placed DEF, or the outlines are too small. The SLVT share is by area. The flow's own summaries give 9.8 %, 10.4 %, 0.4 % and 8.6 %, and utilization within 0.2 points of these figures.

All eight channels between neighbouring partitions are 9.98 to 10.05 um wide, against a limit of 12 um: four between each slice and the crossbar (10.00 um) and four between neighbouring slices.

Clock skew
----------

``scripts/clock_skew.py`` reads each final database with its parasitics at one corner a session, propagates the clocks, takes the derates off and reads the arrival of the rising edge at every register's clock pin. Skew is the spread over the flip-flops, and it is judged against the tree builder's bound (``clock_max_skew``, 30 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Flip-flops
     - Insertion delay (ps)
     - Skew (ps)
   * - slice, ``ns``
     - ``clk``
     - SS / FF
     - 9,070
     - 216.4 to 247.3 / 136.4 to 164.4
     - 30.9 / 28.0
   * - slice, ``we``
     - ``clk``
     - SS / FF
     - 9,070
     - 227.7 to 273.3 / 143.0 to 182.2
     - 45.6 / 39.2
   * - crossbar
     - ``clk``
     - SS / FF
     - 3,440
     - 124.0 to 131.4 / 77.1 to 86.1
     - 7.5 / 9.1
   * - top
     - ``clk``
     - SS / FF
     - 4,435
     - 367.6 to 390.3 / 239.5 to 260.0
     - 22.7 / 20.5
   * - top
     - ``axi_clk``
     - SS / FF
     - 181
     - 379.7 to 385.0 / 235.6 to 243.6
     - 5.3 / 8.0

The 13 SRAMs of a slice are clocked within the flip-flops' range (230.0 to 243.7 ps in ``ns`` and 240.0 to 278.6 ps in ``we`` at SS). At the top, the partitions' clock pins are reached 168.7 to 288.7 ps after the source at SS, so that the partitions' own trees end near the top's registers.

The tall slice's tree spreads 45.6 ps at SS once extracted, against the tree builder's 27 ps at the clock-tree stage (``Clock trees at SS`` in the floorplan document); the wide slice is just over the bound. Hold is met at both corners in the slice's own final report and in the flat timing above, so the spread costs margin, not function.

Checks on bad inputs
--------------------

Each check was run once on an input made bad on purpose, with the targets below (``make own-checks-bad`` runs them all). Each target passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - How the check fails
   * - ``make scan-shift-bad``
     - positions 10 and 500 of chain 3 of the wide slice swapped in the order read from the report
     - 20 mismatches on chain 3: the two flip-flops hold each other's bits (``chain 3: flop at 10 holds 0 after 1137 edges, 1 expected``)
   * - ``make reset-x-bad``
     - ``axi_rst_n`` never asserted (``+skip_axi_reset``)
     - 3,000 unknown values: the five AXI outputs are X in all 600 cycles
   * - ``make flat-timing-bad``
     - the wide slice's parasitics read onto the tall copy ``g_slice[1]``
     - 63,300 drivers of ``g_slice[1]`` (and 470 of the crossbar, through the shared nets) without parasitics, against a limit of 100 a copy; setup -17.3 ps and hold -17.4 ps at SS
   * - ``make layout-targets-bad``
     - the wide slice in a die 20 um lower; the crossbar with every cell in SLVT; the top with its east slice 4 um further east
     - utilization 91.1 %; SLVT share 100 %; channels of 13.98 and 14.00 um
   * - ``make clock-skew-bad``
     - one leaf buffer of the crossbar's tree (``clkbuf_leaf_0_clk``, 36 sinks) turned into ``HB1xp67``
     - skew 204.7 ps at SS and 95.0 ps at FF

With the top's core reset left high instead, the reset check finds ``rx_ready``, ``dec_valid`` and ``dec_last`` unknown and the simulation stops on an assertion of a slice bank.

Open points
-----------

- Utilization is over its target in all three partitions, and the skew of both slices is over the tree's bound. Both are failures of today's layouts against the stated targets, not of the checks.
- In the flat run, the port delays count from the mean clock arrival over every register of the hierarchy, the partitions' included, while the top alone counts them over its own registers and the partitions' clock pins. The port paths came out equal in both (the worst, ``s_axil_rdata[12]`` in shift mode, at +4,298.1 ps), but the two references differ by design.
- The flat timing reads only the slow and fast corners and checks neither transition nor capacitance limits, which the sign-off judges.
- The reset check makes no access, so ``bresp`` and ``rresp`` are checked only if a response appears.
- The scan shift simulation uses the four-state simulator alone; Verilator, which needs models without UDPs, was not tried.

ECO revision
------------

The ECO revision of the decoder differs from the base in its two slice layouts alone, which the ECO rebuilt from the base's routed databases (run record "Second offset: patch and ECO of both slice layouts"). Its new flip-flops join existing scan chains, and its port ``cmd_rd_row_flag``, unread in the base, now feeds a register. The scan shift and the flat timing read that revision when you give them ``--revision eco``. The slice layouts' databases, parasitics, chain reports and views then come from ``build/eco/LAYOUT/``, and the crossbar and the top stay the base's. Without the option both checks read the base exactly as before, and ``make scan-shift-ldpc_slice_ns`` gives the same lines before and after the change (the commit in the first line aside).

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make own-checks-eco``
     - ``scan-shift-eco``, ``flat-timing-eco`` and the static drop estimate of the ECO revision, and counts the failures
   * - ``make scan-shift-eco``
     - the scan shift of both ECO slice layouts and of the top with them
   * - ``make flat-timing-eco``
     - the flat timing of the top with both ECO slices
   * - ``make own-checks-eco-bad``
     - ``scan-shift-eco-bad`` and ``flat-timing-eco-bad``

The top's chain report was written against the base's slices, so at the top the check replaces each slice segment of that report with the same chain from the ECO layout's own report. A segment is replaced only if it equals a chain of the base's report, and any other segment is a fault. Six segments were replaced, and the chains traced through the netlists then agree with the report.

``make own-checks-eco THREADS=4`` ran on 2026-12-20 with the scripts of commit 910e7b4, before the static drop estimate joined it, on these databases:

.. list-table::
   :header-rows: 1

   * - Layout
     - Database, parasitics and chain report
     - Written (UTC)
   * - ``ldpc_slice_ns``
     - ``build/eco/ldpc_slice_ns/``, ``final.odb``, ``final.spef``, ``reports/scan_chains.rpt``, views in ``abstract/``
     - 16:04:19, 16:04:22, 16:04:10
   * - ``ldpc_slice_we``
     - ``build/eco/ldpc_slice_we/``, the same files
     - 16:04:16, 16:04:19, 16:04:10
   * - ``ldpc_xbar``
     - ``build/ldpc_xbar/ldpc_xbar/``, the base's
     - 11:35:32, 11:35:34, 11:34:28
   * - ``ldpc_dec``
     - ``build/ldpc_dec/ldpc_dec/``, the base's, routed
     - 16:26:04, 16:26:07, 16:24:02

Scan shift
~~~~~~~~~~

Every chain passes on the ECO revision. The wide slice's eight new flip-flops all join chain 3, and the tall slice's join chain 3 (one) and chain 4 (seven). At the top, chains 3, 4, 11 and 12 pass through those slice chains and grow by the same counts.

.. list-table::
   :header-rows: 1

   * - Layout
     - Chains
     - Flip-flops per chain
     - Flip-flops
     - Verdict
   * - slice, ``ns``
     - 8
     - 1,142 for chain 3, else 1,133 or 1,134 as in the base
     - 9,078
     - pass
   * - slice, ``we``
     - 8
     - 1,135 for chain 3 and 1,141 for chain 4, else as in the base
     - 9,078
     - pass
   * - top with the ECO slices
     - 16
     - 2,661 (chain 3), 2,658 (chains 4 and 12), 3,139 (chain 11), else as in the base
     - 44,368
     - pass

Flat timing
~~~~~~~~~~~

The flat timing fails on the ECO revision in the functional mode at SS, on setup alone:

.. list-table:: Worst slack and TNS (ps), ECO revision against the base on the same top
   :header-rows: 1

   * - Mode
     - Check
     - Flat, ECO
     - Through the views, ECO
     - Flat, base
     - Through the views, base
   * - func
     - setup, SS
     - -658.2 (TNS -795.1)
     - -678.4 (TNS -837.4)
     - +32.2
     - +99.3
   * - func
     - hold, SS
     - +22.8
     - +25.3
     - +23.3
     - +25.3
   * - func
     - hold, FF
     - +9.3
     - +11.4
     - +9.3
     - +11.4
   * - shift
     - setup, SS
     - +4,320.3
     - +4,320.3
     - +4,320.3
     - +4,320.3
   * - shift
     - hold, SS
     - +24.8
     - +39.0
     - +24.8
     - +39.0
   * - shift
     - hold, FF
     - +9.5
     - +14.6
     - +9.5
     - +14.6

The base's figures come from the same script without ``--revision`` on the same databases, written to ``build/checks/eco/base_flat_timing``, and the base passes there. Three paths fail on the ECO revision. All three start at the top's register ``u_controller.u_issue.cmd_rd_row_flag`` and end at the ECO's new register ``u_core.u_command.row_flag`` of a slice copy: -658.2 ps into ``g_slice[2]``, -100.9 ps into ``g_slice[3]`` and -36.1 ps into ``g_slice[1]``. The copy ``g_slice[0]`` meets it. The top's net to the far slice runs through an inverter and 12 buffers and reaches the slice's pin 1,295 ps after the launching clock edge, in a period of 941.2 ps:

.. code-block:: text

    525.44 ^ u_controller.u_issue.cmd_rd_row_flag$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    615.49 v u_controller.u_issue.cmd_rd_row_flag$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    697.34 ^ _16602_/Y (INVx1_ASAP7_75t_R)
    ...
   1820.16 ^ load_slew5870/Y (BUFx3_ASAP7_75t_R)
   1951.43 ^ g_slice[2].g_ns.u_slice/eco_port_buffer_cmd_rd_row_flag/Y (BUFx4_ASAP7_75t_R)
   2013.48 ^ g_slice[2].g_ns.u_slice/u_core.u_command.row_flag$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1355.33   data required time
   -658.16   slack (VIOLATED)

The cause lies at the top. In the base's timing views of both slices ``cmd_rd_row_flag`` is an input with no timing arc (0.005 fF), so the top's layout never timed this net and only repaired its slew and load. The ECO's views give the pin setup and hold arcs to ``clk`` and 15.0 fF, and the slices' own constraints budget 564.7 ps for it, as for every input from the top. The ECO slices pass their own setup, but the top with them does not. The ECO's LEF files are identical to the base's (section "Sign-off items" of the ECO's record), but its timing views are not, so the top's layout must have its timing repaired on this net before the top with the ECO slices can pass. The design and the ECO were left as they are.

The worst hold at SS in the functional mode drops by 0.5 ps to +22.8 ps, inside a wide copy (``write_back_half[1]`` to the scan input of ``closed_state[1][3][1]``). Every other figure equals the base's. The drivers without parasitics are as in the base (30 in each wide copy, 28 in each tall one, 26 at the top).

A first run with the same scripts (as local changes on commit f464d85) read the top of 11:38:16, which another run then replaced. It failed in the same way: -670.7 ps flat (TNS -890.0) and -691.5 ps through the views, on the same three paths (-670.7, -110.0 and -109.3 ps), where the base's run on that top had given +32.2 ps. Its other figures equalled that base run's, and the scan shift gave the same chains on that top.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - How the check fails
   * - ``make scan-shift-eco-bad``
     - the ECO's new flip-flop at position 753 of the wide slice's chain 3 (``codeword_flag_offset[0]``) swapped with position 10 in the order read from the report
     - 14 mismatches on chain 3 (``chain 3: flop at 753 holds 0 after 1143 edges, 1 expected``)
   * - ``make flat-timing-eco-bad``
     - the ECO wide slice's parasitics read onto the tall copy ``g_slice[1]``, functional mode at SS alone
     - 62,110 drivers of ``g_slice[1]`` and 516 of the crossbar without parasitics, against a limit of 100 a copy, and hold -12.3 ps at SS

Both ran on the first run's databases (the top of 11:38:16). The flat bad case also reports the setup failure above (-670.7 ps), which the good input has too, so its verdict rests on the parasitics and on hold.

Not checked
~~~~~~~~~~~

- The reset check, the floorplan targets and the clock skew were not run on the ECO revision. The static drop estimate of the ECO revision is in record 25.
- The top's own layout was not re-timed here. Since then its flow bounds the row-flag net (commit fe9caff), and the flat timing of the ECO revision passes (section Both revisions, commit fe9caff).
- The scan shift writes each slice's netlist from its ECO database and does not read the ECO's ``final.v``.
