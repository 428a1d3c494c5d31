Timing constraints
==================

Every level is timed at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast (FF) corners for hold, in two modes. The SDC files are in ps and fF, as the ASAP7 libraries are, and each is arranged by clock and then by interface.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Shift mode
   * - ``ldpc_dec``
     - ``constraints/ldpc_dec.func.sdc``
     - ``constraints/ldpc_dec.shift.sdc``
   * - ``ldpc_slice``
     - ``constraints/ldpc_slice.func.sdc``
     - ``constraints/ldpc_slice.shift.sdc``
   * - ``ldpc_xbar``
     - ``constraints/ldpc_xbar.func.sdc``
     - ``constraints/ldpc_xbar.shift.sdc``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Levels
     - Functional (ps)
     - Shift (ps)
   * - ``clk``
     - all
     - 941.2
     - 10,000
   * - ``axi_clk``
     - top
     - 1,882.4
     - 10,000

Both clocks are created on their ports with their first rising edge at 0, so ``axi_clk`` rises with every second edge of ``clk`` and the timer times the paths between them as synchronous. The AXI registers drive the core's configuration as plain timed signals, so there is no false path or clock group between the two clocks. The sign-off configuration of the top lists them as related clocks.

In shift mode ``scan_en`` is 1 by case analysis and every clock runs at 10 ns. In functional mode ``scan_en`` is 0 by case analysis. The layout flow sets the Tcl variable ``scan_free`` to 1 before it reads the functional SDC, which leaves ``scan_en`` free, so that placement and repair also see the shift paths and fix their hold. The sign-off runs never set it.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
   * - setup uncertainty
     - 30 ps
   * - hold uncertainty
     - 8 ps
   * - derate, cells and nets
     - 0.95 early, 1.05 late
   * - derate, SRAM macros
     - 0.90 early, 1.10 late

The SRAM macros have one typical view only, so they take the larger derate that sign-off asks of such instances.

Every input is driven by ``BUFx4_ASAP7_75t_R``, the clocks included, and every output carries 10 fF. Port delays are set after the clocks, the case analysis, the drivers and the loads, with ``at_mean_arrival`` from the sign-off command's SDC procedures, so that after the clock tree they count from the mean clock arrival at the registers.

Top port budgets
----------------

The top's budgets are fixed by its sign-off limits. A budget is the time that the outside world uses, so it is the ``-max`` port delay. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``rx_*``
     - ``clk``
     - 375
     - 375
   * - ``dec_*``
     - ``clk``
     - 425
     - 425
   * - ``s_axil_*``
     - ``axi_clk``
     - 940
     - 940
   * - ``rst_n``, ``scan_*``
     - ``clk``
     - 470.6
     - 470.6
   * - ``axi_rst_n``
     - ``axi_clk``
     - 941.2
     -
   * - every port, shift mode
     - its clock
     - 5,000
     - 5,000

Partition port budgets
----------------------

Every partition port is driven by a register on one side and captured by a register on the other, so a port path holds only a clock-to-output delay or a setup time, a port buffer and the wire to the other partition. The budgets give the outside most of the period because the wire is the part that is not known until the top is placed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Share of 941.2 ps
     - Left inside (ps)
     - Needed inside (ps)
     - Needed outside (ps)
   * - slice ``fwd_*``, ``inv_*``; crossbar ``fwd_in_*``, ``fwd_out_*``, ``inv_in_*``, ``inv_out_*``
     - 470.6
     - 50%
     - 440.6
     - 150
     - 170
   * - slice ``rst_n``, ``cmd_*``, ``ld_*``, ``hd_*``, ``cfg_*``, ``st_*``; crossbar ``fwd_rot``, ``inv_rot``
     - 564.7
     - 60%
     - 346.5
     - 150
     - 500
   * - ``scan_*`` of both partitions
     - 470.6
     - 50%
     - 440.6
     - 150
     - 150
   * - every port, shift mode
     - 5,000
     - 50% of 10 ns
     - 4,970
     - 150
     - 500

"Left inside" is the period less the budget and the 30 ps of setup uncertainty. "Needed inside" is the worse of the two inside paths at SS: a register's clock-to-output (about 100 ps for ``DFFHQNx2`` at a few fF) and a ``BUFx4`` port buffer (about 50 ps) on an output, or a port buffer and a flip-flop's setup on an input. "Needed outside" adds the other partition's register and port buffer to the wire between them.

The data ports between the slices and the crossbar cross one channel of at most 12 um, which costs about 20 ps of wire, so half of the period on each side leaves both partitions about three times what they need.

The top's command, load, read-back, configuration and status ports reach the slices and the crossbar over the channel ring from the top's strips, up to about 300 um of buffered wire (about 350 ps at SS) after the top's own register and its fan-out to five blocks. These ports give the outside 60% of the period, which leaves the partition more than twice its own need.

The scan ports carry no functional data. In functional mode they take the same 50% as the data ports, and in shift mode every port takes half of the 10 ns period.

The budgets of the partitions are listed in their sign-off configurations, where the entries bind the SDC's ``-max`` delays from below.

Exceptions
----------

The constraints hold no false path, multicycle path, maximum delay or clock group. The only case analysis is the one on ``scan_en`` that selects the mode.
