Top: channels of the cluster
============================

On the frozen outlines the own channel check (``make layout-channels``) failed on the layout of commit 6fcc3b5: each crossbar channel was 10.0 um, but the four channels between neighbouring slices were 15.2 um, over the limit of 12 um.

.. code-block:: text

   channel g_slice[0].g_ns.u_slice g_slice[1].g_we.u_slice  15.17 um wide, facing   95.9 um: FAIL
   channel g_slice[0].g_ns.u_slice u_xbar                10.00 um wide, facing   76.7 um: ok

Each slice is placed so that bit 0 of its span meets the crossbar's pin. The crossbar's spans began 1 um from the near corner of each edge, as when its side equalled the 76.68 um span. With the side at 81.864 um, each span ended 5.2 um short of the corner where its slice's far end stands, and every slice sat 5.2 um back from its neighbour. The crossbar's spans now end at that corner (the start is the margin plus the side less the span), which only the crossbar's pins and the top's placement change.

.. code-block:: text

   channel g_slice[0].g_ns.u_slice g_slice[1].g_we.u_slice   9.98 um wide, facing   90.8 um: ok
   channel g_slice[0].g_ns.u_slice u_xbar                10.00 um wide, facing   81.9 um: ok
   layout targets (channels): PASS

The crossbar (commit f383bc5) routed with +46.7 ps of setup and +31.5 / +7.1 ps of hold at SS / FF, and the top with +84.6 ps and +23.2 / +9.8 ps. The floorplan check, which held each slice to the crossbar's whole edge, failed on the same layouts, since a slice's span no longer covers the larger crossbar's side. It now holds each slice to the crossbar's pins on the facing edge, and a north slice moved 60 um west fails it (15.7 of 59.8 um faced).
