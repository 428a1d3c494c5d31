Second offset: patch and ECO of both slice layouts
==================================================

The second offset for flagged rows (specification, section ECO provision) is kept as a patch of the base, ``eco/second_offset.patch``, and laid into the routed slices by the scripts in ``flow/eco/``. ``eco/eco.mk`` builds a patched copy of the committed files in ``build/eco/src`` and runs everything below from there, with its results under ``build/eco/``. The runs here were made on commit 941f794 unless a row names another, on the base layouts of both slices as the partition flow wrote them at 10:29 (``build/ldpc_slice/LAYOUT/final.odb``).

The function
------------

A schedule entry is a circulant, and each circulant of a layer touches all 256 check rows of its block row, so a row flag can only flag a whole layer. The slice takes the flag of the layer's first entry with the first beat, holds it in one register until the layer's first search update, and there loads the layer-offset register from the codeword's copy of the new register ``FLAG_OFFSET`` instead of ``OFFSET``. ``FLAG_OFFSET`` lies at 0x010C of the slice window, resets to 1 with the AXI reset, keeps its value through a core reset, reads back from slice 0 like ``OFFSET``, and is copied at each codeword's first read. The base's runs write and read back 0 at 0x0104 and 0x01FC and at each single address bit of the window (0x0104 to 0x0180), so word 3 is the first that none of them touches. The patch first placed the register at 0x0108, which the base's AXI-reset run began to probe on commit 224314e.

The patch adds eight flip-flops to the slice: the row flag's port register and its holding register, three bits of ``FLAG_OFFSET`` and three of its codeword copy. The interface, microarchitecture and verification documents of the patched copy describe the register, the rule and the new run.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - model self-check of the patched copy (``make eco-model``)
     - passes; every case but ``offset`` and the new ``second_offset`` is unchanged on file
   * - ``test=second_offset`` alone in the simulator (``make eco-directed``)
     - BENCH PASS, 2,034 output beats in 53.6 us
   * - the same run on the base's RTL
     - BENCH FAIL at the first read of ``FLAG_OFFSET`` (0 for the expected 1)
   * - the same run with the layer-offset register fed by the live ``FLAG_OFFSET``
     - BENCH FAIL at codeword 5, the capped codeword that the write meets
   * - the same run with a layer flag that never clears
     - BENCH FAIL at codeword 0
   * - the patched model with the flag taken from a layer's last entry, against the case files
     - ``make model`` fails on three points
   * - lock, design, bench, coverage and mutants of the top with the ECO slices (``make eco-bench``, on 5c064d6)
     - all pass: the twelve runs, lines 99.33 % and branches 98.77 %, mutants 30 of 30 and 17 of 20, the second-offset run passing under the mutant check's Verilator build
   * - the base's testbench and cases on the ECO's RTL (``make eco-base-bench``)
     - design passes, and 11 of the 12 runs; ``test=offset`` fails

The second-offset case has four segments: layers flagged by the first entry alone, by the last entry alone and by every entry; the hazard matrix with its layer of 32 flagged and the layer of 12 after it not; a core reset, then three capped codewords with ``FLAG_OFFSET`` kept at 3 and written to 0 after the first output beat; an AXI reset, then ``FLAG_OFFSET`` at its reset value. ``make model`` checks that each rule a design could follow instead changes the output: flags ignored (226, 452, 392 and 452 beats of the four segments), every layer flagged (452, 452, 157, 452), the flag of the last entry or of any entry (226 each in segment 0), ``FLAG_OFFSET`` at its reset value after the core reset (166), the new value in codeword 1's last layer (24), and the value kept through the AXI reset (226).

The base's ``offset`` case sets ROW_FLAG on its odd layers. On the ECO revision those layers take ``FLAG_OFFSET``, at its reset value 1 there, so its second and third segments, written with ``OFFSET`` at 3, decode differently (first difference at beat 452). The patch regenerates that case from the model, and every other base run passes unchanged. The design description holds at most twelve runs, so the second-offset run stands in the ECO configurations as an extra bench, which the mutant check runs but the bench item does not.

