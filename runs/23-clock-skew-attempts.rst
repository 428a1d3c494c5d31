Tall slice: clock tree skew
===========================

The own clock skew check (``make clock-skew``) reads the tall slice's tree at 33.7 ps at SS and 36.0 ps at FF on the layouts of the run record Whole sign-off on the frozen outlines, against the tree builder's bound of 30 ps (``clock_max_skew``). These runs read the worst leaves of that routed layout and try two changes to the clock tree stage. Each run starts from the slice's scan database and goes through the tree, global and detailed routing, repair and fill with the stage scripts of commit f464d85 and 4 threads, in ``build/exp/skew``. The skew is measured by the check's own script on each run's database and SPEF. No flow script or setting was changed.

Worst leaves of the routed layout
---------------------------------

The check's figures, derates off:

.. code-block:: text

   SS   latency clk flop 9070 240.3 273.9 33.7
   FF   latency clk flop 9070 156.0 192.0 36.0

.. list-table:: Extreme leaves at SS, routed and extracted
   :header-rows: 1

   * - Leaf net
     - Registers
     - Place (um)
     - Latency (ps)
   * - ``clknet_leaf_142_clk`` (BUFx12f, no gate)
     - 31 (``write_back_u6_data``, ``u_state.memory_write_data``, ``u_check.p_c5``)
     - x 59.5 to 63.8, y 43.3 to 110.8
     - 269.3 to 273.9
   * - ``clknet_0__11353_`` and three more behind clock gates
     - ``u_load.staged``
     - x 59 to 63, y 17 to 25
     - 270.0 to 271.8
   * - ``clknet_0__10261_``, ``clknet_leaf_1__11399_`` (behind clock gates)
     - ``u_check.g_lane[9].q_u2``, ``u_edge.half1_sign``
     - x 60 to 63, y 45 to 51; x 20, y 93 to 95
     - 270.3 to 270.9
   * - ``clknet_leaf_1__11084_`` and others behind clock gates
     - ``u_state.old_state``
     - x 11 to 22, y 148
     - 240.3 to 242.3

