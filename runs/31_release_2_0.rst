Run 31: release 2.0 with the abstract covering the spares' blockages
=====================================================================

Run 31 is the third release run of release 2.0 and the first to reach the end of ``make signoff``. It is one
``make signoff SIGNOFF_RECORD=--record`` at commit 05b5c4c in a fresh clone, with ``build/`` pointing at an empty
folder. The RTL is that of commit 47e008a, and the flow is run 30's second invocation (commit a98358c) with one
change in the hand-off views: the LEF abstract leaves open only the reserved M7 bands and covers the spares' pin
blockages (commit 05b5c4c). The detailed route ran for about 40 minutes beside a CI run of three jobs at a lower
priority, so its time is not an idle-machine figure.

Run 30's LEF failure
--------------------

The hand-off script took every routing obstruction of the database for one of the chip's M7 bands and opened it
in the abstract. Since release 2.0 the spares stage and the ECO stage also draw obstructions on M2 and V1 over the
spares' pins, 14,894 and 14,517 of them on run 30's final database. Run 30's abstract therefore had a hole over
each M2 blockage, and the LEF check, which takes the same obstructions for free regions that must cross the block,
failed on each of them. Both scripts now take only the reserved layer's obstructions as free regions. Read on run
30's final database, the new abstract has one obstruction on M2 and passes every item of the check, while the new
check fails run 30's abstract::

    Checking 6 reserved M7 bands as free regions, and not the pin blockages (14894 on M2, 14517 on V1)
    FAIL M2: 102825 obstructions, 0 overlapping pairs, 0 signal pins covered, 0 of 0 free regions covered, 27.17 um2 open (free regions 0.00, pin openings up to 0.00)

The hand-off bad inputs gain an abstract with a 1 um hole in its M2 obstruction, which the check fails with 1.00
um2 open.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result at SS, func
   * - synth
     - 125
     -
   * - floorplan
     - 29
     -
   * - place
     - 400
     -
   * - spares
     - 182
     - 1,421 spares in 76 groups
   * - repair
     - 874
     - +15.2 ps, ideal clocks
   * - clock
     - 144
     -
   * - post_clock
     - 919
     - +5.4 ps, hold +7.6 ps; 38,769 cells mirrored
   * - scan_hold
     - 115
     - shift hold +10.0 ps
   * - global_route
     - 1,051
     - -83.0 ps before repair, -50.1 ps after the first repair, -6.3 ps and TNS -33.5 ps after the second, hold
       -17.2 ps, no overflow, 51% utilization
   * - route
     - 4,530
     - 0 violations, 20.3 GB; -13.3 ps, TNS -56.7 ps (10 endpoints) at SS and hold -17.3 ps, TNS -509.9 ps (74
       endpoints) at FF on extracted parasitics
   * - eco
     - 4,090
     - one round, timing met at both corners on the stage's own timing, no slew, capacitance or DRC marker left;
       88,273 standard cells, 50.5% utilization

``repair.odb`` and ``clock.odb`` have the MD5 sums of runs 29 and 30, and ``post_clock.odb`` differs from both.
The first line in which the post-tree stage's logs of runs 30 and 31 differ is the mirror count of
``optimize_mirroring`` (38,767 and 38,769). The global route reports of runs 30 and 31 give the same slacks, but
their databases differ.

ECO stage
---------

The stage ran one round on 12 threads. Round 0's search blocked 1,300 stretches of spare pins, found 3,797 held
by their own wires and 9 too narrow, and listed 24 nets to route again. The round added 251 cells, removed 2,
resized 3, moved 2 and swapped 12 in their footprint, and routed 265 nets again and 251 new ones. Its first
detailed route stopped on DRT-1231 at ``u_h2t_store.descriptor_queue.prefetch[2][11]``'s scan enable, a net that
the round had not touched, and the second session routed the block with that net's wires removed. Round 1's
search found 2 new stretches and no net over a spare's pin, and the round met timing at both corners. The round
took 3,118 s in its sessions with a peak of 18.2 GB. The endpoints that it left alone moved by at most -2.2 ps of
setup and -0.5 ps of hold (``runs/release_2_0/eco.rpt``, ``runs/release_2_0/eco_untouched.rpt``).

