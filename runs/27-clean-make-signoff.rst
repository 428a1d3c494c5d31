A clean make signoff of both revisions
======================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 10"`` ran in a fresh clone of commit 2d2fc67, whose build folder was a link to an empty folder under ``/var/cache``. It built every layout of both revisions from the committed files, ran the eight sign-off configurations one at a time, and then the own checks of each revision. Nothing else ran on the machine's sign-off meanwhile.

Times
-----

.. code-block:: text

   03:31-03:41  synthesis, every base layout to GDS, the partitions' views
   03:41-03:44  the ECO on both routed slices, their views, the top's GDS with the ECO slices
   03:44-03:55  ldpc_xbar            SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   03:55-04:09  ldpc_slice_ns        SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   04:09-04:26  ldpc_slice_we        SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   04:26-04:41  ldpc_slice_ns_eco    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   04:41-04:59  ldpc_slice_we_eco    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   04:59-05:12  ldpc_xbar (patched copy, --out build/signoff/ldpc_xbar_eco)
                                     SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   05:12-06:33  ldpc_dec             SIGNOFF FAIL: 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   06:33-07:50  ldpc_dec_eco         SIGNOFF OPEN: 28 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults, record
   07:50-08:18  own checks: the base's 7 of 8 pass, clock-skew fails (pending row); the ECO revision's 4 of 4 pass

The layouts
-----------

Every routed DEF of the clone equals the one signed off in records 25 and 26, byte for byte: both slice layouts, the crossbar, the top and both ECO slices. The GDS files differ in their bytes only in the dates that a GDS stream writes into each library and structure header: a comparison of each pair record by record, with those dates set to zero, finds no other difference in any of the seven GDS files (the sign-off GDS of both slice layouts, the crossbar and the top, the top's GDS with the ECO slices, and both ECO slices' GDS; 5.4 to 40.3 million records each), each against the file of the working checkout that records 25 and 26 signed off. That comparison was a short script outside the project, run once here; on the crossbar's GDS against the wide ECO slice's it reports 6.6 million differing records, as it must.

Every figure that the runs wrote to ``runs/signoff.csv``, in the clone and in its patched copy, equals the one recorded in records 25 and 26: the two files are the same as the checkout's, line for line.

The base top's check of levels
------------------------------

The base top failed one item that passed in record 25:

.. code-block:: text

   FAIL  levels       2 of 3 items passed, 0 s
           fail ldpc_xbar: build/signoff/ldpc_xbar_eco/report.json says PASS, but changed since: rtl/slice/ldpc_slice.sv, rtl/slice/ldpc_slice_check.sv, rtl/slice/ldpc_slice_command.sv, rtl/slice/ldpc_slice_config.sv

The base top's configuration gave no path to its partitions' runs, so the check looked for a run of each partition's name under ``build/signoff``. Since commit dde9f0e (record 26), ``make signoff`` also runs the crossbar's configuration from the ECO's patched copy into ``build/signoff/ldpc_xbar_eco``; that run has the name ``ldpc_xbar`` too, and the check took it, whose RTL is the patched one. In record 25 that run did not exist yet, and in record 26 the base top was not run again, so the fault first showed here. It is a fault of the configuration, not of the design.

Commit 31e9bf2 gives each partition's run in the base top's configuration (``report = "build/signoff/LAYOUT/report.json"``), as the ECO top's configuration already does. In the working checkout, whose build folder holds both crossbar runs, ``signoff run signoff/ldpc_dec.toml --only levels`` fails as above with the old configuration and passes with the new one (3 of 3 items, each in a folder of its own). In the clone, after the make had ended, the new configuration's ``--only levels`` run (``--out build/signoff/ldpc_dec_levels``) passed 3 of 3 items, on the runs that the make wrote.

Every other item of the base top passed or stood open as in record 25: setup +52.4 ps and hold +9.8 ps through the partitions' views, 431.8 mW, coverage 99.3 % of lines and 98.8 % of branches, 29 of 30 mutants and 17 of 20 in control. The static drop, a 'tool:' row tried again here, reads as before: 5.22 % on VDD and 5.21 % on VSS at the north slice's centre node.

The top with the ECO slices
---------------------------

Open on its two 'tool:' rows alone, as in record 26, and every other item passed, levels among them: this configuration already named each partition's run. Setup +52.4 ps and hold +9.8 ps through the views, 431.9 mW, 30 of 30 mutants and 17 of 20 in control, coverage 99.3 % of lines and 98.8 % of branches. The frozen item again refuses the top's own layout as its start (``frozen.start is the final layout itself``), and the drop again reads 5.22 % on VDD and 5.21 % on VSS at the north slice's centre node.

Own checks
----------

The make ran ``make own-checks`` and ``make own-checks-eco`` after the last sign-off run, with eight threads. Every check passed with the figures of records 25 and 26 but the own clock-skew check, which failed with its pending figures (own checks' record, section Clean make signoff, for each check's figures).

The make ended with an error, as it must with a failed run among them: the base top's levels and the own clock-skew check. The bad inputs of the own checks were not run in the clone.

Not done
--------

* The base top was not run whole again with the mended configuration; its whole run takes 81 minutes.
* No release run (``--release``) of any configuration on this commit, no hand-off views from this clone, and no ``v1.0`` tag. The release needs a clean ``make signoff`` on a commit with the mended configuration first.
* The build folder of the clone stays in ``/var/cache/capricorn-rel``; it is not part of the project.