The ECO
-------

Synthesis of the patched slice gives 25,028 cells and 9,078 flip-flops for each layout, against 24,686 and 9,070 for the base. ``flow/eco/cones.tcl`` reads that netlist and writes the fan-in cones of the fourteen changed registers (the eight new ones, ``layer_offset`` and ``cfg_rdata[2:0]``) as plain commands, 44 gates in all. ``flow/eco/eco.tcl`` then edits the base's final database:

* it removes the blockage that the placement kept beside the layer-offset register and copies the cones there, mapping each input to the same register or port of the layout;
* the new registers are scan flops. Synthesis gave ``codeword_flag_offset`` and ``layer_flag`` a clock gate, which the layout has not, so each gets a hold mux of two cells in front of D instead, and every new register joins the clock leaf of the nearest register on an ungated leaf;
* each new register goes into the scan chain just ahead of the nearest scan flop and takes that flop's scan enable;
* the port ``cmd_rd_row_flag``, unread in the base, gets a port buffer;
* the gates that only the old inputs of the changed registers used are swept;
* the new cells are legalized with every other cell locked, the touched nets are routed incrementally, and hold is repaired on the extracted routes with the base's cells held as they are.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells added / moved / removed
     - Hold cells
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Router markers
   * - ``ldpc_slice_ns`` base
     -
     -
     - +27.4
     - +23.3 / +5.2
     -
   * - ``ldpc_slice_ns`` ECO
     - 72 / 0 / 12
     - 13
     - +27.4
     - +22.9 / +5.2
     - 0
   * - ``ldpc_slice_we`` base
     -
     -
     - +31.2
     - +26.1 / +9.6
     -
   * - ``ldpc_slice_we`` ECO
     - 59 / 0 / 11
     - 0
     - +31.2
     - +26.1 / +9.6
     - 0

The figures are the flow's own reports. In the wide layout the new paths missed hold after the first route (worst -4.1 ps), and the repair added 13 hold cells; the tall layout needed none.

Sign-off items
--------------

``make eco-check-LAYOUT`` runs the items of ``ECO_CHECKS`` from the patched copy. Both layouts were checked on commit 5c064d6 with their layouts of 941f794 (the patch changed no RTL between them). Size, structure and equivalence passed on the same layouts on 941f794, in a run that was then stopped from outside during its RTL comparison:

.. code-block:: text

   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 297 s (ns), 178 s (we)
   PASS  placement    4 of 4 items passed, 38 s
   PASS  frozen       6 of 6 items passed, 119 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  electrical   13 of 13 items passed, 426 s
   PASS  parasitics   3 of 3 items passed, 428 s
   PASS  slack        36 of 36 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 550 s
   PASS  clocks       10 of 10 items passed, 848 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PARTIAL ldpc_slice_ns_eco (not signed off): 9 passed

