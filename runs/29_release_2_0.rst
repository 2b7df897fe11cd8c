Run 29: release 2.0 from an empty build folder
==============================================

Run 29 is the release run of release 2.0. It is one ``make signoff SIGNOFF_RECORD=--record`` at commit 350c4af in
a fresh clone, with ``build/`` pointing at an empty folder: the flow from the RTL to GDS with the spares, the ECO
stage, the sign-off command in func and shift at SS, TT and FF, the project's checks beside it, the spare checks
and the hand-off views after it. The RTL is that of commit 47e008a, with the header-decode and quiet-flag mends.
Part of the route ran beside a CI run of three jobs at a lower priority, so the stage times are not idle-machine
figures.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result at SS, func
   * - synth
     - 134
     -
   * - floorplan
     - 28
     -
   * - place
     - 356
     -
   * - spares
     - 213
     - 1,421 spares in 76 groups
   * - repair
     - 1,005
     - +15.2 ps, ideal clocks
   * - clock
     - 148
     -
   * - post_clock
     - 934
     - +5.4 ps, hold +7.6 ps
   * - scan_hold
     - 106
     - shift hold +10.0 ps
   * - global_route
     - 696
     - -26.6 ps, TNS -221.2 ps, hold -21.1 ps, no overflow, 87,863 standard cells, 51% utilization
   * - route
     - 4,532
     - 0 violations, 20.5 GB; -13.3 ps, TNS -35.4 ps (8 endpoints) at SS and hold -16.9 ps (34 endpoints) at FF
       on extracted parasitics
   * - eco
     - 9,494
     - two rounds, 295 cells added, timing met at both corners on the stage's own timing, no slew, capacitance or
       DRC marker left; +4.9 ps at SS and hold +7.2 ps; 88,309 standard cells, 51% utilization

ECO stage
---------

The stage ran two rounds on 12 threads. Each detailed route in a round stopped on DRT-1231 at a pin of a
net that the round had not touched (scan-enable and scan-in nets) and was run again in a session of its own with
that net's wires removed: twice in round 1 and not in round 2. The first round also blocked the open
stretches of the spares' outputs and routed again the 8 nets that the router had run over them or beside a new
blockage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After round 1
     - After round 2
   * - Setup at SS, func (ps)
     - -13.3, TNS -35.4, 8 endpoints
     - -1.5, TNS -1.5, 1 endpoint
     - met, +4.9 on the stage's final report
   * - Hold at FF, func (ps)
     - -16.9, TNS -92.6, 34 endpoints
     - 0 failing
     - met
   * - Cells added, resized, swapped in their footprint
     -
     - 284, 8, 24
     - 11, 1, 1

Round 1 took 5,505 s in its sessions and round 2 3,095 s, with a peak of 18.2 GB. The endpoints that a round left
alone moved by at most -1.6 ps of setup and -1.8 ps of hold. The routed block's worst paths were again the T2H
credit tracker's free counts from the header bits (``port_data[28]`` to ``data_free[35]``, -13.3 ps), 9 ps less
than run 27's trial F, and round 1's repair closed them with 38 resized cells, 25 of them a threshold swap.

The final database ``build/flow/final.odb`` has the MD5 sum f03ba3fd9decf308ee94a06ac52a2f33. Its worst setup
endpoints at SS on the stage's own extraction are the T2H credit tracker's free counts from the header bits (+4.9
ps at ``data_free[22]``), and its worst hold endpoints at FF the staging registers into the wake buffer's write
data (+7.2 ps), as ``runs/images/final_paths.txt`` lists.

Clock tree and shares
---------------------

``make skew_schedule`` and ``make cell_shares`` on the final database, beside the sign-off command
(``runs/release_2_0/skew_schedule.rpt``, ``runs/release_2_0/cell_shares.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - core_clk insertion delay (ps)
     - 324.9
     - 226.8
     - at most 350
   * - Skew outside the offsets (ps)
     - 59.1
     - 49.7
     - at most 80
   * - Macro offset, planned -35 and -20 (ps)
     - -25.7
     - -12.7
     - within 20 of plan
   * - Host port registers about their mean (ps)
     - 9.5
     - 8.2
     - 30
   * - Tunnel port registers about their mean (ps)
     - 37.4
     - 31.0
     - 30, missed
   * - Hold buffers
     - 5.74% (756.8 of 13,179.5 um2)
     -
     - at most 10%
   * - SLVT cells
     - 14.84% (13,104 of 88,309)
     -
     - at most 35%

The tunnel port registers spread 37.4 ps at SS about their mean, against the 30 ps that the specification,
section Clocking and skew schedule, keeps them within. Sign-off's clocks check judges the spread against 5% of the
period (44.5 ps). The late ones are the east-edge leaves that run 28 traced, and the tree stage has no step that
levels them.

Sign-off
--------

The sign-off command ran on ``signoff/easterly_pme.toml`` with 8 jobs beside the project's checks. Its verdict::

    SIGNOFF PASS easterly_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration's figures were written to ``runs/signoff.csv`` with ``--record``: setup slack 4.903 ps, hold slack
7.162 ps, power 123.4 mW (an estimate), IR drop 2.34% (an estimate), clock skew 53.7 ps, port skew 33.4 ps, coverage
100% of lines and branches, mutants 96.7% and 100% in control, 0 DRC violations, 88,309 placed cells. The slack check passed 42 of 42 items, with these
worst slacks from its reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +4.9 / +104.8 / +159.1
     - +26.3 / +14.5 / +7.2
   * - shift
     - +2,118.3 / +2,216.5 / +2,274.3
     - +26.3 / +14.5 / +7.2

The checks that passed are lock, size, placement, structure, design, grid, equiv, LVS, crossings, macros, rtl,
parasitics, electrical, slack, corners, coverage, bench, routing, power, gatesim, IR, mutants (2 of 2 items) and
DRC (3 of 3 items, in windows). The project's checks beside it
passed: the scan shift (18 of 18 chains), the four-state check, the floorplan and scan targets on the final database
(utilization 50.5%), the skew schedule (0 of 10 checks failed), the cell shares, the untouched paths (every one
within 10 ps of its recorded slack), port timing and the path classes. The spare checks and the hand-off views come after the
sign-off command in ``make signoff`` and had not run.

Port timing on the final database: the worst input setup at SS is +124.2 ps on ``tun_in_data[160]`` and the worst
input hold at FF +7.4 ps on ``tun_in_data[181]``, and ``tun_out_ready`` keeps +17.1 ps of setup to the output
clock-gate enables.

Spare checks
------------

``make spare_checks`` ran after the sign-off command. The reach check passes (every unit cell within 20 um of a
spare of each kind) and the spare flops' 26 enable and reset forms pass in simulation, each with its bad input
failing. The pin check fails on the final database::

    check_spare_pins: pins under their own group's tie wires only 145, not counted
    check_spare_pins: spare_2_5_xnor2_1/A input: net9478 on M2
    FAIL check_spare_pins: 1 of 1269 spares have a pin under another net's wire or via, the first spare_2_5_xnor2_1

No spare output is covered, against 4 on run 27's trial F, since the ECO stage blocked their open stretches. The one
covered pin is an XNOR2x2 input, whose free track the spares stage keeps at the lowest M2 track that crosses it. So
``make signoff`` fails, and release 2.0 is not signed off.

What was not run
----------------

The hand-off views stopped at the end of the working session, in their SDC step after the netlist, LEF and pin
table, so run 29 has no hand-off views, and make's final status was not seen. ``make images`` drew ``runs/images/final.png``
and ``runs/images/final_paths.txt`` from the final database while sign-off ran.
