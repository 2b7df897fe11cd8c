Run 19: spare cells on release 1.1, a trial of the stage
========================================================

Run 19 tried release 1.2's spare ECO on a copy of run 18's final database of release 1.1, before the release
run. It ran the ECO stage by hand in a scratch folder with the plan's group list, with the stage's code of commit
7ac0df6 and three rounds at most, and it ran the sign-off command on release 1.2's configuration against the
database of the stage's first routed round. Other runs shared the machine with it, so its session times are
longer than an idle machine gives and are not figures of the flow. Its findings went into commit efb98d2, the
commit of the release run (:doc:`20_release_1_2`).

Plan
----

``eco/spare_plan.py`` on release 1.1's final netlist and DEF gave 53 control groups on the grid, 8 added ones and
17 datapath groups, 1,373 cells in all (1.74% of the 78,830 placed cells), 149.9 um2 (1.18% of the standard-cell
area), and a utilization of 50.17% with the spares. The plan's derivation is in the specification, section Spare
cells. The stage's legalisation moved no spare more than 3.0 um from its group's centre.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - What the run showed
     - Cause
     - Fix
   * - The stage stopped with ODB-0370 when it marked a tie net for routing.
     - The stage reconnects the first pin of each net to mark it, and the database refuses to disconnect a pin
       of a dont_touch cell.
     - The stage clears the cell's and the net's flags around the reconnection (commit feaca16 onwards).
   * - global_connect warned ODB-0383 on every spare, and the spares had no supply.
     - global_connect skips dont_touch cells, and the spares were marked before the stage connected the
       supplies.
     - ``eco/add_spares.tcl`` runs global_connect before it marks the spares (commit 7ac0df6).
   * - The first detailed route stopped with DRT-1231 on the D pin of
       ``u_h2t_store.egress.entry[0].stored_data[451]``, 1.2 um from group 6_7's centre, in both trials, with and
       without a free site beside each spare.
     - Read at first as the pin's access points taken again next to the new cells. Release 1.3's review of
       release 1.2 found the cause elsewhere (design review, Z2): the pin keeps the same three access points,
       and a wire kept since release 1.0 ends truncated on it on the edge of a router box of the third pass that
       holds none of them. The spares only put violations into that box.
     - The stage's own retry removes the wires of the net that stopped it and routes again in a new session,
       which ended with 0 DRC violations. Each stop costs one more routing session, about 14 minutes.
   * - Hold at FF read -9.1 ps on ``tun_in_data[501]`` into ``u_t2h_store.ingress.port_data[501]``, an untouched path
       that had +9.7 ps in release 1.1.
     - The router rerouted the path's input net as a neighbour of the changed nets, and the net's load fell from
       19.6 to 12.6 fF, so its wire delay at FF fell from 32.5 to 14.5 ps.
     - The stage's next round pads it. Sign-off of the same database read -9.0 ps, so the stage's timing and
       sign-off agree within 0.1 ps.
   * - ``make spare_scan_bad_input`` failed: the scan check passed a netlist whose spare flop had its SE on
       ``scan_en``.
     - The check took a scan flop to be a cell with SI, SE and QN connected, and a spare flop's QN is open, so it
       checked no spare.
     - The check finds the spare flops by master (commit efb98d2). It then reports 139 spare flops off the
       chains with SE and SI tied, and fails on the bad input with "spare flop spare_0_0_flop_1/SE is driven by
       scan_en, not by a tie cell".

Sign-off of the first routed round
----------------------------------

``signoff run`` on a copy of ``signoff/easterly_pme_eco2.toml`` that names the first routed round's database and
GDS ended with SIGNOFF FAIL: 27 checks passed, and slack, goals and record failed. Slack failed with hold at FF
-9.0 ps on ``port_data[501]``, which the stage's next round repairs. Goals failed on cells added, 1,483 against the
first target of 1,310, which had been set from a first plan of 1,160 spares, before the plan gained its delay
cells and its added groups. Record failed because the copy has no row in ``runs/signoff.csv``. The frozen check
passed all 8 items with ``spare_*`` excepted, equiv and rtl passed 6 of 6 items each against release 1.1's changed
RTL with the spares unloaded, and the electrical, constraint, LVS, grid, power, IR, routing, bench, coverage and
gate simulation checks passed.

``make spare_reach`` on that database found every cell of each control unit within 16.6 um of a spare and no
floating input pin, and failed as it should with a reach of 5 um and with one spare input taken off its tie.
``make scan_shift`` shifted all 18 chains of 17,078 flops.

Final database
--------------

The stage met both margins after two rounds and wrote round 2's routed database as the final one. Its last
timing read setup at SS +5.2 ps and hold at FF +8.9 ps, against margins of 5 and 8 ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Nets routed again and new
     - Worst hold at FF after routing (ps)
   * - 1
     - 1,483 (1,373 spares, 110 hold pads)
     - 216 and 266, one more after DRT-1231
     - -9.1, ``port_data[501]``
   * - 2
     - 36 hold pads
     - 36 and 36
     - +8.9, ``u_h2t_store.ingress.port_data[16]``

Sign-off of the final database on ``signoff/easterly_pme_eco2.toml`` passed 29 checks, slack and goals among them,
and failed only record, since the configuration had no row in ``runs/signoff.csv`` yet. The project's checks and
the hand-off views passed with one exception: ``make check_final`` failed with "every scan enable comes from
scan_en: 139 do not", since it took the spare flops for scan flops. Commit 13ade7c holds the spare flops apart in
that check, requires their SE off ``scan_en``, and shows the rule failing on a spare flop moved onto ``scan_en``
(``make spare_floorplan_bad_input``). The picture's marks and the tie cells among its boxes followed from this
run's picture.

Targets
-------

The ECO's targets in ``signoff/easterly_pme_eco2.toml`` follow from the plan and from this run.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Figure
     - Target
     - Derivation
   * - Cells added
     - at most 1,650
     - The plan's 1,373 spares, ties included, the first round's 110 hold pads on the endpoints under 9 ps at FF,
       and up to 56 in each of the three later rounds, half again the 36 of run 19's second round. Sign-off
       counted 1,483 on the first routed round.
   * - Cells removed
     - 0
     - The spares go into free rows.
   * - Cells moved
     - 0
     - Only new cells are legalised.
   * - Nets rerouted
     - at most 1,400
     - Sign-off counted 810 on the first routed round. Each later round routes its pads' nets again, 36 in run
       19's second round, and sign-off counted 3.4 times the stage's own nets in release 1.1 (761 to 225), which
       gives about 120 more in each of the three later rounds, 1,170 in all, and a margin of a fifth.