(the times are the wide layout's; the tall layout passed the same items.)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldpc_slice_ns``
     - ``ldpc_slice_we``
   * - cells added / moved / removed / resized
     - 72 / 0 / 12 / 0
     - 59 / 0 / 11 / 0
   * - goal: added plus moved, at most 200
     - 72
     - 59
   * - nets rerouted
     - 300
     - 142
   * - setup slack at SS
     - +34.8 ps
     - +25.8 ps
   * - hold slack at SS / FF
     - +19.8 / +6.6 ps
     - +26.1 / +9.2 ps
   * - clock skew
     - 28.2 ps
     - 32.9 ps

The RTL comparison rests 256 of 28,751 compare points (``closed_state``) on random cycles, as it notes. Before the exceptions were listed, frozen failed on exactly the swept gates (placement) and the eight new flip-flops (clock tree), and pins, pin order and outline passed. A copy of the configuration with the goal's bound at 50 fails it (``eco_cells: 70 (at most 50)``, on the layout of the first placement of the register).

On commit c0c365f, with the register still at 0x0108, the wide layout's configuration also ran lock, bench and mutants: the thirteen runs that the slice's bench then listed pass, and mutants caught 30 of 30 and 15 of 20 in control (at least 26 and 14). The five survivors lie in the base's state and edge-sign logic. Design was left out of that run, because the base's design descriptions then listed one run over the limit of twelve.

The views of both ECO layouts (``make eco-views-LAYOUT``) give LEF files identical to the base's, so the top needs no new abstract, and ``make eco-top-gds`` merged the top's GDS with the ECO slices (2,980,886 instances, as many as the base's merge). The top's configuration with the ECO slices, ``signoff/ldpc_dec_eco.toml``, is a draft: its items were not run on the merged GDS.

Taps, the top's row-flag net and the whole sign-off
---------------------------------------------------

On commit b274226 the first whole sign-off of the wide ECO slice failed LVS alone: ``wells: 3 n-wells reach no tap (fill every row)`` at (63.6, 22.4), (61.4, 24.0) and (63.1, 24.5) um, inside the window. The base leaves the window's rows empty, so a run of new cells there that abuts no cell outside the window has an n-well of its own. The ECO script now fills a gap of one site between two runs, which is too narrow for a tap, and puts a tap cell against each run that still touches nothing outside the window (commit a00d3a0): 8 taps and 1 filler in the wide slice, 6 taps and 2 fillers in the tall one. The window's edges are taken to the last whole site, since the tall slice's window does not end on its row's site grid (the first try there stopped on a cell off the grid, DPL-0006). The sign-off counts neither taps nor fillers among the cells added (72 and 59, as before), and its LVS then passes.

The project's own flat timing of the ECO revision (section ECO revision of the own checks' record) failed setup by 658.2 ps on the top's net from ``u_controller.u_issue.cmd_rd_row_flag`` to the ECO's new ``row_flag`` register of the south slice. The base slices leave ``cmd_rd_row_flag`` unread, so their views give the pin no timing arc, and the top's repair never timed the net (1,295 ps from the launching clock edge). The top's layout flow now holds that net to the slices' budget for command inputs, 60 % of the period after the clock reaches the slice's pin, from placement to the repair on the routed database (commit fe9caff). The rebuilt top meets setup at +48.6 ps in its own report, and the flat timing of the ECO revision then passes: +32.0 ps setup at SS flat (+48.6 through the views), +22.8 and +9.3 ps hold at SS and FF. The top's own layout is the same in both revisions, so this is a change of the base's top, made before either revision is released.

Both ECO slice layouts were then signed off whole from the patched copy of commit fe9caff, SIGNOFF PASS, and the top with them after the base's top (run record Whole sign-off of both revisions).

The top with the ECO slices then failed its electrical item on the slew at the tall slices' ``cmd_rd_row_flag`` pin: the script had placed the new port buffer in the window, so the wire from the pin to the window, 80 um in the wide layout and 168 um in the tall one, was the top's load (36.3 fF in the tall view). The buffer now takes the nearest stretch of fill cells within 20 um of its pin (commit 69d7975), the ECO adds 70 cells in the wide layout and 59 in the tall one, and the top with the ECO slices passes the item (run record ECO port buffer, the ECO revision signed off again, and release runs).

Not done or not checked
-----------------------

* The kept window is left without fill, as the base leaves it, apart from the taps and one-site fillers above.
* The frozen exceptions name the swept gates as the present base layouts have them. A base laid out again can name them otherwise, and frozen then fails until the list follows.
* The new flip-flops join the chains that pass the window, so the chains are no longer within one flip-flop of each other. In the wide layout all eight join chain 3 (1,134 to 1,142 flip-flops); in the tall layout chain 3 gains one and chain 4 seven. Every stage inverts, so the outputs of the tall layout's chains 3 and 4 change polarity. ``build/eco/LAYOUT/reports/scan_chains.rpt`` holds the new order, and the project's own scan check passes on it (``make scan-shift-eco``).

