Run 15: release 1.0
===================

Run 15 is the release run. It took the RTL of the freeze (commit c309aba) from an empty build folder through one
``make signoff`` at commit 89d1c92: the flow to GDS, the sign-off command in func and shift at SS, TT and FF, the
project's checks beside it, and the hand-off views after it. The flow's files are those of run 14 (commit
8612266). The only change of make signoff since run 14 runs the checks three at a time beside the sign-off command
and the hand-off views after it, since under ``make -j`` the views had started before sign-off wrote the
parasitics they read.

The flow repeats exactly. The databases of run 15 from the repair stage on, the routed database, the final
database and the final netlist have the same checksums as run 14's, and every figure below equals run 14's.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth to scan_hold
     - 586
     - 63,035 cells after synthesis (as sign-off counts)
   * - global_route
     - 575
     - the global-route repair of run 14, no overflow
   * - route
     - 1,513
     - 0 violations, 20.5 GB
   * - eco
     - 2,536
     - two rounds, 443 cells added, timing met on the stage's own timing, no slew, capacitance or DRC marker left
   * - gds and final netlist
     - not timed by make
     - 78,772 placed cells, 50.0% utilization

Sign-off
--------

::

    SIGNOFF PASS easterly_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +2.5
     - +95.4
     - +137.7
   * - Setup slack, shift (ps)
     - +2,109.1
     - +2,191.5
     - +2,242.8
   * - Hold slack, func (ps)
     - +13.4
     - +8.9
     - +1.0
   * - Hold slack, shift (ps)
     - +13.0
     - +8.8
     - +1.1

TNS is 0 in both modes at every corner. The shift setup figures are sign-off's own, from its report of this run. A revision of this
record had replaced them with +2,199.8, +2,262.2 and +2,295.4 ps, which no report of the run gives. Clock skew reads 41.1 ps, port skew 19.8 ps and clock slew 23.8 ps. The
worst slew is 318.7 ps at SS, with no pin over the limit. DRC has no marker and LVS passes. IR drop is 2.09%
(14.7 mV), and power in the workload is 117.5 mW, of which 80.2 mW are the macros' stated figures, so both are
estimates. The rtl check passes all six items. 29 of 30 mutants and 19 of 20 control mutants are caught, and
survivors 23 and 110 stay in the pending list, whose only row they are.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 18 of 18 chains of 17,070 flops shift and trace as listed
   * - Four-state check
     - no control output unknown in 600 core cycles after reset
   * - Floorplan and scan targets on the final database
     - every target met, utilization 50.0%
   * - Skew schedule (``runs/release/skew_schedule.rpt``)
     - 10 of 10 checks met: insertion 326.9 ps at SS and 225.2 ps at FF, skew outside offsets 46.0 and 35.9 ps,
       macro offset -31.7 and -18.5 ps against a plan of -35 and -20 ps, port registers within 18.2 ps (host)
       and 19.7 ps (tunnel) of their mean at SS
   * - Cell shares (``runs/release/cell_shares.rpt``)
     - hold buffers 481.7 of 12,748.1 um2, 3.78%, and SLVT 12.74% (10,036 of 78,772 cells)
   * - Paths the ECO left alone (``runs/release/eco_untouched.rpt``)
     - register paths moved by -3.2 to +3.9 ps (setup) and -2.0 to +1.1 ps (hold), none lost more than 10 ps.
       Port paths moved by -5.0 to +18.7 ps (setup) and -10.2 to +76.0 ps (hold), not judged
   * - Hand-off views (``handoff/summary.rpt``)
     - every view checked. LEF and GDS match the database's 2,578 pins and outline, the pin order matches the
       LEF and the pin script, and the Liberty abstracts lie within -2.2 to +5.8 ps (SS) and -0.9 to +2.7 ps
       (FF) of flat timing, against a tolerance of 10 ps. All five bad inputs failed as they should

The paths that the ECO left alone
---------------------------------

The untouched-path check of commit 89d1c92 took only the first ECO round's edits as changes. A trace on run 14's
database, which run 15's equals, found the port paths that moved by up to +76.0 ps in hold to be those that the
second round had padded: ``host_in_data[119]`` read +9.6 ps before the ECO, and +85.7 ps after the second round
put ``hold_pad12338`` in front of its register. The reference register of the port budgets was not the cause.
The first round's session and the final one pick different registers, but each lies within 0.1 ps of the mean
arrival at both corners.

The trace also found paths that no round edited whose slack moved. The input net of ``tun_in_data[413]`` kept its
terminals, but the detailed router rerouted it during the ECO, its capacitance fell from 16.6 to 12.5 fF,
and its hold path at FF lost 10.2 ps, to +0.7 ps on the check's two-corner timing. This is the path behind the
+1.0 ps of hold at FF that sign-off reads.

Commit 401f17a makes the check join the edits of every round and set apart the paths on a net whose total
capacitance moved by more than 0.5 fF between the ECO's first extraction and the final one, and it judges port
paths with the rest. ``make eco_untouched`` of that commit on run 15's final database
(``runs/release/eco_untouched_all_rounds.rpt``)::

    setup paths left alone  3468 of  4505 (547 from or to a port), change -2.8 to +1.9 ps, median -0.0 ps, 0 lost more than 10.0 ps
    setup paths edited in a round 476, not judged
    setup paths on a rerouted net 561, change -5.0 to +18.7 ps, not judged
    hold  paths left alone  3382 of  4089 (113 from or to a port), change -1.5 to +1.2 ps, median -0.0 ps, 0 lost more than 10.0 ps
    hold  paths edited in a round 402, not judged
    hold  paths on a rerouted net 305, change -10.2 to +8.7 ps, not judged
    PASS every untouched path within 10.0 ps of its recorded slack

Run on the routed database's own record, the trace read a change of 0.0 ps on every port path, so the
comparison itself adds nothing. ``make report_bad_inputs`` of commit 401f17a on run 15's databases
failed on every bad input as it should: a record that names a missing endpoint stops the untouched-path check,
and with no change allowed it fails on 1,756 setup and 1,911 hold paths.

Skew between runs
-----------------

Skew outside the offsets read 42.5 ps at SS in run 11, 65.9 ps in run 13 and 46.0 ps in run 15. A trace of the
final databases read each core_clk register's arrival at SS, midway between early and late, and the branch above
it. These midpoints run lower than the skew schedule's late arrivals.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Run 11
     - Run 13
     - Run 15
   * - Earliest and latest register
     - 268.0 and 307.5
     - 244.6 and 304.2
     - 263.7 and 304.9
   * - Mean
     - not read
     - 272.9
     - 284.7
   * - Leaf cells buffered by the leveling step, and their sinks
     - none
     - 3, 14 sinks at 244.6 to 254.2
     - 2, 18 sinks at 263.7 to 278.4

In run 13 the tree's upper levels were faster on the path to the latest sinks, the T2H read-data registers (39.3
and 41.6 ps against 48.2 and 50.2 ps in run 15), which lowered the mean, but their leaf buffer took 51.9 ps against
36.7 ps, which held them as late as in run 15. The leaf cells that the leveling step buffered hold the earliest
sinks in runs 13 and 15, since a level buffer drives one leaf cell over a short wire and is faster than the leaf
buffer it stands for. Why the builder loaded the late leaf buffer of run 13 more heavily is not traced.

Commits after the release
-------------------------

Commit 401f17a changes only the untouched-path check and its make fragment, and the commits after it change only
documents and reports. The flow, the constraints, the RTL and the sign-off configuration are those of the
release.
