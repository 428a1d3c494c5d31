Top: pinwheel floorplan and placement
====================================

The top was placed for the first time with the real netlist: the slices and the crossbar as hardened blocks, read through the SS views and LEF abstracts of their routed layouts (partition run 9, rewritten before run 7), and the top's own 11,983 cells (12,008 from run 7) with their 4,371 flip-flops swapped for scan flops. Runs 9 to 12 read the netlist of the RTL in which every signal between the controller and the output is registered at both ends (12,275 cells in run 9, 12,380 in run 10 and 12,422 with 4,531 flip-flops in runs 11 and 12, as the RTL changes landed), and runs 11 and 12 read newly written slice views. Timing is at SS with the constraints' 5 % derates and 30 ps of setup uncertainty, with ideal clocks. Each run took about a minute from the floorplan to the picture on 4 threads, in under 1 GB.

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
   * - 9
     - ``ldpc_regs`` in the west strip, a 12 um channel between the cluster and the core's south edge, registered netlist
     - -87.1
     - -698
     - 3,411, 13 tracks
   * - 10
     - new netlist (LLR table, output steering)
     - -88.0
     - -717
     - 3,647, 13 tracks
   * - 11
     - new slice views, scan inputs of the south slice in the gap east of it
     - -59.1
     - -417
     - 3,139, 14 tracks
   * - 12
     - scan inputs of the north slice at the west end of the corner below the west slice
     - -54.5
     - -270
     - 3,531, 13 tracks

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

South channel and the registers in the west strip
---------------------------------------------------

Run 8 left two faults. The worst paths were the request and response between ``ldpc_regs`` in the east strip and ``ldpc_core_access`` in the west strip, 370 um apart. And the global router overfilled the die's south edge: the cluster stood on the core's south edge, and no signal layer of the top runs east to west over a partition (the partitions are blocked up to M6 and M7 runs north to south), so the nets between the strips ran along the 1.08 um core margin under the south slice.

In run 9 ``ldpc_regs`` joins the core access in the west strip and the control port's pins stay under the east strip, so its paths cross the die instead, with 940 ps of the 1.88 ns period inside. The cluster stands 12 um above the core's south edge, and the outline follows with 1.4 to 1:

.. code-block:: text

   outline 484.218 x 345.870 um (1.4000 to 1), cluster 331.40 um square
   strip west: 10360 cells of u_frontend u_controller u_core_access u_regs, from 1.1 to 76.5 um
   strip east: 1996 cells of u_output, from 407.9 to 483.1 um

