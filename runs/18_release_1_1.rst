Run 18: release 1.1 from an empty build folder
=============================================

Run 18 is the release run of release 1.1. It is one ``make signoff`` at commit 9fba567 in a fresh clone, with
``build/`` pointing at an empty folder and no ``SIGNOFF_RECORD``, so the sign-off command held the ECO's
configuration to the figures that run 17 wrote to ``runs/signoff.csv``. The run rebuilt release 1.0 from the RTL of
the freeze (commit c309aba) to its final database, made the wake resend ECO on a copy of that database, ran the
sign-off command on the ECO's configuration with the project's checks on the ECO database beside it, and wrote and
checked the hand-off views of the ECO database. It took 176 min 27 s on an otherwise idle machine, and make ended
with status 0.

Every database and netlist of the run equals run 17's bit for bit, the ECO's too, so run 17's record
(:doc:`17_release_1_1`) describes the ECO stage's rounds and edits in full. This record gives what run 18 showed
again from one commit.

Databases
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5 in run 18
     - Equal to
   * - build/flow/repair.odb
     - 4fe0cd2e6c01a350e38e255e96ce2c69
     - runs 15 and 17
   * - build/flow/clock.odb
     - 3d740c80e59c0f3a1bee41f677eddcf2
     - runs 15 and 17
   * - build/flow/global_route.odb
     - 0ec90efac1eb96820c4b08e83cf23c98
     - runs 15 and 17
   * - build/flow/route.odb
     - 40d5852e7060907484a9a7125f730404
     - runs 15 and 17
   * - build/flow/final.odb
     - d1f625529d5ce9d4f71ccfc10fddb65e
     - runs 15 and 17
   * - build/flow/final.v
     - 1ee29780a45c1af3a794e40f16950eb7
     - runs 15 and 17
   * - build/eco/final.odb
     - e58af67a93be15447a88a12064228a2d
     - run 17
   * - build/eco/final.v
     - 4c311c095b8dc7d1e6b687a5ce73c586
     - run 17

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synth to scan_hold
     - 618
     - 2.6
   * - global_route
     - 622
     - 2.9
   * - route
     - 1,519
     - 20.5
   * - eco, release 1.0's own stage
     - 2,769
     - 27.0
   * - eco_synth and the netlist patch
     - 74
     - 0.4
   * - eco_wake_resend, the ECO stage
     - 2,992
     - 19.2
   * - sign-off command, with the project checks beside it
     - 1,408
     - not measured
   * - hand-off views and their checks
     - 560
     - 1.6

ECO stage
---------

The netlist patch found the same 73 changed register pins and wrote the same 274 cells as run 17. The stage ran the
same three rounds with the same slacks, and stopped after round 2 as run 17 did.

::

    worst    slow  setup  slack      5.3 ps against a margin of 5 ps, at u_h2t_store.credit_tracker.data_free[25]$_SDFF_PP0_/D
    worst    slow  hold   slack     13.6 ps against a margin of 8 ps, at u_h2t_store.ingress.port_data[146]$_DFF_P_/D
    worst    fast  setup  slack    137.1 ps against a margin of 5 ps, at u_h2t_store.egress.output_gate.gate/ENA
    worst    fast  hold   slack      3.6 ps against a margin of 8 ps, at u_t2h_store.ingress.port_data[364]$_DFF_P_/D
    round 1 gained nothing, so the stage stops

Hold at FF therefore ends 4.4 ps under the stage's own margin again. The miss stays in ``signoff/pending`` as
``eco_hold_margin``.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Target
     - Run 18
   * - Cells added
     - at most 330
     - 287
   * - Cells removed
     - at most 274
     - 229
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - at most 1,100
     - 761
   * - Cells resized
     - no target
     - 1, a threshold swap

Sign-off
--------

::

    SIGNOFF PASS easterly_pme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +5.3
     - +94.9
     - +137.5
   * - Setup slack, shift (ps)
     - +2,109.1
     - +2,191.5
     - +2,242.8
   * - Hold slack, func (ps)
     - +13.5
     - +11.9
     - +3.9
   * - Hold slack, shift (ps)
     - +13.5
     - +11.9
     - +4.0

TNS is 0 in both modes at every corner. The worst setup path at SS runs into
``u_h2t_store.credit_tracker.data_free[25]``, and the worst hold path at FF from ``tun_in_data[364]`` into
``u_t2h_store.ingress.port_data[364]``, as in run 17. The shift figures are sign-off's own (its report.json and
its timing report of shift at SS, whose worst path reads 2.1091 ns), and equal release 1.0's. A revision of the
records of runs 15, 17 and 18 had given them as +2,199.8, +2,262.2 and +2,295.4 ps, which no report gives.

Record passed this time, where run 17 had written the figures: all 17 figures lie at run 17's values, and
``runs/signoff.csv`` is unchanged. equiv (6 of 6), rtl (6 of 6), frozen (7 of 7) and goals (9 of 9) passed as in
run 17, DRC found 0 markers in the windows it ran, and LVS passed. Mutants on the changed RTL: 29 of 30 and 20 of
20, with survivor 23 as before. Lines and branches covered: 99.38% and 99.75%. IR drop and power are estimates on
the typical-only SRAM views, 2.09% and 117.5 mW as before.

Project checks and hand-off
---------------------------

``make eco_checks`` ran beside the sign-off command and passed every check on the ECO database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 18 chains of 17,078 flops, the release's chain list, every chain shifts and traces as listed
   * - Four-state
     - XCHECK PASS
   * - Floorplan and scan targets
     - every target met, utilization 50.0%
   * - Skew schedule
     - 10 of 10, insertion 329.7 ps at SS and 227.5 ps at FF, skew outside the offsets 46.0 and 35.9 ps, macro
       offset 3.3 and 1.5 ps from plan
   * - Cell shares
     - hold buffers 3.79% (482.7 of 12,753.7 um2), SLVT 12.76% (10,058 of 78,830)
   * - Paths left alone
     - every path within 10 ps of its recorded slack (``runs/release_1_1/eco_untouched.rpt``)

The hand-off views were written from the ECO database and equal the committed ones. Only the step times in
``handoff/summary.rpt`` changed. Every check passed and every bad input failed as it should. The Liberty
abstracts' worst port slacks lie within -2.2 to +5.8 ps of flat timing at SS and -0.9 to +2.7 ps at FF, against a
tolerance of 10 ps. Run 17's record gave -1.9 to +4.9 and -0.8 to +2.1 ps, read from the host and PM groups only.
The SDF reader finds 0 entries without an arc at either corner.

The layout picture in ``runs/images/`` was drawn from run 17's ECO database, which equals this run's.

CI
--

A clean clone of commit 5493bd8, the record of this run, passed ``.ci/run`` in 6 min 12 s (372 s) from an empty
HOME on an otherwise idle machine, against the requirements' 20 minutes.
