Whole sign-off on the frozen outlines
=====================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a clean clone of commit 4d030da, with an empty build folder and an empty HOME. It made every level from synthesis to GDS and ran the whole sign-off of the crossbar and both slice layouts, each SIGNOFF PASS. The first attempt at the top's sign-off failed equivalence and the RTL comparison and was stopped (below). The top was then signed off in the same clone on commit f37d8d2, whose changes after 4d030da touch no layout: the top's sign-off configuration, the testbench and test cases (section Slice mutants of the verification document), the ECO's files and documents. Two earlier starts of the same command were stopped by hand: the first because the crossbar's spans still left 15.2 um between slices (record 21), the second because CI on the same commit failed the design item on a thirteenth bench run, ``test=single_error``, where the sign-off allows twelve (``bench/runs: 13 runs (at most 12)``); that burst became the second segment of ``test=low_snr``. The clone stood outside the project's folder, so the lock items read N/A there; ``signoff lock`` passes in the working checkout.

.. list-table:: Sign-off figures of the partitions (commit 4d030da)
   :header-rows: 1

   * - Figure
     - Wide slice (``ldpc_slice_ns``)
     - Tall slice (``ldpc_slice_we``)
     - Crossbar (``ldpc_xbar``)
   * - Verdict
     - SIGNOFF PASS, 27 items
     - SIGNOFF PASS, 27 items
     - SIGNOFF PASS, 26 items
   * - Setup / hold slack
     - +34.9 / +5.9 ps
     - +24.7 / +9.2 ps
     - +58.0 / +9.5 ps
   * - Die area (goal)
     - 22,334 um2 (22,400)
     - 22,326 um2 (22,400)
     - 6,702 um2 (6,750)
   * - Cell area
     - 6,085 um2
     - 6,166 um2
     - 3,150 um2
   * - Power (workload, TT)
     - 101.5 mW
     - 101.7 mW
     - 12.6 mW
   * - Static drop, VDD / VSS
     - 0.34 / 0.36 %
     - 0.33 / 0.36 %
     - 0.34 / 0.37 %
   * - Port-register skew, func at SS
     - 11.8 ps
     - 21.8 ps
     - 3.6 ps
   * - Mutants, all / control
     - 30 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
     - 29 of 30
   * - Coverage, lines / branches
     - 100 / 100 %
     - 100 / 100 %
     - 100 / 100 %

The first top run
-----------------

With the slices matched by master, the top's equivalence and RTL comparison found 16 macro inputs that differ:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 133 s
           fail macros: 16 of 4314 macro inputs differ from the synthesised netlist: g_slice[2].g_ns.u_slice/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 341 s
           error registers: 4 of 4621 registers' next states are undecided, with differences elsewhere: ...
           fail macros: 16 of 4314 macro inputs differ from the RTL: g_slice[2].g_ns.u_slice/scan_in[0], ...

They are the scan inputs of slices 0 and 2. The RTL drives them from the ``scan_in`` port, and the layout from the top's head flip-flops of each chain. With ``scan_en`` at 0 a slice's ``scan_in`` reaches no register, so the top's ``[[inserted]]`` entry now holds these pins at 0 as it holds ``scan_en``. Listing them as ports was refused (``matches no port of the final netlist``). On the working checkout's top layout both items then passed, equivalence in 110 s and the RTL comparison in 120 s, and the undecided registers went with the differences.

The top
-------

``signoff run signoff/ldpc_dec.toml --record -j 10`` then ran on the same layouts, 78 minutes: SIGNOFF FAIL on the static drop alone, with 27 items passed. Equivalence, the RTL comparison, the GDS items of DRC and LVS, and the levels check, the five items of record 17, now pass: the levels check finds each partition's own run PASS on the same GDS, and the merged GDS holds every cell of the database as drawn.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 230 s
   PASS  drc          3 of 3 items passed, 2427 s
   PASS  lvs          7 of 7 items passed, 2470 s
   FAIL  ir           0 of 2 items passed, 4152 s
           fail drop/VDD: 7.976 % (at most 2), 50.2 mV at g_slice[0].g_ns.u_slice (202.509, 298.429)
           fail drop/VSS: 7.5362 % (at most 2), 47.5 mV at g_slice[0].g_ns.u_slice (202.509, 298.045)
   PASS  levels       3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL ldpc_dec (not signed off): 27 passed; failed: ir

.. list-table:: Sign-off figures of the top (commit f37d8d2)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup / hold slack
     - +75.7 / +9.7 ps (through the partitions' views)
   * - Die area (goal)
     - 182,440 um2 (186,000)
   * - Power (workload, SS)
     - 431.9 mW, each slice and the crossbar with the power of its own run
   * - Port-register skew, func at SS
     - 23.2 ps (clk), 1.9 ps (axi_clk)
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.3 / 98.8 %

The drop was 1.78 % in record 17, where the slices counted only with the leakage of their views. Now each slice counts with its own run's power, and the run's voltage file shows how: each slice is one node on M1 at its centre (``g_slice[0].g_ns.u_slice,VDD,M1,202.5090,298.4290,0.579751``), so its 161 mA leaves the top's grid at that one point. The worst of the top's own cells is 0.6143 V on VDD (2.5 %), beside the north slice's node, and each slice's own run, with its current spread over its cells and fed at its 34 M6 pin shapes, gives 0.36 %. The drop of the spread load was not estimated here. A flat estimate of the top's M7 to M9 grid with each slice's current entering at its M6 pins comes next, and the grid is redesigned if that exceeds 2 %. The item stands in the pending list.
