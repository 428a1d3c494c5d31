Floorplan
=========

The decoder is laid out in three levels. The slice (``ldpc_slice``) is hardened twice, as a wide layout of the module ``ldpc_slice_ns`` for the north and south copies and a tall layout of the module ``ldpc_slice_we`` for the west and east copies. Both modules wrap the one slice design, so their netlists differ only in the top module's name. The crossbar (``ldpc_xbar``) is hardened once. The top (``ldpc_dec``) places the four slices around the crossbar in a pinwheel and holds its own logic in a strip on each side. ASAP7 forbids turning a cell or a macro by 90 degrees, so the south and east copies are the north and west layouts turned by 180 degrees, never mirrored.

The flow is in ``flow/`` and runs from the top-level make file. The layout pictures below come from the placed DEF of each level.

Outlines
--------

Utilization is the standard-cell area (no taps, fill or decap) over the core area that the macros leave free. The outlines are fixed at the RTL freeze (specification, section RTL freeze) from the routed cell areas of the first pass at the target utilization, and the sign-off limits hold them as goals on the die area.

.. list-table:: Outline of each level
   :header-rows: 1

   * - Level
     - Target
     - Macro area (um2)
     - Core (um)
     - Die (um)
     - Die area limit (um2)
   * - slice, ns
     - 52 %
     - 10,135
     - 181.602 x 121.176
     - 182.682 x 122.256
     - 22,400
   * - slice, we
     - 52 %
     - 10,135
     - 121.176 x 181.536
     - 122.256 x 182.616
     - 22,400
   * - crossbar
     - 48 %
     - none
     - 80.784 x 80.784
     - 81.864 x 81.864
     - 6,750
   * - top
     - none
     - 361 (schedule SRAM)
     - 503.226 x 358.830
     - 505.386 x 360.990
     - 186,000

The routed utilization must lie within two points of the target (``make layout-utilization``), and the placed one, before scan, the clock tree and repair, no more than ten points below it (``make ci-floorplan``). The core margin is 0.54 um on every side of a partition and 1.08 um at the top.

Two sizes are chosen so that a copy turned by 180 degrees keeps its pins on the top's routing tracks. The wide slice is an odd multiple of 0.018 um wide (its pins are on M3, pitch 0.036 um, offset 0.009 um). The tall slice is 0.024 um over a multiple of 0.192 um high (its pins are on M4 and M6, both with an offset of 0.012 um in every level). The crossbar stands on a 0.576 um grid at the top, a multiple of every pitch from M3 to M6, and each slice is placed so that bit 0 of its span meets the crossbar's pin, which puts the whole span on the same tracks.

Slice
-----

All the slice's pins are on one long edge: the south edge of the wide layout and the east edge of the tall one. The 832 crossbar pins (``fwd_vn``, ``fwd_chk``, ``inv_chk``, ``inv_vn``) lie in a span of 76.68 um at the far end of that edge, east in ``ns`` and north in ``we``. The other 297 ports (``cmd_``, ``ld_``, ``hd_``, ``cfg_``, ``st_``, resets, ``clk`` and scan) share the rest of the edge.

Inside the span the pins run lane by lane from bit 0 of lane 0: the six ``fwd_vn`` bits, the six ``fwd_chk`` bits, the seven ``inv_chk`` bits and the seven ``inv_vn`` bits of the lane, then the next lane. A horizontal edge takes M3 pins every 0.072 um (60 um for the span). A vertical edge takes seven pins every 0.384 um, four on M4 and three on M6 (46 um for the span). The crossbar's edges use the same order and pitch, so that each bus crosses the channel straight.

The lane logic runs along the pin edge and the SRAMs stand behind it, none turned by 90 degrees. The pins of every SRAM are on its left edge (M4), so neighbouring SRAMs are mirrored (``MY``) to face one shared pin channel, and the backs of two pairs stand 2 um apart. Every SRAM has a keep-out of 1 um. The channel leaves room for about five hold buffers on each SRAM input (0.09 um2 each): 33 um2 for a 256x64 macro and 115 um2 for a message FIFO.

The wide layout holds two rows. The row at the far edge holds the two message FIFOs, the check state and the two edge-sign memories. The row nearer the pins holds the six variable-node banks and the two hard-decision memories. The tall layout holds four columns from west to east: check state and edge signs, then the two variable-node banks (three macros each), then the message FIFOs with the hard-decision pair side by side above them. Its columns stand on the south edge, so that the free rows lie beside the crossbar span. The flow finds the SRAMs by their master and ranks them by name (check state, edge signs, banks, hard decisions, FIFOs) to fill the rows and columns.

