Run 26: layout trials of release 2.0 at 889 ps
===============================================

Easterly-PME's release 2.0 is graded at 889 ps (1.125 GHz) on core_clk. Run 26 is a set of layout trials at that
period that judge the RTL changes and the port-register placement of the specification's section Speed grade at
placement repair, after the clock tree and at global route, and route the best of them. Every trial used the flow
of its commit with 8 OpenROAD threads unless a row says otherwise, beside other work on the machine, so the stage
times are not figures of the flow. No trial holds spare cells, and none is a release run.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - RTL and flow
     - Build folder
   * - base
     - Release 2.0's RTL and flow of commit eb9164d, with core_clk at 889 ps
     - ``build/base889``
   * - A
     - The RTL of commit 026e974 (flop-only skid gate enables, prepared descriptor select) and the flow of commit
       755616e: the first register of each input, the credit limit registers and each store's egress control
       beside their pins, and hold pads sized to the shortfall
     - ``build/trial3``
   * - B
     - Trial A with the register of every output beside its pin as well (commit 3160483), on 4 threads up to global
       route, routed on 8
     - ``build/try4``

Two earlier readings are left out of the tables. The first placed the east edge's registers at the ends of row
segments inside the core, since the placement script measured a row's depth from the segment's end and not from
the core's edge; that was fixed before trial A. The second, on release 2.0's RTL with the west edge placed
correctly, showed the same trend as trial A.

Stages
------

WNS and TNS in ps at SS, func, from each stage's own report (``reports/STAGE.rpt``). Placement and its repair use
ideal clocks, the tree stage propagated clocks on placement estimates, and global route the global routes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14 14

   * - Stage
     - base WNS
     - base TNS
     - A WNS
     - A TNS
     - B WNS
     - B TNS
   * - Placement, before repair
     - -155.7
     - -31,088.3
     - -167.2
     - -87,937.5
     - -178.8
     - -28,215.4
   * - Placement repair
     - -0.2
     - -0.2
     - -0.4
     - -0.7
     - -1.0
     - -2.1
   * - After the tree and its repair
     - -0.6
     - -0.6
     - -1.0
     - -1.1
     - 0.0
     - 0.0
   * - Global route, before its repair
     - -89.5
     - -8,512.8
     - -107.1
     - -29,510.0
     - -128.8
     - -7,193.8
   * - Global route, after its repair
     - -35.5
     - -1,088.3
     - -41.2
     - -547.9
     - -34.0
     - -888.4

Hold repair after the tree added 6,195 buffers in the base, 10,401 in trial A and 9,362 in trial B. On trial B's
tree database ``scripts/cell_shares.tcl`` gives the hold buffers 682.5 of 12,379.3 um2 of standard cells (5.51%,
limit 10%) and SLVT 9,946 of 79,983 cells (12.44%, limit 35%). The base's tree database gave 3.62% and 12.95%. Release 1.3 at 941 ps read -113.8 and -18.7 ps at
global route, before and after its repair, with TNS -24,227.6 and -411.8 ps. Global route had no overflow in any
trial.

Path classes
------------

