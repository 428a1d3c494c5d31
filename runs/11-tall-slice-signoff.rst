Tall slice: sign-off
====================

The whole sign-off of the tall slice (``signoff run signoff/ldpc_slice.toml -D variant=we --record``, 52 minutes on 4 cores) ran on the layout of run 11, after the top's testbench and the RTL's checks had been mended. Everything but the structure check passed, gate simulation and mutants included:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 51 s
   PASS  slack        36 of 36 items passed, 1116 s
   PASS  clocks       10 of 10 items passed, 2017 s
   PASS  gatesim      24 of 24 items passed, 2897 s
   PASS  mutants      2 of 2 items passed, 3096 s
   SIGNOFF FAIL ldpc_slice-we (not signed off): 26 passed; failed: structure

The structure check fails on the same 29 unread configuration inputs (``cfg_wdata[31:3]``) as the wide slice, which stand on the pending list. The wide slice's mutant and gate-level failures were not seen here, so their pending rows are narrowed to the wide layout's run.

.. list-table:: Sign-off figures against the flow's final report
   :header-rows: 1

   * - Figure
     - sign-off
     - flow
   * - setup slack, SS
     - +43.5 ps
     - +44.3 ps
   * - hold slack, SS / FF
     - +14.6 / +4.4 ps
     - +15.3 / +5.0 ps
   * - clock latency, skew, port skew (SS)
     - 233.9, 47.0, 35.0 ps
     - 
   * - clock slew
     - 51.9 ps
     - 
   * - cells, cell area
     - 34,898, 6,168 um2
     - 34,898, 6,168 um2
   * - utilization (cells, taps and SRAMs over the core)
     - 80.9 %
     - 60.8 % (cells over the free core)
   * - static drop
     - 0.37 %
     - 
   * - power (SS, workload)
     - 101.7 mW
     - 
   * - router markers, DRC
     - 0, 0
     - 0

Its clock skew (47 ps) and clock slew (52 ps against the 60 ps limit at TT) are larger than the wide slice's, and passed.