.. list-table:: Both packings at the core of 20,280 um2
   :header-rows: 1

   * - Figure
     - ``ldpc_slice_ns`` (two rows)
     - ``ldpc_slice_we`` (four columns)
   * - SRAM pairs sharing a pin channel
     - 3 in the far row, 4 in the near row
     - columns 0 and 1, columns 2 and 3, and the hard-decision pair
   * - pin channels
     - 17.3 um (far row), 12.4 um (near row)
     - 4.5 um and 8.0 um
   * - lane logic along the pin edge
     - 23.5 um strip, 174 um long
     - 16.4 um strip, 174 um long, and 34 to 43 um above the columns
   * - free area near the crossbar span
     - the whole strip
     - the strip and the rows above the columns

The wide layout has the easier packing. The tall one has narrow channels between its columns and puts most of its free area above them, beside the crossbar span. At placement the global router keeps both within the real capacity of every gcell, with the 25 % reserve of each layer partly used (801 gcells of the wide layout and 1,952 of the tall one, by at most 5 tracks), and both meet timing with 38 ps or more to spare, so the outline stands for both. The tall layout is the more crowded, as expected.

About 5 % of the sites near the layer-offset register (``u_check.layer_offset``) are kept free for the second offset: after global placement a placement blockage of 5 % of a 20 um window is set beside the register, clear of taps, and the detailed placement keeps it empty. The change that adds the second offset removes the blockage.

.. image:: images/ldpc_slice_ns.png

.. image:: images/ldpc_slice_we.png

Crossbar
--------

The crossbar is a square of 81.864 um at 48 %. Slice N's four buses stand on one edge: slice 0 on the north edge, slice 1 on the east, slice 2 on the south and slice 3 on the west. The north and west edges count the span from their west and south ends, the south and east edges from their east and north ends, because those slices are turned by 180 degrees. ``fwd_rot``, ``inv_rot``, ``clk`` and scan are on the west edge from 64 to 75.6 um, which faces the channel to the controller in the west strip.

.. image:: images/ldpc_xbar.png

Top
---

The four slices sit around the crossbar in a pinwheel. With the slices' long side a, short side b, the crossbar's side X and a channel c, the cluster is a square of side 2b + 2c + X, and each slice's span faces its crossbar edge in full when the slices stand c apart from each other as well. With c = 10 um the cluster is 346.4 um square. The flow aligns bit 0 of each span with the crossbar's pin, so every bus of the span crosses its channel straight.

The top's netlist instantiates ``ldpc_slice_ns`` for slices 0 and 2 and ``ldpc_slice_we`` for slices 1 and 3, and synthesis reads each layout's slow view under its own name. The floorplan tells each slice's number by the crossbar port that its ``fwd_vn`` feeds and stops if a side holds the other layout. The top's floorplan follows the partitions' views by content, so a new view remakes it, but making the top never remakes a partition. The GDS merge reads each partition's own GDS over its abstract, so that every cell of the kit stands once in the merged GDS.

.. list-table:: Partitions in the top
   :header-rows: 1

   * - Side
     - Slice
     - Layout
     - Orientation
     - Channel to the crossbar
   * - north
     - 0
     - ``ldpc_slice_ns``
     - R0
     - 10 um
   * - east
     - 1
     - ``ldpc_slice_we``
     - R180
     - 10 um
   * - south
     - 2
     - ``ldpc_slice_ns``
     - R180
     - 10 um
   * - west
     - 3
     - ``ldpc_slice_we``
     - R0
     - 10 um

The channels between neighbouring slices are also 10 um wide and carry the command, load, configuration and read-back buses from the strips. Each slice's ports other than its span face one of these channels. The channels between the crossbar and the spans have no rows, so that no cell stands in the span buses' way.

The cluster stands on the core's north edge and 12 um above its south edge, and the die is 1.4 times as wide as it is high: 484.218 x 345.87 um, with a strip of 75.4 um on each side. The outline follows from the abstracts' sizes and the south channel, so you need not change it when a partition's size changes. The pinwheel leaves a corner of 127 x 28.5 um open at each end of the cluster, such as the one below the west slice and the gap between the south slice and the east strip.

