Easterly-PME release notes
==========================

Release 1.1
-----------

Release 1.1 changes the PM engine's message queue by an ECO on release 1.0's final database. A wake request that
the engine sends again after a response time-out, while an earlier wake request still waits in the queue, takes
that entry's place and carries the new number, so the request that the engine waits for is no longer dropped
behind a stopped ``tun_out``. The specification, sections Messages to the far end and Known limitations of the
PM engine, and the interface, section PM protocol, give the rule.

The change is a patch, ``eco/wake_resend.patch``, to the RTL and the bench of release 1.0, which stay as they
are. The ECO stage resynthesizes the changed RTL with the release's script, compares the netlist with release
1.0's by random simulation, builds the logic of the 73 register pins whose function changed, all in the PM engine,
and places, routes and repairs it on a copy of release 1.0's final database. The clock tree, the pins and the
outline stay as they are, and no release cell moves. ``signoff/easterly_pme_eco1.toml`` signs it off against
release 1.0's database with a ``[frozen]`` table and the ECO's own targets.

Verdict
~~~~~~~

Release 1.1 is signed off on its own configuration, ``signoff/easterly_pme_eco1.toml``, in run 18, one ``make
signoff`` at commit 9fba567 from an empty build folder::

    SIGNOFF PASS easterly_pme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared all 17 figures with those that run 17, the configuration's first run, wrote to
``runs/signoff.csv``, and found them equal. Every database of run 18 equals run 17's. Every project check passed
on the ECO database. One own target is missed and listed in ``signoff/pending``: the ECO stage ends with hold at
FF +3.6 ps, under its margin of 8 ps. The run record is ``runs/18_release_1_1.rst``, and run 17's record has the
ECO stage's rounds in full.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Run 15 (1.0)
     - Run 18 (1.1)
   * - Setup slack at SS, func / shift
     - 0
     - +2.5 / +2,109.1 ps
     - +5.3 / +2,109.1 ps
   * - Hold slack at SS / FF, func
     - 0
     - +13.4 / +1.0 ps
     - +13.5 / +3.9 ps
   * - Hold slack at SS / FF, shift
     - 0
     - +13.0 / +1.1 ps
     - +13.5 / +4.0 ps
   * - core_clk insertion at SS / FF
     - 350 ps
     - 326.9 / 225.2 ps
     - 329.7 / 227.5 ps
   * - Skew outside offsets at SS / FF
     - 80 ps
     - 46.0 / 35.9 ps
     - 46.0 / 35.9 ps
   * - Hold-buffer share
     - 10%
     - 3.78%
     - 3.79%
   * - SLVT share
     - 35%
     - 12.74%
     - 12.76%
   * - Placed cells
     - none
     - 78,772
     - 78,830
   * - DRC markers
     - 0
     - 0
     - 0
   * - Static IR drop
     - 3%
     - 2.09%, an estimate
     - 2.09%, an estimate

The ECO's own targets follow from the size of the netlist patch (runs/16_wake_resend_eco.rst).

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

Release 1.0's database rebuilds bit for bit: the repair, clock, global-route, route and final databases and the
final netlist of run 18 have run 15's MD5 sums, final.odb d1f625529d5ce9d4f71ccfc10fddb65e among them.

Hand-off views
~~~~~~~~~~~~~~

``make signoff`` writes the hand-off views of release 1.1 from the ECO database, with the checks of release 1.0
and one more. The SDF of each Liberty abstract is now written with its delay conditions in a form that OpenSTA's
reader matches, and ``scripts/check_handoff_sdf.tcl`` counts every SDF entry that the reader finds no arc for and
fails on any that bears on a port arc (design review, V5). The Liberty check's bad inputs are written from each
run's views. ``handoff/summary.rpt`` lists each view with the check that it passed.

Changes to release 1.0's files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's RTL is unchanged. Its bench runs each test in a fork of its own, so that it builds in about a
minute, and every run prints the same lines as before. Its ECO stage gained switches for a functional ECO, which
are off in its own flow, and its round summary now times each untouched path between its own startpoint and
endpoint (design review, V4). None of this changes release 1.0's database, as the checksums show.

All-layer ECO
~~~~~~~~~~~~~

Release 1.0 holds no spare cells, so the ECO places new cells in the rows that fill and decap cells held, and
every layer from the cells' own up to M7 can change. A metal-only change would need spare gates, flops and tie
cells spread over the core at release, with their inputs tied and their outputs free, so that the new logic is
made by wiring them. The ECO would then keep the base layers (``keep = ["base_layers"]`` in the frozen table),
change only the metal and via layers, and leave the GDS of the cell rows as it was. The patch would have to be
mapped onto the kinds and places of the spares, and logic of this size (274 cells) would need a few hundred
spares near the PM engine.


