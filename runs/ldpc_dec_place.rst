Top: pinwheel floorplan and placement
====================================

The top was placed for the first time with the real netlist: the slices and the crossbar as hardened blocks, read through the SS views and LEF abstracts of their routed layouts (partition run 9, rewritten before run 7), and the top's own 11,983 cells (12,008 from run 7) with their 4,371 flip-flops swapped for scan flops. Timing is at SS with the constraints' 5 % derates and 30 ps of setup uncertainty, with ideal clocks. Each run took about a minute from the floorplan to the picture on 4 threads, in under 1 GB.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - TNS (ps)
     - Overflow (gcells, worst)
   * - 1
     - outline fitted to the cluster, hard placement blockages over the crossbar channels
     - stopped in the legal placement check
     -
     -
   * - 2
     - rows cut out of the crossbar channels instead
     - -322.7
     - -3,429
     - 8,327, 13 tracks
   * - 3
     - units' registers held in strips by regions, core access east
     - -314.0
     - -13,967
     - 12,009, 28 tracks
   * - 4
     - core access left free
     - -436.5
     - -16,064
     - 10,973, 30 tracks
   * - 5
     - core access west
     - -890.7
     - -2,513
     - 11,157, 27 tracks
   * - 6
     - gates join the strip of most of their neighbours, regions lifted before repair
     - -383.2
     - -15,536
     - 12,239, 14 tracks
   * - 7
     - new netlist and partition views, scripts of run 6
     - -777.1
     - -34,557
     - 11,952, 13 tracks
   * - 8
     - a gate joins a strip only when its neighbours lie in that strip alone
     - -298.4
     - -13,344
     - 11,936, 13 tracks

Outline and channels
--------------------

The cluster now stands on the core's south and north edges, and the outline follows from the abstracts: 467.208 x 333.72 um at 1.4 to 1, against 476.28 x 340.2 um before. Run 1 kept cells out of the four channels between the crossbar and the spans by placement blockages, but the taps and end caps were already in those rows:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1226).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan now cuts the rows out of those channels before the taps are placed. The floorplan check passes with every channel at 10.00 um and every slice facing all 76.7 um of its crossbar edge.

Strips
------

Without strips (run 2) the timing-driven placer drew the controller into the pinwheel's north-east corner (median at 291, 306 um) while its schedule SRAM stands at the west edge, and the worst path ran through the schedule logic (``access_sum`` to ``access_word``, -322.7 ps). Run 3 held the units' registers in their strips by regions. The controller then sat beside its SRAM, but its single-cycle schedule handshake with ``ldpc_core_access`` in the east strip crossed the die (-314 ps, ``sch_rsp_valid`` to ``acc_rsp_rdata``). Left free (run 4), the core access went east again. In the west strip (run 5) the schedule paths met, and the request and response with ``ldpc_regs`` failed instead.

Run 5 also showed a fault of the regions. Only the named registers were in the groups, and the legaliser keeps every other cell out of a region, so it moved 190 cells of the global placement by more than 20 um and left slews of up to 1.5 ns. A rerun of the stage on the same global placement showed the furthest move:

.. code-block:: text

   max displacement          252.2 u
   _16771_/A                             320.00 1487.39 -1167.39 (VIOLATED)

In run 6 each gate joins the strip that most of its neighbours on nets of up to 16 pins are in (9,562 cells west, 2,376 east, the reset trees free), and the top's ``place.tcl`` lifts the regions before repair. Legalisation then moved one cell of the global placement by more than 20 um.

Run 7 repeated run 6 on a new netlist and new partition views and read -777.1 ps. The core reset's root reached the AXI read data through gates that had joined the west strip by a majority of their neighbours, so the path crossed the die twice. In run 8 a gate joins a strip only when its neighbours on small nets lie in that strip alone (9,506 cells west, 2,301 east), and the gates between the strips are placed freely. The reset paths then met.