No signal layer of the top runs east to west over a partition, because the partitions are blocked up to M6 and M7 runs north to south. A net between the two strips therefore runs through the channel ring or along the south or north edge of the core. The channel of 12 um between the south slice and the core's south edge takes these nets and the wires that rise from the pins. About 130 nets cross it under the south slice, most of them the control port's, and they need about 3 um of the M2, M4 and M6 tracks at 75 % of their capacity. The rest of the channel holds their repeaters (about 350 cells under the south slice) and the vias of the pins' wires. Without the channel these nets shared the 1.08 um core margin, and the global router found up to three times the tracks that the edge holds.

The front end, the controller with the schedule SRAM, the core-side register access (``ldpc_core_access``) and the AXI4-Lite registers (``ldpc_regs``) use the west strip, next to the receiver's pins. The output uses the east strip, next to the framer's pins. The core-side access stays with the controller because its schedule requests and responses are single-cycle paths through logic on both sides, and the registers stay with the core-side access for the same reason. The control port's pins stay under the east strip. The port leaves 940 ps of its 1.88 ns period to the die, and its paths of up to 365 um across the die meet with 188 ps to spare. Every signal between the controller and the output is registered at both ends. Global placement holds each unit in its strip by a region. The registers are found by their names, and a gate joins a strip when its neighbours on small nets lie in that strip alone. Gates between the strips stay free, so that a path crosses the die once. The regions are lifted before repair, because the legaliser keeps every cell outside a group out of the regions, and repair buffers would otherwise be moved far. The reset trees are free. The schedule SRAM stands at the west edge of the west strip, halfway up, with its pins facing the controller.

The top routes signals on M1 to M7, and the partitions are blocked up to M6.

Every external pin is on the south edge, in this order from west to east. Inside one group the buses go in alphabetical order, each from bit 0 up. No pin lies under the south slice. The scan inputs are split by the slice that they feed: ``scan_in[7:0]`` start the chains of the north slice, which they reach up the west strip, and ``scan_in[15:8]`` those of the south slice, whose ports face the gap east of it.

.. list-table:: Pins on the south edge
   :header-rows: 1

   * - Group
     - Pins
     - Stretch of the edge
   * - receiver
     - ``rx_valid``, ``rx_ready``, ``rx_sob``, ``rx_eob``, ``rx_data``
     - under the west strip
   * - north scan inputs
     - ``scan_in[7:0]``
     - the west end of the corner below the west slice
   * - clocks, resets and scan
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_out``
     - the rest of that corner
   * - south scan inputs
     - ``scan_in[15:8]``
     - the gap between the south slice and the east strip
   * - framer
     - ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_status``, ``dec_data``
     - under the east strip
   * - control port
     - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - under the east strip, east of the framer

Power
-----

Each partition has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um every 5.4 um. The slice has its M5 straps every 2.7 um, which brings its static drop under the budget. The M6 straps are the partition's supply pins. Every SRAM has a macro grid of its own M5 straps (every 2.16 um) that joins its M4 rails to the M6 straps. Rows end one row short of each macro's keep-out, so no row is left in the gap between two stacked SRAMs, where no strap reaches it.

The top adds M7 straps (0.544 um every 10.8 um), which join the partitions' M6 pins through a macro grid, and M8 and M9 straps (1.6 um every 12.5 um for each rail, VDD and VSS alternating every 6.25 um). At 25 um the partitions' current, about 160 mA a slice, dropped 1.86 % in the top's M7 to M9 grid before the slice's own 0.36 %, over the top's 2 % share; at 12.5 um the project's own estimate of the spread load (``make ir-estimate``) gives 0.96 % in all at the north slice (run record Top supply grid). M7 carries the top's signals and keeps its pitch. The vias from M6 to M7 and from M8 to M9 are set to cut pitches of 0.078 um and 0.114 um to keep the via spacing rules. The platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm/um for them.

The M9 straps are fed from the chip's bump array. The assumed array has a pitch of 50 um with VDD and VSS in alternate columns, so a few of each rail's M9 straps lie under a bump column of that rail and have a bump every 50 um along them; the M8 straps spread the current to the straps between. The sign-off and the own estimate both feed every M9 strap along its length, so neither counts that spread. The static IR-drop budget is 1 % of the supply in each partition and 2 % in the top.

