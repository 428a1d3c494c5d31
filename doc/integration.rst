Integration notes
=================

The decoder ``ldpc_dec`` is delivered to chip integration as a hard block with every signal pin on its south edge. The OLT line-card chip places eight of them, two for each upstream port, each between its port's receiver and framer. These notes give what the chip must supply to the block and what it must keep at the block's boundary. The ports and registers are specified in the interface document, and the limits quoted here are the specification's. The block ships in two revisions, the base and an ECO that adds a second offset (section ECO revision). Both have the same outline, pins and power grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 1.0625 GHz (0.9412 ns)
     - 100 MHz
   * - ``axi_clk``
     - 531.25 MHz (1.8824 ns)
     - 100 MHz

``axi_clk`` must come from the same source as ``clk``, divided by two, so that it rises with every second rising edge of ``clk``. The block times the paths between the two clocks as synchronous paths and assumes that both arrive together, with 30 ps of setup and 8 ps of hold uncertainty on each. Keep the skew between them at the block's pins small, and include it in the chip's timing. The block derives no clock from another and holds no synchroniser.

Port delays count from the mean arrival of the clock at the block's registers. Balance the chip's clock tree to the clock insertion delay that the block's timing models give (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` and ``axi_clk``), so that the port budgets below hold at the pins.

In shift mode ``scan_en`` is 1 and both clocks must run at 100 MHz and in phase, because the AXI registers are on the scan chains too and a chain can pass from ``clk`` registers to ``axi_clk`` registers.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite side. Both are synchronous and active low, so their clocks must run while they are asserted, and each must be driven from its own clock domain. Hold a reset low for at least 16 cycles of its own clock. The two resets are independent, and either can be asserted alone at any time. The interface document, section Resets and accesses, gives the outcome of each case.

At power-up:

#. Start both clocks.
#. Assert both resets for at least 16 cycles of their own clocks.
#. Release them in either order.

No port accepts a transfer while the logic behind it is in reset. ``rx_ready`` and ``dec_valid`` are 0 during a core reset, and the AXI ready and response valid signals are 0 during an AXI reset. An access to a core-side register that arrives during a core reset waits until the reset ends, so software can start as soon as ``axi_rst_n`` is released.

Pins
----

The die is 505.386 um wide and 360.990 um high. Every signal pin is on M3 on the south edge, one every 0.072 um within a group, in the pin order of the neighbouring blocks: the receiver to the west, the framer and the control port to the east. Within a group the buses follow the order in the table, each from bit 0 up. The receiver is adjacent to the block and the framer farther away, which is why the framer's pins have the larger budget.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - receiver
     - ``rx_valid``, ``rx_ready``, ``rx_sob``, ``rx_eob``, ``rx_data[47:0]``
     - 74.0 to 77.7
   * - scan inputs of chains 0 to 7
     - ``scan_in[7:0]``
     - 89.2 to 89.7
   * - clocks, resets and scan
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_out[15:0]``
     - 213.7 to 215.1
   * - scan inputs of chains 8 to 15
     - ``scan_in[15:8]``
     - 401.9 to 402.4
   * - framer
     - ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_status[7:0]``, ``dec_data[63:0]``
     - 428.2 to 433.5
   * - control port
     - ``s_axil_`` with awaddr, awprot, awready, awvalid, wdata, wready, wstrb, wvalid, bready, bresp, bvalid, araddr, arprot, arready, arvalid, rdata, rready, rresp and rvalid
     - 433.6 to 442.1

The ``scan_in`` bits stand in two groups, each beside the slices that its chains enter first. The LEF abstract gives the exact pin shapes.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are its M9 straps. Each strap is 1.6 um wide and runs the full height of the die, from y = 1.07 to 359.92 um. ``VDD`` straps are centred at x = 13.33 + 12.5k um and ``VSS`` straps at x = 7.08 + 12.5k um, for k = 0 to 39, so the two alternate every 6.25 um. The chip must land its supply on every M9 strap, and no other layer carries a supply pin.

The top's grid was sized for a bump array of 50 um pitch with ``VDD`` and ``VSS`` in alternate columns (floorplan document, section Power); each bump column lies over one M9 strap of its rail. The static IR-drop budget is 3 % of the supply on each rail, from the bumps down to each cell. The top's grid takes 2 % of it and each partition's own grid 1 %. Drop before the bumps is the chip's. The sign-off analysis feeds each M9 strap along its whole length rather than at bumps, so its figure for the top leaves out the spread from the bumps into the straps. Check the drop again with the chip's real bumps.

