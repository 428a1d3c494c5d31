Top supply grid
===============

The whole sign-off of record 22 failed the top on its static drop alone: 7.98 % on VDD and 7.54 % on VSS against 2 %, worst at the north slice. These runs estimate the drop of the real, spread load, redesign the top's M8 and M9 straps on that estimate, and read the sign-off's drop item again on the new grid. They ran on commit f464d85 and the layouts of that commit, in the working checkout.

How the sign-off places a partition's current
---------------------------------------------

``signoff run`` of a configuration that includes ``signoff/ldpc_dec.toml`` and gives the partitions the power of their record-22 runs (101.5, 101.7 and 12.6 mW), with ``--only ir`` and ``--out build/so-top-ir2``, wrote the voltage and current files of VDD. Each partition is one node at its centre (``g_slice[0].g_ns.u_slice,VDD,M1,202.5090,298.4290,0.579774``), and the largest currents run in the M6 pin stripes, the one M7 strap and the M8 straps next to that point (``M7,198.5040,293.0290,M7,198.5040,293.8000``, 7.9 mA; ``M8,195.2070,320.2070,M8,198.2700,320.0480``, 15.0 mA). The 161 mA of a slice thus enters the top's grid at one place. A slice draws its current through its whole M6 pin grid, which the top's M7 straps join with 391 via arrays of 28 cuts for each rail (north slice, counted on the routed database).

The own estimate
----------------

``scripts/ir_estimate.py`` (``make ir-estimate``) solves the top's supply grid from M4 to M9 as a resistor network: every wire and via array of VDD and VSS on those layers, sheet resistances from the platform's resistance per um at each layer's width (M8 and M9 take M7's 0.401 ohm a square), via arrays at the platform's resistance a cut divided by their cuts. It feeds the net at its M9 pins along their length, as the sign-off does. Loads:

* each partition's current (its own run's power at 0.63 V) is shared equally by the M6-M7 via arrays on its pins, and the partition's own run's drop, fed at ideal pins, is added to the drop there;
* the schedule SRAM's current is shared by the M4-M5 via arrays on its pins;
* each of the top's own cells' current (the top run's instance table) goes to the M4 end of the nearest rail stack. The M1 and M2 rails and the vias below M4 are not modelled.

With ``--model point``, each partition's current goes instead on the top of the one via array nearest its centre; the check must fail on that (``make ir-estimate-bad``), and does. This is the estimate's bad input, not a copy of the sign-off's model: it reads 486 mV at the north slice, where the sign-off, whose centre node also reaches the M6 pin stripes, reads 50 mV. The estimate leaves out the spread from real bumps into the M9 straps, which neither it nor the sign-off counts.

.. list-table:: Own estimate, spread loads, worst of VDD and VSS (``build/exp/ir``)
   :header-rows: 1

   * - Top grid
     - North slice (top grid + own run)
     - Schedule SRAM
     - Top's own cells
     - Verdict
   * - Record 22: M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 25 um
     - 11.74 mV, 1.86 % + 0.36 % = 2.22 %
     - 1.66 %
     - 0.99 %
     - FAIL
   * - M7 every 5.4 um
     - 1.61 %
     - 1.23 %
     - 0.80 %
     - PASS
   * - M8 and M9 every 12.5 um
     - 0.95 %
     - 1.11 %
     - 0.67 %
     - PASS
   * - both
     - 0.78 %
     - 0.80 %
     - 0.61 %
     - PASS

The variants were drawn by the same grid commands on the record-22 routed database (``build/exp/ir/variant.tcl``), with the record-22 figures of power. The spread load of the old grid breaks the top's 2 % share, so the grid is redesigned, as planned. M7 carries the top's signals, so it keeps its pitch; M8 and M9 carry only the supply, and their pitch halves: 1.6 um straps every 12.5 um for each rail, VDD and VSS alternating every 6.25 um (``flow/ldpc_dec/pdn.tcl``).

The new top
-----------

``make signoff-files-ldpc_dec THREADS=4`` remade the top from its floorplan with the new grid: setup +99.0 ps at SS, hold +25.3 / +11.4 ps at SS / FF in the flow's final report, and the router left no marker. On that layout:

.. code-block:: text

   ir_estimate: build/ldpc_dec/ldpc_dec/final.odb, spread loads, 0.630 V, limit 2.00 %
     VDD g_slice[0].g_ns.u_slice    3.78 mV at its pins, 0.96 % (own drop 0.36 % added)
     VDD u_controller.u_schedule.u_sram.u_macro 6.33 mV at its pins, 1.00 % (SRAM)
     VDD top cells: 3.38 mV, 0.54 % at the rail stack at 206.77 144.45 (rebuffer2169)
     VSS u_controller.u_schedule.u_sram.u_macro 6.78 mV at its pins, 1.08 % (SRAM)
   ir_estimate: PASS, worst 1.08 % of the supply against 2.00 % (spread loads)

The sign-off's drop item on the new top (``--only ir``, ``--out build/so-top-ir3``, same partition powers) reads 0.597151 V at the north slice's centre node, 32.8 mV or 5.2 % on VDD, against 7.98 % before. The run was stopped once VDD was read. The figure falls with the grid but stays at a single node that no real current reaches: a partition's own run spreads its current over its cells and feeds it at its pins, and gives 0.36 %.

Conclusion
----------

The top's drop item stays in the pending list with a reason that starts with 'tool:': the sign-off puts each hardened partition's whole current on one node at its centre, which no partition of this design draws, so its figure (5.2 % on the new grid) can't judge the top's grid. The own estimate stands in for it and runs with the own checks: 1.08 % worst on the new grid, with each partition's own drop added.