.. list-table:: Static drop of the placed partitions, fed at their M6 pins
   :header-rows: 1

   * - Level
     - Power (mW)
     - VDD drop
     - VSS rise
   * - slice, ns
     - 74.5
     - 0.45 %
     - 0.41 %
   * - slice, we
     - 73.8
     - 0.70 %
     - 0.54 %
   * - crossbar
     - 15.8
     - 0.67 %
     - 0.63 %

These figures use placement parasitics and an activity of 0.2 on every input (2 on ``clk``), not the sign-off workload. With the slice's M5 straps every 5.4 um the wide slice dropped 1.3 %.

Scan flip-flops
---------------

After the floorplan every flip-flop is replaced by its scan twin of the same size and threshold voltage (``DFFHQNx*`` by ``SDFHx*``), under the same name and on the same nets. ``SE`` goes to ``scan_en`` and ``SI`` to the flop's own ``QN`` until the chains are stitched. The clock gates stay as they are, with their test pin tied. ``SDFHx*`` has only ``QN``, so the chains will invert.

Placement
---------

Placement is timing driven, followed by ``repair_design``, ``repair_timing`` for setup at the slow corner (SS, 0.63 V, 100 C) and detailed placement. Timing is reported at SS with the constraints' 5 % derates and 30 ps setup uncertainty, with ideal clocks. The target is a setup WNS no worse than -47 ps at every level.

.. list-table:: Placed results at SS
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Worst setup slack (ps)
     - TNS (ps)
     - SLVT share
     - Stages run in
   * - slice, ns
     - 28,934
     - 54.5 %
     - +53.0
     - 0
     - 3.9 %
     - about 50 s
   * - slice, we
     - 28,953
     - 54.5 %
     - +38.0
     - 0
     - 3.1 %
     - about 60 s
   * - crossbar
     - 19,780
     - 50.3 %
     - +64.6
     - 0
     - 0 %
     - about 30 s
   * - top, own cells
     - 17,371
     - 3.8 %
     - -51.0
     - -254
     - 3.6 %
     - about 60 s

Utilization rises by 2 to 3 points from the floorplan. About 1,200 of the new cells are buffers behind the one tie cell that holds the 1,180 clock gates' test pins low, and they go once those pins move to ``scan_en``. The worst path of the wide slice runs from ``u_check.g_lane[3].carry_u2`` to the ``inv_chk`` output register, that of the tall slice from ``addend_c5`` through the adder chain of Q = P - R_old to ``q_magnitude_c6``, and that of the crossbar from the ``inv_rot`` register through the rotation to ``inv_out``. The slack moves by about 20 ps from one netlist or setting to the next.

The top's placed figures are those before its scan chains are stitched. Its failing endpoints are the partitions' scan pins, whose port paths cross up to 366 um in the functional mode: the east slice's view gives its scan outputs 248 ps after the clock, and the constraints leave 470.6 ps outside the port. The scan stage puts a top register beside each scan port (see Scan chains), and the placed top then meets setup at SS by 60.6 ps. Every functional path between the strips meets: the control port, ``dec_ready``, and the command, load and configuration buses to the four slices.

The span nets between the partitions are kept from repair from the floorplan on (``set_dont_touch``). A span net crosses its 10 um channel straight, and the channel has no rows, so a buffer on it stands beside the channel and the net runs out and back. Timed with ideal clocks, the slices' outputs arrive late, and global placement and repair had put about 1,000 of the 3,328 span nets on such buffers. Their detours crowded the corners where the channels meet, up to 895 % of the tracks near the south slice's north-west corner after the clock tree, so the top's global routing failed. The placement stage frees the span nets whose slew breaks a limit without a buffer (305 at SS) for the repair. With the clock tree built, the span paths meet setup by at least 270 ps.

Scan chains
-----------

After placement the scan flip-flops are stitched into chains by location. The flow orders them in a serpentine of horizontal bands 5.4 um high, each band from west to east and the next from east to west, and cuts that order into one chain for each ``scan_in`` bit. Chains differ in length by one flip-flop at most. Each chain runs from ``scan_in[k]`` through the flip-flops' ``SI`` pins, each fed from the previous flip-flop's ``QN``, to the buffer that drives ``scan_out[k]``, which until then held the port low. Every stage inverts.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops per chain
     - Clock gates on ``scan_en``
   * - slice (both layouts)
     - 8
     - 1,133 or 1,134
     - 1,180
   * - crossbar
     - 4
     - 860
     - none