In the global routes of run 12, 133 nets cross the channel under the south slice (mostly the control port's) on about 3 um of the M2, M4 and M6 tracks, and 354 repeaters stand in the channel's rows there. Every path between the strips met from run 9 on, and the paths that failed were scan ports, with one inside the front end's LLR table.

In run 10 the south slice's scan inputs crossed 306 um from the corner below the west slice to its ports, which face the gap east of it. Run 11 put ``scan_in[15:8]`` in that gap, and those paths met. Run 12 put ``scan_in[7:0]`` at the west end of the corner, so that they reach the north slice up the west strip: 250 um instead of 318 um, and -16.8 ps instead of -59.1 ps. Run 11 also read new slice views, which moved the east slice's scan outputs from -88.0 ps to -53.1 ps, so runs 10 and 11 compare only in their pins.

Both overflow figures below come from global routing of the placed DEF, once with 25 % of every layer kept back (the flow's estimate) and once at the full capacity.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 12
   * - die (um)
     - 467.208 x 333.72
     - 484.218 x 345.87
   * - setup WNS / TNS at SS (ps)
     - -298.4 / -13,344
     - -54.5 / -270
   * - failing endpoints
     - 70
     - 14
   * - worst path between the strips (ps)
     - -298.4
     - met
   * - hold WNS at SS, ideal clocks (ps)
     - -6.3
     - +20.3
   * - overflow with 25 % kept back
     - 11,936 gcells, 13 tracks
     - 3,531 gcells, 13 tracks
   * - overflow at full capacity
     - 10,175 gcells, 3 tracks
     - 777 gcells, 3 tracks
   * - most crowded spot
     - 311 % at 368.2, 2.3 um (south edge)
     - 217 % at 204.1, 141.4 um (crossbar's south-west corner)
   * - utilization of the top's cells
     - 4.7 % (3,065 of 65,557 um2)
     - 4.0 % (3,061 of 77,053 um2)

The failing endpoints of run 12, the worst of each kind, with the Manhattan distance between the pins:

.. code-block:: text

   -54.5 ps  g_slice[1].u_slice/scan_out[7] -> scan_out[7]           366.5 um   7 ends
   -16.8 ps  scan_in[7] -> g_slice[0].u_slice/scan_in[7]             249.6 um   5 ends
    -2.0 ps  u_frontend.u_table.s2_length[0] -> divisor[23]            8.6 um   1 end
    -0.6 ps  u_xbar/scan_out[1] -> scan_out[9]                        208.6 um   1 end

The paths that cross the die and meet:

.. code-block:: text

   +188.4 ps  s_axil_awvalid -> u_regs.state[1]                      364.8 um
   +359.7 ps  u_regs.s_axil_arready -> s_axil_arready                362.5 um
   +218.9 ps  dec_ready -> u_output.skid_select                       68.0 um
   +146.8 ps  u_reset.core_root -> dec_valid                         349.9 um
    +87.1 ps  u_controller.u_loader.ld_data[0] -> g_slice[1].u_slice/ld_data[0]   327.4 um

The east slice's scan outputs leave the slice 248 ps after the clock, and the constraints keep 470.6 ps outside the port, so the 366 um to the pins must take at most 192 ps. The route runs down the east slice's span channel, along the north one and down the west one, which have no rows, then down the channel between the west and south slices. It takes 194 to 247 ps, depending on how many buffers repair put on it. The slice's scan ports lie 275 um from the south edge, so no pin outside the south slice is nearer. A trial with these pins in the gap east of the south slice gave -54.2 ps, and a repair at full effort on run 12's global placement gave the same -54.5 ps, so neither was kept. The remaining overflow lies where the two span channels meet at the crossbar's south-west corner.

Three span bits from the crossbar into the north slice (``fwd_chk[129]``, ``[141]`` and ``[177]``) exceed the slice's slew limit by up to 36 ps since run 11: the crossbar's output drives the slice's new input load of 17 fF, and the span channels hold no rows for a buffer. Many span inputs of the partitions' views load their net with 6 to 17 fF, so repair buffers about 1,000 of the 3,328 span nets in run 8 and run 12 alike, with the buffers beside the channels. A trial that kept every span net unbuffered left 21 pins over their slew limit and more overflow (972 gcells at full capacity, up to 229 %), so the buffers are not the cause of the crowding at the crossbar's corner.

Early sign-off
--------------

The sign-off configuration now lists both slice layouts and the crossbar as hardened blocks, each with its LEF abstract, its Liberty view at SS, TT and FF and the GDS of the partition's final stage. With a view at every corner the partitions take the constraints' 5 % derates, and the rule for a block with a typical view only, which failed run 8's trial copy, no longer applies. The layouts have the slice's ports, so make writes the slice's RTL under each layout's name for their model (``build/ldpc_dec/views/``), which the early check reads where a layout has no LEF yet. On run 12's placed DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 120 s
   PASS  constrained  19 of 19 items passed, 121 s
   PASS  sdc          21 of 21 items passed, 121 s
   SIGNOFF PARTIAL ldpc_dec (not signed off): 5 passed; not run: design, bench, ...

In a fresh clone, ``make early-ldpc_dec`` synthesizes the top with the partitions as stubs and checks its netlist. The clone has no lock folder beside it and a netlist has no taps, so lock and placement have nothing to judge, and the partitions' paths are not judged without their Liberty:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 60 s
   PASS  constrained  12 of 12 items passed, 61 s
   PASS  sdc          21 of 21 items passed, 61 s
   SIGNOFF PARTIAL ldpc_dec (not signed off): 3 passed; not applicable: lock, placement; not run: ...

Not done
--------

The top misses the target of -47 ps by 7.5 ps, on three of the east slice's scan outputs. A smaller budget outside the scan ports in the functional mode, an earlier scan output from the slice or a register at the top would close them by construction. The remaining overflow of 777 gcells at full capacity was not routed in detail, and the ``fwd_chk`` slews are open. No clock tree, hold repair or routing was run at the top, and the picture shows the placement density only. The whole sign-off was not run. Its levels check pairs a hardened block with a run whose top has the block's name, while the slice's run and GDS are named ``ldpc_slice``, so the two layouts are likely to find none.
