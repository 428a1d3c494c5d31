Slices: the scan enable set the worst slack
===========================================

With the stages in place, the wide slice ended its final stage at +1.1 ps of setup slack at SS and 14.4 % SLVT cells. Every one of the worst paths started at ``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: clockgate$_203 (rising clock gating-check end-point clocked by clk)
                                  1.1   slack (MET)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_state.old_state[0][791]$_DFFE_PP_
      470.6  755.7 v input external delay
       53.5  810.3 v port_buffer_816750/Y (BUFx4_ASAP7_75t_R)
       19.9  830.3 ^ rebuffer2299/Y (INVx5_ASAP7_75t_SL)
       ... fourteen SLVT inverters and buffers ...
                                  8.2   slack (MET)

Diagnosis
---------

The flow reads the functional constraints with ``scan_free`` set, which leaves ``scan_en`` free so that hold repair sees the shift paths. Its setup was then timed at the functional period from an input delay of half the period, through the tree that drives 9,070 scan enables and 1,180 clock gates. No such path exists: sign-off holds ``scan_en`` at 0 in functional mode, and shift mode runs at 10 ns. Repair nevertheless built that tree in SLVT cells.

Fix
---

``read_constraints`` adds ``set_false_path -setup -from [get_ports scan_en]`` in the flow's stages. Hold from ``scan_en`` is still timed and repaired. The views for the top leave it out, so that their ``scan_en`` arcs stay whole.

.. list-table:: Wide slice, final stage
   :header-rows: 1

   * - Figure
     - ``scan_en`` timed for setup
     - hold alone
   * - setup slack, SS
     - +1.1 ps
     - +70.8 ps
   * - hold slack, SS / FF
     - +22.5 / +9.0 ps
     - +23.8 / +7.6 ps
   * - cells (no taps or fill)
     - 35,287
     - 33,639
   * - utilization
     - 61.1 %
     - 60.1 %
   * - SLVT share
     - 14.4 %
     - 9.5 %