The test enable of every clock gate moves from its tie cell to the net of the ``scan_en`` tree that feeds the nearest flip-flop, and the tie cells and their buffers are removed. The partitions hold no synchroniser, so no flip-flop is left out of the chains; ``scan_exclude`` in ``flow/<level>/backend.tcl`` names any that must be. The order of every chain is written to ``reports/scan_chains.rpt`` (chain, position from ``scan_in``, instance), which a scan shift simulation can read. ``make check-scan-<layout>`` traces each chain in the final database from ``scan_in[k]`` through buffers and flip-flops to ``scan_out[k]`` and stops if it forks, ends elsewhere, differs from the report or leaves a scan flip-flop out. On the placed database, before stitching, it fails on every chain.

The flow reads the functional constraints with ``scan_en`` free, so that hold repair sees the shift paths, but it does not time ``scan_en`` for setup at the functional period: sign-off holds it at 0 in that mode, and shift mode has 10 ns. Timed, it had made the ``scan_en`` tree the slice's worst path and filled it with SLVT cells.

Chains of the top
~~~~~~~~~~~~~~~~~

The top's 16 chains run through the partitions as the netlist connects them: chain k passes chain k mod 8 of slices 2(k/8) and 2(k/8) + 1, and chains 8 to 11 pass crossbar chain k - 8 after them. The top's own flip-flops are stitched around them after placement. At each ``scan_in[k]`` the flip-flop nearest to the pin comes first, and only its ``QN`` reaches the partition. Behind the last partition chain comes a tail of the top's flip-flops, and the flip-flop nearest to ``scan_out[k]`` ends the chain. Every port path of the scan ports therefore starts or ends at a top register beside the pin, and every path between a partition's scan pin and the top has a whole shift period. Before stitching, these port paths missed setup by up to 54.5 ps in functional mode, because the partitions' scan pins stand up to 366 um from the ports and the port budgets of 470.6 ps are fixed.

The chain count is fixed at 16 by the ports. The shift time of a pattern is set by the longest chain, because every chain shifts at once, so the top's flip-flops fill the chains without a crossbar chain and leave the others at their head and end. The tails are cut from a serpentine of horizontal bands 5.4 um high, first east of the crossbar's centre and then west of it. The chains that leave the partitions furthest east take the eastern pieces, and each piece starts at the end nearer its partition's ``scan_out``.

.. list-table:: Chains of the top
   :header-rows: 1

   * - Chains
     - Partition flip-flops
     - Top flip-flops
     - Length
   * - 0 to 7
     - 2,266 to 2,268
     - 396 to 398
     - 2,664
   * - 8 to 11
     - 3,128
     - 2
     - 3,130
   * - 12 to 15
     - 2,266 to 2,268
     - 396 or 397
     - 2,663 or 2,664

At 100 MHz a pattern takes 3,130 shift cycles, or 31.3 us, to load while the previous one unloads. The crossbar's chains set that figure. Spread evenly, the top's 4,766 flip-flops would have made the longest chain 3,426 flip-flops long. Each stage still inverts, the partitions' too. The top holds no synchroniser, since ``clk`` and ``axi_clk`` are synchronous and both resets are timed inputs. The two registers that first sample ``rst_n`` and ``axi_rst_n`` are still kept from the ends of the chains, and so are the control port's registers, which run on ``axi_clk`` while ``scan_out`` is timed on ``clk`` (``scan_no_end`` in ``flow/ldpc_dec/backend.tcl``). A tail may pass from ``clk`` registers to ``axi_clk`` registers, because both clocks shift at 100 MHz from trees balanced to each other.

The top's ``reports/scan_chains.rpt`` lists every stage of each chain from ``scan_in[k]``, the partitions' flip-flops as ``INSTANCE/NAME`` with the name from that partition's own report. ``make check-scan-ldpc_dec`` traces the chains through the top's buffers and flip-flops, follows each partition chain by its report from its ``scan_in`` pin to its ``scan_out`` pin, and compares the whole order with the top's report. On the placed database it fails on every chain.

Clock tree
----------