.. list-table:: Before and after the strips
   :header-rows: 1

   * - Figure
     - Run 2, no strips
     - Run 8, strips
   * - controller, median position (um)
     - 291, 306 (north-east corner)
     - 51, 167 (west strip)
   * - setup WNS / TNS at SS (ps)
     - -322.7 / -3,429
     - -298.4 / -13,344
   * - hold WNS at SS, ideal clocks (ps)
     - -5.9
     - -6.3
   * - utilization of the top's cells
     - 4.6 %
     - 4.7 % (3,065 of 65,557 um2)
   * - overflow estimate
     - 8,327 gcells, 13 tracks
     - 11,936 gcells, 13 tracks

Run 8 is the result, with 70 failing endpoints. The strips cost timing, because most paths between them are single-cycle and about 350 um long. The worst of each kind:

.. code-block:: text

   -298.4 ps  u_regs.acc_req -> u_core_access.state[1]                     370.0 um   50 ends
   -251.1 ps  u_core_access.acc_rsp_toggle -> u_regs.s_axil_rdata[14]      344.5 um   14 ends
   -226.5 ps  dec_ready -> u_output.beats_left[2]                           31.3 um    1 end
   -163.0 ps  u_controller.u_sequence.out_valid -> u_output.beats_left[1]  346.5 um    4 ends
   -132.2 ps  u_regs.shorten[5] -> u_frontend.is_shortened                 353.2 um    3 ends
    -48.4 ps  u_frontend.u_table.square_high[0] -> square_high[13]          11.9 um    1 end
    -20.0 ps  g_slice[1].u_slice/scan_out[4] -> scan_out[4]                364.4 um    3 ends

Lengths are the Manhattan distance from the launching cell to the capturing one. The buses from the strips to the slices all meet timing. The worst of each kind:

.. code-block:: text

   cmd_rd  slice 1   +99.6 ps  298.2 um     cmd_wb  slice 2  +153.1 ps  344.4 um
   cmd_ld  slice 2  +145.2 ps  247.8 um     ld_     slice 1   +83.3 ps  381.4 um
   hd_rd   slice 0  +222.8 ps  337.0 um     cfg_    slice 1  +111.4 ps  459.7 um

The overflow lies mostly along the south slice (up to 308 % of the capacity near 368.2, 3.4 um), where west-to-east nets such as the clocks, resets and the register handshake run along the die's edge or across the slice.

Early sign-off
--------------

``signoff run signoff/ldpc_dec.toml --early build/ldpc_dec/ldpc_dec/place.def`` stops in its first steps, because the sign-off configuration knows no ``ldpc_slice_ns`` or ``ldpc_slice_we``:

.. code-block:: text

   ERROR placement    0 of 1 items passed, 4 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (ldpc_slice_ns) for instance (g_slice\[0\].u_slice)
   SIGNOFF FAIL ldpc_dec (not signed off): 1 passed; failed: placement, sdc, constrained, exceptions

A copy of the configuration under ``build/``, with the two layouts' and the crossbar's LEF and SS view added as macros, passed lock, the tap rule, exceptions and constrained, and failed only the derate check of the partitions, which have a single view there:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 111 s
   PASS  constrained  19 of 19 items passed, 111 s
   FAIL  sdc          19 of 21 items passed, 111 s
           fail derate/func: g_slice[0].u_slice, g_slice[2].u_slice, g_slice[1].u_slice and 2 more: derated 5%, with a typical view only (at least 10% each way)

Not done
--------

The top misses the target of -47 ps by 251 ps. The paths between the strips need a register stage in the RTL or multicycle constraints on the data that the handshake holds stable, and ``dec_ready`` feeds too deep a cone for its 425 ps budget. Both early sign-offs gave the same verdicts on run 6's and run 8's layouts; the lines above are from run 6. No routing, clock tree or hold repair was run, and the picture shows the placement density only.
