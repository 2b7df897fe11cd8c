Run 22: release 1.3 from an empty build folder
==============================================

Run 22 is the release run of release 1.3. It is one ``make signoff SIGNOFF_RECORD=--record`` at commit 8e29a6f in
a fresh clone, with ``build/`` pointing at an empty folder. The run rebuilt release 1.0 from the RTL of the freeze
to its final database, made release 1.1's wake resend ECO on a copy of it and release 1.2's spares on that, then
synthesized release 1.3's changed RTL, mapped the fix onto the spares and made the metal-only stage on release
1.2's final database. The sign-off command then ran on ``signoff/easterly_pme_eco3.toml`` with the project's
checks on the release 1.3 database beside it, and the hand-off views of that database were written and checked.
It took 278 min 20 s (16,700 s) on an otherwise idle machine, and make ended with status 0. The configuration had no row in
``runs/signoff.csv``, so this first run wrote its figures there with ``--record``.

Databases
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5 in run 22
     - Equal to
   * - build/flow/repair.odb
     - 4fe0cd2e6c01a350e38e255e96ce2c69
     - runs 15, 17, 18 and 20
   * - build/flow/clock.odb
     - 3d740c80e59c0f3a1bee41f677eddcf2
     - runs 15, 17, 18 and 20
   * - build/flow/global_route.odb
     - 0ec90efac1eb96820c4b08e83cf23c98
     - runs 15, 17, 18 and 20
   * - build/flow/route.odb
     - 40d5852e7060907484a9a7125f730404
     - runs 15, 17, 18 and 20
   * - build/flow/final.odb (release 1.0)
     - d1f625529d5ce9d4f71ccfc10fddb65e
     - runs 15, 17, 18 and 20
   * - build/flow/final.v
     - 1ee29780a45c1af3a794e40f16950eb7
     - runs 15, 17, 18 and 20
   * - build/eco/final.odb (release 1.1)
     - e58af67a93be15447a88a12064228a2d
     - runs 17, 18 and 20
   * - build/eco/final.v
     - 4c311c095b8dc7d1e6b687a5ce73c586
     - runs 17, 18 and 20
   * - build/spares/final.odb (release 1.2)
     - a34d6bdcef23b5fb6e1465944b2f4b26
     - runs 19 and 20
   * - build/spares/final.v
     - d22175be4f70a4801b416f2ba83f9b21
     - runs 19 and 20
   * - build/metal/final.odb (release 1.3)
     - d13c9847a5713eea61439c3eb6c26ac0
     - run 21's final database
   * - build/metal/final.v
     - 6f5b7efd4586ef29bd3eff8a984008d2
     - run 21's final netlist

The GDS of release 1.3 has another MD5 sum than run 21's (e7c905fd8a15ba1c7b616cd0e35596b5 against
75d61b4774d858a3b36148bb9f24341d), since the stream writer puts the time of writing into the file's header.
``scripts/mask_diff.py`` found no layer whose shapes differ between the two. The stage's input and output thus
equal the trial's, and run 21's account of the forms of the fix and of the mapping holds for the release.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synth to scan_hold
     - 809
     - 2.7
   * - global_route
     - 823
     - 2.9
   * - route
     - 1,661
     - 20.7
   * - release 1.0's ECO stage
     - 3,195
     - 26.7
   * - release 1.1's synthesis and netlist patch
     - 77
     - 0.4
   * - release 1.1's ECO stage
     - 3,262
     - 19.4
   * - spares' ECO stage
     - 3,925
     - 20.3
   * - release 1.3's synthesis
     - 69
     - 0.4
   * - metal-only rounds (mapping, proof, edit, route)
     - 286
     - 3.9
   * - extraction and timing of the metal-only stage
     - 484
     - 2.7
   * - sign-off command, with the project's checks beside it
     - about 1,450
     - not measured
   * - hand-off views and their checks
     - 511, summed over its steps and checks
     - 1.6

Verdict and timing
------------------

::

    SIGNOFF PASS easterly_pme_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This was the configuration's first run, so it wrote its 17 figures to ``runs/signoff.csv`` with ``--record``, and
