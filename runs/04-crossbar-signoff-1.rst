Crossbar: first sign-off
========================

The first whole sign-off of the crossbar (``signoff run signoff/ldpc_xbar.toml``, 35 minutes on 4 cores) passed timing, layout, DRC and both equivalence checks, and failed six checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1121 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: fwd_in_2[33], fwd_in_2[45], fwd_in_2[63], fwd_in_2[9], fwd_rot[0] and 3 more
   FAIL  gatesim      0 of 24 items passed, 2047 s
           fail synth/test=workload: ... Assertion failed in ldpc_dec_tb.dut.g_slice[1].u_slice.g_bank[0].u_bank.g_part[0].u_sram: ... read and write in one cycle
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ldpc_xbar (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, electrical, record

Bench, coverage, mutants and gate simulation run the top-level testbench, with the crossbar as ``dut.u_xbar``. Its ``registers`` and ``axi_reset`` runs read 0x00001009 from address 0x0008 where 0x00004009 is expected, and the gate-level runs stop on the slice SRAM wrapper's single-port assertion. Neither is in the crossbar's layout, so they go on the pending list. The record check has no row in ``runs/signoff.csv`` until a run is recorded.

Ports
-----

The eight ports are inputs whose buffer from synthesis was taken out by setup repair, so the port's wire reached a gate or a register directly. The flow had no check of its own for this. It now has ``bare_ports`` in the flow's checks: after the last repair at global route, the global-route stage puts a ``BUFx4`` at each bare input port (kept with ``set_dont_touch``), and the final stage stops if any port is still bare. On the layout of this sign-off the new check failed on the same eight inputs and on ``scan_en``:

.. code-block:: text

   ports: 9 meet logic with no buffer, such as {fwd_in_2[33]} {fwd_in_2[45]} {fwd_in_2[63]} {fwd_in_2[9]} {fwd_rot[0]} {fwd_rot[1]}

Figures
-------

.. list-table:: Sign-off figures of this layout
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +80.4 ps
   * - hold slack, SS / TT / FF
     - +11.9 / +10.8 / +5.0 ps
   * - clock latency, skew, port skew (SS)
     - 125.8 ps, 7.9 ps, 4.4 ps
   * - clock slew
     - 29.9 ps
   * - cell area, utilization (cells, taps and macros)
     - 3,176 um2, 56.1 %
   * - static drop
     - 0.43 %
   * - router markers, DRC
     - 0, 0
   * - power (SS, workload)
     - 12.2 mW
