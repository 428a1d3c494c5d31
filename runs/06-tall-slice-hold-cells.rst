Tall slice: hold buffers on setup paths
=======================================

After the scan enable was taken out of setup timing, the tall slice ended its global-route stage at -188.4 ps of setup slack at SS and its final stage at -7.7 ps, with +3.3 ps of hold at FF. The wide slice, on the same scripts, ended at +70.8 ps.

.. code-block:: text

   Startpoint: u_command.half[6]$_DFF_P_
   Endpoint: u_fifo.g_half[0].u_sram.u_macro
     2    5.2   93.6  126.4  403.6 ^ u_command.half[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.4   20.9   70.8  474.4 ^ hold11857/Y (HB2xp67_ASAP7_75t_R)
     7   30.7  126.6   80.8  597.6 ^ _26589_/Y (AND2x4_ASAP7_75t_R)
     1   13.2  304.6  195.0  792.6 ^ rebuffer8174/Y (HB1xp67_ASAP7_75t_R)
     1   20.2  236.6  141.1 1090.1 v _26604_/Y (AO32x1_ASAP7_75t_R)
     1    5.3  100.1  129.1 1363.2 v hold11338/Y (HB3xp67_ASAP7_75t_R)
                75.1    0.6 1363.8 v u_fifo.g_half[0].u_sram.u_macro/addr_in[3] (fakeram7_64x256)
                            -188.4   slack (VIOLATED)

Diagnosis
---------

The hold buffers had been freed for the whole session (run record 01), so setup repair at global route used ``HB1xp67`` as a plain buffer on a net of 13 fF (``rebuffer8174``, 195 ps and a 305 ps slew). The same path into the FIFO SRAM's address also carries three hold buffers: the SRAM's inputs need hold at FF behind its 10 % derate, and at SS each ``HB`` cell costs 70 to 140 ps.

Fix
---

The hold buffers stay barred, and ``repair_hold`` frees them only around ``repair_timing -hold``. Setup repair at global route now runs only where setup fails, because it resizes cells across the whole block, hold cells too, and the hold repair after it then pads again.

.. list-table:: Tall slice
   :header-rows: 1

   * - Figure
     - hold buffers free
     - hold buffers for hold alone
   * - setup slack at global route, SS
     - -188.4 ps
     - +18.2 ps
   * - setup slack, final, SS
     - -7.7 ps
     - +38.3 ps
   * - hold slack, final, SS / FF
     - +16.6 / +3.3 ps
     - +17.7 / +4.2 ps
   * - utilization
     - 60.2 %
     - 61.1 %

The crossbar and the wide slice took the same change: the crossbar ends at +50.4 ps with 54.7 % utilization (55.6 % before), the wide slice at +74.5 ps with 60.0 %.

What stays open: each stage pads hold to its 5 ps margin on its own parasitics, so the global-route stage adds another 1,700 hold buffers in each slice. The slices carry about 3,700 of them in all, some 1.2 points of utilization.
