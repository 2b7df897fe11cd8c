Runs 12 to 14: register names, long nets and tie cells
========================================================

Run 11 left two items open, the rtl check with 2,746 unpaired registers and the electrical check with slews up
to 552 ps at SS on 168 pins. Run 12 took the RTL of the freeze (commit c309aba) from an empty build folder with the
flow of commit 545ce82. Run 13 restarted from run 12's routed database with the ECO stage of commit d9c4a1c. Both
went through the full sign-off command. Run 14 rebuilt everything from an empty folder with the last synthesis
fix and is signed off.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Cause
     - Fix
   * - rtl, run 11
     - ``read_slang`` drops the RTL's keep attribute, so ``opt_merge`` joined the credit tracker's two flag copies
       into one flop, and the FSM pass recoded the ingress classifier's two state bits to three one-hot flops.
       The merged copy kept its name only on a buffer, which the flow's repairs removed.
     - Synthesis sets keep on the two flag flops and runs ``synth -nofsm`` (commit 2da598c).
   * - electrical, run 11
     - Port nets of 110 to 160 um stayed on one BUFx2. Repair before routing worked on placement estimates, and
       the ECO stage repaired only timing.
     - ``repair_design`` with a 25% slew margin on the global routes, and ``repair_design`` ahead of timing repair
       in every ECO round (commit ef22fa8).
   * - port paths between the ECO and sign-off
     - The SDC picks each port's reference register from the arrivals present when it is read, and the ECO read
       it before the parasitics.
     - The ECO's edit session and ``make eco_untouched`` read the parasitics first (commit ef22fa8).
   * - electrical, run 12
     - Synthesis maps every constant to one tie cell of each kind. The low tie drove 27 pins, from 24 unused
       macro data bits to the first stages of the three reset synchronizers, and ``repair_design`` leaves tie nets
       alone.
     - The first ECO round runs ``repair_tie_fanout`` for both tie cells (commit d9c4a1c).
   * - rtl, run 12
     - ``opt_merge`` joined flops of equal inputs in the PM engine's message headers, the header bits that load
       the same constant (bits 2, 4, 5 and 56 to 61 of the H2T header and 2, 4 and 5 of the T2H header), and the
       store's message registers behind them. The 24 merged copies again kept their names only on buffers.
     - Every flop carries keep from elaboration to mapping (commit 8612266). Not yet run through layout.

Run 12
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth to scan_hold
     - 740
     - 63,113 cells after synthesis
   * - global_route
     - 647
     - setup -75.3 ps before repair (TNS -7,642.7), 526 slew violations, 996 buffers on 504 nets; after repair
       setup -35.8 ps (TNS -573.9), hold -10.4 ps, no overflow
   * - route
     - 1,746
     - 0 violations, 20.4 GB
   * - eco
     - 2,756
     - two rounds. Routed: setup -20.5 ps on 33 endpoints, hold at FF -12.8 ps on 10, 12 slew violations. After
       round 1: timing met, 3 slew violations. After round 2: the same 3, and the stage stopped at its limit

Sign-off of run 12::

    SIGNOFF OPEN easterly_pme (not signed off): open: rtl, electrical

    fail slew/func/SS: 3 pins over; worst u_ref_reset.u_reset_sync.stage[0]$_DFF_PN1_/D 0.4196 ns (at most 0.32),
    u_apb_reset.u_reset_sync.stage[0]$_DFF_PN1_/D 0.4194 ns (at most 0.32)
    fail registers: 12 of 18205 registers' next states differ from the RTL: u_h2t_store.bank_half[0].read.read_data[2], ...
    note: 24 registers of the RTL have no partner: h2t_message_header[61], h2t_message_header[60], ...

The slew check went from 168 pins to 3, and those 3 are the far pins of the low tie net. The rtl check went from
2,746 registers to 12, all behind the 24 merged header bits. Every other check passed, the record check too.
Setup at SS was +1.8 ps in func, hold +17.3 ps at SS and +7.6 ps at FF. The project checks of run 12 were stopped
once run 13 had its database, and their figures are not reported.

Run 13
------

