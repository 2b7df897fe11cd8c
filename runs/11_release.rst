Run 11: first mark of release 1.0
=================================

Run 11 was first marked as release 1.0. Its verdict was SIGNOFF FAIL, and the mark moved to run 15
(:doc:`15_release`), which signed off. Its reports are kept under ``runs/11``.

Run 11 took the RTL of the freeze (commit c309aba) from an empty build folder through ``make signoff``: the flow
to GDS, the sign-off command in func and shift at SS, TT and FF, and the project's checks. The clock stage is the
one of runs 9 and 10 with bounded leaf groups, and the ECO stage is the incremental one. The first pass of the run
was stopped after its sign-off found 507 open nets behind the ECO (below). The second pass ran ``make signoff``
again in the same folder, which rebuilt from the ECO stage on with the flow of commit 4f04a4d. The figures here
and in the README come from that pass.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth to repair
     - 388
     - 63,085 cells after synthesis
   * - clock to scan_hold
     - 409
     - 2,341 leaf cells, 6 tree levels above them, no leveling buffer needed
   * - global_route
     - 275
     - setup -58.7 ps before repair, -14.4 ps after (TNS -125.4), hold -2.5 ps, no overflow
   * - route
     - 1,960
     - 0 violations, 20.4 GB
   * - eco
     - 2,716
     - two rounds, 547 cells added, 0 router violations
   * - gds and final netlist
     - about 60
     - 78,190 placed cells, 49.7% utilization

The ECO stage
-------------

The stage repairs on extracted parasitics with the signal wires held aside, legalises only new and resized cells,
keeps the wires and guides of every other net, and routes the changed nets with the wires of the rest in place.
Its summary (``runs/11/eco.rpt``) gives the figures of each round. Timing in the table is the stage's own,
with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After round 1
     - After round 2
   * - Setup at SS (ps)
     - -15.7 on 9 endpoints
     - met
     - met
   * - Hold at SS (ps)
     - -11.7 on 16
     - met
     - met
   * - Hold at FF (ps)
     - -14.3 on 102
     - -0.1 on 1
     - -1.8 on 1
   * - Cells added, nets routed again and new
     -
     - 507, 500 and 507
     - 40, 40 and 40

The stage stopped at its limit of two rounds. Sign-off read hold at FF as +7.3 ps, since it picks the port
budgets' reference register with its own parasitics (below).

``make eco_untouched`` (``runs/11/eco_untouched.rpt``) times again each recorded worst path whose pins met no
changed cell or net, between its own startpoint and endpoint, on the final database.

::

    setup register paths left alone  3675 of  4505, change -4.3 to +8.3 ps, median -0.0 ps, 0 lost more than 10.0 ps
    hold  register paths left alone  3377 of  4089, change -0.9 to +49.1 ps, median +0.0 ps, 0 lost more than 10.0 ps
    setup port paths left alone 683, change -53.6 to +32.3 ps, not judged
    hold  port paths left alone 205, change -2.4 to +99.6 ps, not judged

Run on the routed database against its own record, the script reads a change of 0.0 ps on every path. Its two
bad inputs of ``make report_bad_inputs`` were run on the release database by hand and failed as they should: a
record that names a missing endpoint stops the script, and with no change allowed it fails on 2,242 setup and
1,565 hold paths. Port paths
move because the SDC ties their budgets to the register nearest the mean clock arrival, and each session picks
that register again from the timing it has when the SDC is read.

First pass: 507 open nets
~~~~~~~~~~~~~~~~~~~~~~~~~

In the first pass, the ECO's incremental global route gave no guides to the 507 nets that repair had created. The
detailed router left them open without a violation, and the stage's own timing read them with no wire. Sign-off's
lvs check caught it.

::

    FAIL  lvs          6 of 7 items passed, 283 s
            fail opens: 507 of 81349 nets open: net11180 (u_h2t_store.ingress.skid_entry[0].gate.gate_clone44/ENA
            on M1 at 59.319 272.565 um does not reach rebuffer11198/Y), ...

The edit session now routes the block globally again when a net to route has no guides, and the nets left alone
get their recorded guides back (none had changed in either round). Both the edit and the route sessions stop on a
net without guides or wires. In the second pass lvs passed 7 of 7 items.

Sign-off
--------

::

    SIGNOFF FAIL easterly_pme (not signed off): 23 passed; failed: drc, slack, clocks, record; open: rtl,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Slack, clocks and drc failed only because the pending list still held a row for each, and every item under them
