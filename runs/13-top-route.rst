Top: scan chains, clock trees and routing
=========================================

Runs top 13 to top 17 took the placed top through scan stitching, the clock trees, global and detailed routing, a repair stage on the routed database, fill and the merged GDS. They read the partitions' views and GDS as remade this morning, and the top's netlist with 4,616 flip-flops. Each run took 6 to 8 minutes from the floorplan to the final reports on 8 threads, in under 2 GB. A sign-off timing run of single items takes 25 to 30 minutes at the top, most of it in the constraints' mean clock arrivals.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at SS (ps)
     - Hold SS / FF (ps)
     - Stage reached
   * - top 13
     - scan chains through the partitions, clock trees with the partitions' pins
     - +30.4 (clock tree)
     - +22.6 / +7.6
     - global route, stopped
   * - top 14
     - router's crosstalk cures off, span nets kept from repair, 100 rounds of global routing
     - -24.9
     - +15.5 / +0.2
     - final
   * - top 15
     - ``axi_clk`` delayed to ``clk``'s mean arrival, control port registers kept from chain ends
     - +26.0
     - +9.1 / +4.8
     - final, GDS, sign-off slack at FF
   * - top 16
     - slices' clock pins evened out and 15 ps later
     - +78.5
     - -13.5 / -4.5
     - final
   * - top 17
     - repair stage on the extracted routes, 8 ps of hold in hand
     - +78.4
     - +29.3 / +11.4
     - final, GDS, sign-off items

Scan at the ports
-----------------

The placed top missed setup only on the partitions' scan pins, which the netlist wires straight to the top's scan ports. The scan stage now puts the top flip-flop nearest to each ``scan_in[k]`` in front of the partition chains and the one nearest to ``scan_out[k]`` at the end, with a tail of the top's flip-flops between the last partition chain and that end. The port paths then start or end beside the pins, and the 366 um from the east slice's scan outputs are a whole cycle. The placed top went from -53.8 ps to +63.6 ps.

.. code-block:: text

   scan: 4584 tail flops, 32 at the ports, in 16 chains of 2651 to 3130, 688 clock gates on scan_en
   scan check: 16 chains from scan_in to scan_out hold all 4616 of the top's scan flops and the partitions' chains in the reported order
   scan shift ldpc_dec: PASS, 16 chains, 44336 flops, every bit out after exactly its chain's length

The last line is the project's scan shift simulation of the routed netlists at 100 MHz (``make scan-shift-ldpc_dec``), which follows the top's report.

Crosstalk cures and span detours
--------------------------------

Run 13 stopped in global routing twice. First the router's own repair of slew after hold repair buffered 21,335 nets, mostly against crosstalk among the hardened partitions, which no limit asks for:

.. code-block:: text

   [INFO RSZ-0038] Inserted 33450 buffers in 21335 nets.
   [INFO RSZ-9972] Found 5026 net(s) into or over blocks that need sharper edges.

With those cures off, the second global route failed at the corner where the channel west of the crossbar meets the one above the south slice:

.. code-block:: text

   [WARNING GRT-1285] 1452 nets must cross the edge of the area from (193.2, 42.2) to (204.1, 130.0) um,
       but at these settings the router counts 869 tracks across it, so the route can't finish.

The nets there were span nets between the west slice and the crossbar, each split by a repeater: 452 with the slice and a repeater, 391 with the repeater and the crossbar. Timing-driven global placement and the placement's setup repair had put about 1,000 span nets on such repeaters, because with ideal clocks the slices' outputs arrive some 240 ps late. The channels have no rows, so each repeater stood beside a channel corner and its net ran out and back. After the clock tree the span paths meet setup by at least 270 ps at SS. Run 14 keeps the span nets from repair from the floorplan on, except the 305 whose slew breaks a limit without a buffer. The placed overflow estimate fell from 3,239 gcells to 6, and the global routes of runs 14 to 17 have no edge over its real capacity (2,706 gcells in the reserve in run 14, 1 in run 17).

Clocks
------

Run 14 routed without markers but missed setup by 24.9 ps on paths from ``axi_clk`` registers into ``clk`` registers. The ``clk`` tree reaches the partitions' pins early by their insertion delays, so its own registers arrived 60 to 180 ps after ``axi_clk``'s, and hold repair had put up to seven hold buffers on such paths:

.. code-block:: text

   u_regs.shorten[4] (axi_clk, 373.3 ps) -> 7 hold buffers, 600 ps -> u_frontend.shorten_start[8] (clk, 436.3 ps)   -24.9 ps

