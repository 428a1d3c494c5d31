Wide slice: sign-off
====================

The whole sign-off of the wide slice (``signoff run signoff/ldpc_slice.toml -D variant=ns --record``, 50 minutes on 4 cores beside other work) ran on the layout of run 11. Timing, clocks, electrical limits, layout, DRC, LVS, drop and both equivalence checks passed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 58 s
           fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[10], cfg_wdata[11], cfg_wdata[12], cfg_wdata[13], cfg_wdata[14] and 24 more
   ERROR mutants      0 of 1 items passed, 2324 s
           error run: with no mutant on, run test=workload of ldpc_dec_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...
           expected status 14 last 0 data eabb905f66f79ef0, received status 04 last 0 data 0000000000000000
   FAIL  gatesim      0 of 24 items passed, 3013 s
           fail synth/test=workload: fails from ones: %Error: ldpc_core_access.sv:217: Assertion failed in
           ldpc_dec_tb.dut.u_core_access.schedule_response: schedule response without a request
   SIGNOFF FAIL ldpc_slice-ns (not signed off): 24 passed; failed: mutants, gatesim, structure

None of the three is in the layout. The unread inputs are ``cfg_wdata[31:3]``: the slice's configuration register takes three bits, synthesis leaves the rest unconnected, and the sign-off configuration's ``[[allow]]`` list names only ``cmd_rd_row_flag``. Mutants and gate simulation run the top's testbench, which fails on the RTL as Yosys reads it and, from an all-ones start, on an assertion of the top's core-access unit. All three stand on the pending list.

.. list-table:: Sign-off figures against the flow's final report
   :header-rows: 1

   * - Figure
     - sign-off
     - flow
   * - setup slack, SS
     - +55.6 ps
     - +53.5 ps
   * - hold slack, SS / FF
     - +18.4 / +2.8 ps
     - +18.5 / +3.4 ps
   * - clock latency, skew, port skew (SS)
     - 220.4, 30.9, 14.5 ps
     - 
   * - clock slew
     - 34.0 ps
     - 
   * - cells, cell area
     - 34,190, 6,066 um2
     - 34,190, 6,066 um2
   * - utilization (cells, taps and SRAMs over the core)
     - 80.4 %
     - 60.0 % (cells over the free core)
   * - static drop
     - 0.28 %
     - 
   * - power (SS, workload)
     - 100.5 mW
     - 
   * - router markers, DRC
     - 0, 0
     - 0

The clock slew at TT, which failed on the earlier layout of run 9 (80.9 ps on 149 pins), passed once the SRAMs had clock buffers of their own. The hold at FF is the narrowest margin, 2.8 ps.