the record check had nothing to compare. Later runs of the configuration are held to them. frozen passed 11 of 11
items against release 1.2's final database: base layers, ports, pins, pin order, outline, clock tree and the
layers V7, M8, V8, M9 and V9. goals passed 10 of 10, among them cells added, removed, moved and resized at 0 and
nets rerouted 78 against at most 78. equiv passed 6 of 6 items against release 1.3's changed-RTL synthesis and
rtl 6 of 6 against the changed RTL, so both show the new function on the layout. The log's excerpt is
``runs/release_1_3/signoff_eco3.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Worst slack, sign-off
     - Release 1.2 (run 20), SS, TT, FF
     - SS, run 22
     - TT, run 22
     - FF, run 22
   * - Setup, func
     - +5.2, +95.2, +137.3 ps
     - +5.2 ps
     - +94.5 ps
     - +137.4 ps
   * - Setup, shift
     - +2,109.1, +2,191.4, +2,242.8 ps
     - +2,109.2 ps
     - +2,191.4 ps
     - +2,242.8 ps
   * - Hold, func
     - +16.1, +14.5, +8.8 ps
     - +16.1 ps
     - +13.8 ps
     - +8.9 ps
   * - Hold, shift
     - +15.8, +14.5, +8.8 ps
     - +15.8 ps
     - +13.8 ps
     - +8.9 ps

TNS is 0 in both modes at every corner. The worst paths are release 1.2's own: setup at SS into
``u_h2t_store.credit_tracker.data_free[25]``, hold at FF into ``u_h2t_store.ingress.port_data[16]``, and shift
setup into ``apb_prdata[25]``. Every slack is within 0.1 ps of run 21's trial sign-off.
Against release 1.2, setup and hold at TT fell by 0.7 ps, and the other figures moved by 0.2 ps at most. Clock
skew reads 42.4 ps and port skew 19.6 ps. DRC has no marker and LVS passes. IR drop is 2.10% (14.7 mV) and power
in the workload 117.8 mW, of which 1.85 mW leakage and 13.86 mW clock, both estimates on typical-only SRAM views.
Coverage is 99.38% of lines and 99.75% of branches, and 29 of 30 mutants and 20 of 20 control mutants are caught.

The metal-only stage
--------------------

The stage routed the 78 changed nets in its first round and in one routing session, with no violation left and no
DRT-1231, since it routes only new wires and every other wire is held. The round took 286 s with its mapping,
proof, edit and route. Its report is ``runs/release_1_3/eco.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Margin
     - Run 22
   * - Setup at SS through the changed nets
     - 5 ps
     - +54.8 ps, into ``u_pm_engine.queue[1][9]``
   * - Hold at FF through the changed nets
     - 8 ps
     - +23.8 ps, a scan hop into ``u_pm_engine.queue[1][6]/SI``
   * - Setup at SS of the block
     - 5 ps
     - +5.1 ps, release 1.2's own path
   * - Hold at FF of the block
     - 8 ps
     - +8.9 ps, release 1.2's own path
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - Slew and capacitance violations
     - 0
     - 0

The stage's last timing and sign-off agree on the block's worst paths within 0.1 ps: setup at SS +5.1 and +5.2 ps, hold at FF +8.9 and +8.9 ps.

Spares used
-----------

The fix uses 39 spare gates and no flop, from groups 2_6, 3_5, 3_6, extra_1, extra_3, extra_5 and extra_6. The free
counts leave out the 99 spares whose output lies under other nets' M2 wires. The specification, section Spare
cells, gives the mapping table, which is this run's.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 48

   * - Unit
     - Kind
     - Used
     - Free of the kind left in the block
   * - PM engine
     - AO22x1
     - 4
     - 66 of 78
   * - PM engine
     - AOI21x1
     - 2
     - 54 of 61
   * - PM engine
     - BUFx2
     - 1
     - 68 of 78
   * - PM engine
     - INVx1
     - 5
     - 242 of 278, with the register file's
   * - PM engine
     - NAND2x1
     - 12
     - 168 of 200, with the register file's
   * - PM engine
     - NOR2x1
     - 7
     - 128 of 139
   * - PM engine
     - OAI21x1
     - 6
     - 104 of 122
   * - Register file
     - INVx1
     - 1
     -
   * - Register file
     - NAND2x1
     - 1
     -

No XNOR2, delay cell or flop was used, so all 78 XNOR2, 78 delay cells and 139 spare flops stay free. Within 20 um
of the PM engine's cells there remain 110 inverters, 74 NAND2, 52 NOR2, 51 OAI21, 27 AOI21, 26 AO22, 29 XNOR2, 29
buffers, 29 delay cells and 58 flops (``runs/release_1_3/spare_reach.rpt``).