Control port and start-up
-------------------------

Software sets the block up over the AXI4-Lite port before any codeword can be decoded. The schedule has no reset value, so it must be loaded after power-up.

#. Read ``ID`` (0x4C44_5043) and check that ``STATUS.CORE_RESET`` is 0.
#. With ``CONTROL.RUN`` at 0 (its reset value), write the schedule entries at 0x1000 + 4e, all byte strobes set, layer by layer up to the twelfth LAYER_END.
#. Write ``FRONT_END``, ``CODE`` and ``OFFSET`` (0x0100).
#. Write ``CONTROL`` with RUN = 1 and the chosen ET_EN and MAX_ITER.

To load another matrix, clear RUN, wait until ``STATUS.DECODING`` reads 0, and repeat steps 2 to 4. Bursts may keep arriving meanwhile. Their codewords wait and are decoded with the new matrix. A schedule write while RUN or DECODING is 1 answers SLVERR and changes nothing. After the last entry, check that ``STATUS.SCHEDULE_FAULT`` reads 0 before you rely on the decoder. After an AXI reset alone, every register, ``OFFSET`` among them, is back at its reset value and RUN is 0, so software must write steps 3 and 4 again. The decode of codewords already received resumes once RUN is 1. ``DECODED`` and ``FAILED`` count the delivered and failed codewords since the last AXI reset.

Limits at the boundary
----------------------

The chip must keep these limits at the block's pins in functional mode. An input delay is the part of the period that the chip's path to the pin may use, and an output delay is the part that the chip's path from the pin needs. The minimum delay of all ports is 0, so a signal must not change at a pin before the clock edge has reached the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rx_*`` (receiver)
     - ``clk``
     - 375 ps
     - 375 ps
   * - ``dec_*`` (framer)
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``s_axil_*``
     - ``axi_clk``
     - 940 ps
     - 940 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 470.6 ps
     - 470.6 ps
   * - ``axi_rst_n``
     - ``axi_clk``
     - 941.2 ps
     -

In shift mode every port has 5 ns, half of the 10 ns period, on each side. Every input must be driven at least as strongly as a ``BUFx4_ASAP7_75t_R``, and no output may see more than 10 fF.

Scan
----

The block is full scan with 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Each chain starts at a flip-flop of the top beside its pin, passes one chain of each of two slices, and ends in a tail of the top's own flip-flops. Chains 8 to 11 also pass a crossbar chain, which is why they are the longest. The top's chain report lists every stage, and the floorplan document, section Scan chains, explains the order.

.. list-table:: Chains of the base revision
   :header-rows: 1

   * - Chains
     - Slices passed
     - Crossbar
     - Flip-flops
   * - 0 to 3
     - north (``ns``) and east (``we``)
     - no
     - 2,664
   * - 4 to 7
     - north and east
     - no
     - 2,664
   * - 8 to 11
     - south (``ns``) and west (``we``)
     - 860 flip-flops
     - 3,130
   * - 12 to 15
     - south and west
     - no
     - 2,663 or 2,664

The chains hold 44,486 flip-flops. All chains shift at once, so a pattern takes 3,130 shift cycles, 31.3 us at 100 MHz, to load while the previous one unloads. Every stage inverts, because each flip-flop feeds the next from its ``QN``. Hold ``scan_en`` at 0 in functional mode.

Hand-off views
--------------

``make handoff`` writes the views of the base revision to ``build/handoff/base/``, and ``make handoff-eco`` those of the ECO revision to ``build/handoff/eco/``. Each revision has a folder for each layout (``ldpc_slice_ns``, ``ldpc_slice_we``, ``ldpc_xbar`` and the block, ``ldpc_dec``), and ``MANIFEST.txt`` lists every file with its sha256, the commit of the sources and the sign-off run of each level. ``grep -v '^#' MANIFEST.txt | sha256sum -c`` checks a copy.

