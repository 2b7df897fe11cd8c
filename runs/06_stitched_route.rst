Run 6: routing with the scan chains stitched
============================================

This run took the RTL of commit e32ff91 through the flow with the scan chains stitched after global placement
(commit 5133afc): 16,973 scan flops in 16 core_clk chains of 996 or 997 flops, one apb_clk chain of 806 and one
ref_clk chain of 228. It reused run 5's synthesis and floorplan, whose inputs had not changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Post-clock repair
     - setup -0.1 ps at SS; hold -62.7 ps at FF on placement parasitics, 9,701 hold buffers, with RSZ-0064
       (unable to repair all hold checks within margin) on the SI pins of gated egress registers
   * - Shift-mode hold repair
     - 922 buffers, hold +9.8 ps in shift mode
   * - Global route, before repair
     - no overflow; setup -45.5 ps, hold -73.4 ps, worst at ``u_h2t_store.ingress.skid_entry[1].data[324]/SI``
   * - Global route, after repair
     - setup -86.8 ps (TNS -6,201 ps), hold -48.4 ps, 1,101 more hold buffers

Sign-off checks on the routed block
-----------------------------------

The routed database was written as the final one without the ECO stage, and ``signoff run --only`` judged it for
timing, structure and routing. Setup in func at SS read -65.2 ps on 162 endpoints, on the egress count to
``out_data`` select fan-out. Hold read -43.7 ps at FF on 325 endpoints and -23.9 ps at TT, on the SI pins of gated
egress registers. The structure and routing checks passed, with the 18 scan outputs now driven and the 18 scan
inputs read, and the electrical check failed. The scan shift simulation passed on this netlist, 18 of 18 chains
in 102 s.

Diagnosis
---------

The chains join registers behind different clock-gate clones, and the gate tree's leaf buffers drive up to eight
ICGx8DC clock pins of 6.4 fF each, so one leaf took 143 ps where its neighbour took 60 ps. A scan hop from a
register on the early leaf to one on the late leaf then misses hold by up to 73 ps. In shift mode the gates' test
enable is held at 1, and OpenSTA passes no edge through such a gate, so the shift-mode repair did not see these
pins; in func mode the SI hold arcs are timed although scan_en is 0. Repair on global-route parasitics made no
progress in 15 minutes, with or without incremental routing, so it now runs on placement estimates with a 40 ps
margin, and that margin cost setup on the egress read-select fan-out (-86.8 ps).

The next tree should use ICGx5 clones (2.35 fF clock pins) and smaller gate clusters, and the scan stitcher should
prefer hops between registers of one gate.