Worst slack and wire delay in ps of each class at SS, read by ``scripts/period_paths.tcl`` (run 23's classes)
from each trial's placement repair and tree databases. The tree readings take ``PATHS_STAGE=post_clock``, which
reads the database as the tree stage's repair does, and each reading agrees with its stage's report within
0.05 ps. A class that is not among the worst 100 endpoints of a reading shows as a dash. Repair stops at zero
slack, so a class near zero after repair says only that repair reached it, and the wire column says more.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class, slack / wire
     - base, repair
     - A, repair
     - B, repair
     - base, tree
     - A, tree
     - B, tree
   * - Next-beat address loop
     - 1.6 / 27.2
     - 5.6 / 51.1
     - 1.2 / 27.1
     - 1.1 / 27.2
     - 2.9 / 42.9
     - 6.5 / 27.1
   * - Descriptor select
     - 45.0 / 33.3
     - 21.4 / 163.4
     - 18.3 / 142.5
     - 21.6 / 30.5
     - 15.9 / 162.9
     - 14.7 / 144.6
   * - Clock-gate enables
     - 76.3 / 58.7
     - 112.1 / 114.0
     - 324.5 / 44.3
     - -0.6 / 118.1
     - 38.1 / 59.8
     - 83.8 / 76.3
   * - Credit tracker
     - 2.5 / 23.7
     - -0.4 / 37.7
     - -1.0 / 44.0
     - 0.6 / 10.7
     - -1.0 / 48.0
     - 0.3 / 46.6
   * - Host inputs
     - 210.4 / 77.5
     - 316.2 / 28.2
     - 308.7 / 32.8
     - 189.7 / 77.5
     - 244.1 / 10.5
     - 223.9 / 10.9
   * - Host outputs
     - 76.3 / 88.7
     - 67.3 / 83.3
     - 166.4 / 34.7
     - 43.6 / 88.6
     - 60.3 / 83.1
     - 158.5 / 34.7
   * - host_out_ready
     - 20.5 / 84.0
     - 4.0 / 114.0
     - 169.5 / 7.6
     - 9.8 / 167.4
     - 0.4 / 168.6
     - 65.6 / 31.5
   * - Tunnel inputs
     - 155.8 / 69.4
     - 230.6 / 26.1
     - 202.7 / 40.7
     - 135.4 / 88.5
     - 168.1 / 5.1
     - 148.9 / 5.8
   * - Tunnel outputs
     - 37.7 / 54.2
     - 10.8 / 54.0
     - 15.1 / 56.9
     - 19.0 / 54.2
     - 3.7 / 54.0
     - 14.2 / 58.5
   * - tun_out_ready
     - 1.6 / 88.8
     - 3.6 / 21.8
     - 79.0 / 6.9
     - 4.4 / 86.1
     - 9.1 / 97.8
     - 12.9 / 31.1
   * - PM engine, core_clk
     - 85.0 / 6.3
     - 47.1 / 152.7
     - 3.3 / 19.7
     - 69.4 / 6.3
     - 27.7 / 29.7
     - 28.6 / 38.5
   * - Macro read, bank mux to port registers
     - 355.8 / 20.8
     - 349.4 / 23.5
     - 202.7 / 81.5
     - 368.7 / 20.8
     - 367.4 / 23.6
     - 214.3 / 81.5
   * - Read data register to egress
     - 592.3 / 21.1
     - 548.2 / 12.1
     - 399.7 / 62.6
     - 572.5 / 8.0
     - 533.8 / 12.1
     - 356.9 / 63.4
   * - store.ingress.resolved_end[]
     - -0.2 / 26.9
     - -0.3 / 21.5
     - 4.0 / 53.6
     - 4.0 / 32.4
     - not in the worst 100
     - 10.9 / 58.3
   * - store.ingress.byte_rule_count[]
     - 1.1 / 30.5
     - 1.1 / 42.5
     - 7.3 / 42.3
     - 0.1 / 21.2
     - -0.1 / 53.9
     - 2.0 / 51.9

What the trials show:

* The flop-only skid gate enable removes the class that run 23 estimated at -19.2 ps after the tree. In the base
  the enables are the worst class after the tree (-0.6 ps) and at global route (the 20 worst endpoints, down to
  -35.5 ps, are all skid gate clones behind ``port_data``). In trials A and B they keep 38.1 and 83.8 ps after the
  tree.
* With the input registers beside their pins, the wire of the worst host and tunnel input falls from 77.5 and
  88.5 ps to about 11 and 6 ps after the tree, and their setup slack rises by 34 ps and 13 ps in trial B.
* With only the egress control beside the ready pins (trial A), the ready paths still crossed the core to the
  output registers' clock-gate clones, with 168.6 and 97.8 ps of wire. With every output register beside its pin
  as well (trial B), the output gate clones stand there too, and the wire falls to 31.5 and 31.1 ps, with 65.6
  and 12.9 ps of slack. The macro reads and the read data to the egress pay with about 150 ps of their 350 to
  570 ps of margin.
* The header bits of ``port_data`` now stand at the edge, so the classifier's decode pays the wire that the input
  nets carried before. At global route the worst paths of trial B are ``port_data`` through the decode into the
  credit tracker's ``data_free`` and the classifier's error counters (-34.0 ps), and ``return_data`` into the
  credit tracker.

Input timing
------------

``scripts/port_timing.tcl`` reads one database at one corner, as sign-off does, and reports the worst path from
each group of inputs. On trial B's tree database, with placement estimates:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Inputs
     - Setup at SS
     - Hold at FF
     - Hold cells on the worst hold path
   * - Host and PM
     - +223.3 ps, ``host_in_data[271]``
     - +22.3 ps, ``host_in_data[81]``
     - one BUFx2 hold buffer
   * - Tunnel
     - +148.2 ps, ``tun_in_data[207]``
     - +19.1 ps, ``tun_in_data[26]``
     - one BUFx2 hold buffer
   * - Ready pins
     - +12.3 ps, ``tun_out_ready`` to an output gate clone
     - +21.6 ps, ``host_out_ready``
     - one BUFx2 hold buffer

No HB delay cell stands on an input path after the tree. The base's tree database had no hold cell on them either,
with +21.3 ps of hold on the tunnel inputs, since the tree stage's padding now takes the smallest cell that covers a
shortfall.

Detailed routing
----------------

Trial B's global-route database was routed by ``flow/route.tcl`` on 8 threads in 2,626 s and 19.8 GB, with no
violation left after the last iteration and no antenna violation.

ECO stage
---------

``flow/eco.tcl`` ran on trial B's routed database with its margins of 5 ps for setup and 8 ps for hold and its
limit of two rounds, with the 12 threads that its log gives, in 4,986 s and 18.4 GB, with two routing sessions with no
router violation and no DRT-1231. From ``build/try4/reports/eco.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Extracted timing
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Routed, before the ECO
     - -18.0 ps, TNS -102.4, 16 failing
     - -15.9 ps, TNS -31.5, 4 failing
     - 0
     - -16.6 ps, TNS -345.8, 58 failing
   * - After round 1 (287 cells added, 242 of them hold pads)
     - -7.1 ps, TNS -36.9, 11 failing
     - 0
     - 0
     - 0
   * - After round 2 (1 cell added, 1 resized)
     - -7.7 ps, TNS -19.4, 5 failing
     - 0
     - 0
     - 0

The stage ended at its limit of two rounds with setup not met. The five failing endpoints are the T2H credit
tracker's ``header_free`` and ``data_free`` registers, each reached from a header bit of ``port_data`` through the
decode and the credit check. The header bits stand beside the ``tun_in`` pins on the east edge, and the credit
tracker in the middle of the core. No sign-off run was made on this database, since the stage's own timing misses
setup, and no layout picture was drawn.

The same classes on the final database with its extracted parasitics at SS (``PATHS_SPEF``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Slack
     - Wire
     - Skew
   * - Next-beat address loop
     - +20.2
     - 24.0
     - -69.8
   * - Descriptor select
     - +13.3
     - 45.8
     - -68.5
   * - Clock-gate enables
     - +97.1
     - 87.8
     - -58.2
   * - Credit tracker
     - -7.7
     - 42.3
     - -72.7
   * - host_out_ready
     - +35.0
     - 46.5
     - -68.4
   * - tun_out_ready
     - +25.5
     - 8.5
     - -52.0
   * - Host inputs
     - +202.1
     - 16.5
     - -28.0
   * - Tunnel inputs
     - +136.6
     - 7.8
     - -19.6
   * - Tunnel outputs
     - +20.4
     - 57.8
     - +8.1
   * - store.ingress.resolved_end[]
     - +18.5
     - 65.9
     - -29.5
   * - store.ingress.byte_rule_count[]
     - +11.1
     - 55.6
     - -74.4

Every class that run 23 found within 20 ps at placement, but the credit tracker, ends with 11 ps or more after
routing and the ECO, held by the repairs after the tree and on the routed parasitics without an RTL change. The
credit tracker is the one class that the flow does not hold.

Spares
------

The spares stage ran on trial B's placement (``build/try5``, 4 threads): 68 groups, 1,283 cells, no spare moved more
than 1.89 um from its group's centre, 24,898 pin blockages on M2 and V1. The tree stage then stopped, because its
count of SE pins off the scan-enable tree counted the spare flops, whose scan enable is tied by design. That count
now leaves out the spares (commit 3c95d78). With it the tree stage of trial C ended at -0.1 ps of setup (TNS -0.1
ps) and +8.0 ps of hold on its own two-corner reading, against 0.0 ps for trial B, with 9,938 hold buffers, 724.5 of
12,555.9 um2 of standard cells (5.77%), and SLVT 9,932 of 81,818 cells (12.14%). Its global route was not waited
for.

Next
----

* The credit tracker's paths from the T2H header bits. The credit tracker and the classifier's decode are to be
  placed by the east edge beside the header registers and the ``tun_fc`` pins, or the ECO stage given more rounds
  on the routed database.
* The release run of release 2.0 with the spares, one ``make signoff`` from an empty build folder, with
  ``make spare_pins`` on its routed database.
