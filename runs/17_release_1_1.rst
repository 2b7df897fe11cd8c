Run 17: release 1.1
===================

Run 17 is the release run of release 1.1. It rebuilt release 1.0 from the RTL of the freeze (commit c309aba) to
its final database, made the wake resend ECO on a copy of that database, ran the sign-off command on the ECO's
configuration with the project's checks on the ECO database beside it, and wrote and checked the hand-off views of
the ECO database. The ``make signoff`` of the release ran at commit c43054f, with ``SIGNOFF_RECORD=--record`` since this is the
first run of the ECO's configuration. Release 1.0's database had been built by make in the same folder from
commit ec4174c on, and a first ``make signoff`` at commit 60d24df had stopped at the ECO stage, whose call split
its setup repair moves at their comma (fixed in c43054f). make reused the patched sources, their synthesis and the
netlist patch of that attempt, which no file between the two commits changes. The release is therefore not one
``make signoff`` from an empty folder at one commit, though no input of any stage differs from the release
commit's.

Release 1.0 rebuilt
-------------------

Release 1.0's flow ran from an empty build folder at commit ec4174c. Commit 8855729 was taken in before its ECO
stage began, and changes only the functional ECO's switches in flow/eco.tcl and flow/eco_procs.tcl, which are off
in the release flow. No file that release 1.0's stages read differs between those commits and the release commit.
The databases equal run 15's bit for bit.

.. list-table::
   :header-rows: 1

   * - Database
     - MD5 in runs 15 and 17
   * - repair.odb
     - 4fe0cd2e6c01a350e38e255e96ce2c69
   * - clock.odb
     - 3d740c80e59c0f3a1bee41f677eddcf2
   * - global_route.odb
     - 0ec90efac1eb96820c4b08e83cf23c98
   * - route.odb
     - 40d5852e7060907484a9a7125f730404
   * - final.odb
     - d1f625529d5ce9d4f71ccfc10fddb65e
   * - final.v
     - 1ee29780a45c1af3a794e40f16950eb7

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth to scan_hold
     - 707
     - as in run 15
   * - global_route
     - 778
     - no overflow
   * - route
     - 1,741
     - 0 violations, 20.6 GB
   * - eco
     - 3,264
     - two rounds, 443 cells added, as in run 15. The untouched-path comparison of each round now times every
       recorded path between its own startpoint and endpoint, which took about 6 minutes a round

The stage times are longer than run 15's, since runs 16 and its sign-off shared the machine.

ECO stage
---------

``make eco1`` synthesized the patched RTL with the release's script, found the same 73 changed register pins as run
16, and wrote the same patch of 274 cells. The stage then ran three rounds on a copy of release 1.0's final
database in 2,977 s, with a peak of 19.2 GB in its detailed routes.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Shortfall (ps)
   * - 0, on release 1.0's database
     - the patch (274 cells) and 5 hold pads, 229 cells removed, one threshold swap, nothing moved
     - +2.5
     - +0.7
     - 9.8
   * - 1, on round 0's routes
     - 8 buffers, nothing moved
     - +4.7
     - +7.8
     - 0.5
   * - 2, on round 1's routes
     - none, the stage stopped
     - +5.3
     - +3.6
     - 4.4

::

    worst    slow  setup  slack      5.3 ps against a margin of 5 ps, at u_h2t_store.credit_tracker.data_free[25]$_SDFF_PP0_/D
    worst    slow  hold   slack     13.6 ps against a margin of 8 ps, at u_h2t_store.ingress.port_data[146]$_DFF_P_/D
    worst    fast  setup  slack    137.1 ps against a margin of 5 ps, at u_h2t_store.egress.output_gate.gate/ENA
    worst    fast  hold   slack      3.6 ps against a margin of 8 ps, at u_t2h_store.ingress.port_data[364]$_DFF_P_/D
    round 1 gained nothing, so the stage stops

Round 1 brought both worst slacks to within 0.5 ps of their margins. Its 8 buffers changed 6 nets, and the detailed
router moved neighbours as well. The hold path into ``u_t2h_store.ingress.port_data[364]``, which the round had left
alone, lost 6.1 ps, and hold at FF fell from +7.8 to +3.6 ps. Since the shortfall grew, the stage stopped and kept
the last round's database. Hold at FF therefore ends 4.4 ps under the stage's margin, though 3.6 ps above zero. A
stage that keeps the best round's database, or that holds the wires of the nets it leaves alone, would have ended
at +7.8 ps. Both are open.

