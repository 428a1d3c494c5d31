Sign-off of the top with the ECO slices on the mended top
=========================================================

Record 29 laid out the top again on the mended RTL and signed off every configuration but the top with the ECO slices. This record makes that run. The machine had been replaced and its build folder was empty, so every layout of both revisions was built again from the committed flow in the working checkout (commit b18cbcb, whose RTL, testbench, constraints and flow are those of commit 224e994, with the ECO patch of commit e9c9ac3). Every configuration then ran its whole sign-off again, one at a time, with ``--record -j 8``, because the top's check of levels reads the partitions' runs of the same build folder.

Layouts
-------

``make signoff-layouts signoff-eco-layouts THREADS=8`` ran from 07:41 to 07:53 and built synthesis, every base layout to GDS, the partitions' views, the ECO on both routed slices, their views and the top's GDS with the ECO slices. Every figure that the partitions' and the base top's runs below recorded equals that of record 29, so ``runs/signoff.csv`` changed in the ECO top's rows alone, which held the top before the mends (record 27) and now hold its run below.

Sign-off runs
-------------

.. code-block:: text

   07:53-08:09  ldpc_slice_ns_eco    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   08:09-08:24  ldpc_slice_we_eco    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   08:24-08:37  ldpc_xbar (patched copy, --out build/signoff/ldpc_xbar_eco)
                                     SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   08:37-09:38  ldpc_dec_eco         SIGNOFF OPEN (not signed off): 28 passed; open: frozen, ir; not applicable: antenna, rebuilt, faults, record
   09:45-09:57  ldpc_xbar            SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   09:57-10:12  ldpc_slice_ns        SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   10:12-10:27  ldpc_slice_we        SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   10:27-11:32  ldpc_dec             SIGNOFF OPEN (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top with the ECO slices gives the base top's slack, power and cell figures of record 29, since its own layout is the base's:

.. code-block:: text

                                  record 27 (top before the mends)   this record
   setup at SS                    +52.4 ps                           +59.1 ps
   hold, worst of SS, TT and FF   +9.8 ps                            +12.4 ps (FF, u_controller.u_loader.ld_data[45] to ld_data[46])
   power (workload, SS)           431.9 mW                           431.4 mW
   synthesized cells of the top   12,664                             13,215
   static drop (sign-off)         5.22 %                             5.22 % (pending 'tool:' row)
   static drop (own estimate)     1.08 %                             1.08 %

Its bench passed 16 of 16 items, ``test=directed`` among them, coverage, which adds the second-offset run, 99.3 % of lines and 99.2 % of branches, and mutants 30 of 30 and 17 of 20 in control. The three control survivors (96, 105 and 106) are those of the base top, which the verification document lists. Its check of levels read the three runs above from the patched copy (3 of 3 items passed).

The two 'tool:' rows were tried again with signoff 1.6d, the version of records 25 to 29, and stand as before:

.. code-block:: text

   OPEN  frozen   error run: frozen.start is the final layout itself
   OPEN  ir       drop/VDD: 5.2171 % (at most 2), 32.9 mV at g_slice[0].g_ns.u_slice (202.509, 298.429)
                  drop/VSS: 5.2081 % (at most 2), 32.8 mV at g_slice[0].g_ns.u_slice (202.509, 298.045)

The base top's run, made again so that its drop row was tried on this build and its hand-off views could be made, gives every figure of record 29 (setup +59.1 ps, hold +12.4 ps, 431.3 mW), its check of levels passes 3 of 3 items on the base partitions' runs above, and its drop reads 5.2165 % on VDD and 5.2073 % on VSS, as before.

Own checks and hand-off views
-----------------------------

The own checks and their bad inputs ran in the working checkout on these layouts with four threads (runs record Own checks of the layouts, section ECO top on the mended top, record 30). Every check gave the figures of record 29 and passed but the tree skew, which is pending, and each of the 12 bad inputs gave its fault. ``make ir-estimate-eco`` read the ECO top's run, the ECO slices' runs and the base crossbar's run (it first stopped for want of the last, before that run was made) and gives 1.08 % worst, at the schedule SRAM, as the base does. ``make handoff-eco`` wrote 248 files to ``build/handoff/eco`` at 11:19, with ``MANIFEST.txt`` naming each level's run of this record and its verdict (OPEN for the top), and ``grep -v '^#' MANIFEST.txt | sha256sum -c`` passes. ``make handoff`` wrote the base's 248 files at 11:34 from the base runs of this record, and its manifest passes too.

Port trace of the directed run
------------------------------

The port trace of ``test=directed`` was compared between the two simulators on the RTL of commit b18cbcb, in a scratch folder outside the project. A trace module bound into ``ldpc_dec`` wrote the value of each of its 36 ports after every rising edge of ``clk`` and ``axi_clk``. Both runs printed BENCH PASS, and each trace has 247,259 lines with the same edges. Sorted within each time step, the traces agree in every known value. In the four-state simulator ``dec_data``, ``dec_status`` and ``s_axil_rdata`` are unknown on some edges after the resets are released, each only while its valid is 0. The comparison script failed, at that edge, on a copy of one trace with one value of ``dec_ready`` changed.

Not done
--------

* No release runs, and no release is tagged after ``v1.0``, which holds the five port faults.
* Neither top is SIGNOFF PASS. Both stand OPEN on their 'tool:' rows alone.
* The trace comparison ran one seed of ``test=directed``, and the trace shows each port's value just after each edge.
