Slices: SRAM clock pins on the register tree
============================================

The clock tree stage took the 13 SRAM clock pins off the clock net before the tree and then connected each to the register leaf net driven nearest to it. The clock report of the final stage showed the SRAMs at both ends of the arrivals at SS:

.. code-block:: text

   ldpc_slice_ns:
     157.7         network latency u_hard.g_buffer[1].u_sram.u_macro/clk
             280.5 network latency u_state.u_sram.u_macro/clk
   ldpc_slice_we:
     194.4         network latency u_state.u_sram.u_macro/clk
             338.7 network latency g_bank[1].u_bank.g_part[0].u_sram.u_macro/clk
     337.9 source latency write_back_u6_data[23]$_DFF_P_/CLK ^
    -195.3 target latency g_bank[0].u_bank.g_part[0].u_sram.u_macro/clk ^
     163.7 setup skew

Diagnosis
---------

An SRAM clock pin is 25 fF, as much as some fifty register clock pins, so the leaf that took it was slowed by up to 80 ps together with its registers (the 337.9 ps register above shares its leaf with an SRAM). The search for the nearest leaf also accepted nets that feed only clock gates, which the tree clocks about 130 ps ahead of the registers, so other SRAMs were clocked early and their write paths lost that much.

Fix
---

Each SRAM now gets a buffer of its own (``BUFx8`` in SLVT), fed from the input net of the nearest leaf buffer that drives registers, so it switches with that leaf and loads none. The search no longer counts clock gates or SRAMs as registers.

.. list-table:: Clock arrivals at SS with derates, final stage
   :header-rows: 1

   * - Layout
     - on register leaves
     - on buffers of their own
   * - slice, ns
     - 157.7 to 280.5 ps
     - 188.5 to 256.6 ps
   * - slice, we
     - 194.4 to 338.7 ps
     - 200.3 to 291.8 ps (an SRAM last)
   * - setup slack, SS, ns / we
     - +74.5 / +38.3 ps
     - +42.1 / +15.1 ps

The later runs also took the slice's new netlist (24,686 cells against 24,616), which synthesis rebuilt when the RTL changed, so the setup figures of the two columns are not a like-for-like comparison. The worst paths of the new runs start at input ports (``ld_valid``, ``cfg_valid``), whose delays count from the mean clock arrival. The tall slice's global-route stage read -89 ps on the bank SRAMs' write data (``u_load.commit_entry`` to ``wd_in``) and ended at +15.1 ps once routed and extracted.