passed. The record check failed because ``runs/signoff.csv`` held run 7's figures. The pending list and the
figures are now those of this run, so the same results would read SIGNOFF OPEN with rtl and electrical open.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +2.3
     - +113.8
     - +159.4
   * - Setup slack, shift (ps)
     - +2,125.3
     - +2,204.2
     - +2,251.0
   * - Hold slack, func and shift (ps)
     - +16.9
     - +12.4
     - +7.3
   * - Mean core_clk arrival (ps)
     - 290.1
     - 231.2
     - 199.2

Clock skew 39.4 ps, port skew 22.1 ps and clock slew 22.7 ps pass the clocks check. DRC has no marker, IR drop is
2.14% (15.0 mV), and power in the workload is 117.2 mW, of which 80.2 mW are the macros' stated figures.

Open: electrical
~~~~~~~~~~~~~~~~

::

    fail slew/func/SS: 168 pins over; worst output1553/A 0.5521 ns (at most 0.32),
    u_t2h_store.ingress.port_data[97]$_DFF_P_/D 0.4726 ns (at most 0.32)

The worst nets run 110 to 160 um from one BUFx2 to a port buffer or a port register, for example from the T2H
egress at x = 113 um to ``output1553`` at the west edge (45 fF), and from ``input1227`` at the east edge to the
port register of ``tun_in_data[97]`` at x = 73 um. Repair before routing met the limit on placement estimates, and
the ECO stage repairs timing on the extracted parasitics but not slew.

A trial ECO stage that runs ``repair_design`` ahead of timing repair took run 11's routed database in a separate
work tree. Its first edit found 162 slew violations at SS and FF, repair_design put 145 buffers on 128 nets, and
after its first round 11 slew violations were left and hold at FF read -2.9 ps on one endpoint. After its second
round, the stage's limit, 3 slew violations were left and hold at FF read -5.1 ps on 3 endpoints, on the stage's
own timing. The trial was not signed off, its flow change is not in the repository, and it is not part of the
release.

Open: rtl
~~~~~~~~~

::

    fail registers: 2746 of 18207 registers' next states differ from the RTL: u_h2t_store.ingress.overrun_count[0], ...

The check's points list has 2,712 unmatched registers, 34 that differ and 113 undecided. The RTL registers
``u_h2t_store.credit_active`` and ``u_t2h_store.credit_active`` are missing from the netlist, a register named
``ingress.state`` is found only there, and the unmatched registers lie in their fan-out: the ingress skid entries,
the credit trackers and the ingress counters. A trial synthesis of the same RTL passed all six items on its
floorplan database, so the stage that merges or renames these registers is not yet found.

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
     - every target met, utilization 49.7%
   * - Skew schedule (``runs/11/skew_schedule.rpt``)
     - 10 of 10 checks met: insertion 329.4 ps at SS and 227.7 ps at FF, skew 42.5 and 30.7 ps, macro offset
       -33.6 and -19.9 ps against a plan of -35 and -20 ps, port registers within 21.4 ps (host) and 24.3 ps
       (tunnel) of their mean at SS
   * - Cell shares (``runs/11/cell_shares.rpt``)
     - hold buffers 517.3 of 12,547.2 um2, 4.12%, and SLVT 11.68% of cells
   * - Paths the ECO left alone
     - none lost more than 10 ps
   * - Hand-off views
     - every view checked (``handoff/summary.rpt``): LEF and GDS match the database's 2,578 pins and outline,
       the pin order matches the LEF and the pin script, and the Liberty abstracts lie within -2.1 to +6.4 ps
       (SS) and -0.8 to +3.1 ps (FF) of flat timing. The five bad inputs were patches against run 7's views
       and no longer applied, and the slowed arc of ``host_out_data[448]`` stayed inside its group's worst
       slack. They were written again from run 11's views, the slowed arc moved to ``host_out_valid``, and
       all five then failed as they should.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (sign-off)
     - Run 11 (sign-off)
   * - Setup at SS, func (ps)
     - -5.8
     - +2.3
   * - Hold at FF (ps)
     - -36.9
     - +7.3
   * - core_clk insertion at SS (ps)
     - 427.3
     - 329.4
   * - Skew outside offsets, SS / FF (ps)
     - 194.2 / 168.2
     - 42.5 / 30.7
   * - Port registers about their mean, SS (ps)
     - 109.6
     - 21.4 host, 24.3 tunnel
   * - Hold-buffer share
     - 15.21%
     - 4.12%
   * - Utilization
     - 56.5%
     - 49.7%
   * - DRC markers
     - 1
     - 0
   * - Slew over the limit at SS
     - 267 pins, up to 445 ps
     - 168 pins, up to 552 ps
