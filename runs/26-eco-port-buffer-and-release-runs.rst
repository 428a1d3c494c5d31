ECO port buffer, the ECO revision signed off again, and release runs
=====================================================================

The top with the ECO slices failed two real items in record 25: the slew at the tall slices' ``cmd_rd_row_flag`` pin, and its check of levels against the crossbar's run. This record mends both, kills the ECO slice's surviving mutant, and runs the ECO revision's configurations again, plus the release runs of the partitions. Every run here was made in the working checkout, one whole run at a time with ``-j 10``, not by one ``make signoff`` on a clean clone. The base partitions' and the base top's layouts are those of record 25, unchanged; the ECO slices were laid out again at 21:59 and 22:00 with the ECO script of commit 69d7975.

Cause of the slew at the row-flag pin
-------------------------------------

The ECO reads ``cmd_rd_row_flag``, which the base leaves unread, and gives it a port buffer (``eco_port_buffer_cmd_rd_row_flag``). The script placed that buffer in the ECO window with the other new cells, 80 um from the pin in the wide slice and 168 um in the tall one, so the wire from the pin to the window was the port's own net. The tall ECO slice's timing view gave the pin 36.3 fF and a transition limit of 163 ps, and the top's net, whose driver had been sized for the base's unread pin (0.01 fF), reached it at 251 ps.

Every other input of a slice has its buffer at the pin. The ECO script now does the same (commit 69d7975): the buffer takes the nearest stretch of fill cells, within 20 um of the pin, that holds no other cell, and the sites of the removed fill cells that it leaves free take one-site fill cells of the same flavour.

.. list-table:: The ECO's port buffer (the ECO script's log)
   :header-rows: 1

   * - Figure
     - Wide slice
     - Tall slice
   * - Buffer from its pin
     - 0.85 um, at (2.75, 0.54) um
     - 1.18 um, at (121.23, 4.05) um
   * - Fill cells removed / one-site fill cells added
     - 4 / 1
     - 4 / 0
   * - Pin in the ECO view at SS: capacitance, transition limit
     - 0.63 fF, 320 ps
     - 0.67 fF, 320 ps (36.3 fF and 163 ps before)
   * - Flow's figures: setup at SS, hold at SS / FF
     - +27.4, +22.9 / +5.2 ps
     - +31.2, +26.1 / +9.6 ps

The flow's timing figures equal those of record 25. The frozen items of both ECO layouts pass with the same exceptions: the sign-off's placement item does not count fill cells.

The crossbar's run seen from the patched copy
---------------------------------------------

The top's check of levels reads each partition's own run and finds it stale when a source of the design has changed since. The crossbar's run hashes the whole RTL, slice files included, so its base run reads as changed against the patched slice RTL. ``make signoff`` now also runs the crossbar's configuration from the patched copy into ``build/signoff/ldpc_xbar_eco`` (commit dde9f0e), and the ECO top's configuration names that run as the crossbar's report.

The surviving mutant of the tall ECO slice
------------------------------------------

Record 25 left one survivor in the ECO's new logic: ``u_core.u_config.write`` stuck at 1 in the term of ``flag_offset``, so that a read of the slice window also writes ``FLAG_OFFSET`` in the slices that do not answer reads. A read's broadcast carries the data of the last write, and in the second-offset run that was always a write whose low bits equalled ``FLAG_OFFSET``. The run now writes the complement of ``FLAG_OFFSET`` to the spare word 0x0104 and reads ``FLAG_OFFSET`` back ahead of each segment's decode (commit 07a1221, in the ECO's patch). In the simulator the run passes on the patched RTL and fails on a copy whose tall slices carry the mutation (codeword 2, segment 1: status 16 instead of 15); the sign-off's own mutant 102, built with its Verilator command, fails the same way. The sign-off runs below catch 16 of 20 control mutants in each ECO slice, and the four survivors are the base's.

Runs
----

Each run below was whole and alone on the machine's sign-off, ``-j 10``, and the ECO revision's from the patched copy of commit 07a1221 (``build/eco/src``), whose pending list was then given the content of commit 9eb0288. ``--record`` and ``--release`` cannot go together (``CI and releases compare figures with the record; write it in a run of your own``), so each ECO slice ran first with ``--record``, since its figures moved, and the runs whose figures stood ran with ``--release``.

