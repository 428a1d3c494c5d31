Whole sign-off of both revisions
================================

Each of the seven sign-off configurations ran whole, one at a time, with ``--record -j 10``, in the working checkout: the crossbar and both slice layouts on commit fe9caff, the two ECO slice layouts from the patched copy of that commit, then the top and the top with the ECO slices. These are the runs that ``make signoff`` makes in this order. The make itself was not used, and the checkout was not clean: its layouts had been built stage by stage during the day (records 24 and the ECO's record), from the same committed scripts. The base partitions' layouts are those of record 22 (written 10:29 and 11:35; every figure of their runs equals record 22's); the top was made at 17:12 on commit fe9caff, with the new M8 and M9 grid of record 24 and the bound on the row-flag net (below); the ECO layouts were made at 16:58 with the ECO script of commit a00d3a0. The figures are in ``runs/signoff.csv``.

Partitions
----------

.. code-block:: text

   SIGNOFF PASS ldpc_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_slice_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_slice_we: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_slice_ns_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_slice_we_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the partitions
   :header-rows: 1

   * - Figure
     - Crossbar
     - Wide slice
     - Tall slice
     - Wide slice, ECO
     - Tall slice, ECO
   * - Setup / hold slack
     - +58.0 / +9.5 ps
     - +34.9 / +5.9 ps
     - +24.7 / +9.2 ps
     - +34.8 / +6.6 ps
     - +25.8 / +9.2 ps
   * - Die area (goal 6,750 / 22,400 um2)
     - 6,702 um2
     - 22,334 um2
     - 22,326 um2
     - 22,334 um2
     - 22,326 um2
   * - Cell area
     - 3,150 um2
     - 6,085 um2
     - 6,166 um2
     - 6,092 um2
     - 6,172 um2
   * - Power (workload, TT)
     - 12.6 mW
     - 101.5 mW
     - 101.7 mW
     - 101.6 mW
     - 101.7 mW
   * - Static drop (worst rail)
     - 0.37 %
     - 0.36 %
     - 0.36 %
     - 0.36 %
     - 0.36 %
   * - Mutants, all / control
     - 29 of 30 / none drawn
     - 30 of 30 / 15 of 20
     - 30 of 30 / 15 of 20
     - 30 of 30 / 16 of 20
     - 30 of 30 / 15 of 20
   * - Coverage, lines / branches
     - 100 / 100 %
     - 100 / 100 %
     - 100 / 100 %
     - 100 / 100 %
     - 100 / 100 %
   * - ECO: cells added / moved / removed (goal: added plus moved at most 200)
     -
     -
     -
     - 72 / 0 / 12
     - 59 / 0 / 11

In both ECO layouts the frozen items pass with the listed exceptions (the swept gates and the eight new flip-flops): pins, pin order, outline, placement and the clock tree are unchanged. Equivalence is proved against the patched RTL's synthesis, 9,078 of 9,078 registers. The RTL comparison rests 256 of 9,334 registers (``closed_state``) on random cycles, as in the base. The sign-off counts neither the tap cells nor the one-site fillers that the ECO added beside its new cells (wide slice 8 taps and 1 filler, tall slice 6 and 2; ECO record), so its counts equal the ECO's logic cells.

The top
-------

``signoff run signoff/ldpc_dec.toml --record -j 10`` ran from 18:39 to 20:01 (82 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 103 s
   PASS  rtl          6 of 6 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 3387 s
   OPEN  ir           0 of 2 items passed, 4336 s
           fail drop/VDD: 5.2165 % (at most 2), 32.9 mV at g_slice[0].g_ns.u_slice (202.509, 298.429) [open: tool: ...]
           fail drop/VSS: 5.2075 % (at most 2), 32.8 mV at g_slice[0].g_ns.u_slice (202.509, 298.045) [open: tool: ...]
   PASS  levels       3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - Figure
     - Value
   * - Setup / hold slack
     - +52.4 / +9.8 ps (through the partitions' views)
   * - Die area (goal 186,000 um2)
     - 182,439 um2
   * - Power (workload, SS)
     - 431.8 mW, each slice and the crossbar with the power of its own run
   * - Static drop
     - 5.22 % VDD, 5.21 % VSS at the north slice's centre node (open, 'tool:' row); own estimate with spread loads 1.08 % (below)
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.3 / 98.8 %

The levels item finds each partition's own run PASS on the same GDS. The drop is the only open item. With the top's M8 and M9 straps every 12.5 um it fell from 7.98 % (record 22) to 5.22 %, still on one node at the north slice's centre, where the sign-off puts the slice's whole current. The own estimate (``make ir-estimate``), which reads this run's instance power and the partitions' runs, gives 1.08 % worst (the schedule SRAM on VSS), 0.96 % at the north slice with its own 0.36 % added and 0.61 % at the top's own cells; with each partition's current on one via array it reads 64.1 % and fails, as it must.

The ECO slices' control draws leave four and five survivors. Four of them are the base's (``u_state.step``, ``u_edge.sign_c4``, ``u_edge.half0_sign``, ``u_state.active``), argued in the verification document. The fifth, in the tall ECO slice only, lies in the ECO's new logic: ``rtl/slice/ldpc_slice_config.sv:49``, ``u_core.u_config.write`` stuck at 1 in ``request && write``, in the logic of ``flag_offset``. With it a read of the slice window also writes ``FLAG_OFFSET`` in the slices that do not answer reads. No run reads 0x010C and then decodes flagged layers, so none catches it. That test belongs in the ECO's patch and is not written yet; the mutant stands as a listed miss.

The top with the ECO slices
---------------------------

``signoff run signoff/ldpc_dec_eco.toml --record -j 12`` ran from the patched copy of commit 2b83911, from 20:03 on. A first start on fe9caff's copy stopped at once on its frozen item (``frozen.start is the final layout itself``, with the start and the final layout the same file); 2b83911 gave the frozen table the base flow's routed DEF as its start, a file of the same content, and the sign-off refused that too. The ECO keeps the top's own layout by design, so the item is a 'tool:' row in the pending list, and ``make eco-top-frozen`` stands in: the ECO top's DEF is the base flow's routed DEF byte for byte.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  rtl          6 of 6 items passed, 140 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  lvs          7 of 7 items passed, 3795 s
   FAIL  ir           0 of 2 items passed, 4713 s
   FAIL  levels       2 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL ldpc_dec_eco (not signed off): 26 passed; failed: frozen, ir, electrical, levels; not applicable: antenna, rebuilt, faults, record

Setup +52.4 ps and hold +9.8 ps through the ECO slices' views; the sign-off's drop 5.22 % at the north slice's centre node, as in the base; the own estimate from this run's power, ``make ir-estimate-eco``, 1.08 % worst. The levels item reads each ECO slice's own run under ``build/signoff/LAYOUT_eco`` and the crossbar's.

Four items fail. The drop is the base's 'tool:' case; its pending row for ``ldpc_dec_eco`` was added after this run had read the pending list, so it reads FAIL, not OPEN. The frozen item is the 'tool:' case above. Two are real misses, found at the end of the run and not mended in it:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 2718 s
           fail slew/func/SS: 1 pins over; worst g_slice[1].g_we.u_slice/cmd_rd_row_flag 0.2514 ns (at most 0.1632)
   FAIL  levels       2 of 3 items passed, 0 s
           fail ldpc_xbar: .../signoff/ldpc_xbar/report.json says PASS, but changed since: rtl/slice/ldpc_slice.sv, ...

The top's flow bounds the delay of the net to ``cmd_rd_row_flag`` (commit fe9caff) but not its slew: the base view leaves the pin unloaded and gives it no transition limit, while the ECO view limits it to 163 ps. And the levels item reads the crossbar's run, made from the base checkout, against the patched copy's RTL, whose slice files differ; the crossbar needs a run seen from the patched copy, or the item a macro report that the patched copy accepts.
