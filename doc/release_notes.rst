Easterly-PME release notes
==========================

Release 1.0
-----------

Release 1.0 is the block ``easterly_pme`` built from the RTL of commit c309aba by the flow of commit 4f04a4d, in
run 11. ``make signoff`` took it from an empty build folder to GDS, through the sign-off command in func and shift
at SS, TT and FF, and through the project's own checks and the hand-off views. The run record gives the details,
and the README's table gives every target against its figure.

Verdict
~~~~~~~

The release is not signed off. The sign-off command's verdict for run 11 is SIGNOFF FAIL. Of its failed groups,
slack, clocks and drc failed only because the pending list still named them, and record because the recorded
figures were those of run 7. Both files now hold run 11's state. Two groups are open:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Figure
   * - electrical
     - slew up to 552 ps at SS on 168 pins (limit 320 ps), on long port nets driven by one BUFx2
   * - rtl
     - 2,746 of 18,207 registers not paired with the RTL, in the fan-out of ``credit_active``

Every other group passes, among them setup (+2.3 ps at SS), hold (+7.3 ps at FF), clocks, DRC (no marker), LVS,
IR drop (2.14%), crossings, equivalence and the bench on the final netlist.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Run 11
   * - core_clk insertion at SS / FF
     - 350 ps
     - 329.4 / 227.7 ps
   * - Skew outside offsets at SS / FF
     - 80 ps
     - 42.5 / 30.7 ps
   * - Macro offset at SS / FF, plan -35 / -20 ps
     - within 20 ps of plan
     - -33.6 / -19.9 ps
   * - Hold-buffer share
     - 10%
     - 4.12%
   * - SLVT share
     - 35%
     - 11.68%
   * - Utilization
     - 48% to 52%
     - 49.7%
   * - Die area
     - 77,500 um2
     - 76,087 um2

The skew schedule, the cell shares, the ECO's summary and its untouched-path report of the release database are
kept under ``runs/release``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` wrote every view from run 11's final database. The small views (LEF, pin order, the SDC of each
mode and the checks' summary) are kept in ``handoff/``. The GDS, the netlist, the Liberty abstracts and the SPEF are
build outputs, which ``make handoff`` writes again. ``handoff/summary.rpt`` lists each view with the check that it
passed.

Changes since run 7
~~~~~~~~~~~~~~~~~~~

* The PM engine numbers its requests, and the handshakes share one synchronizer per pair of domains (the freeze).
* The outline is sized from the expected final cell area.
* The clock tree follows the plan of the specification, with branch points placed by geometry and leaf groups
  bounded to 20 um.
* The scan-enable and scan-mode nets are buffered trees.
* The ECO stage is incremental and keeps the wires of the nets that it leaves alone.
