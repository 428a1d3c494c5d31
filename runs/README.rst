Layout runs
===========

Each row is one run of the partitions' layout flow, from the stage that its change touched to the last stage it reached. The figures are the flow's own reports at that stage (``reports/<stage>.summary`` under ``build/<level>/<layout>/``): setup at SS, hold at SS and at FF, both with the constraints' derates and uncertainty, and the standard-cell area over the core area that the SRAMs leave free. A sign-off run gives its own figures in its record. Overflow is over the routing capacity, and the DRC count is the router's markers after detailed routing. A run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cell area (um2, utilization)
     - Record
   * - 1
     - crossbar
     - clock tree
     - +14.1
     - 0
     - +7.5 / +5.0
     - 
     - 
     - 56.9 %
     - 01
   * - 2
     - crossbar
     - detailed route; fill stopped
     - +53.4 (global route)
     - 0
     - +3.9 / +0.5
     - 0
     - 0
     - 55.6 %
     - 02
   * - 3
     - both slices
     - placement; scan stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 03
   * - 4
     - crossbar
     - final, GDS, sign-off
     - +73.1
     - 0
     - +12.1 / +5.0
     - 0
     - 0
     - 3,176 (55.6 %)
     - 04
   * - 5
     - slice, ns
     - final, GDS
     - +27.3
     - 0
     - +21.9 / +5.4
     - 0
     - 0
     - 6,179 (61.1 %)
     - 
   * - 5
     - slice, we
     - final, GDS
     - +15.9
     - 0
     - +25.5 / +5.3
     - 0
     - 0
     - 6,285 (62.0 %)
     - 
   * - 6
     - crossbar
     - final
     - +53.1
     - 0
     - +24.0 / +6.2
     - 0
     - 0
     - 55.6 %
     - 04
   * - 7
     - slice, ns
     - final
     - +1.1
     - 0
     - +22.5 / +9.0
     - 0
     - 0
     - 6,180 (61.1 %)
     - 05
   * - 8
     - slice, ns
     - final
     - +70.8
     - 0
     - +23.8 / +7.6
     - 0
     - 0
     - 6,082 (60.1 %)
     - 05
   * - 8
     - slice, we
     - final
     - -7.7
     - -8.4
     - +16.6 / +3.3
     - 0
     - 0
     - 60.2 %
     - 06
   * - 9
     - crossbar
     - final, GDS, views, sign-off
     - +50.4
     - 0
     - +27.6 / +5.6
     - 0
     - 0
     - 3,129 (54.7 %)
     - 06
   * - 9
     - slice, ns
     - final, GDS, views
     - +74.5
     - 0
     - +20.0 / +6.8
     - 0
     - 0
     - 6,073 (60.0 %)
     - 06
   * - 9
     - slice, we
     - final, GDS, views
     - +38.3
     - 0
     - +17.7 / +4.2
     - 0
     - 0
     - 6,195 (61.1 %)
     - 06
   * - top 1
     - top
     - placement; legal check stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - ldpc_dec_place
   * - top 2
     - top
     - placement
     - -322.7
     - -3,429
     - -5.9 / not run
     - 8,327 gcells
     - 
     - 4.6 %
     - ldpc_dec_place
   * - top 3
     - top
     - placement
     - -314.0
     - -13,967
     - -6.4 / not run
     - 12,009 gcells
     - 
     - 4.6 %
     - ldpc_dec_place
   * - top 4
     - top
     - placement
     - -436.5
     - -16,064
     - -6.2 / not run
     - 10,973 gcells
     - 
     - 4.6 %
     - ldpc_dec_place
   * - top 5
     - top
     - placement
     - -890.7
     - -2,513
     - -6.0 / not run
     - 11,157 gcells
     - 
     - 4.6 %
     - ldpc_dec_place
   * - top 6
     - top
     - placement
     - -383.2
     - -15,536
     - -6.1 / not run
     - 12,239 gcells
     - 
     - 3,094 (4.7 %)
     - ldpc_dec_place
   * - top 7
     - top
     - placement
     - -777.1
     - -34,557
     - -6.2 / not run
     - 11,952 gcells
     - 
     - 4.7 %
     - ldpc_dec_place
   * - top 8
     - top
     - placement
     - -298.4
     - -13,344
     - -6.3 / not run
     - 11,936 gcells
     - 
     - 3,065 (4.7 %)
     - ldpc_dec_place
   * - top 9
     - top
     - placement
     - -87.1
     - -698
     - +3.0 / not run
     - 3,411 gcells
     - 
     - 4.0 %
     - ldpc_dec_place
   * - top 10
     - top
     - placement
     - -88.0
     - -717
     - +13.7 / not run
     - 3,647 gcells
     - 
     - 4.0 %
     - ldpc_dec_place
   * - top 11
     - top
     - placement
     - -59.1
     - -417
     - +8.2 / not run
     - 3,139 gcells
     - 
     - 4.0 %
     - ldpc_dec_place
   * - top 12
     - top
     - placement
     - -54.5
     - -270
     - +20.3 / not run
     - 3,531 gcells
     - 
     - 3,061 (4.0 %)
     - ldpc_dec_place
   * - 10
     - slice, ns
     - final, GDS, views
     - +42.1
     - 0
     - +18.2 / +7.3
     - 0
     - 0
     - 6,059 (59.9 %)
     - 07
   * - 10
     - slice, we
     - final, GDS, views
     - +15.1
     - 0
     - +14.8 / +7.3
     - 0
     - 0
     - 6,162 (60.7 %)
     - 07
   * - 10
     - crossbar
     - final, GDS, views, sign-off
     - +50.4
     - 0
     - +27.6 / +5.6
     - 0
     - 0
     - 3,129 (54.7 %)
     - 08
   * - 11
     - slice, ns
     - final, GDS, views, sign-off
     - +53.5
     - 0
     - +18.5 / +3.4
     - 0
     - 0
     - 6,066 (60.0 %)
     - 09, 10
   * - 11
     - slice, we
     - final, GDS, views, sign-off
     - +44.3
     - 0
     - +15.3 / +5.0
     - 0
     - 0
     - 6,168 (60.8 %)
     - 09, 11
   * - 12
     - crossbar
     - sign-off of run 10's layout, SIGNOFF PASS
     - +54.5
     - 0
     - +26.1 / +4.5
     - 0
     - 0
     - 3,129 (54.7 %)
     - 12
   * - 13
     - all three partitions
     - made again from scan to views, same inputs (a clock-script procedure renamed)
     - ns +70.4; the others as their runs 11 and 10
     - 0
     - ns +7.2 / +5.0
     - 0
     - 0
     - ns 6,066 (59.8 %), we 6,168 (60.8 %), crossbar 3,129 (54.7 %)
     - 14
   * - 14
     - slice, ns
     - sign-off of run 13's layout, SIGNOFF PASS; a first attempt on commit 7b838e4 failed only the testbench items, on the new STATUS bits
     - +55.6
     - 0
     - +18.4 / +2.8
     - 0
     - 0
     - 6,066 (59.8 %)
     - 14
   * - 15
     - slice, we
     - sign-off of run 13's layout, SIGNOFF PASS
     - +43.5
     - 0
     - +14.6 / +4.4
     - 0
     - 0
     - 6,168 (60.8 %)
     - 15
   * - 16
     - crossbar
     - sign-off of run 13's layout, SIGNOFF PASS
     - +54.5
     - 0
     - +26.1 / +4.5
     - 0
     - 0
     - 3,129 (54.7 %)
     - 16

   * - top 13
     - top
     - clock tree; global route stopped
     - +30.4 (clock tree)
     - 0
     - +22.6 / +7.6
     - 
     - 
     - 4.2 %
     - 13
   * - top 14
     - top
     - final
     - -24.9
     - -164
     - +15.5 / +0.2
     - 0 (2,706 gcells in the reserve)
     - 0
     - 4.4 %
     - 13
   * - top 15
     - top
     - final, GDS, sign-off slack at FF
     - +26.0
     - 0
     - +9.1 / +4.8
     - 0
     - 0
     - 4.3 %
     - 13
   * - top 16
     - top
     - final
     - +78.5
     - 0
     - -13.5 / -4.5
     - 0
     - 0
     - 4.3 %
     - 13
   * - top 17
     - top
     - repair on the routes, final, GDS, sign-off items
     - +78.4
     - 0
     - +29.3 / +11.4
     - 0
     - 0
     - 3,419 (4.4 %)
     - 13
   * - top 18
     - top
     - global route to GDS again, buffered output ports' nets renamed; whole sign-off, SIGNOFF FAIL on the slices' layout names; a first attempt on top 17 was stopped when structure failed on those nets
     - +78.4
     - 0
     - +29.3 / +11.4
     - 0
     - 0
     - 3,419 (4.4 %)
     - 17
   * - 19
     - slice, ns
     - frozen outline, repair stage on the routes, final, GDS; sign-off passes but for its record
     - +27.4
     - 0
     - +23.3 / +5.2
     - 0
     - 0
     - 6,085 (51.4 %)
     - 19
   * - 19
     - slice, we
     - frozen outline, repair stage on the routes, final, GDS
     - +31.2
     - 0
     - +26.1 / +9.6
     - 0
     - 0
     - 6,166 (52.0 %)
     - 19
   * - 19
     - crossbar
     - frozen outline, repair stage on the routes, final, GDS
     - +78.8
     - 0
     - +30.0 / +6.8
     - 0
     - 0
     - 3,150 (48.4 %)
     - 19
   * - top 19
     - top
     - frozen outlines, slice modules, final, GDS
     - +2.9
     - 0
     - +28.0 / +11.1
     - 0
     - 0
     - 3,295 (3.9 %)
     - 20
   * - top 20
     - top
     - setup repaired to 60 ps at global route; sign-off timing items
     - +23.3
     - 0
     - +18.3 / +10.5
     - 0
     - 0
     - 3,371 (4.0 %)
     - 20
   * - 20
     - crossbar
     - spans end at the far corners, final, GDS
     - +46.7
     - 0
     - +31.5 / +7.1
     - 0
     - 0
     - 3,150 (48.3 %)
     - 21
   * - top 21
     - top
     - channels of 10 um, final, GDS
     - +84.6
     - 0
     - +23.2 / +9.8
     - 0
     - 0
     - 3,406 (4.0 %)
     - 21
   * - 22
     - every level
     - clean make signoff of commit 4d030da to GDS and the whole sign-off of each level; every flow figure equals runs 19 (slices), 20 (crossbar) and top 21
     - as before
     - 0
     - as before
     - 0
     - 0
     - as before
     - 22
   * - top 24
     - top
     - M8 and M9 straps every 12.5 um, final, GDS
     - +99.0
     - 0
     - +25.3 / +11.4
     - 0
     - 0
     - 
     - 24
   * - top 25
     - top
     - net to the slices' row-flag pin bounded from placement on, final, GDS
     - +48.6
     - 0
     - +26.5 / +10.2
     - 0
     - 0
     - 3,354 (4.0 %)
     - 25
   * - eco 25
     - both ECO slices
     - tap cells beside the ECO's new cells, final, GDS
     - +27.4 (wide), +31.2 (tall)
     - 0
     - +22.9 / +5.2 (wide), +26.1 / +9.6 (tall)
     - 
     - 0
     - 
     - ECO, 25
   * - eco 26
     - both ECO slices
     - the ECO's port buffer at its pin, final, GDS
     - +27.4 (wide), +31.2 (tall)
     - 0
     - +22.9 / +5.2 (wide), +26.1 / +9.6 (tall)
     - 
     - 0
     - 
     - 26
   * - 27
     - every level of both revisions, in a fresh clone
     - synthesis to GDS and views, from an empty build folder
     - as run 22, top 25 and eco 26
     - 0
     - as run 22, top 25 and eco 26
     - 0
     - 0
     - as run 22, top 25 and eco 26
     - 27
   * - 28
     - every level of both revisions, in a fresh clone of commit 118d110
     - synthesis to GDS and views, from an empty build folder, on a new machine
     - as run 27 (the release runs' figures as recorded)
     - 0
     - as run 27
     - 0
     - 0
     - as run 27
     - 28
   * - 29
     - top, on the RTL of commit 224e994; the partitions and ECO slices again from unchanged inputs
     - synthesis of the top to GDS and views, then the ECO revision's layouts
     - +47.6 (top; sign-off +59.1)
     - 0
     - +33.3 / +12.9 (top)
     - 0
     - 0
     - 3,375 (top)
     - 29

Other records
-------------

These records decided something outside the partitions' layout flow. Their figures are in the records themselves.

.. list-table::
   :header-rows: 1

   * - Record
     - Run
     - Outcome
   * - ``first-synthesis.rst``
     - first synthesis of every level
     - slice 30 % over its cell estimate; sizes and outlines corrected
   * - ``slice-packings.rst``
     - placement of both slice layouts at one core area
     - both meet timing with no overflow; the outline stands for both
   * - ``ldpc_dec_place.rst``
     - placement of the top, runs top 1 to top 12
     - -54.5 ps at placement, on scan ports only; the routed top is in record 13
   * - ``own-checks.rst``
     - the project's own checks on run 13's partitions and top 17
     - scan chains, reset, flat timing, SLVT and channels met; utilization and the slices' tree skew over their targets
   * - ``top-function-1.rst``
     - bench, coverage and mutants of the top
     - twelve runs pass, coverage 99.3 % and 98.7 %; mutants could not be drawn
   * - ``top-function-2.rst``
     - mutants of the top after the load unit's rewrite
     - 29 of 30 and 17 of 20 caught, four survivors
   * - ``18-error-floor.rst``
     - the error floor in the model, base and rules within the formats
     - the floor stays; no rule corrects a wrong LLR of 31 in a column of one check row
   * - ``eco-second-offset.rst``
     - the second-offset ECO: patch, tests, and the ECO on both routed slice layouts with their sign-off items
     - 72 and 59 cells added, none moved; tap cells beside the new cells; both ECO slices SIGNOFF PASS in record 25; with the port buffer at its pin, 70 and 59 in record 26
   * - ``23-clock-skew-attempts.rst``
     - two clock tree attempts on the tall slice, in ``build/exp/skew``
     - neither meets the 30 ps bound (routed 40.0 / 37.6 ps against the base's 33.7 / 36.0); the skew stays pending
   * - ``24-top-supply-grid.rst``
     - the own estimate of the top's drop with the partitions' current spread, and grid variants
     - M8 and M9 every 12.5 um: 1.08 % worst against 2.22 % before; the sign-off's item reads 5.2 % with its single node
   * - ``25-signoff-both-revisions.rst``
     - the whole sign-off of all seven configurations, one at a time
     - see the record
   * - ``26-eco-port-buffer-and-release-runs.rst``
     - the ECO revision's configurations again after the port buffer moved to its pin, the crossbar's run from the patched copy, and release runs of the partitions
     - the ECO slices and the crossbar SIGNOFF PASS; the top with the ECO slices SIGNOFF OPEN on 'tool:' rows alone; release runs of the five partition configurations PASS; a clean clone failed the ECO's layouts (its patch did not apply there) until the fix, then made every layout with each routed DEF equal to the signed-off one
   * - ``27-clean-make-signoff.rst``
     - one clean ``make signoff`` of both revisions in a fresh clone of commit 2d2fc67
     - every routed DEF and every recorded figure as in records 25 and 26; the partitions SIGNOFF PASS, the ECO top SIGNOFF OPEN on its 'tool:' rows, the base top SIGNOFF FAIL on its check of levels, which read the crossbar's run from the patched copy (configuration mended in commit 31e9bf2)
   * - ``28-clean-make-signoff-release.rst``
     - one clean ``make signoff`` of both revisions in a fresh clone of commit 118d110, with release runs
     - release runs: the partitions, both ECO slices and the crossbar from the patched copy SIGNOFF PASS with every figure as recorded; the base top SIGNOFF FAIL on its drop alone, the pending 'tool:' row, with its check of levels passing; the make stopped before the ECO top's run, which was not made; own checks as in record 27, and a fault in the bad inputs' harness mended (commit e2a3bb7); the base's hand-off views; a first attempt on the earlier machine was cut off with it
   * - ``29-port-mends.rst``
     - five faults at the top's ports mended in the RTL with a directed test each, the top laid out again, and the whole sign-off of every configuration but the ECO top
     - the partitions and ECO slices SIGNOFF PASS; the top SIGNOFF OPEN on its drop alone, the pending 'tool:' row; the ECO's FLAG_OFFSET mutants caught by a main run; the ECO top not run
   * - ``30-eco-top-signoff.rst``
     - every layout of both revisions built again from an empty build folder at commit b18cbcb, the whole sign-off of all eight configurations one at a time, own checks and hand-off views of both revisions, and the port trace of ``test=directed`` compared between the simulators
     - every recorded figure as in record 29; the partitions and ECO slices SIGNOFF PASS; the base top SIGNOFF OPEN on its drop, the ECO top on its drop and frozen item, all pending 'tool:' rows; drop estimate 1.08 % in both revisions; traces equal in every known value