.. list-table:: Views of a layout
   :header-rows: 1

   * - File
     - Contents
   * - ``LAYOUT.gds``
     - the layout that sign-off read, the partitions' layouts merged in at the top
   * - ``LAYOUT.lef``
     - abstract with pins, supply pins and blockages over every layer in use
   * - ``LAYOUT_SS.lib``, ``LAYOUT_TT.lib``, ``LAYOUT_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), in ps and fF
   * - ``LAYOUT.v``
     - netlist of the routed layout without fill and tap cells, with partitions and SRAMs as instances
   * - ``LAYOUT_SS.spef``, ``LAYOUT_TT.spef``, ``LAYOUT_FF.spef``
     - parasitics of the routed layout
   * - ``LAYOUT.func.sdc``, ``LAYOUT.shift.sdc``
     - the constraints of each mode
   * - ``reports/timing/MODE/CORNER/``
     - the sign-off run's timing reports of each mode and corner (setup, hold, slew, load, fanout, skew, period and pulse width)
   * - ``reports/ir/VDD.log``, ``VSS.log``
     - the sign-off run's static drop on each rail
   * - ``reports/run.txt``
     - the run's name, folder and verdict, and whether it read this GDS

Each timing model is written in a session with only its corner loaded, from the routed layout with its clock trees and extracted parasitics, and from the functional constraints without their ``set_driving_cell`` lines, which would otherwise be counted into every arc. The models keep the ``scan_en`` arcs. The block's own models take the partitions through the partitions' models of the same corner. There is one extraction with the kit's rules, so the three SPEF files of a layout are the same file.

The target stops, and names what is missing, when a layout, a view, a sign-off run or any of its reports is missing, when a report shows that its run did not finish, or when the run read another GDS. ``make handoff`` makes the partitions' layouts and views first. The block's own layout must already exist (``make signoff-layouts``), because its synthesis reads the partitions' views. ``make handoff-eco`` makes nothing and needs the ECO's layouts, views and sign-off runs (``make eco-help``).

The SDC files read the sign-off environment's ``at_mean_arrival``, which offsets each port delay by the mean clock arrival at the block's registers. Outside that environment, define it or write the delays of section Limits at the boundary against the same reference.

Estimates
---------

These figures rest on views that are not the final silicon's, so they are estimates:

* Every timing figure through an SRAM. The kit gives the SRAMs a Liberty view at one typical corner only. That view is used at SS, TT and FF alike, with an OCV derate of 10 % in place of the 5 % that the cells take, in the sign-off reports and in the timing models.
* The SRAMs' power. Drop analysis takes 4 mW for each ``fakeram_256x64`` and 2.5 mW for each other SRAM, 186.5 mW for the block (specification, section Power and IR drop).
* The SRAMs' layout. The kit gives the SRAMs as LEF only, so every GDS draws them from their LEF pins and blockages. The chip must merge the real SRAM layouts and check them.
* The block's own timing. Its sign-off and its timing models see each partition through the partition's Liberty model, so they leave out the paths inside the partitions, which the partitions' own runs cover.
* The top's static drop, which feeds the M9 straps along their length (section Power).

ECO revision
------------

The ECO revision adds ``FLAG_OFFSET`` at 0x010C in the slice window (RW, bits 2:0, reset value 1). A layer whose first schedule entry has ROW_FLAG set is closed with ``FLAG_OFFSET`` in place of ``OFFSET``. The ECO's interface document gives the details. With no layer flagged it decodes as the base, but a schedule written for the base with ROW_FLAG set decodes differently unless ``FLAG_OFFSET`` equals ``OFFSET``. After an AXI reset, 0x010C reads 1 in the ECO revision and 0 in the base, so software can tell them apart.

The change is made in the two slice layouts alone. The outline, pins, power grid, macro placement, clock tree, crossbar and the top's own layout stay as in the base, so the block's LEF and netlist are the same. Its GDS and timing models differ through the slices. The row flag reaches every slice in both revisions; only the ECO's slices read it, through a buffer at the pin as every other input has, so the pin loads the top's net with one buffer's input (0.63 fF in the wide layout, 0.67 fF in the tall one, at SS) where the base's unread pin loads it with 0.01 fF. The base's layout already holds the top's net to it within the slices' input budget, so the same top meets timing with either revision's slices. The ECO's eight new flip-flops in each slice join that slice's existing chains, so some chains are longer than in the table above. The ECO layouts' chain reports give the lengths.
