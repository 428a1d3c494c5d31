Crossbar: second sign-off
=========================

The second whole sign-off of the crossbar ran on the layout of run 10 (the same DEF as run 9, rebuilt bit for bit), with ``--record``. The port buffers from run record 04 cleared the electrical check, and the testbench's register fault had been mended in the meantime, so bench, coverage and mutants passed too.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 773 s
   PASS  slack        30 of 30 items passed, 774 s
   PASS  clocks       10 of 10 items passed, 1726 s
   FAIL  gatesim      0 of 24 items passed, 1637 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: ldpc_sram_256x64.sv:23:
           Assertion failed in ldpc_dec_tb.dut.g_slice[1].u_slice.g_bank[0].u_bank.g_part[0].u_sram: ... read and write in one cycle
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ldpc_xbar (not signed off): 25 passed; failed: gatesim

The gate-level runs stopped at 0 ns, in every start state, on the one-access check of a slice SRAM wrapper that the top's testbench holds as RTL. The wrapper's check waited for a settle counter that starts from its initial value, and a gate-level run draws a random start state for it. The crossbar's netlist is proved equal to its RTL by both equivalence checks, so the failure was listed as pending on the testbench.

.. list-table:: Sign-off figures, first and second run
   :header-rows: 1

   * - Figure
     - run 4
     - run 10
   * - setup slack, SS
     - +80.4 ps
     - +54.5 ps
   * - hold slack, SS / FF
     - +11.9 / +5.0 ps
     - +26.1 / +4.5 ps
   * - clock latency, skew, port skew (SS)
     - 125.8, 7.9, 4.4 ps
     - 123.5, 9.1, 4.9 ps
   * - clock slew
     - 29.9 ps
     - 30.2 ps
   * - cell area, utilization (cells, taps and macros)
     - 3,176 um2, 56.1 %
     - 3,129 um2, 55.2 %
   * - static drop
     - 0.43 %
     - 0.44 %
   * - power (SS, workload)
     - 12.2 mW
     - 12.2 mW
   * - router markers, DRC
     - 0, 0
     - 0, 0

The flow's own final report read +50.4 ps of setup and +5.6 ps of hold at FF against sign-off's +54.5 and +4.5 ps.

After the RTL's checks were made to wait for each unit's reset, gate simulation alone (``--only gatesim``, on the same layout and netlist) passed all 24 runs:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 398 s
   SIGNOFF PARTIAL ldpc_xbar (not signed off): 1 passed; not run: ...

A whole sign-off after that change has not been run, so the last whole verdict of the crossbar stays FAIL on gate simulation alone.