Compared with release 1.0's final DEF, 246 nets kept their name and changed their wires, 287 are new and 229 are
gone.

Sign-off
--------

::

    SIGNOFF PASS easterly_pme_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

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

The shift setup figures are sign-off's own and equal release 1.0's. A revision of this record had replaced
them with +2,199.8, +2,262.2 and +2,295.4 ps, which no report of the run gives.

equiv proved the ECO netlist equal to ``build/eco/synth.v``, the changed RTL's synthesis, and rtl proved every
register and output equal to the changed RTL. frozen passed: the ports, pins, pin order, outline, placement and
clock tree are release 1.0's, with the 229 removed cells listed in ``signoff/easterly_pme_eco1_except.toml``. The
goals passed, the ECO's four targets among them (cells added 287, removed 229, moved 0, nets rerouted 761). DRC
found 0 markers and LVS passed. Mutants on the changed RTL: 29 of 30 and 20 of 20. Lines and branches covered:
99.38% and 99.75%. IR drop 2.09% (14.7 mV) and power 117.5 mW are estimates on the typical-only SRAM views.

The stage's last timing and sign-off agree on the worst paths: setup at SS +5.3 ps on
``u_h2t_store.credit_tracker.data_free[25]`` in both, and hold at FF +3.6 ps in the stage against +3.9 ps in
sign-off on ``u_t2h_store.ingress.port_data[364]``.

Project checks and hand-off
---------------------------

``make eco_checks`` ran beside the sign-off command and passed every check on the ECO database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 18 chains of 17,078 flops, the release's chain list, every chain PASS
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
     - every path within 10 ps of its recorded slack (runs/release_1_1/eco_untouched.rpt)

The hand-off views were written from the ECO database (``handoff/summary.rpt``). Every check passed and every bad
input failed as it should. The Liberty abstracts' worst port slacks lie within -2.2 to +5.8 ps of flat timing at
SS and -0.9 to +2.7 ps at FF (tolerance 10 ps). This record first gave -1.9 to +4.9 and -0.8 to +2.1 ps, read from
the host and PM groups only, and the SDF reader finds 0 entries without an arc at either
corner. The layout picture and its path excerpt in ``runs/images/`` are drawn from the ECO database by
``make eco_images``.

CI
--

The requirements aim CI at 20 minutes. Release 1.0's CI took 42 min 44 s on a clean clone of commit aba9205, one
part after another. The parts below are from that run's log and from a clean clone of commit e54b949 with the
changes of this release, run from an empty HOME while run 17's release 1.0 ECO stage and a hand-off run shared the
machine, so its times are upper bounds.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit aba9205 (s)
     - Commit e54b949 (s)
   * - Function checks of release 1.0 (lock, design, bench, coverage, mutants)
     - 1,986, of which about 900 for each of the two bench builds
     - 380, beside the rest
   * - Function checks of the ECO's RTL and bench
     - not run
     - 348, beside the rest
   * - ``eco_inputs``
     - under 1
     - not run (``make eco_inputs``)
   * - Synthesis, floorplan, placement
     - 312
     - 303, beside the function checks
   * - Repair
     - 124
     - not run, since the requirements ask for the flow through global placement
   * - ``signoff run --early``
     - 110, on the repaired database
     - 93, on the placed database
   * - Floorplan and scan target check
     - about 20
     - about 20
   * - Whole ``.ci/run``
     - 2,564 (42 min 44 s)
     - 400 (6 min 40 s)

A clean clone of commit 019b3a6, the release record, passed ``.ci/run`` in 5 min 49 s from an empty HOME with
the machine otherwise idle.

The bench builds in about a minute since each test runs in a fork of its own, where Verilator had made the twelve
tests one coroutine of 303,576 lines. The function checks of both releases pass with the same figures: lines
99.38%, branches 99.75%, and 29 of 30 mutants caught. The control mutants caught are 19 of 20 on release 1.0's RTL
and 20 of 20 on the ECO's.
