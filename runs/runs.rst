Runs
====

The RTL is frozen at commit c309aba, after the PM request numbers and the rtl-check fixes. Release 1.0 is run 15, one ``make signoff`` from an empty build folder, whose database equals run 14's, the first to sign off. Release 1.1 is run 18, one ``make signoff`` from an empty build folder whose databases equal run 17's: the wake resend change made as an ECO on release 1.0's rebuilt database, with its RTL change as a patch. Release 1.2 is run 20, one ``make signoff`` from an empty build folder that rebuilt both and added the spare cells as an ECO on release 1.1's database. Run 21 is the trial of release 1.3's metal-only fix on run 20's database, and release 1.3 is run 22, one ``make signoff`` from an empty build folder that rebuilt the three releases and made the fix. Main then moved to release 2.0, whose RTL holds release 1.3's function. Run 23 is its period study, run 24 the rebuild of release 1.3 from its release commit by ``make release_1_3``, and run 25 the runs of release 2.0's bench. Run 26 holds the layout trials of release 2.0 at its 889 ps grade, without spares, run 27 the trials with the spares, the header decode and quiet flag mends and the repair margins, run 28 the trials of the long-wire limit, run 29 release 2.0's release run, run 30 its second release run, run 31 its third, which signed it off, and run 32 the bench's drain checks with the read engine's mutant that they catch. Each row is one run of the flow or of the sign-off command that decided something. The record named in the last
column has the tool's lines, the diagnosis and the fix that followed. Slack is at the SS corner in func, with
scan flops, clock gates, 5% OCV, the 10% SRAM derate and 30 ps of uncertainty, on placement parasitics with
ideal clocks, unless the row names other parasitics. Figures that rest on the typical-only fakeram view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - 1
     - first RTL, before commit d678e03
     - placement, no repair
     - -365.5
     - -90,823
     - not run
     - not run
     - not run
     - 66,675 placed
     - 51.5%
     - :doc:`01_first_placement`
   * - 2
     - commit 7c644dc
     - placement with repair
     - +0.3
     - 0
     - not judged (ideal clocks)
     - not run
     - not run
     - 67,037 placed
     - 51.7%
     - :doc:`02_store_paths`
   * - 3
     - run 2 without the assertion edits
     - global route, stopped before detailed routing
     - -59.4
     - -1,466.9
     - -54.4 (FF)
     - 0
     - not run
     - 18,677 hold buffers added
     - not recorded
     - :doc:`03_first_clock_tree`
   * - 4
     - commit e32ff91
     - clock tree and timing repair, twelve tree experiments
     - -0.2
     - -0.1
     - +7.5 (FF, placement parasitics)
     - not run
     - not run
     - 10,318 hold buffers added
     - 55%
     - :doc:`04_clock_tree_rework`
   * - 5
     - commit e32ff91, flow of commit bd7e646, chains not stitched
     - GDS and full sign-off, SIGNOFF OPEN
     - +0.9 (extracted)
     - 0
     - -8.6 (FF, extracted)
     - 0
     - 1 marker
     - 80,586 placed
     - 54.5%
     - :doc:`05_first_full_signoff`
   * - 6
     - commit e32ff91, flow of commit 5133afc with stitched chains
     - detailed route, not signed off
     - -86.8 (global route)
     - -6,201.0
     - -48.4 (FF, global route)
     - 0
     - see record
     - see record
     - see record
     - :doc:`06_stitched_route`
   * - 7
     - commit e32ff91, flow of commit e6765c5, chains stitched
     - GDS and full sign-off, SIGNOFF FAIL (a stale pending row) with rtl, drc, slack, clocks and electrical open
     - -5.8 (extracted)
     - -7.2
     - -36.9 (FF, extracted)
     - 0
     - 1 marker
     - 96,100 placed
     - 56.5%
     - :doc:`07_leaf_wires_and_hold`
   * - 8
     - commit e32ff91 (run 7's netlist), planned tree and sized outline
     - global route
     - -36.4 (global routes)
     - -973.4
     - -23.5 (global routes)
     - 0
     - not run
     - 82,469 placed
     - 49.8%
     - :doc:`08_planned_tree`
   * - 9
     - commit c309aba (the freeze), flow of run 8
     - global route; detailed route stopped
     - -26.5 (global routes)
     - -90.9
     - -6.1 (global routes)
     - 0
     - not run
     - 79,519 placed
     - 50%
     - :doc:`09_tree_branch_points`
   * - 10
     - commit c309aba, branch points by geometry
     - global route
     - -4.0 (global routes)
     - -23.8
     - -3.5 (global routes)
     - 0
     - not run
     - 77,178 placed
     - 49%
     - :doc:`09_tree_branch_points`
   * - 11
     - commit c309aba, flow of commit 4f04a4d (release 1.0)
     - GDS and full sign-off, SIGNOFF FAIL (stale pending rows) with rtl and electrical open
     - +2.3 (extracted)
     - 0
     - +7.3 (FF, extracted)
     - 0
     - 0
     - 78,190 placed
     - 49.7%
     - :doc:`11_release`
   * - 12
     - commit c309aba, flow of commit 545ce82 (names kept, slew repaired on global routes and in the ECO)
     - GDS and full sign-off, SIGNOFF OPEN with rtl (12 registers) and electrical (3 tie pins) open
     - +1.8 (extracted)
     - 0
     - +7.6 (FF, extracted)
     - 0
     - 0
     - 78,271 placed
     - 49.9%
     - :doc:`12_register_names_and_slew`
   * - 13
     - commit c309aba, run 12's routed database, ECO of commit d9c4a1c (tie cells split)
     - GDS and full sign-off, SIGNOFF FAIL with only rtl failed (12 registers)
     - +2.8 (extracted)
     - 0
     - +4.5 (FF, extracted)
     - 0
     - 0
     - 78,299 placed
     - 49.9%
     - :doc:`12_register_names_and_slew`
   * - 14
     - commit c309aba, flow of commit 8612266 (every flop kept apart)
     - GDS and full sign-off, SIGNOFF PASS
     - +2.5 (extracted)
     - 0
     - +1.0 (FF, extracted)
     - 0
     - 0
     - 78,772 placed
     - 50.0%
     - :doc:`12_register_names_and_slew`
   * - 15
     - commit c309aba, ``make signoff`` at commit 89d1c92 from an empty folder (release 1.0)
     - GDS, full sign-off, project checks and hand-off views, SIGNOFF PASS
     - +2.5 (extracted)
     - 0
     - +1.0 (FF, extracted)
     - 0
     - 0
     - 78,772 placed
     - 50.0%
     - :doc:`15_release`
   * - 16
     - commit c309aba with ``eco/wake_resend.patch``, ECO at commit 0e19ab9 on run 15's database
     - ECO stage and full sign-off of the ECO configuration, SIGNOFF FAIL on the record check alone
     - +4.3 (extracted)
     - 0
     - +8.0 (FF, extracted)
     - 0
     - 0
     - 78,822 placed
     - 50.0%
     - :doc:`16_wake_resend_eco`
   * - 17
     - commit c309aba with ``eco/wake_resend.patch``, ``make signoff`` at commit c43054f on release 1.0 rebuilt, the first run of the ECO configuration
     - ECO stage, full sign-off of the ECO configuration, project checks and hand-off views, SIGNOFF PASS
     - +5.3 (extracted)
     - 0
     - +3.9 (FF, extracted)
     - 0
     - 0
     - 78,830 placed
     - 50.0%
     - :doc:`17_release_1_1`
   * - 18
     - commit c309aba with ``eco/wake_resend.patch``, one ``make signoff`` at commit 9fba567 from an empty build folder (release 1.1)
     - release 1.0 rebuilt, ECO stage, full sign-off of the ECO configuration, project checks and hand-off views, SIGNOFF PASS
     - +5.3 (extracted)
     - 0
     - +3.9 (FF, extracted)
     - 0
     - 0
     - 78,830 placed
     - 50.0%
     - :doc:`18_release_1_1`
   * - 19
     - release 1.1's final database of run 18 with the spare plan, the spares' ECO stage by hand at commit 7ac0df6 with three rounds at most, and sign-off of its first routed round
     - ECO stage met its margins after two rounds; sign-off of the first routed round SIGNOFF FAIL on slack, goals and record
     - +5.2 (extracted)
     - 0
     - +8.9 (FF, extracted, stage); -9.0 on the first routed round
     - 0
     - 0
     - 80,349 placed
     - 50.2%
     - :doc:`19_spare_cells`
   * - 20
     - commit c309aba with ``eco/wake_resend.patch``, one ``make signoff SIGNOFF_RECORD=--record`` at commit 13ade7c from an empty build folder (release 1.2)
     - releases 1.0 and 1.1 rebuilt, spares' ECO stage, full sign-off of release 1.2's configuration, project checks and hand-off views, SIGNOFF PASS
     - +5.2 (extracted)
     - 0
     - +8.8 (FF, extracted)
     - 0
     - 0
     - 80,349 placed
     - 50.2%
     - :doc:`20_release_1_2`
   * - 21
     - release 1.1's RTL with ``eco/own_message.patch``, the metal-only stage on run 20's database of release 1.2 in eight trials of the fix's form, the last at commit e870904, and sign-off and the project's checks of its final database
     - the last trial's stage met its margins, routed in one session; sign-off of release 1.3's configuration as below
     - +5.1 (extracted); changed nets +54.8
     - 0
     - +8.9 (FF, extracted); changed nets +23.8
     - 0
     - 0
     - 80,349 placed, 39 spares wired
     - 50.2%
     - :doc:`21_metal_fix`
   * - 22
     - commit 8e29a6f, one ``make signoff SIGNOFF_RECORD=--record`` from an empty build folder: releases 1.0, 1.1 and 1.2 rebuilt with their MD5 sums, release 1.3's metal-only fix made on release 1.2's final database
     - release 1.3, SIGNOFF PASS on ``signoff/easterly_pme_eco3.toml`` (29 passed), every project check and hand-off view passed, final database equal to run 21's
     - +5.2 (sign-off); changed nets +54.8
     - 0
     - +8.9 (FF, sign-off); changed nets +23.8
     - 0
     - 0
     - 80,349 placed, 39 spares wired
     - 50.2%
     - :doc:`22_release_1_3`
   * - 23
     - release 2.0's RTL at commit 88c285a, ``make period_study``: the release flow through placement and its repair with core_clk at 941, 889 and 800 ps
     - placement repair at each period, no clock tree (ideal clocks)
     - +2.6 at 941, -0.2 at 889, -7.0 at 800
     - 0, -0.2 and -18.4
     - not run
     - not run
     - not run
     - 67,720, 67,733 and 67,905 standard cells
     - 47.8%
     - :doc:`23_period_study`
   * - 24
     - commit 8e29a6f, rebuilt by ``make release_1_3`` at commit 98c088d from an empty build folder
     - releases 1.0 to 1.3 rebuilt with run 22's MD5 sums, SIGNOFF PASS on ``signoff/easterly_pme_eco3.toml`` (29 passed, record 19 of 19)
     - +5.2 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 0
     - 0
     - 80,349 placed, 39 spares wired
     - 50.2%
     - :doc:`24_release_1_3_rebuild`
   * - 25
     - release 2.0's RTL and bench at commit 318f542, ``make test`` on a clean clone, and the bench on a scratch copy with one extra read stage
     - function check, nine mutants of the folded lines and the Y6 case on both rules; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not built
     - not built
     - :doc:`25_release_2_0_bench`
   * - 26
     - release 2.0's RTL at commit 026e974, core_clk at 889 ps, port registers beside their pins (commit 3160483), no spares
     - routed and two ECO rounds, extracted parasitics; no sign-off run
     - -7.7
     - -19.4
     - 0 at SS and FF
     - 0 at global route
     - 0 router violations
     - 81,787 standard cells
     - 49.7%
     - :doc:`26_speed_grade_trials`
   * - 27
     - release 2.0's RTL at commit 47e008a, core_clk at 889 ps, spares, repair margins of 15 and 10 ps (commit b96a618)
     - trial D to global route, trial F (its global route with the tie cells' blockages removed) routed; extracted in one session, no ECO
     - -22.3
     - -110.9
     - +7.6 after the tree
     - 0 at global route
     - 0 router violations (trial F); 67 left at spare tie cells in trial D
     - 83,999 standard cells at global route
     - 50%
     - :doc:`27_repair_margins`
   * - 28
     - release 2.0's RTL at commit 47e008a, core_clk at 889 ps, spares; placement repair after a 50 um wire limit (trial H)
     - global route, from run 27's trial D after its spares stage
     - -16.4
     - -92.0
     - -18.6 at global route, before the ECO's hold repair
     - 0 at global route
     - not routed
     - 87,859 standard cells at global route
     - 51%
     - :doc:`28_long_wires`
   * - 29
     - release 2.0 at commit 350c4af (RTL of commit 47e008a), core_clk at 889 ps, spares, long-wire limit
     - one ``make signoff`` from an empty build folder: GDS, ECO of two rounds, SIGNOFF PASS (28 passed); spare pin check fails on 1 spare input; hand-off views stopped at the session end
     - +4.9
     - 0
     - +7.2 at FF on the ECO stage's timing
     - 0 at global route
     - 0
     - 88,309 standard cells
     - 50.5%
     - :doc:`29_release_2_0`
   * - 30
     - release 2.0 at commit a98358c (RTL of commit 47e008a), spares' inputs blocked by the ECO stage, second setup repair at global route
     - ``make signoff`` from an empty build folder, stopped at the global route gate at commit 8ec1fd4 and given again in the same folder: GDS, ECO of one round, SIGNOFF PASS (28 passed), spare checks pass, hand-off LEF check fails
     - met on the ECO stage's timing
     - 0
     - met at FF on the ECO stage's timing
     - 0 at global route
     - 0
     - not read out
     - 50.5%
     - :doc:`30_release_2_0`
   * - 31
     - release 2.0 at commit 05b5c4c (RTL of commit 47e008a), the LEF abstract covering the spares' pin blockages
     - one ``make signoff`` from an empty build folder, status 0: GDS, ECO of one round, SIGNOFF PASS (28 passed), spare checks and hand-off views with their checks pass
     - +3.7
     - 0
     - +7.3 at FF
     - 0 at global route
     - 0
     - 88,273 standard cells
     - 50.5%
     - :doc:`31_release_2_0`
   * - 32
     - release 2.0's RTL of run 31 and the bench at commit a8c25c9, ``make test`` on a clean clone and ``make read_mutants``
     - function check, ten mutants of the folded lines and the read engine; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not built
     - not built
     - :doc:`32_drain_checks`