The cause given in the run record Layouts on the frozen outlines holds in part. The latest leaf does have 31 sinks and no clock gate, but it runs 67.5 um up the 8 um channel between bank 1 and the FIFO SRAMs, on 92.9 um of wire, not over 17 um. Its input net also feeds the clock buffers of two SRAMs (the FIFO's second half, 24.4 um away, and bank 1 part 1, 12.4 um away), which the tree stage hangs after the tree is built. In a re-run of the base tree stage, the tree alone read 27.3 ps at FF and 32.0 ps once these buffers were hung, with the long leaf's last register moving from 186.9 to 191.7 ps. The earliest registers are the state block's ``old_state`` registers behind clock gates, in the north-west corner above the SRAM columns, which is the corner farthest from the clock port at (122.2, 23.7). They are not near the state memory, which stands in the south-west corner.

Without that one leaf the layout would read 28.3 ps at FF and 31.6 ps at SS. At SS five gated leaves still end up to 1.6 ps over, three of them ``u_load.staged`` leaves at the south end of the same channel. The early side is crowded, with 187 leaves (737 registers) within 4 ps of the earliest at SS. The late side is thin, with 7 leaves above 270 ps at SS and only the long leaf above 186 ps at FF. Delaying the early gated leaves with a buffer each would therefore take hundreds of insertions, so that idea was not tried.

The figure of 26.2 ps before routing in the earlier record was read with the constraints' derates. Without them, the base tree stage reads 24.9 ps at SS and 31.8 ps at FF on placement estimates. Against the routed and extracted tree, a leaf moves by -12.3 to +6.8 ps at SS. The north half comes out 5 to 10 ps earlier once routed, and the south-west up to 3 ps later. Note that the estimate of the clock trunks follows the layers that the router expects to use. The ``set_wire_rc -clock -layer M5`` line in the tree stage does not set it. The estimate of the routed base came out the same with M4, M5, M6 or a made-up resistance. Building the tree with ``-balance_levels``, as tried before, gives the same tree because the router always balances the branches behind clock gates.

Attempts
--------

Attempt 1 bounds the span of a leaf with ``-sink_clustering_max_diameter 20`` on ``clock_tree_synthesis``, so that no leaf can run far along a channel. The longest leaf without a gate drops from 67.5 to 17.5 um, and the tree takes 2,265 leaf buffers instead of 2,094. The tree stage's estimate improves at FF (27.7 ps) but gets worse at SS (32.8 ps), because the repair after the tree slows a group of gated leaves at x 89 to 102 um. This estimate was not clearly better, so the attempt was not routed.

Attempt 2 builds the tree on estimates taken from the extraction rules that the repair and fill stages extract with (``rcx_patterns.rules``), set right after each ``set_wire_rc -clock`` line of the tree stage. For the base tree, estimates from these rules came within 0.5 ps of the extracted latency on average, where the stage's own estimate was 3.8 to 6.1 ps off. On its own, this change moved the long leaf to the first channel (``clknet_leaf_117_clk``, 15 registers over 87.7 um at x 21), and FF got worse. Combined with the span bound of attempt 1, the tree stage read 24.8 ps at SS and 25.3 ps at FF on the rules' estimate, against 35.3 and 39.3 ps for the base on the same estimate, so this combination was routed. A bound of 12 um read 27.6 and 25.3 ps, and was not routed.

.. list-table:: Tree stage, placement estimates without derates, SS / FF (ps)
   :header-rows: 1

   * - Tree
     - Stage's own estimate
     - Estimate from the rules
     - Leaf buffers
     - Longest leaf without a gate
   * - base
     - 24.9 / 31.8
     - 35.3 / 39.3
     - 2,094
     - 67.5 um
   * - span 20 um (attempt 1)
     - 32.8 / 27.7
     - 38.0 / 31.6
     - 2,265
     - 17.5 um
   * - rules (attempt 2)
     - 29.8 / 38.7
     - 30.6 / 42.3
     - 1,846
     - 87.7 um
   * - rules, span 20 um (attempt 2, routed)
     - 30.2 / 25.4
     - 24.8 / 25.3
     - 2,283
     - 21.3 um
   * - rules, span 12 um
     - 33.2 / 25.7
     - 27.6 / 25.3
     - 2,441
     - 11.6 um

Routed, the attempt came out worse than the base:

.. code-block:: text

   SS   latency clk flop 9070 241.8 281.8 40.0
   FF   latency clk flop 9070 155.4 192.9 37.6

.. list-table:: Routed and extracted, final stage
   :header-rows: 1

   * - 
     - Base
     - Rules, span 20 um
   * - Tree skew, SS / FF
     - 33.7 / 36.0 ps
     - 40.0 / 37.6 ps
   * - Setup, SS
     - +31.2 ps
     - +70.6 ps
   * - Hold, SS / FF
     - +26.1 / +9.6 ps
     - +21.9 / +8.7 ps
   * - Hold buffers inserted, tree / global route / repair
     - 1,898 / 2,085 / 498
     - 2,065 / 1,769 / 903
   * - Hold cells in the final layout
     - 3,667
     - 3,796
   * - Global route, gcells over the adjusted capacity
     - 1,149 (worst by 2 tracks)
     - 2,703 (worst by 5 tracks)
   * - Utilization
     - 0.520
     - 0.531

Neither run has an edge over the real routing capacity or a router marker left. The latest registers of the attempt sit on ``clknet_leaf_167_clk`` and ``clknet_leaf_168_clk``, two BUFx4 leaves in the FIFO channel at x 60 to 62 and y 42 to 62, which read 277.1 to 281.8 ps at SS. Their branch runs from the root west to the first channel at x 19 and back east. Along it the routed arrival falls further and further behind the rules' estimate: 7.5 ps at the level-3 buffer, 13.5 ps after the 45 um wire west, and 19 ps at the level-5 buffer, which also drives two SRAM clock buffers. The leaf input arrives at 243.5 ps against 222.7 ps. Across all leaves the attempt's routed latency differs from the rules' estimate by -3.1 to +21.5 ps at SS.

Conclusion
----------

Neither attempt meets the bound, so the flow stays as it is. The tall slice's tree skew remains listed as pending.

In both trees the per-leaf gap between the tree stage's estimate and the extracted routes spans 15 to 25 ps, close to the 30 ps bound itself. A tree built before routing therefore cannot be judged against the bound at the tree stage, by either estimate. An estimate from the global routes was no better, reading 47.5 / 48.6 ps for the base and 52.0 / 47.4 ps for the attempt. The base misses by a narrow, local margin: one long leaf at FF, and at SS that leaf plus five gated leaves, four of them in the FIFO channel. A change made on the routed, extracted tree and aimed at these few leaves looks more promising than a new tree, for example splitting the long leaf, or moving the two SRAM clock buffers off its input net. That was not tried here.

Not checked
-----------

The attempt was not signed off, and its scan chains, equivalence and abstracts were not checked. The wide slice and the top were not run with either change. Each setting was run once, so how much the routed skew moves from one route to the next is not known.
