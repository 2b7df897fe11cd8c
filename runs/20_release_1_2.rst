Run 20: release 1.2 from an empty build folder
==============================================

Run 20 is the release run of release 1.2. It is one ``make signoff SIGNOFF_RECORD=--record`` at commit 13ade7c in
a fresh clone, with ``build/`` pointing at an empty folder. The run rebuilt release 1.0 from the RTL of the freeze
(commit c309aba) to its final database, made release 1.1's wake resend ECO on a copy of it, planned the spare
groups on release 1.1's final database and added them in the spares' ECO stage, ran the sign-off command on
``signoff/easterly_pme_eco2.toml`` with the project's checks on the release 1.2 database beside it, and wrote and
checked the hand-off views of that database. It took 268 min 56 s (16,136 s), with the CI test beside its detailed route and little else on the machine, and
make ended with status 0. The
configuration had no row in ``runs/signoff.csv``, so this first run wrote its figures there with ``--record``.

Databases
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5 in run 20
     - Equal to
   * - build/flow/repair.odb
     - 4fe0cd2e6c01a350e38e255e96ce2c69
     - runs 15, 17 and 18
   * - build/flow/clock.odb
     - 3d740c80e59c0f3a1bee41f677eddcf2
     - runs 15, 17 and 18
   * - build/flow/global_route.odb
     - 0ec90efac1eb96820c4b08e83cf23c98
     - runs 15, 17 and 18
   * - build/flow/route.odb
     - 40d5852e7060907484a9a7125f730404
     - runs 15, 17 and 18
   * - build/flow/final.odb
     - d1f625529d5ce9d4f71ccfc10fddb65e
     - runs 15, 17 and 18
   * - build/flow/final.v
     - 1ee29780a45c1af3a794e40f16950eb7
     - runs 15, 17 and 18
   * - build/eco/final.odb
     - e58af67a93be15447a88a12064228a2d
     - runs 17 and 18
   * - build/eco/final.v
     - 4c311c095b8dc7d1e6b687a5ce73c586
     - runs 17 and 18
   * - build/spares/final.odb
     - a34d6bdcef23b5fb6e1465944b2f4b26
     - run 19's final database
   * - build/spares/final.v
     - d22175be4f70a4801b416f2ba83f9b21
     - run 19's final netlist

Release 1.1's bench gained the head case since run 18 and its RTL did not change, so its synthesis, netlist patch
and ECO database came out as in run 18.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synth to scan_hold
     - 743
     - 2.6
   * - global_route
     - 783
     - 2.9
   * - route
     - 1,757
     - 20.5
   * - release 1.0's ECO stage
     - 3,084
     - 27.3
   * - release 1.1's synthesis and netlist patch
     - 71
     - 0.4
   * - release 1.1's ECO stage
     - 3,302
     - 19.3
   * - spares' ECO stage
     - 4,107
     - 20.1
   * - sign-off command, with the project's checks beside it
     - about 1,570
     - not measured
   * - hand-off views and their checks
     - 574
     - 1.5

The clean clone of commit a4cc0dc ran ``.ci/run`` beside the detailed route, which took 1,757 s against run 18's
1,519 s, and passed in 504 s. A clean clone of commit a51b0cf, this record's first commit, passed ``.ci/run`` in
468 s (7 min 48 s) from an empty HOME on an otherwise idle machine.

Verdict and timing
------------------

::

    SIGNOFF PASS easterly_pme_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +5.2
     - +95.2
     - +137.3
   * - Setup slack, shift (ps)
     - +2,109.1
     - +2,191.4
     - +2,242.8
   * - Hold slack, func (ps)
     - +16.1
     - +14.5
     - +8.8
   * - Hold slack, shift (ps)
     - +15.8
     - +14.5
     - +8.8

TNS is 0 in both modes at every corner. The worst setup path at SS runs into
``u_h2t_store.credit_tracker.data_free[25]``, as in release 1.1, and hold at FF rose from +3.9 ps to +8.8 ps. Clock
skew reads 42.4 ps against 41.1 ps in release 1.1 and port skew 19.6 ps. DRC has no marker and LVS passes. IR drop
is 2.10% (14.7 mV) and power in the workload 117.8 mW, of which 1.85 mW leakage and 13.86 mW clock, both estimates
on typical-only SRAM views. equiv passed 6 of 6 items against release 1.1's changed RTL with the spares in the
netlist, rtl 6 of 6, frozen 8 of 8 and goals 9 of 9. Coverage is 99.38% of lines and 99.75% of branches, and 29 of
30 mutants and 20 of 20 control mutants are caught.

Spare ECO stage
---------------

The stage placed the 78 groups, routed their ties and the spare flops' leaf nets with its hold pads, and met both
margins after two rounds, as in run 19. Its final database equals run 19's.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Nets routed again and new
     - Worst setup at SS / hold at FF after routing (ps)
   * - 1
     - 1,483 (1,373 spares, 110 hold pads)
     - 216 and 266, one more after DRT-1231
     - +5.2 / -9.1, on ``port_data[501]``
   * - 2
     - 36 hold pads
     - 36 and 36
     - +5.2 / +8.9, on ``u_h2t_store.ingress.port_data[16]``