Run 15 delays ``axi_clk`` at its port until the mean arrival at its registers is within 10 ps of ``clk``'s (373.5 against 368.8 ps at SS in run 17), and met timing in the flow's reports. Its sign-off timing at FF, which was stopped once it had shown the following, found one fault, on the span paths from the west slice into the crossbar:

.. code-block:: text

   g_slice[3].u_slice/clk at 76.6 ps, fwd_vn[82] -> u_xbar/fwd_in_3[82]; u_xbar/clk at 221.5 ps   hold -5.5 ps

The tree had reached the west slice about 35 ps before the other slices. Run 16 evens out the four slices' pins at the latest of them and delays them 15 ps more, which gave 46 ps of delay to the west slice and 17 to 33 ps to the others. Setup rose from +26.0 to +78.5 ps, but hold on the extracted routes came out up to 30 ps below the global routes' estimate, on paths between the two clocks. Run 17 adds a repair stage on the routed database, which times the extracted layout at SS and FF, adds hold buffers with 8 ps in hand (955 in one round) and routes them.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Placed (top 12)
     - Routed (top 17)
   * - setup WNS / TNS at SS, functional (ps)
     - -54.5 / -270, ideal clocks
     - +78.4 / 0
   * - hold at SS / TT / FF, functional (ps)
     - +20.3 / not run / not run
     - +29.3 / +17.5 / +11.4
   * - shift mode, setup at SS / hold at FF (ps)
     - not run
     - +4,289.6 / +11.4
   * - scan chains
     - partitions' chains only, wired to the ports
     - 16 chains of 2,651 to 3,130 flip-flops through the partitions
   * - overflow
     - 777 gcells over the real capacity (estimate)
     - none over the real capacity
   * - router markers
     - not routed
     - 0
   * - cells (no taps or fill), utilization
     - 3,061 um2, 4.0 %
     - 20,186 cells, 3,419 um2, 4.4 %

Sign-off
--------

Run 17's layout was judged by single items of the sign-off, each in its own folder under ``build/toppd/``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1984 s
   figures: period_ns=0.9412 setup_slack_ns=0.099567 hold_slack_ns=0.011252
   PASS  electrical   13 of 13 items passed, 2018 s
   PASS  clocks       16 of 16 items passed, 2525 s
   figures: clock_latency_ns=0.382 clock_skew_ns=0.034 port_skew_ns=0.024 clock_slew_ps=25.9
   PASS  routing      6 of 6 items passed, 1616 s
   figures: wire_length_um=3.9268e+05
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 235 s
   PASS  grid         7 of 7 items passed, 742 s
   PASS  constrained  19 of 19 items passed, 2374 s

.. list-table:: Sign-off slack of run 17 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +99.6 / +225.0 / +277.9
     - +29.0 / +17.4 / +11.3
   * - shift
     - +4,303.5 / +4,520.3 / +4,637.1
     - +29.0 / +17.4 / +11.3

By the sign-off's count, the mean clock arrival at the registers is 382.3 ps for ``clk`` and 373.2 ps for ``axi_clk`` at SS, and 253.0 and 236.3 ps at FF. The sign-off's hold figures lie within 0.1 ps of the flow's final reports, and its setup at SS is 21 ps better than the flow's +78.4 ps. The partitions are timed by their Liberty views as given, not flat, and paths through the schedule SRAM by its typical view with 10 % derates.

Not done
--------

No whole sign-off was run. Of the other checks, none of the logic checks ran (equivalence, the RTL comparison of the netlist with the stitched chains, structure, crossings), nor LVS, DRC (which waits for everything else), power and drop. The run of the antenna item alone ends as SIGNOFF FAIL only because it judged nothing. The antenna repair never ran, because the kit's LEF has no antenna rules, so its path in the route stage is unexercised. The wide slice's GDS was written at 04:14:54 today, 5 s before the time from which the partitions' remade files were to be trusted, while its LEF and Liberty views are from 04:14:57 and 04:15:23; the merged GDS takes that file. The fill adds 2.3 million cells to the top, which make the final DEF 236 MB and the GDS 391 MB. The kit's cells inside the partitions are copied into the merged GDS under suffixed names rather than shared. Once, a make of the top's GDS ran the partitions' synthesis through the GDS files' own rules (it wrote the same netlists, so no partition stage ran); the top's GDS now follows those files by content alone.