Layers changed
--------------

``make metal_masks`` compared the GDS of release 1.3 with release 1.2's layer by layer
(``runs/release_1_3/masks.rpt``). The fix costs thirteen masks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Result
   * - M1 to M7
     - changed, M3 the most with 11.2 um2 of differing area, M1 only in the router's pin patches (0.016 um2)
   * - V1 to V6
     - changed
   * - V7, M8, V8, M9, V9
     - unchanged, as the configuration's frozen layers require
   * - every cell layer (well, fin, gate, active, selects, LIG, LISD, V0)
     - unchanged

Nets rerouted
-------------

The fix changes 78 nets: 39 new ones, 27 of the layout, among them seven with a pin moved and one whose driver was
cut, and the 12 tie nets of the groups used. ``make metal_held_wires`` found 82,292 of the 82,370 nets with
release 1.2's wires and the other 78 exactly the fix's (``runs/release_1_3/held_wires.rpt``). The new nets of
the mapping table, with the half perimeter of their pins and their routed length:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - New net
     - Half perimeter (um)
     - Routed length (um)
   * - ``own_staged_wake_copy``
     - 54.0
     - 56.4
   * - ``own_keep``
     - 53.8
     - 59.7
   * - ``own_staged_full_n``
     - 41.8
     - 57.5
   * - ``own_evict_at_3``
     - 27.7
     - 29.6
   * - ``own_none_23``
     - 27.3
     - 28.4
   * - ``own_newest_n_3``
     - 26.9
     - 27.2
   * - ``own_none_01``
     - 26.8
     - 27.9
   * - ``own_write_n_3``
     - 26.5
     - 27.3
   * - ``own_bit10_keep_n_3``
     - 26.5
     - 28.3
   * - ``own_full_n``
     - 25.4
     - 25.8
   * - ``own_newest_n_2``
     - 25.2
     - 26.5
   * - ``own_kind_2``
     - 25.1
     - 26.1
   * - ``own_evict_at_1``
     - 24.2
     - 25.2
   * - ``own_write_3``
     - 18.5
     - 20.0
   * - ``id_bit12_low``
     - 18.1
     - 20.0
   * - ``own_write_2``
     - 17.3
     - 18.8
   * - ``own_write_1``
     - 16.3
     - 18.8
   * - ``own_bit10_old_3``
     - 12.5
     - 12.7
   * - ``own_write_0``
     - 10.3
     - 10.9
   * - ``own_staged_wake_n``
     - 3.1
     - 3.8
   * - ``own_tail_1``
     - 2.1
     - 2.1
   * - ``own_any``
     - 2.0
     - 2.2
   * - ``own_low_3_n``
     - 1.5
     - 1.5
   * - ``own_evict_at_0``
     - 1.4
     - 1.5
   * - ``own_tail_0_n``
     - 1.4
     - 1.5
   * - ``own_newest_n_1``
     - 1.4
     - 0.9
   * - ``own_low_1_n``
     - 1.2
     - 1.3
   * - ``own_staged_full``
     - 1.2
     - 1.4
   * - ``own_low_0_n``
     - 1.0
     - 1.0
   * - ``id_bit12_high``
     - 0.9
     - 1.1
   * - ``own_kind_3``
     - 0.9
     - 1.2
   * - ``own_low_2_n``
     - 0.8
     - 0.9
   * - ``own_newest_n_0``
     - 0.8
     - 1.1
   * - ``own_kind_1``
     - 0.8
     - 0.8
   * - ``own_keep_single``
     - 0.7
     - 0.8
   * - ``own_staged_high``
     - 0.6
     - 0.7
   * - ``own_kind_0``
     - 0.5
     - 1.0
   * - ``own_evict_at_2``
     - 0.4
     - 0.4
   * - ``own_staged_wake``
     - 0.4
     - 0.2

The 39 new nets take 572.5 um of wire.

Paths left alone
----------------