The tree is built after stitching, with clock wires estimated on M5, SLVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``, a ``BUFx16f`` at the root) and a bound of 30 ps on skew. The SRAMs' clock pins are taken off the clock net while the tree is built, since the tree builder would otherwise give them a tree of their own that arrives well ahead of the registers. Afterwards each SRAM gets a buffer of its own, fed from the same net as the register leaf buffer nearest to it, so that it is clocked with the registers and its 25 fF clock pin loads no register leaf. The constraints are then read again with the tree built, so that the port delays count from the mean clock arrival, and timing is repaired: setup at SS, then hold at SS and FF in one session with both corners loaded and a margin of 5 ps.

Hold repair uses the hold buffers ``HB1xp67`` to ``HB4xp67``, which synthesis and the other repairs leave alone, and is followed by a repair of slew and load with 10 % of each slew limit in hand, since a hold buffer on a long wire can exceed the 320 ps limit. The minimum input delay of 0 gives every input register a hold repair, about 1,700 in each partition. A second hold repair on the global routes adds about as many again in the slices.

.. list-table:: Clock trees at SS
   :header-rows: 1

   * - Level
     - Sinks
     - Clock buffers
     - Insertion delay (ps)
     - Skew (ps)
   * - slice, ns
     - 9,070 flip-flops, 1,180 clock gates, 13 SRAMs
     - 2,163 and 13 for the SRAMs
     - 220 to 248
     - 28
   * - slice, we
     - the same
     - 2,092 and 13 for the SRAMs
     - 229 to 256
     - 27
   * - crossbar
     - 3,440 flip-flops
     - 83
     - 125 to 133
     - 8

Insertion delay and skew are the tree builder's figures at the registers, without derates. The clock gates are clocked about 130 ps before the registers that they feed, so their enable paths lose that much. Nearly every clock gate drives fewer than eight registers, so most leaves of the slice's tree drive three to six sinks, which accounts for the number of buffers.

Clock trees of the top
~~~~~~~~~~~~~~~~~~~~~~

The top builds a tree for ``clk`` and one for ``axi_clk`` with the same buffers and bound. The SRAM hangs on the register tree as in the partitions. The partitions' clock pins stay on the ``clk`` tree, and the tree builder meets each pin early by the insertion delay that the partition's own timing view gives (``min_clock_tree_path`` and ``max_clock_tree_path``). At a typical input slew these are 196 to 242 ps for the wide slice, 207 to 273 ps for the tall one and 98 to 113 ps for the crossbar at SS, and 127 to 163, 135 to 183 and 67 to 80 ps at FF. The crossbar's pin is therefore reached about 115 ps after the slices' pins.

Two steps follow the tree builder. First, ``axi_clk`` is delayed at its port by ``BUFx2`` cells until the mean clock arrival at its 181 registers is within 10 ps of that at ``clk``'s, because ``clk``'s registers come late behind the partitions' early pins. Without that step the paths between the two clocks took hold buffers that then missed setup by up to 25 ps. Second, the four slices' pins are evened out at the latest of them and delayed 15 ps more. The span paths from a slice into the crossbar meet hold at FF by only 20 ps or so when the pins are balanced, and sign-off found the slice that the tree reached earliest (the west one, about 35 ps before the others) 5.5 ps short.

.. list-table:: Clock arrival at the routed top (ps, mean of early and late)
   :header-rows: 1

   * - Sink
     - Pin at SS
     - With the view's insertion at SS
     - Pin at FF
     - With the view's insertion at FF
   * - top's ``clk`` registers (mean)
     - 368.8
     - 
     - 241.6
     - 
   * - top's ``axi_clk`` registers (mean)
     - 373.5
     - 
     - 236.0
     - 
   * - north slice (``ns``)
     - 170.7
     - 389.6
     - 116.1
     - 261.3
   * - east slice (``we``)
     - 165.5
     - 405.3
     - 115.9
     - 274.8
   * - south slice (``ns``)
     - 172.6
     - 391.5
     - 114.9
     - 260.1
   * - west slice (``we``)
     - 168.2
     - 408.0
     - 108.5
     - 267.4
   * - crossbar
     - 285.3
     - 390.9
     - 197.2
     - 270.5

The insertion is the middle of the view's two paths at a typical slew. The partitions' registers thus lie 21 to 39 ps after the top's at SS and 19 to 33 ps after at FF, the slices' part of that by the margin above. The ``clk`` tree has 968 buffers and ``axi_clk``'s 74, and the tree builder gives a latency of 135 to 417 ps for ``clk`` (the partitions' pins included) and 360 to 365 ps for ``axi_clk`` before the delay at its port.

Routing and fill
----------------

