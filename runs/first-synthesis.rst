First synthesis by level
========================

The first full synthesis of every level ran at SS against 0.9412 ns, with the slow Liberty of all three threshold flavours and the SRAMs as black boxes (``make synth-ldpc_slice``, ``synth-ldpc_xbar``, ``synth-ldpc_dec``; figures from ``build/<level>/synth/summary.txt``). It was made to check the plan's size estimates before the outlines were fixed.

.. list-table:: Cells by level against the estimates
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - SLVT
   * - slice (each of four)
     - 19,000
     - 24,686
     - 9,070
     - 1,180
     - 4,525
     - 2.4 %
   * - crossbar
     - 22,000
     - 18,616
     - 3,440
     - 0
     - 2,524
     - 0.7 %
   * - top, own logic
     - 13,000
     - 12,145
     - 4,371
     - 669
     - 2,143
     - 0.5 %

The slice came out 30 % over its estimate, because it holds about 9,100 flip-flops against the 4,700 that the estimate assumed. Most of the difference is the check state: the old state of the layer being read and of the next one, and the closed state of the layer being written back and of the next one, 4,096 flip-flops in all (specification, section Memories). The crossbar came out 15 % under, as its two register ranks (3,328 port flip-flops) and a log shifter between them need no more. The whole decoder synthesizes to about 129,500 cells, against the 111,000 of the estimate, and stays under the locked planned sizes (38,000, 44,000 and 26,000), which allow 1.5 times that.

The outlines were sized from these areas with the flip-flops grown into scan flip-flops (floorplan document, section Outlines): the slice's core is 20,280 um2 instead of the first 154 x 102 um, and the cluster of the top grew from 304 to 331.4 um square. The specification's size estimates were corrected to these figures.

Not checked here: the cell counts after placement, which add buffers, hold cells and the clock tree (the partitions' run records give them).
