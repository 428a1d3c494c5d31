Layouts on the frozen outlines
==============================

The RTL freeze fixed the outlines from the routed cell areas of the first pass, and the slice became two modules, one for each layout (commit 6077e6f). Every level was laid out again on commit 3af17e9: each slice layout synthesized under its own module, the wide slice at 182.682 x 122.256 um, the tall one at 122.256 x 182.616 um and the crossbar at 81.864 um square. The same commit brought the repair stage on the routed database, which only the top had, to every level.

.. list-table:: Routed partitions, flow reports (``reports/final.summary``)
   :header-rows: 1

   * - Layout
     - Cell area
     - Utilization (target)
     - Setup SS
     - Hold SS / FF
   * - slice, ns, before (run 13)
     - 6,066 um2
     - 59.8 % (52 %)
     - +55.6 ps
     - +18.4 / +2.8 ps
   * - slice, ns
     - 6,085 um2
     - 51.4 %
     - +27.4 ps
     - +23.3 / +5.2 ps
   * - slice, we, before (run 13)
     - 6,168 um2
     - 60.8 % (52 %)
     - +43.5 ps
     - +14.6 / +4.4 ps
   * - slice, we
     - 6,166 um2
     - 52.0 %
     - +31.2 ps
     - +26.1 / +9.6 ps
   * - crossbar, before (run 16)
     - 3,129 um2
     - 54.7 % (48 %)
     - +54.5 ps
     - +26.1 / +4.5 ps
   * - crossbar
     - 3,150 um2
     - 48.4 %
     - +78.8 ps
     - +30.0 / +6.8 ps

The cell areas hardly moved, so the utilization now lands within a point of each target. The own check allows two points (it allowed six), and the placed check ten below the target, since scan, the tree and repair add about 10 % after placement: the slices placed at 46.8 and 47.1 % and the crossbar at 44.7 %.

Without the repair on the routed database, the wide slice's fill stage reported hold at FF of -1.8 ps. With it, the flow reports +5.2 ps, and the sign-off run of this layout (``signoff run signoff/ldpc_slice_ns.toml``) passed every item but the record of its figures, with +34.9 ps of setup and +5.9 ps of hold.

Unloaded inverters
------------------

The wide slice had 11 ``INVx1`` cells that drove nothing, the tall one 1. They appeared at the scan stage. Scan swap ties each SI pin to the flop's own QN until the chains are stitched, and placement repair had split some of those nets with a pair of inverters, so that one inverter was left with the SI pin as its only load. The stitch moved the SI pin and left the inverter behind. The stitch now sweeps the drivers of the placeholder net that are left unloaded, and a query of the routed databases finds no cell whose every output is unloaded.

Global routing's overflow line
------------------------------

The partitions' global-route stage printed "none over the real capacity" on its own say. The stage now routes through the same procedure as the top, which reads the router's own warnings of edges over their tracks, stops on one, and prints the router's warnings with its count. No level had such an edge.

Not done
--------

The tall slice's tree skew at the flip-flops is 33.7 ps at SS and 36.0 ps at FF, over the tree builder's bound of 30 ps (``make clock-skew``). The earliest flip-flops sit on gated leaves near the state memory at the west edge (240 ps at SS, derates off) and the latest on one ungated leaf of 31 sinks spread over 17 um (274 ps). Before routing the tree reads 26.2 ps; building it with ``-balance_levels`` gave the same figure. It stays listed.