Global routing runs on M2 to M6 (clocks on M4 to M6), with 25 % of every layer's capacity kept back. The router stops on any overflow of the real capacity, so a layout that reaches detailed routing has none. Setup is repaired once more on the global routes' parasitics, only where it fails, and hold again at both corners. Repair can take out the buffer that synthesis put on an input port; each such port gets a ``BUFx4`` at the pin, kept with ``set_dont_touch``, and the final stage stops if a port still meets logic directly. Detailed routing then runs on M2 to M6 and reports the router's markers in ``reports/route_drc.rpt``.

The rows are filled with ``FILLER`` and ``FILLERxp5`` cells of all three flavours, because a gap takes the flavour of its neighbours. No decap cells are placed. The final stage extracts the routed layout and times it at SS and FF.

The GDS is merged with KLayout from the final DEF, the kit's layer map and the kit's cell layouts. The kit gives no layout for the fakeram SRAMs, so they stand in the GDS as their LEF views (pins only).

.. list-table:: Routed results
   :header-rows: 1

   * - Level
     - Setup WNS at SS (ps)
     - Hold at SS / FF (ps)
     - Cells (no taps or fill)
     - Utilization
     - SLVT share
     - Router markers
   * - slice, ns
     - +53.5
     - +18.5 / +3.4
     - 34,190
     - 60.0 %
     - 9.8 %
     - 0
   * - slice, we
     - +44.3
     - +15.3 / +5.0
     - 34,898
     - 60.8 %
     - 10.4 %
     - 0
   * - crossbar
     - +50.4
     - +27.6 / +5.6
     - 22,486
     - 54.7 %
     - 0.4 %
     - 0

Utilization grows by six to eight points from placement, mostly through hold buffers, clock buffers and the ``scan_en`` tree, so the routed partitions stand above their floorplan targets of 52 % and 48 %.

.. image:: images/ldpc_slice_ns_routed.png

.. image:: images/ldpc_slice_we_routed.png

.. image:: images/ldpc_xbar_routed.png

The pictures show the routed clock nets on M4 to M6.

Routing of the top
~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 (clocks on M4 to M7), with M1 for pin access and M8 and M9 for the supply alone. Global routing keeps 25 % of every layer back and runs up to 100 rounds against overflow. With the default 50 rounds, two gcell edges at the south slice's north-west corner stayed over their real capacity. The router only warns of such edges and leaves them to detailed routing, so the top's router settings (``tools/top_layout.tcl``) make the stage stop on them. The same settings turn off the router's own cures of crosstalk, which no sign-off limit asks for: among the hardened partitions they buffered 21,000 of the top's nets after global routing. After the repairs on the global routes, an output port that also feeds logic of its own gets a ``BUFx4`` that drives the port alone.

Detailed routing ends with no marker. The kit's LEF has no antenna rules, so the antenna check finds nothing on the top and no repair is made. The stop on a violation and the repair with metal bridges (the kit has no diode cell) stay in ``flow/ldpc_dec/route.tcl`` for a kit that has rules. A repair stage on the routed database (``eco-ldpc_dec``) then times the extracted layout at SS and FF, repairs hold with 8 ps in hand and setup where it fails, and routes each round of repairs, because hold on the extracted routes came out up to 30 ps below the global routes' estimate. The rows are then filled as in the partitions. The top uses 4.4 % of its rows, so the fill takes 2.3 million cells, which are most of the final DEF's 3 million lines.

The GDS merges the top's layout with the partitions' own GDS. Both slice layouts name their top cell ``ldpc_slice``, so each is renamed after its layout (``ldpc_slice_ns``, ``ldpc_slice_we``), and every cell inside a partition other than the kit's cells takes the layout's name as a prefix. The kit's cells inside the partitions are copied under names with a ``$1`` or ``$2`` suffix. The merged GDS holds the two ``ldpc_slice_ns`` copies (the south one turned by 180 degrees), the two ``ldpc_slice_we`` copies (the east one turned) and the crossbar.

.. list-table:: Routed top
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS (ps)
     - +78.4
   * - hold at SS / TT / FF (ps)
     - +29.3 / +17.5 / +11.4
   * - shift mode, setup at SS / hold at SS and FF (ps)
     - +4,289.6 / +29.3 and +11.4
   * - cells (no taps or fill)
     - 20,186
   * - utilization of the rows
     - 4.4 % (3,419 of 77,053 um2)
   * - SLVT share
     - 8.6 %
   * - global routing overflow
     - none over the real capacity, 1 gcell into the reserve
   * - router markers
     - 0

