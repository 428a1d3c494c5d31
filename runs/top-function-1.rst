Top: testbench, coverage and mutants
====================================

The function checks of the sign-off ran on the top with the testbench of its twelve runs, in Verilator, on the working tree of commit c7fda1e, with the testbench's fix of the ``FRONT_END`` reset value not yet committed (``signoff run signoff/ldpc_dec.toml --only bench,coverage,mutants -j 4``).

.. code-block:: text

   FAIL  bench        16 of 18 items passed, 189 s
           fail pending/run/test=registers: nothing fails under the pending row ...: remove the row
           fail pending/run/test=axi_reset,seed=3: nothing fails under the pending row ...: remove the row
   PASS  coverage     3 of 3 items passed, 197 s
   ERROR mutants      0 of 1 items passed, 470 s
           error run: with no mutant on, run test=workload of ldpc_dec_tb does not pass on the RTL as Yosys
           reads it: ... expected status 14 last 0 data eabb905f66f79ef0, received status 04 last 0 data 0000000000000000
   figures: bench_cycles_per_codeword=2306 bench_cycles_per_iteration=567

All twelve runs passed, in 23.8 s of simulation together (the limit is 40 s). The two failing items are pending rows that the uncommitted testbench had made obsolete. Coverage reached 99.3 % of the RTL's lines (1,499 of 1,509) and 98.7 % of its branches (736 of 746). The lines and branches not reached are in the core access unit's handling of an access that a core reset cuts at one cycle boundary, and one condition of the issue engine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - cycles per codeword, cap of 4, input always valid
     - at most 2,950
     - 2,306
   * - cycles per iteration (codeword period at a cap of 5 minus that at 4)
     - at most 720
     - 567
   * - lines covered
     - at least 90 %
     - 99.3 %
   * - branches covered
     - at least 90 %
     - 98.7 %

The mutant check could not draw a single mutant: the RTL as Yosys reads it (read_slang, proc, flatten and the optimizations of the check's own script) decodes the workload's first codeword to all zeros, while the same RTL passes in Verilator and in the four-state simulator. The cause is being looked for in the flattened netlist; until it is found the mutants stay open and out of CI. The cycle figures count from the output port, so cycles per iteration is measured without load gaps; the model gives 629 cycles with them.