Release 1.0
-----------

Release 1.0 is the block ``easterly_pme`` at commit 89d1c92, built from the RTL of the freeze (commit c309aba) in
run 15. One ``make signoff`` took it from an empty build folder to GDS, through the sign-off command in func and
shift at SS, TT and FF, through the project's own checks, and through the hand-off views and their checks. The run
record gives the details, and the README's table gives every target against its figure.

Run 11 had first been marked as release 1.0. Its verdict was SIGNOFF FAIL, with the rtl and electrical checks
open, so the mark moved to run 15 once the block signed off. Nothing from run 11 is part of the release.

Verdict
~~~~~~~

The release is signed off. The sign-off command's verdict for run 15 is::

    SIGNOFF PASS easterly_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed. The pending list holds one row, the read engine's mutants 23 and 110, which the mutants
check passes with (29 of 30 mutants and 19 of 20 control mutants caught).

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Run 15
   * - Setup slack at SS, func / shift
     - 0
     - +2.5 / +2,109.1 ps
   * - Hold slack at SS / FF, func
     - 0
     - +13.4 / +1.0 ps
   * - Hold slack at SS / FF, shift
     - 0
     - +13.0 / +1.1 ps
   * - core_clk insertion at SS / FF
     - 350 ps
     - 326.9 / 225.2 ps
   * - Skew outside offsets at SS / FF
     - 80 ps
     - 46.0 / 35.9 ps
   * - Macro offset at SS / FF, plan -35 / -20 ps
     - within 20 ps of plan
     - -31.7 / -18.5 ps
   * - Port registers about their mean at SS, host / tunnel
     - 30 ps
     - 18.2 / 19.7 ps
   * - Hold-buffer share
     - 10%
     - 3.78%
   * - SLVT share
     - 35%
     - 12.74%
   * - Utilization
     - 48% to 52%
     - 50.0%
   * - Die area
     - 77,500 um2
     - 76,087 um2
   * - DRC markers
     - 0
     - 0
   * - Worst slew at SS
     - 320 ps
     - 318.7 ps
   * - Static IR drop
     - 3%
     - 2.09%, an estimate on the typical-only SRAM views

The skew schedule, the cell shares, the ECO's summary and its untouched-path report of the release database are
kept under ``runs/release``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` wrote every view from run 15's final database. The small views (LEF, pin order, the SDC of each
mode and the checks' summary) are kept in ``handoff/``. The GDS, the netlist, the Liberty abstracts and the SPEF are
build outputs, which ``make handoff`` writes again. ``handoff/summary.rpt`` lists each view with the check that it
passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Check
   * - LEF abstract
     - read back, its pins and outline match the database, and the M7 bands are open
   * - GDS
     - read back, its pins and outline match the database, and no shape lies in the M7 bands
   * - Pin order
     - matches the LEF and the pin placement script
   * - Liberty at SS and FF
     - each written in a session with one corner, read by OpenSTA in a wrapper, port slacks within the
       tolerance of flat timing
   * - SDC of func and shift
     - written by ``write_sdc`` from the constraints that sign-off read, with the port budgets' reference
       registers of SS, and a copy at FF for the Liberty view
   * - Netlist and SPEF
     - the netlist that sign-off read, and sign-off's extraction of each corner

Known limitations
~~~~~~~~~~~~~~~~~

* Hold at FF has +1.0 ps of margin, on ``tun_in_data[413]``, whose input net the ECO's detailed router rerouted
  without a change to its terminals.
* Power and IR drop rest on the typical-only SRAM views and are estimates.
* The README lists the remaining weaknesses of the bench, the proofs and the flow.

Changes since run 7
~~~~~~~~~~~~~~~~~~~

* The PM engine numbers its requests, and the handshakes share one synchronizer per pair of domains (the freeze).
* The outline is sized from the expected final cell area.
* The clock tree follows the plan of the specification, with branch points placed by geometry and leaf groups
  bounded to 20 um.
* The scan-enable and scan-mode nets are buffered trees.
* The ECO stage is incremental and keeps the wires of the nets that it leaves alone. It repairs slew and
  capacitance on extracted parasitics, and its first round gives each constant pin a tie cell of its own.
* The global-route stage repairs slew on the global routes.
* Synthesis keeps every flop apart, so that each register of the RTL has a partner of its name.