Run 13 copied run 12's databases up to ``route.odb`` into a new build folder and ran ``make eco gds`` and then
``make signoff`` there with the flow of commit d9c4a1c. Its ECO stage ran on 8 threads (``ECO_THREADS=8``), since
run 12's sign-off still held the machine. The first edit split the tie nets (``RSZ-0042``, 27 low and 8 high tie
cells), then repaired 9 slew violations with 9 buffers and 45 setup endpoints. The stage took 1,958 s and stopped
after one round.

::

    route    slow  setup  WNS    -20.5 ps  TNS     -300.9 ps  failing     33
    route    fast  hold   WNS    -12.8 ps  TNS      -57.6 ps  failing     10
    max slew violations 12, max capacitance violations 0
    after    slow  setup  WNS      0.0 ps  TNS        0.0 ps  failing      0
    after    fast  hold   WNS      0.0 ps  TNS        0.0 ps  failing      0
    cells added 180, removed 2, resized 3, moved 5, swapped in footprint 8
    max slew violations 0, max capacitance violations 0
    timing met at both corners, no slew, capacitance or DRC marker left, after 1 rounds

Sign-off of run 13::

    SIGNOFF FAIL easterly_pme (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna,
    rebuilt, levels, faults

    fail registers: 12 of 18205 registers' next states differ from the RTL: u_h2t_store.bank_half[0].read.read_data[2], ...
    note: 24 registers of the RTL have no partner: h2t_message_header[61], h2t_message_header[60], ...

The rtl check fails as in run 12, on the same netlist. The verdict is FAIL rather than OPEN because the pending
list of the run no longer held the rtl row, which was taken out in the expectation that the run would pass. The
pending list now holds it again. Every other check passed, electrical and record among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +2.8
     - +90.5
     - +130.3
   * - Setup slack, shift (ps)
     - +2,120.3
     - +2,199.0
     - +2,249.0
   * - Hold slack, func and shift (ps)
     - +12.4
     - +9.6
     - +4.5
   * - Mean core_clk arrival (ps)
     - 272.9
     - 216.4
     - 185.6

TNS is 0 in both modes at every corner. The worst slew is 318.9 ps at SS on the D pin of
``u_h2t_store.engine[0].loop.read_index[6]``, against the limit of 320 ps. Clock skew reads 59.5 ps, port skew
28.8 ps and clock slew 22.5 ps. DRC has no marker, IR drop is 2.09% (14.7 mV), and power in the workload is
117.3 mW, of which 80.2 mW are the macros' stated figures, so both are estimates. Utilization is 49.9% of the die
of 233.28 x 326.16 um (76,087 um2), with 78,299 placed cells. Mutant 109 is caught by ``+test=pm_counterexamples``.

Project checks of run 13
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 18 of 18 chains of 17,070 flops shift and trace as listed
   * - Four-state check
     - no control output unknown in 600 core cycles after reset
   * - Floorplan and scan targets on the final database
     - every target met
   * - Skew schedule (``runs/13/skew_schedule.rpt``)
     - 10 of 10 checks met: insertion 326.5 ps at SS and 226.2 ps at FF, skew 65.9 and 50.6 ps, macro offset
       -32.8 and -18.7 ps against a plan of -35 and -20 ps, port registers within 29.2 ps (host) and 27.8 ps
       (tunnel) of their mean at SS
   * - Cell shares (``runs/13/cell_shares.rpt``)
     - hold buffers 431.8 of 12,685.9 um2, 3.40%, and SLVT 12.20% of cells
   * - Paths the ECO left alone (``runs/13/eco_untouched.rpt``)
     - none lost more than 10 ps
   * - Hand-off views (``handoff/summary.rpt``)
     - LEF and GDS match the database's 2,578 pins and outline, the pin order matches the LEF and the pin
       script, and the Liberty abstracts lie within -2.2 to +6.0 ps (SS) and -0.9 to +2.8 ps (FF) of flat
       timing. The two Liberty bad inputs no longer applied to the new views and did not run, so the first
       ``make handoff`` failed. They were written again by ``tests/cases/handoff_bad_patches.py`` and
       ``make handoff`` was run again, and all five bad inputs then failed as they should.

``make eco_untouched`` on run 13 (``runs/13/eco_untouched.rpt``)::

    setup register paths left alone  3179 of  4505, change -2.6 to +2.5 ps, median +0.0 ps, 0 lost more than 10.0 ps
    setup port paths left alone 745, change -7.0 to +26.3 ps, not judged
    hold  register paths left alone  3802 of  4089, change -0.6 to +0.6 ps, median -0.0 ps, 0 lost more than 10.0 ps
    hold  port paths left alone 142, change -6.2 to +10.5 ps, not judged

Port paths left alone moved by up to 99.6 ps in run 11. With the parasitics read before the SDC they move by at
most 26.3 ps, so most of run 11's shift came from the choice of reference register. What remains is not traced.

Run 14
------

Run 14 built the RTL of the freeze from an empty build folder with the flow of commit 8612266, in which every flop
carries keep through synthesis. The checks below ran on its final database with ``signoff run`` and the project's
check targets, started side by side rather than through ``make signoff``, so that they would end within the
session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth to scan_hold
     - 756
     - 63,047 cells after synthesis, with all 24 header flops of run 12 present by name
   * - global_route
     - 826
     - setup -113.8 ps before repair (TNS -24,227.6), 555 slew violations, 1,034 buffers on 525 nets; after
       repair setup -18.7 ps (TNS -411.8), hold -3.2 ps, no overflow
   * - route
     - 1,996
     - 0 violations, 20.6 GB
   * - eco
     - 2,490
     - two rounds. Routed: setup -12.2 ps on 16 endpoints, hold at FF -15.0 ps on 102, 2 slew violations. After
       round 1: setup -0.0 ps on 1 endpoint, hold at FF -1.5 ps on 1, no slew violation. After round 2: timing
       met, no slew or capacitance violation, 443 cells added in all

A first sign-off of the rtl, slack, electrical and lvs checks passed every item of each. The rtl check failed only
on its stale pending row::

    FAIL  rtl          6 of 7 items passed, 80 s
            fail pending/*: nothing fails under the pending row easterly_pme:rtl: remove the row
    PASS  lvs          7 of 7 items passed, 137 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  slack        42 of 42 items passed, 138 s

Project checks of run 14
~~~~~~~~~~~~~~~~~~~~~~~~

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
   * - Skew schedule (``runs/14/skew_schedule.rpt``)
     - 10 of 10 checks met: insertion 326.9 ps at SS and 225.2 ps at FF, skew 46.0 and 35.9 ps, macro offset
       -31.7 and -18.5 ps against a plan of -35 and -20 ps, port registers within 18.2 ps (host) and 19.7 ps
       (tunnel) of their mean at SS
   * - Cell shares (``runs/14/cell_shares.rpt``)
     - hold buffers 481.7 of 12,748.1 um2, 3.78%, and SLVT 12.74% (10,036 of 78,772 cells)
   * - Paths the ECO left alone (``runs/14/eco_untouched.rpt``)
     - register paths moved by -3.2 to +3.9 ps (setup) and -2.0 to +1.1 ps (hold), none lost more than 10 ps.
       Port paths moved by -5.0 to +18.7 ps (setup) and -10.2 to +76.0 ps (hold), not judged, and the cause of
       the hold shift is not traced
   * - Hand-off views (``handoff/summary.rpt``)
     - every view checked. The Liberty abstracts lie within -2.2 to +5.8 ps (SS) and -0.9 to +2.7 ps (FF) of flat
       timing. The slowed-arc bad input, ``host_out_valid`` 100 ps slower, passed the check, since that output
       had 136.5 ps more slack than the worst host output, and the bad input after it did not run. The
       generator now slows the arc by 300 ps, and with the patches written again all five bad inputs failed as
       they should

Sign-off of run 14
~~~~~~~~~~~~~~~~~~

The full sign-off command then ran on the final database with the rtl row off the pending list::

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
   * - Mean core_clk arrival (ps)
     - 284.7
     - 226.1
     - 194.3

TNS is 0 in both modes at every corner. Clock skew reads 41.1 ps, port skew 19.8 ps and clock slew 23.8 ps. The
worst slew is 318.7 ps at SS, with no pin over the limit. DRC has no marker, IR drop is 2.09% (14.7 mV), and power
in the workload is 117.5 mW, of which 80.2 mW are the macros' stated figures, so both are estimates. The rtl check
passes all six items. 29 of 30 mutants and 19 of 20 control mutants are caught, and survivors 23 and 110 stay
listed. Hold at FF is +1.0 ps, the smallest margin of the run.