The figures are the flow's own final reports (``make final-reports-ldpc_dec``, ``reports/final_func.summary`` and ``final_shift.summary``), from the extracted layout with every mode's own constraints. The sign-off's figures are in the run record.

.. image:: images/ldpc_dec_routed.png

Views for the top
-----------------

Each partition layout gives the top a LEF abstract and a Liberty view at SS, TT and FF, all from the final database. Each Liberty view is written in a session of its own with one corner loaded, from the routed layout's extracted parasitics, and from a copy of the functional constraints without their ``set_driving_cell`` lines, which would otherwise be counted into every arc. The views keep the ``scan_en`` arcs. They are written to ``build/<level>/<layout>/abstract/``.

Running the flow
----------------

Synthesize the level first (``make synth-ldpc_slice``), then run its stages. Each stage saves a database and a DEF under ``build/<level>/<layout>/``, and make restarts from the stage whose script or input changed.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Result
   * - ``floorplan-<layout>``
     - outline, macros, pins, scan flops, taps and power grid (``floorplan.odb``)
   * - ``gpl-ldpc_slice_ns``
     - the wide slice through global placement (``global_place.odb``)
   * - ``place-<layout>``
     - repaired, legal placement (``place.odb``), its reports, the floorplan check and the picture
   * - ``scan-<layout>``
     - scan chains stitched, ``scan_en`` buffered (``scan.odb``, ``reports/scan_chains.rpt``)
   * - ``cts-<layout>``
     - clock tree, SRAM clock buffers, setup and hold repair (``cts.odb``, ``reports/cts_clock.rpt``)
   * - ``groute-<layout>``
     - global routes without overflow, repair, port buffers (``groute.odb``)
   * - ``route-<layout>``
     - detailed routes (``route.odb``, ``reports/route_drc.rpt``)
   * - ``final-<layout>``
     - fill, the final database and DEF, extracted timing at SS and FF (``final.odb``, ``reports/final.*``)
   * - ``gds-<layout>``
     - the GDS (``final.gds``)
   * - ``signoff-files-<layout>``
     - the final DEF and GDS where the sign-off configuration reads them (``build/<layout>/final/``)
   * - ``picture-<layout>``
     - the picture of the routed clock tree
   * - ``check-scan-<layout>``
     - the scan chains of the final database traced against their report; at the top, through the partitions' chains by their own reports
   * - ``eco-ldpc_dec``
     - the top's repair of hold and setup on the extracted routes, before the fill (``eco.odb``)
   * - ``final-reports-ldpc_dec``
     - the top's extracted timing in both modes at SS, TT and FF (``reports/final_func.summary``, ``final_shift.summary``)
   * - ``abstract-<layout>``
     - LEF abstract and one Liberty view a corner (SS, TT, FF) of a routed partition
   * - ``place-all``
     - every level; the top needs the partitions' abstracts

The floorplan and global placement stop on an endpoint without constraints, a constraint that matches nothing, an illegal macro placement or a supply pin off its net. The later stages also stop on a supply pin off its net, on routing overflow and, at the final stage, on a port without a buffer. The settings of the stages after placement are in ``flow/<level>/backend.tcl``. Detailed routing takes ``ROUTE_THREADS`` (default ``THREADS``).

For the sign-off of a partition, run ``make gds-<layout> signoff-files-<layout>``, then ``signoff run signoff/ldpc_xbar.toml`` or ``signoff run signoff/ldpc_slice.toml -D variant=ns`` (or ``we``). For the top, run ``make final-reports-ldpc_dec gds-ldpc_dec signoff-files-ldpc_dec check-scan-ldpc_dec``, then single items of ``signoff run signoff/ldpc_dec.toml``. Its GDS follows the partitions' GDS by content, so making it never remakes a partition. The layout runs and their records are in ``runs/``.

``scripts/check_floorplan.py --layout <layout>`` checks a placed layout against the settings in ``flow/<level>/setup.tcl``: utilization within its tolerance of the target, pins on their edge and inside or outside the span, SRAMs upright, inside the core and out of each other's keep-outs, no cell in a keep-out, no layer above the level's top layer, and at the top a channel of at most 12 um between each slice's span and the crossbar. Without ``--layout`` it checks every layout that has been placed.