``make metal_checks`` timed each path recorded before the stage again on the final database, with release 1.2's
parasitics as the reference and a tolerance of 1 ps (``runs/release_1_3/eco_untouched.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - Setup
     - Hold
     - Judged
   * - Left alone, on nets whose capacitance stayed within 0.1 fF
     - 2,154, from -0.7 to +0.6 ps
     - 2,078, from -0.3 to +0.3 ps
     - yes, PASS at 1 ps
   * - On a net whose capacitance moved by more than 0.1 fF
     - 2,322, from -2.8 to +2.1 ps
     - 2,009, from -0.8 to +0.7 ps
     - no, the nets listed
   * - Through a cell or pin that the fix changed
     - 29
     - 2
     - no

The report names 158 nets whose capacitance moved by more than 0.1 fF and labels each one a net coupled to a new
wire of the fix. Read against the stage's list of changed nets, 32 of them are the fix's own nets, the 27 of the
layout and five tie nets, whose wires and loads the fix changed. The other 126 kept release 1.2's wires, as the
held-wire check shows, and moved only by their coupling to the new wires. How many of the 2,322 setup and 2,009
hold paths run on the 32 own nets rather than only on the 126 was not counted.

Project checks
--------------

Every project check ran beside the sign-off command on the release 1.3 database and passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Scan shift (``make scan_shift``)
     - 18 of 18 chains shift and trace as listed, the 139 spare flops off them
   * - Four-state check (``make xcheck``)
     - XCHECK PASS, no control output unknown after reset
   * - Floorplan and scan targets (``make check_final``)
     - every target met, utilization 50.2%, 17,078 of 17,084 flops scan flops, 139 spare flops with their enable
       off ``scan_en``
   * - Skew schedule
     - 10 of 10, insertion 332.1 ps at SS and 229.1 ps at FF, skew outside the offsets 47.2 and 36.5 ps, macro
       offset 3.1 and 1.4 ps from plan, port registers within 18.4 ps (host) and 20.0 ps (tunnel) of their mean
       at SS
   * - Cell shares
     - hold buffers 3.85% (497.6 of 12,918.5 um2), SLVT 12.52% (10,058 of 80,349 cells)
   * - Paths left alone
     - PASS at 1 ps, above
   * - Free spares' reach
     - every cell of the eight units within 20 um of a free spare, the farthest 16.6 um, 39 spares used and 1,334
       free, no input pin without a driven net
   * - Held wires
     - 82,292 of 82,370 nets with release 1.2's wires, the other 78 exactly the fix's
   * - Masks
     - only M1 to M7 and V1 to V6 differ, all of them allowed
   * - Bad inputs
     - the reach check fails on ``spare_2_6_nand2_2``'s input A left floating, the held-wire check on the wire of
       ``core_clk_leaf_339`` destroyed, the mask check on release 1.2's GDS against release 1.1's, and the patch
       script on a fix that only the proof catches and on a floating input

Hand-off views
--------------

The hand-off views were written from the release 1.3 database with sign-off's parasitics and passed every check,
and every bad input failed as it should. Over all interfaces the Liberty abstracts lay within -2.2 to +5.8 ps of
flat timing at SS and -0.9 to +2.7 ps at FF, against a tolerance of 10 ps, and the SDF reader found no entry
without an arc at either corner. Each timing view was written in a session with one corner loaded. ``handoff/``
now holds the small views of this run, and ``handoff/summary.rpt`` lists each view with the check that it passed.
Against release 1.2's views, the LEF and the pin order differ only in the database named in their first line. The
SDC files differ also in their reference pins, since the constraints pick the register nearest the mean clock
arrival of the session, and sign-off's core_clk arrival at SS moved by 0.7 ps.

Targets of the ECO
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Run 22
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 78, the nets that the patch script lists
     - 78
   * - Setup at SS through the changed nets
     - at least 5 ps
     - +54.8 ps
   * - Hold at FF through the changed nets
     - at least 8 ps
     - +23.8 ps
   * - Paths left alone
     - within 1 ps of release 1.2, or their nets named
     - 2,154 setup and 2,078 hold paths within 0.7 ps, 158 nets named
   * - Layers held
     - every cell layer, M8, M9 and V7 to V9
     - all unchanged
   * - Routing sessions
     - one
     - one, with no DRT-1231

Continuous integration
----------------------

A clean clone of commit 69e1aad, this record with the layout picture, passed ``.ci/run`` in 671 s (11 min 11 s)
from an empty HOME on an otherwise idle machine.

What was not run
----------------

``make signoff_eco2``, ``make signoff_eco1`` and ``make signoff_release`` were not run in this session. Run 22
shows that the three releases' databases rebuild bit for bit, and their own sign-off runs are runs 20, 18 and 15.
The spare flops' enable and reset forms stay unshown on a database, since the fix needs no register.
