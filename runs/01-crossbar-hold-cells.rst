Crossbar: hold cells after the clock tree
=========================================

The first crossbar run through the clock tree stage met setup at SS (+14.1 ps) and hold at SS and FF, but its hold repair added 3,406 buffers and raised the utilization from 50.9 % to 56.9 %.

.. code-block:: text

   [INFO RSZ-0046] Found 1656 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3406 hold buffers.

Diagnosis
---------

The failing ends are the 1,664 input registers of the slice buses (``fwd_in_q``, ``inv_in_q``). The constraints give those inputs a minimum delay of 0 at the mean clock arrival, so each register needs 8 ps of uncertainty plus its hold time from the wire between the port and its D pin. Before the tree the worst such path read -6.9 ps:

.. code-block:: text

   Startpoint: inv_in_2[20] (input port clocked by clk)
   Endpoint: inv_in_q[468]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      1.0    1.0 v inv_in_2[20] (in)
      0.0    1.1 v inv_in_q[468]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     -6.9   slack (VIOLATED)

The flow barred every ``*xp*`` cell, the hold buffers ``HB1xp67`` to ``HB4xp67`` among them, so repair built each delay from two ``BUFx2`` cells.

Fix
---

The layout frees the four hold buffers (``unset_dont_use`` after the bars). Synthesis keeps its own bars.

.. list-table:: Clock tree stage of the crossbar
   :header-rows: 1

   * - Figure
     - ``BUFx2`` only
     - hold buffers freed
   * - hold buffers inserted
     - 3,406
     - 1,855
   * - utilization
     - 56.9 %
     - 54.1 %
   * - setup slack at SS
     - +14.1 ps
     - +67.9 ps
   * - hold slack at SS / FF
     - +7.5 / +5.0 ps
     - +5.5 / +5.0 ps

The input hold itself stays: it follows from the minimum input delay of 0, which the constraints document sets for every partition port.
