Crossbar: third sign-off
========================

The crossbar's layout of run 10 was signed off twice more on commit 0de6753, once the RTL's checks were judged from 50 ns on and the testbench and its pending rows were final (``signoff run signoff/ldpc_xbar.toml -j 6``, then with ``--record``).

The first of the two failed only the record check. The crossbar's power on the workload had moved, because the reset LLR gain (and with it every decoded value of the workload) changed after the figure was recorded:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 12.531, recorded as 12.242 (within 0.245)
   SIGNOFF FAIL ldpc_xbar (not signed off): 26 passed; failed: record

The second run recorded the new figures in ``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  mutants      1 of 1 items passed, 962 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  clocks       10 of 10 items passed, 1066 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldpc_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - sign-off 2 (record 08)
     - sign-off 3
   * - setup slack, SS
     - +54.5 ps
     - +54.5 ps
   * - hold slack, SS / FF
     - +26.1 / +4.5 ps
     - +26.1 / +4.5 ps
   * - power (SS, workload)
     - 12.2 mW
     - 12.5 mW
   * - cell area
     - 3,129 um2
     - 3,129 um2
   * - gate-level runs
     - 0 of 24
     - 24 of 24

The crossbar is signed off at its own level. Its views are those of this layout.
