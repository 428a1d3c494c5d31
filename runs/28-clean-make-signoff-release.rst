A clean make signoff of both revisions with release runs
=========================================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 10"`` ran in a fresh clone of commit 118d110, whose build folder was a link to an empty folder under ``/var/cache``. The commit holds the mended configuration of the base top's check of levels (commit 31e9bf2, record 27); it differs from commit 2d2fc67 of record 27 in that configuration and in documents alone. The make built every layout of both revisions from the committed files and ran the sign-off configurations one at a time, each as a release run, until it was stopped after the base top's run (section Stopped before the ECO top). Nothing else ran on the machine's sign-off meanwhile; the own checks ran beside it by hand (section Own checks).

A release run (``signoff run --release``) allows nothing open, so a pending row fails it, and it adds the item ``record``, which holds each main figure to within 2 % of ``runs/signoff.csv`` (a slack to within 2 % of the period). That file holds the figures recorded in records 25 to 27; this run recorded nothing. The same make therefore gives the clean build of the release commit and, had it run to its end, the release run of every configuration on it.

A first attempt, cut off
------------------------

The same make first ran from 09:40 on the machine of records 25 to 27 (after a start with ``--record`` at 09:39 that was stopped within its first minute, in the crossbar's placement, and whose build folder was emptied). Its five partition configurations and the crossbar from the patched copy each gave SIGNOFF PASS as release runs, with the figures of the table below, and each of its routed DEFs equalled the one signed off in records 25 and 26 byte for byte (``cmp``), its seven GDS files differing only in the dates of their headers. The machine was shut down at about 11:37 while the base top's release run went on, and its build folder went with it; nothing in the project rests on that attempt, and its figures stand only in this paragraph.

The run of this record started again at 11:39 in the same clone, on the machine that replaced it (15 cores, 47 GB), with a new empty build folder. Its sign-off runs took 1.2 to 1.6 times as long as on the first machine.

Times
-----

From the dates of the files that each step wrote last.

.. code-block:: text

   11:39-11:54  synthesis, every base layout to GDS, the partitions' views
   11:54-11:59  the ECO on both routed slices, their views, the top's GDS with the ECO slices
   11:59-12:16  ldpc_xbar            SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   12:16-12:37  ldpc_slice_ns        SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   12:37-12:58  ldpc_slice_we        SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   12:58-13:19  ldpc_slice_ns_eco    SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults
   13:19-13:46  ldpc_slice_we_eco    SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults
   13:46-14:08  ldpc_xbar (patched copy, --out build/signoff/ldpc_xbar_eco)
                                     SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   14:08-16:19  ldpc_dec             SIGNOFF FAIL: 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   16:19        make stopped as the ECO top's run began (its lock, design and rebuilt items had run)

Every run's item ``record``, the base top's too, passed all its items: no figure unrecorded, none recorded and not measured, and each of its 14 figures (15 for an ECO slice) within its bar of the recorded one; in each run every figure that the item printed equals the recorded one as printed (a short script outside the project read the items of the seven reports).

Partitions
----------

.. code-block:: text

   level               setup / hold (ps)   power (mW)   drop    cells added / moved / removed
   ldpc_xbar           +58.0 / +9.5          12.64      0.37 %
   ldpc_slice_ns       +34.9 / +5.9         101.55      0.36 %
   ldpc_slice_we       +24.7 / +9.2         101.69      0.36 %
   ldpc_slice_ns_eco   +34.7 / +6.0         101.56      0.36 %   70 / 0 / 12
   ldpc_slice_we_eco   +25.7 / +9.2         101.71      0.36 %   59 / 0 / 11
   ldpc_xbar (patched copy)  as ldpc_xbar

Each ECO slice's frozen items (pins, pin order, outline, placement and clock tree) found no change against the base's routed database of this run.

Mutants: the base slices catch 30 of 30 and 15 of 20 in control, as before, but each ECO slice catches 30 of 30 and only 14 of 20 in control (70 %, at the bar of 70 %), against 16 of 20 in records 25 to 27. A release run does not count an extra bench (the sign-off's guide, section on mutants), so the second-offset run (``test=second_offset``), the ECO's thirteenth run, was left out, and the ECO's own mutants 102 (``rtl/slice/ldpc_slice_config.sv:49``, ``u_core.u_config.write`` stuck at 1 in ``request && write`` for ``flag_offset``) and 106 (same line, ``address == 6'd3`` stuck at 0, so that ``FLAG_OFFSET`` is never written) survive in both. Their logs (``mutants/runs/102.log`` and ``106.log``) end in a passing ``test=low_snr``. In the twelve main runs the ECO's ``test=offset`` flags the odd layers of its third segment but leaves ``FLAG_OFFSET`` at its reset value, so a register that is never written decodes the same. The better test, in a main run of the ECO's patch, writes ``FLAG_OFFSET`` away from its reset value and reads it back after a read of the slice window; it is not written yet (section Not done). The other four survivors are the base's.

The base top
------------

SIGNOFF FAIL on the static drop alone, the pending 'tool:' row, which a release run counts as a failure; every other item passed, the check of levels among them, with the configuration mended in commit 31e9bf2 (3 of 3 items, each partition's run in its own folder), and its record item (16 of 16).

.. code-block:: text

   FAIL  ir  drop/VDD: 5.2165 % (at most 2), 32.9 mV at g_slice[0].g_ns.u_slice (202.509, 298.429)
             drop/VSS: 5.2075 % (at most 2), 32.8 mV at g_slice[0].g_ns.u_slice (202.509, 298.045)
   PASS  levels       3 of 3 items passed
   PASS  record       16 of 16 items passed

Setup +52.4 ps and hold +9.8 ps (FF) through the partitions' views, 431.82 mW, 20,048 placed cells at the top (129,982 over every level): the figures of records 25 and 27. The drop item, tried again as the 'tool:' rows ask, reads as before, each slice's whole current on one node at its centre. The own estimate, which spreads it over the slice's pins, reads 1.08 % worst (section Own checks).

Stopped before the ECO top
--------------------------

On this machine each top's run took over two hours, and the ECO top's would have ended after the time by which this record had to land. The make was therefore stopped (its process group) as the ECO top's run began, eight seconds in; that run, the ECO revision's drop estimate, which reads it, and the ECO revision's hand-off views, which need it, were not made on this commit. The ECO top's inputs on commit 118d110 are those of record 27, whose whole run of it was SIGNOFF OPEN on its two 'tool:' rows with every other item passing; a release run allows no open row, so it cannot pass while they stand.

Of those two rows the frozen item was tried again alone, from the patched copy at 16:28: ``signoff run signoff/ldpc_dec_eco.toml --only frozen -j 4 --out build/signoff/ldpc_dec_eco_frozen`` stood OPEN on its 'tool:' row as before (``error run: frozen.start is the final layout itself``, 95 s), and its own stand-in, ``make eco-top-frozen``, passed in this clone (section Own checks). The drop item of the ECO top was not tried again: it reads the top's power, and in the base top's run the power item ended 82 minutes in and the drop item 28 minutes after it (the items' times in its report), longer than the time left.

Hand-off views of the base
--------------------------

``make handoff THREADS=4`` ran in the clone after the base top's run (16:20 to 16:21): 248 files in ``build/handoff/base`` with ``MANIFEST.txt`` naming commit 118d110 and, for each level, this record's release run and its verdict (FAIL for the top, PASS for the partitions), each run having read the GDS handed off. ``grep -v '^#' MANIFEST.txt | sha256sum -c`` passes.

Timing views, one corner a run
------------------------------

The sign-off's guide now says to write a partition's timing view for each corner in a run of its own, since with several corners loaded the fast view gets the slow delays and hides hold misses at the top. The flow already does so: ``flow/common/abstract.tcl`` writes one view a run, and ``flow/flow.mk``, ``eco/eco.mk`` and ``flow/handoff.mk`` call it once for each of SS, TT and FF with that corner alone (``CORNER``; no corner list, so the shared setup reads one corner's libraries and defines no corners). In this run the log of the tall slice's FF view read the FF libraries and no others, and its view's nominal voltage is 0.77 V against 0.63 V in the SS view. The views are also written from constraints without ``set_driving_cell``, the guide's other trap for views. The own flat timing across the hierarchy loads one corner a run as well; at FF it times the partitions' own netlists and parasitics, not their views, and its hold there is within 0.9 ps of the hold through the views (+9.3 against +10.2 ps, section Own checks). Nothing changed for the new line.

Own checks
----------

The own checks ran in the clone by hand, beside the sign-off runs and on the layouts that the make had built, rather than after the make's last run; their figures and their bad inputs are in the runs record Own checks of the layouts, section Release runs. Every check passed but the own tree-skew check (33.7 / 36.0 ps in the tall slice, 35.2 ps at the top, pending), with the figures of records 25 and 27; the drop estimate read 1.08 % worst. The ECO revision's drop estimate was not run.

Running the bad inputs showed a fault in their harness: the drop estimate's bad input counted as failing as it must when it had stopped for the missing top run. Commit e2a3bb7 mends the harness (same record).

Not done
--------

* A main-run test for the ECO's mutants 102 and 106 (section Partitions); the miss stands in ``signoff/pending`` as ``eco-mutants-release``.
* The ECO top's release run (``ldpc_dec_eco``) and its drop item alone, the ECO revision's drop estimate, and its hand-off views on this commit (those of record 26 stand, made from the same layouts).
* No comparison of this run's DEF and GDS files with those of records 25 to 27: those build folders were lost with the first machine. The release runs' item ``record`` holds the figures instead, and every figure printed equals the recorded one.
* No run recorded anything (``--release`` and ``--record`` do not combine); ``runs/signoff.csv`` is unchanged.
* The build folder of the clone stays in ``/var/cache/capricorn-rel``; it is not part of the project.
