Slice packings compared
=======================

Both layouts of the slice were floorplanned and placed from the same netlist at the same core area (20,280 um2), to decide whether the outline holds for the tall layout, whose four SRAM columns leave only narrow channels (floorplan document, section Slice). Figures are from the placement reports under ``build/ldpc_slice/<layout>/``, at SS with the constraints' derates and uncertainty and ideal clocks.

.. list-table:: Placed results at one core area
   :header-rows: 1

   * - Figure
     - ``ldpc_slice_ns`` (two rows)
     - ``ldpc_slice_we`` (four columns)
   * - die
     - 175.518 x 117.360 um
     - 117.360 x 175.512 um
   * - utilization after placement
     - 54.5 %
     - 54.5 %
   * - setup WNS, TNS
     - +53.0 ps, 0
     - +38.0 ps, 0
   * - gcells using the 25 % reserve of a layer
     - 801, by at most 5 tracks
     - 1,952, by at most 5 tracks
   * - gcells over the real capacity
     - 0
     - 0

The tall layout is the more crowded, as its channels of 4.5 and 8.0 um between the columns take the SRAMs' pin wires, but neither layout exceeds the real routing capacity, and both meet timing with margin. The outline therefore stands for both layouts. Both later routed with no overflow and no router markers (run records 05 to 09), the tall layout at +15.1 ps and the wide one at +42.1 ps of setup slack after routing (table, run 10).

Utilization rose from the 52 % of the outline to 54.5 % in placement, mostly by the buffers that fan out the one tie cell holding the 1,180 clock gates' test pins low before scan is stitched. After the clock tree and hold repair it reached 60 to 61 % (table, runs 9 and 10).
