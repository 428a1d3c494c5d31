Top: setup on the control-port crossings
========================================

The top's first layout on the frozen outlines (commit 3af17e9) routed with +2.9 ps of setup at SS in the flow, where the last pass had +78.4 ps. Global routing had estimated +32.7 ps, and the first check after detailed routing read -8.5 ps, which the repair stage mended by resizing.

Every path within 40 ps of failing crossed from ``axi_clk`` into ``clk``, from the register unit into ``u_core_access`` or the front end, through three to eleven hold cells:

.. code-block:: text

      2.9 u_core_access.cfg_wdata[31]$_DFFE_PP_/D       hold slack 141.3 ps, 8 hold cells
     15.0 u_core_access.acc_rsp_rdata[2]$_DFFE_PP_/D    hold slack  92.1 ps, 8 hold cells
     17.5 u_frontend.is_punctured$_DFFE_PP_/D           hold slack  84.0 ps, 9 hold cells

Both trees reach the top's registers some 470 ps after their ports at SS, as late as the partitions' own registers, and the two trees share no path, so the 5 % derates set them up to about 45 ps apart in either direction. The hold repair at FF therefore puts long chains of hold cells on these crossings, often at the launching register, where they serve the shortest branch and slow the longest. Their hold slack is 80 to 140 ps after routing, but taking cells out by hand on a routed top was not tried.

The global-route stage now repairs setup to a margin of 60 ps instead of only where it fails, which resized 1,997 cells (area +0.1 %) and took the estimate from +32.7 to +96.2 ps in a trial session on the routed-globally database. With that margin (commit 6fcc3b5) the routed top has +23.3 ps in the flow, and the sign-off's timing items (``--only parasitics,corners,slack,clocks,electrical``) pass with +56.7 ps of setup and +10.3 ps of hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route (estimate)
     - Routed, flow
     - Sign-off
   * - top 19, repair only where failing
     - +32.7 ps
     - +2.9 ps
     - not run
   * - top 20, margin of 60 ps
     - +72.6 ps
     - +23.3 ps
     - +56.7 / +10.3 ps (setup / hold)
   * - top 21, crossbar spans moved (record 21)
     - +83.5 ps
     - +84.6 ps
     - in the whole run
