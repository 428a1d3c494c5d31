Slices: hold buffers over the slew limit
========================================

A sign-off of slack, electrical limits and clocks alone (``--only slack,electrical,clocks``) on the tall slice of run 10 passed slack and failed the slew limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 500 s
           fail slew/func/SS: 13 pins over; worst hold10437/Y 0.5013 ns (at most 0.32), hold10443/Y 0.4561 ns (at most 0.32)

The flow's own final report showed the same pins in ``reports/final.limits.rpt``, 15 in the tall slice and 11 in the wide one, all outputs of hold buffers:

.. code-block:: text

   hold10437/Y                           320.00  516.86 -196.86 (VIOLATED)
   hold7772/Y                            320.00  351.14  -31.14 (VIOLATED)

The whole sign-off of the wide slice, already started on the layout of run 10, was stopped, since it would have failed on the same limit.

Diagnosis and fix
-----------------

Hold repair puts its cells where the delay is needed, also at the head of a long wire or a large fan-out, and an ``HB1xp67`` there cannot drive it. Nothing after the hold repair looked at slew again, and the stage reports wrote the limits report without reading it. ``repair_hold`` now ends with ``repair_design -slew_margin 10``, and every stage report prints the count of pins over a limit.

.. list-table:: Final stage
   :header-rows: 1

   * - Figure
     - ns, run 10
     - ns, run 11
     - we, run 10
     - we, run 11
   * - pins over a limit
     - 11
     - 0
     - 15
     - 0
   * - setup slack, SS
     - +42.1 ps
     - +53.5 ps
     - +15.1 ps
     - +44.3 ps
   * - hold slack, SS / FF
     - +18.2 / +7.3 ps
     - +18.5 / +3.4 ps
     - +14.8 / +7.3 ps
     - +15.3 / +5.0 ps
   * - utilization
     - 59.9 %
     - 60.0 %
     - 60.7 %
     - 60.8 %

The crossbar had no such pin, and its layout came out the same, bit for bit.

The quick sign-off of the wide slice's earlier layout (run 9) also failed the clock slew at TT on 149 register clock pins (80.9 ps against 60 ps), on leaves that an SRAM clock pin was hung on. Run 10 gave the SRAMs buffers of their own (run record 07); the whole sign-off of run 11 judges that again.