.. code-block:: text

   22:20-22:38  ldpc_slice_ns_eco  --record   SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   22:38-22:57  ldpc_slice_we_eco  --record   SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   22:57-23:10  ldpc_xbar (patched copy, --out build/signoff/ldpc_xbar_eco)  --release
                                              SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   23:10-00:25  ldpc_dec_eco       --record   SIGNOFF OPEN: 28 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults, record

Before them, from 22:05 to 22:16 on commit f18fee8, the base crossbar ran with ``--release`` in the checkout: SIGNOFF PASS, 28 passed, its record item passing against ``runs/signoff.csv`` (every figure as in record 25).

.. list-table:: Sign-off figures of the ECO revision
   :header-rows: 1

   * - Figure
     - Wide slice, ECO
     - Tall slice, ECO
     - Top with the ECO slices
   * - Setup / hold slack
     - +34.7 / +6.0 ps (+34.8 / +6.6 in record 25)
     - +25.7 / +9.2 ps
     - +52.4 / +9.8 ps (through the views)
   * - Cells added / moved / removed (goal: added plus moved at most 200)
     - 70 / 0 / 12 (72 / 0 / 12)
     - 59 / 0 / 11
     - 
   * - Power (workload)
     - 101.6 mW (TT)
     - 101.7 mW (TT)
     - 431.9 mW (SS)
   * - Static drop
     - 0.36 %
     - 0.36 %
     - 5.22 % VDD, 5.21 % VSS at the north slice's centre node (open, 'tool:' row); own estimate 1.08 %
   * - Mutants, all / control
     - 30 of 30 / 16 of 20
     - 30 of 30 / 16 of 20 (15 of 20)
     - 30 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 100 / 100 %
     - 100 / 100 %
     - 99.3 / 98.8 %

The wide ECO layout has two hold cells fewer than in record 25: with the buffer gone from the window, the new cells there take other sites, join other clock leaves and need other hold cells on their shift paths. The four control survivors of each ECO slice are the base's (``u_state.step``, ``u_edge.sign_c4``, ``u_edge.half0_sign``, ``u_state.active``, verification document, section Slice mutants). The sign-off notes for both ECO slices that the design's own bench alone, without the second-offset run, catches 70 % of the control draw, which is what binds at a release, against a bar of 70 %.

The top with the ECO slices:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 77 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  electrical   13 of 13 items passed, 2144 s
   PASS  drc          3 of 3 items passed, 2393 s
   PASS  lvs          7 of 7 items passed, 2425 s
   OPEN  ir           0 of 2 items passed, 3905 s
           fail drop/VDD: 5.2171 % (at most 2), 32.9 mV at g_slice[0].g_ns.u_slice (202.509, 298.429) [open: tool: ...]
           fail drop/VSS: 5.2081 % (at most 2), 32.8 mV at g_slice[0].g_ns.u_slice (202.509, 298.045) [open: tool: ...]
   PASS  levels       3 of 3 items passed, 0 s
   SIGNOFF OPEN ldpc_dec_eco (not signed off): 28 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults, record

The electrical item passes at every corner and mode: the worst slew is 288.4 ps at ``g_slice[1].g_we.u_slice/inv_vn[154]`` against 291.1 ps, the same pin as in the base. The levels item reads both ECO slices' runs above and the crossbar's run from the patched copy, each PASS. The two 'tool:' rows were tried again with signoff 1.6d, the same version as in record 25, and give the same results: the frozen item refuses a start whose content is the final layout's, and the drop puts each slice's current on one node. The base top was not run again; its layout and its run are those of record 25.

Release runs
------------

