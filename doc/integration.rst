Integration notes
=================

The decoder ``ldpc_dec`` is delivered to chip integration as a hard block with every pin on its south edge. The OLT line-card chip places eight of them, two for each upstream port, each between its port's receiver and framer. These notes give what the chip must supply to the block and what it must keep at the block's boundary. The ports and registers are specified in the interface document, and the limits quoted here are the specification's.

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

Port delays count from the mean arrival of the clock at the block's registers. Balance the chip's clock tree to the clock insertion delay that the block's timing view gives, so that the port budgets below hold at the pins.

In shift mode ``scan_en`` is 1 and both clocks must run at 100 MHz, because the AXI registers are on the scan chains too.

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

Every external pin is on the south edge, in the pin order of the neighbouring blocks. From west to east come the receiver's pins (``rx_*``), then the clocks, resets and scan pins, then the framer's pins (``dec_*``), then the control port (``s_axil_*``). The receiver is adjacent to the block and the framer farther away, which is why the framer's pins have the larger budget. The floorplan document gives the exact order and positions.

Control port and start-up
-------------------------

Software sets the block up over the AXI4-Lite port before any codeword can be decoded. The schedule has no reset value, so it must be loaded after power-up.

#. Read ``ID`` (0x4C44_5043) and check that ``STATUS.CORE_RESET`` is 0.
#. With ``CONTROL.RUN`` at 0 (its reset value), write the schedule entries at 0x1000 + 4e, all byte strobes set, layer by layer up to the twelfth LAYER_END.
#. Write ``FRONT_END``, ``CODE`` and ``OFFSET`` (0x0100).
#. Write ``CONTROL`` with RUN = 1 and the chosen ET_EN and MAX_ITER.

To load another matrix, clear RUN, wait until ``STATUS.DECODING`` reads 0, and repeat steps 2 to 4. Bursts may keep arriving meanwhile; their codewords wait and are decoded with the new matrix. A schedule write while RUN or DECODING is 1 answers SLVERR and changes nothing. After the last entry, check that ``STATUS.SCHEDULE_FAULT`` reads 0 before you rely on the decoder. After an AXI reset alone, all registers, ``OFFSET`` among them, is back at its reset value and RUN is 0, so software must write steps 3 and 4 again. The decode of codewords already received resumes once RUN is 1. ``DECODED`` and ``FAILED`` count the delivered and failed codewords since the last AXI reset.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Where make builds it
   * - gate netlist
     - ``ldpc_dec``, ``ldpc_slice``, ``ldpc_xbar``
     - ``build/LEVEL/synth/LEVEL.v`` (``make synth-LEVEL``), and the placed netlist of each layout under ``build/LAYOUT/``
   * - SDC, modes func and shift
     - every level
     - ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``, kept in the repository
   * - Liberty, SS and FF
     - partitions (for the top), and the block (for the chip)
     - ``build/LAYOUT/views/``
   * - LEF abstract
     - partitions (for the top), and the block (for the chip)
     - ``build/LAYOUT/views/``
   * - SPEF
     - every layout
     - ``build/LAYOUT/``
   * - GDS
     - every layout, base and ECO revision
     - ``build/LAYOUT/``

The layouts are ``ldpc_slice_ns``, ``ldpc_slice_we``, ``ldpc_xbar`` and ``ldpc_dec``. ``make signoff`` rebuilds every level from a clean checkout and runs the sign-off. In this revision it reaches placement only. The routed views (GDS, SPEF, and the block's own LEF and Liberty) are not built yet.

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

In shift mode every port has 5 ns, half of the 10 ns period, on each side. Every input must be driven at least as strongly as a ``BUFx4_ASAP7_75t_R``, and no output may see more than 10 fF. The block's static IR-drop budget of 3% a rail is taken from its connections to the chip's bump array down to each cell, and drop before the bumps is the chip's. The block's SRAMs draw 186.5 mW, as the specification, section Power and IR drop, derives.