The final database ``build/flow/final.odb`` has the MD5 sum caa8ed3b526da7706bc2f19a2fded63a. Its worst setup
endpoint at SS is the T2H credit tracker's ``data_limit[22]`` from the descriptor queue's ``return_class[1]``
(+3.7 ps), and its worst hold endpoint at FF the H2T skid entry into ``beat_data[407]`` (+7.3 ps), as
``runs/images/final_paths.txt`` lists.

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
     - 334.7
     - 235.1
     - at most 350
   * - core_clk registers, earliest, mean and latest (ps)
     - 280.1, 304.6, 334.7
     - 189.8, 208.8, 235.1
     -
   * - Skew outside the offsets (ps)
     - 54.6
     - 45.2
     - at most 80
   * - Macro offset, planned -35 and -20 (ps)
     - -25.9
     - -13.1
     - within 20 of plan
   * - Host port registers about their mean (ps)
     - 10.7
     - 9.7
     - 30
   * - Tunnel port registers about their mean (ps)
     - 33.3
     - 28.1
     - 30, missed at SS
   * - Hold buffers
     - 5.73% (754.8 of 13,178.3 um2)
     -
     - at most 10%
   * - SLVT cells
     - 14.80% (13,068 of 88,273)
     -
     - at most 35%

The tunnel port registers spread 33.3 ps at SS about their mean, against the 30 ps of the specification, section
Clocking and skew schedule. Sign-off's clocks check judges the port skew against 5% of the period (44.5 ps) and
gives 28.1 ps.

Sign-off
--------

The sign-off command ran on ``signoff/easterly_pme.toml`` with 8 jobs beside the project's checks, in 3,846 s. Its
verdict::

    SIGNOFF PASS easterly_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration's figures were written to ``runs/signoff.csv`` with ``--record``: setup slack 3.686 ps, hold
slack 7.259 ps, power 123.5 mW (an estimate), IR drop 2.34% (16.4 mV, an estimate), clock skew 49.4 ps, port skew
28.1 ps, coverage 100% of lines and branches, mutants 96.7% and 100% in control, 0 DRC violations, 88,273 placed
cells. The slack check passed 42 of 42 items, with these worst slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +3.7 / +108.4 / +160.9
     - +25.5 / +14.6 / +7.3
   * - shift
     - +2,120.3 / +2,217.9 / +2,275.5
     - +25.5 / +14.6 / +7.3

The project's checks beside it passed: the scan shift (18 of 18 chains), the four-state check, the floorplan and
scan targets on the final database (utilization 50.5%), the skew schedule (0 of 10 checks failed), the cell
shares, the untouched paths (every one within 10 ps of its recorded slack), port timing and the path classes.
Port timing on the final database: the worst input setup at SS is +116.3 ps on ``tun_in_data[160]`` and the worst
input hold at FF +6.5 ps on ``tun_in_data[22]``, and ``tun_out_ready`` keeps +22.0 ps of setup to the output
clock-gate enables.

Spare checks
------------

``make spare_checks`` passes, and each bad input fails as it should::

    PASS spare_reach: every unit cell lies within 20 um of a spare of each kind
    PASS check_spare_pins: no pin of the 1269 spares lies under another net's wire or via on M1, V1, M2
    PASS spare_flop_forms: 26 forms on 13 spare flops load, hold and reset as expected, every spare within 2.0 um of its flop

Hand-off views
--------------

``make handoff`` wrote the views from the final database, and every check and bad input passed
(``handoff/summary.rpt``)::

    LEF abstract against the database: PASS, 22 items passed, 0 failed
    GDS against the database: PASS, 14 items passed, 0 failed
    pin order against the LEF and flow/pins.tcl: PASS, 8 items passed, 0 failed
    SS abstract against flat timing: PASS, 25 items passed, 0 failed
    FF abstract against flat timing: PASS, 25 items passed, 0 failed
    Every bad input failed as it should

The abstract has 2,692 obstructions on M1 to M7, one of them on M2, and the LEF check took 14 s, against 2,492 s on
run 30's abstract. The worst port of each interface was within -2.5 to +6.4 ps of flat timing at SS and -1.4 to
+3.1 ps at FF, against a tolerance of 10 ps. ``make`` ended with status 0 after 4 h 53 min.

The hand-off summary of the run listed six of the seven bad inputs, since its list had not been given the new
LEF case, which the run's log shows failing as it should. The summary in ``handoff/`` was written again from the
run's check outputs after that list was mended, and differs from the run's only in that line.

Images
------

``make images`` drew ``runs/images/final.png`` and ``runs/images/final_paths.txt`` from the final database while the
sign-off command ran.