The first detailed route stopped once with DRT-1231 on the D pin of
``u_h2t_store.egress.entry[0].stored_data[451]``, and the second session routed it with 0 DRC violations. In round 1
the reroute of ``tun_in_data[501]``'s input net as a neighbour took 18.8 ps of hold from that untouched path, the
largest loss of the round, and round 2 padded it. Round 2's worst loss on an untouched hold path was 0.7 ps. The
stage's last timing and sign-off agree within 0.1 ps: setup at SS +5.2 and +5.2 ps, hold at FF +8.9 and +8.8 ps.
The stage's report is ``runs/release_1_2/eco.rpt``.

Spares within reach
-------------------

``make spare_reach`` counts, for each control unit, the spares of each kind that lie within 20 um of at least one
of its cells, and the farthest of the unit's cells from its nearest spare. The kinds of release 1.1's netlist
patch stand below the table, since a later fix of that kind maps onto these spares.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Farthest (um)
     - AO22
     - AOI21
     - BUF
     - HB1
     - INV
     - NAND2
     - NOR2
     - OAI21
     - SDFH
     - XNOR2
   * - PM engine
     - 2,066
     - 16.4
     - 30
     - 29
     - 30
     - 29
     - 116
     - 87
     - 59
     - 57
     - 58
     - 29
   * - register file
     - 5,890
     - 16.6
     - 25
     - 25
     - 25
     - 25
     - 100
     - 75
     - 50
     - 50
     - 50
     - 25
   * - timers
     - 1,377
     - 13.0
     - 12
     - 11
     - 10
     - 12
     - 45
     - 34
     - 24
     - 24
     - 22
     - 11
   * - credit trackers
     - 4,359
     - 16.5
     - 28
     - 28
     - 28
     - 28
     - 112
     - 84
     - 58
     - 55
     - 54
     - 28
   * - descriptor queues
     - 2,418
     - 14.8
     - 24
     - 24
     - 24
     - 23
     - 96
     - 72
     - 48
     - 48
     - 46
     - 24
   * - ingress control
     - 5,693
     - 16.6
     - 54
     - 51
     - 54
     - 51
     - 207
     - 155
     - 103
     - 102
     - 105
     - 51
   * - egress control
     - 440
     - 16.6
     - 40
     - 38
     - 40
     - 40
     - 160
     - 122
     - 80
     - 80
     - 84
     - 41
   * - read engine
     - 1,953
     - 15.0
     - 33
     - 33
     - 33
     - 33
     - 133
     - 99
     - 66
     - 66
     - 66
     - 33

Every cell of every unit lies within 20 um of a spare, and every input pin of the block is on a driven net. The
patch of release 1.1 used NAND2x1 52, OA21x2 48, AO21x1 33, AND2x2 26, BUFx2 24, XNOR2x2 17, NOR2x1 11, OR3x1 11,
OA211x2 11, INVx1 8 and 33 cells of 15 other kinds, which the plan maps onto 482 spare gates. Near the PM engine
lie 116 inverters, 87 NAND2, 59 NOR2, 57 OAI21, 29 AOI21, 30 AO22, 29 XNOR2, 30 buffers, 29 delay cells and 58
flops, enough for a fix of a few tens of gates there but not for one of that patch's size. The report is
``runs/release_1_2/spare_reach.rpt``.

Project checks
--------------

Every project check ran beside the sign-off command on the release 1.2 database and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make scan_shift``)
     - 18 chains of 17,078 flops, the release's chain list, every chain shifts and traces as listed, and the 139
       spare flops lie off the chains with SE and SI tied
   * - Four-state check (``make xcheck``)
     - no control output unknown after reset on the final netlist
   * - Floorplan and scan targets (``make check_final``)
     - every target met, utilization 50.2% with macros, 17,078 of 17,084 flops scan flops with their enable from
       ``scan_en``, and 139 spare flops with theirs off it
   * - Skew schedule
     - 10 of 10, insertion 331.4 ps at SS and 228.5 ps at FF, skew outside the offsets 47.2 and 36.5 ps, macro
       offset 3.1 and 1.4 ps from plan, port registers within 18.4 ps (host) and 20.0 ps (tunnel) of their mean
       at SS
   * - Cell shares
     - hold buffers 3.85% (497.6 of 12,918.5 um2), SLVT 12.52% (10,058 of 80,349 cells)
   * - Paths left alone
     - 4,069 setup and 3,838 hold paths judged, changed by -4.0 to +6.9 ps and -1.0 to +0.9 ps, none by more
       than 10 ps
   * - Spares within reach (``make spare_reach``)
     - every cell of the eight control units within 20 um of a spare, the farthest 16.6 um, and no input pin
       without a driven net
   * - Bad inputs of the spare rules
     - the reach check failed with a reach of 5 um and with one spare input taken off its tie, the scan check
       with a spare flop's SE on ``scan_en``, and the floorplan check with a spare flop moved onto ``scan_en``

Hand-off views
--------------

The hand-off views were written from the release 1.2 database with sign-off's parasitics and passed every check,
and every bad input failed as it should. Over all interfaces the Liberty abstracts lay within -2.1 to +5.8 ps of
flat timing at SS and -0.9 to +2.6 ps at FF, against a tolerance of 10 ps, and the SDF reader found no entry
without an arc at either corner. ``handoff/`` holds the small views of this run and ``handoff/summary.rpt`` lists
each view with the check that it passed.

What was not run
----------------

No rehearsal fix was made on the spares, so the enable and reset forms of the plan and the metal-only procedure
of the release notes are not yet shown on a database. ``make signoff_eco1`` and ``make signoff_release`` were not
run in this session; run 20 shows that both releases' databases rebuild bit for bit, and their own sign-off runs
are runs 18 and 15.
