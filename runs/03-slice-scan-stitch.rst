Slices: scan stitching stopped
==============================

Both slice layouts stopped in the scan stage, after the chains were stitched:

.. code-block:: text

   scan chain 7: 1133 flops, 2505 um of hops
   Error: scan.tcl, 176 dbInst_getMaster: the object was destroyed.

The crossbar has no clock gates and had passed. In the slices the step that moves each clock gate's test enable from its tie to ``scan_en`` removes the tie buffers once they drive nothing, and it did so while it walked the design's instance list, so the walk reached a removed buffer. The script now collects the 1,180 clock gates first. Both slices then stitched 9,070 flops into eight chains of 1,133 or 1,134, moved all 1,180 test enables to the ``scan_en`` tree and removed 1,181 tie and buffer cells.