``signoff run --release`` then ran whole on the configurations whose figures stand in ``runs/signoff.csv``, each alone with ``-j 10``: the base partitions in the checkout (commit f18fee8 for the crossbar and 9eb0288 for the slices; the commits made during the tall slice's run touch only documents, the stamps and make includes; every layout unchanged since record 25) and the ECO slices from the patched copy of commit 07a1221, into folders of their own (``build/signoff/LAYOUT_eco_release``), so that the ECO top's check of levels keeps reading the recorded runs.

.. code-block:: text

   22:05-22:16  ldpc_xbar                      SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   22:57-23:10  ldpc_xbar (patched copy)       SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   00:25-00:40  ldpc_slice_ns                  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   00:40-00:57  ldpc_slice_we                  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   00:57-01:15  ldpc_slice_ns_eco              SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults
   01:15-01:33  ldpc_slice_we_eco              SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run adds the record item, which compares the main figures with ``runs/signoff.csv``, and judges the mutant draws by the design's own bench alone. Neither top ran with ``--release``: a release allows nothing open, and both tops keep their 'tool:' rows. The base slices' release runs replaced their record-25 runs in ``build/signoff/LAYOUT`` with the same figures; the base top's check of levels was not run again on them.

Hand-off views and own checks
-----------------------------

``make handoff-base HANDOFF_MAKE_base=`` and ``make handoff-eco`` built every view of both revisions, 248 files each with their ``MANIFEST.txt``, first on commits 07a1221 and 9eb0288 (each manifest noted the documents then changed in the work tree). The base's make was told to make nothing first, because in this checkout make would remake every partition's last two stages for the date of the shared repair script (commit fe9caff), whose content those stages did not use; the partitions' layouts and sign-off runs are the ones handed off. Both were made again at 01:35 on commit 2d03754 with a clean work tree: the views were left as they were, and the base's reports and manifest now come from the slices' release runs above, which had replaced their record-25 runs with runs of the same figures. ``grep -v '^#' MANIFEST.txt | sha256sum -c`` passes in both folders.

The ECO revision's own checks (scan shift, flat timing, drop estimate and the frozen stand-in) pass with the figures of record 25, and fail on their bad inputs (own checks' record, section ECO port buffer).

A clean build of both revisions' layouts
-----------------------------------------

To time a clean ``make signoff`` short of its sign-off runs, a clean clone of commit 5a0b361 in ``/var/cache`` with an empty build folder of its own ran ``make signoff-layouts THREADS=8`` (synthesis, every layout to GDS and the partitions' views) in 10.9 minutes, from 02:01, and then ``make signoff-eco-layouts THREADS=8``.

The ECO's layouts failed there at once: ``cones.tcl, 64 cones: no register matches *u_command.row_flag$*``. The patched copy's synthesis had read the base RTL (24,686 cells, not 25,028). In that clone the build folder is a plain folder inside the checkout, so ``git apply``, run in the copy, took the copy for a subfolder of the checkout and skipped every path of the patch, with no error; in the working checkout the build folder is a link to a folder outside it, which hid this. ``eco/eco.mk`` now keeps git from looking above the ECO's folder, and checks with a reverse apply that every hunk is in place (commit a334425). On an unpatched copy that check fails (``doc/interface.rst: patch does not apply``), as it must. With that change in the clone, the ECO synthesis gave 25,028 cells, and both ECO layouts, their views and the top's GDS with them took 2.7 minutes.

Every routed DEF of the clean clone equals the one signed off here and in record 25, byte for byte: both slice layouts, the crossbar, the top and both ECO slices. The GDS files differ in their bytes; that difference was not analysed. The sign-off runs themselves were not made in the clone; their durations in records 25 and 26 add up to 4.3 hours, so a clean ``make signoff`` of both revisions takes about 4.5 hours with its own checks still to come.

Other changes
-------------

* The stamps of synthesis and of the equivalence run record their commands without the thread count (commits ef2a84e and 7d37528), so that a make with another ``THREADS`` does not synthesize again. In a build folder stamped before, the next make synthesizes once more.
* The ECO's patched copy now links beside it only the checkout's neighbours that hold a lock folder, where the lock check looks.

Not done
--------

* No clean ``make signoff``. Its layouts were made in a clean clone (above); its eight sign-off runs were not, and took 4.3 hours one at a time in records 25 and 26.
* No release run of either top, and no ``v1.0`` tag.
* The base top was not signed off again; its record-25 run stands (SIGNOFF OPEN on its drop alone).
