Crossbar: fill by flavour
=========================

The first crossbar run through detailed routing (0 router markers) stopped in the fill step:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.
   Error: final.tcl, 12 DPL-0050

The rows carry the threshold implant of their cells, and the fill step takes only fillers of the flavour on both sides of a gap. The flow had named the RVT fillers alone. It now names ``FILLER_ASAP7_75t_*`` and ``FILLERxp5_ASAP7_75t_*`` in all three flavours, and the crossbar reached its final database and GDS. No decap cells are placed, because they were never checked against the routed M1.
