Easterly-PME release notes
==========================

Each release's make targets, scripts and configurations are those of its release commit. Releases 1.0 to 1.3 are
rebuilt from release 1.3's release commit, 8e29a6f, by ``make release_1_3`` on main.

Release 2.0
-----------

Main holds release 2.0, which is signed off in run 31. It is an all-layer base release with release
1.3's function in its RTL, so that later fixes no longer stack ECO stages on release 1.0's layout.

* The wake resend of release 1.1 and the own-message rule of release 1.3 are part of the RTL and the bench, not
  patches.
* A message that meets a full message queue in a cycle in which the head leaves takes the freed place, and the
  engine's own message writes over the newest entry only when the queue stays full (design review, Y6). Release
  1.3 lost the newest answer in such a cycle.
* ``ID`` reads 0x504D0002, base revision 2 in bits 11:0 and metal revision 0 in bits 15:12. Software that tells
  the releases apart reads both fields.
* The documents now give the drain's last beat at 519 cycles, an access that starts as the APB domain leaves reset
  up to five wait states, and the cut of a TLP that a core reset meets on an output port (design review, section
  Review of release 2.0). The block behaved so in every release.

* core_clk runs at 889 ps (1.125 GHz), not 941 ps. The port budgets, limits and goals are those of the 941 ps
  grade, so the block also holds that grade. The specification, section Speed grade, lists the changes that the
  grade took, none of which costs a cycle: each skid entry's clock gate is enabled from flops, the descriptor
  queue's flags are prepared for a pop and for none, every port register stands beside its pin, and hold pads are
  sized to the shortfall.
* Type 0b01111 is posted, as the class table gives, and Type 0b11011 is non-posted, as PCIe defines it
  (specification, section Header decode). Release 1.3 took 0b01111 for non-posted and 0b11011 for posted, so a
  sender that follows the table lost a credit of one class and gained one of the other on every such TLP.
* The PM engine counts its own messages in the decision cycle. An LTR message that is pending, loading or in the
  T2H message register makes T2H not quiet, so L0s is refused and grant wait waits for it. Release 1.3 could send
  such a message on ``host_out`` after ``pm_ack``. On H2T, a message popped from the engine's queue counts, while
  one still in the queue does not (specification, section PM engine).
* Spare cells are part of the layout from placement on, with their pins kept free of other nets' wires and a
  spare flop in every datapath group (specification, section Spare cells). Release 1.3's review rows P1 and P3 are
  answered by that plan, and P2 and P4 stay open for the next metal-only release.

* Placement repair puts repeaters on every net longer than 50 um first, and each ECO round blocks the open
  stretches of the spares' open outputs and tied inputs and routes again the nets over them (specification, sections Speed grade
  and Spare cells).

* The LEF abstract leaves open only the chip's M7 bands and covers the spares' pin blockages on M2 and V1.

Release 2.0's release run, run 31, built it at commit 05b5c4c from an empty build folder to GDS, met timing in the
ECO stage in one round, and gives ``SIGNOFF PASS easterly_pme: 28 passed``. The spare checks and the hand-off
views' checks pass, so release 2.0 is signed off. The tunnel port registers spread 33.3 ps at SS about their mean,
above the specification's 30 ps (``signoff/pending``).

Release 1.3
-----------

Release 1.3 is a functional fix made only in the metal and via layers of release 1.2. The PM engine's own enter
request or wake request that finds the message queue full is written over the newest entry, and ``ID[15:12]``
becomes the metal revision, 1 in this release. The specification, sections Messages to the far end and Spare
cells, gives the rule and the mapping, and the interface, sections Registers and Where requests meet, what the
tunnel engine sees. The change was reviewed before its layout was made (design review, findings Y1 to Y7).

Verdict
~~~~~~~

Release 1.3 is signed off on its own configuration, ``signoff/easterly_pme_eco3.toml``, in run 22, one ``make
signoff`` at commit 8e29a6f from an empty build folder::

    SIGNOFF PASS easterly_pme_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 22 was the configuration's first run, so it wrote its 17 figures to ``runs/signoff.csv`` with ``--record``.
The same run rebuilt the databases of releases 1.0, 1.1 and 1.2 bit for bit before it made the fix, and its final
database equals that of run 21, the trial of the stage on run 20's database. Every project check passed on the
release 1.3 database, and the stage ended within both of its margins in one routing session. The run record is
``runs/22_release_1_3.rst`` and the trial's is ``runs/21_metal_fix.rst``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Run 20 (1.2)
     - Run 22 (1.3)
   * - Setup slack at SS, func / shift
     - 0
     - +5.2 / +2,109.1 ps
     - +5.2 / +2,109.2 ps
   * - Hold slack at SS / FF, func
     - 0
     - +16.1 / +8.8 ps
     - +16.1 / +8.9 ps
   * - Hold slack at SS / FF, shift
     - 0
     - +15.8 / +8.8 ps
     - +15.8 / +8.9 ps
   * - Setup at SS / hold at FF through the changed nets
     - 5 / 8 ps
     - none
     - +54.8 / +23.8 ps
   * - Cells added, removed, moved, resized
     - 0
     - 1,519, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 78 for release 1.3
     - 879
     - 78
   * - Spares wired
     - none
     - none
     - 39 of 1,373
   * - Masks changed against the release before
     - none
     - every layer
     - M1 to M7 and V1 to V6
   * - core_clk insertion at SS / FF
     - 350 ps
     - 331.4 / 228.5 ps
     - 332.1 / 229.1 ps
   * - Skew outside offsets at SS / FF
     - 80 ps
     - 47.2 / 36.5 ps
     - 47.2 / 36.5 ps
   * - DRC markers
     - 0
     - 0
     - 0
   * - Static IR drop
     - 3%
     - 2.10%, an estimate
     - 2.10%, an estimate
   * - Power, of which leakage and clock
     - none
     - 117.8, 1.85 and 13.86 mW, an estimate
     - 117.8, 1.85 and 13.86 mW, an estimate

The ID register reads 0x504D1001 in release 1.3. Software that tells the releases apart reads ``ID[15:12]``, which
is 0 in releases 1.0 to 1.2.

The worked fix
~~~~~~~~~~~~~~

The fix followed the steps of section Metal-only fixes on the spares, with these results.

1. ``eco/own_message.patch``, applied after release 1.1's patch, changes the RTL and the bench. Synthesized with
   the release's script and compared with release 1.1's synthesis, it moves 53 register pins, the 52 bits of the
   four queue entries and ``apb_prdata[12]``. An all-layer patch of the changed cones would add 179 cells.
2. The fix is written by hand in the spare kinds in ``eco/own_message_fix.txt``, on release 1.2's netlist. It
   reuses the layout's nets for the terms that the change keeps, such as the tail's decode and the staged wake
   request's registers, so that it takes 39 spare gates and no register. ``eco/metal_patch.py`` applies it
   to the layout netlist pin by pin, checks the wiring of every edited cell, screens it on random patterns and
   proves it equal to the changed synthesis at every register pin that it reaches.
3. The script chooses each spare by place, nearest the cells that the gate connects to, the gates on the fix's
   worst path first, and leaves out spares whose output lies under other nets' M2 wires, since the router cannot
   reach them without moving a held wire. The specification gives the mapping table.
4. The stage (``eco/metal_rounds.sh`` with ``flow/eco_metal.tcl``) wires the spares on a copy of release 1.2's
   final database, clearing dont_touch only on the cells and nets that it changes, takes the wires off the
   changed nets and routes those alone with every other wire held as fixed special wires
   (``flow/eco_route_changed.tcl``). A route that ends with violations leaves the spares that they touch out of
   the next round's choice.
5. The stage extracts and times the block with no repair, and judges the paths through the changed nets against
   its margins of 5 ps for setup and 8 ps for hold.
6. ``signoff/easterly_pme_eco3.toml`` signs it off against release 1.2's final database with a ``[frozen]`` table
   that keeps the base layers, V7, M8, V8, M9 and V9, and goals of no cell added, removed, moved or resized.

Eight trials of the stage (run 21) showed how a metal-only fix loses setup where a logic fix would not. Spare
gates are of the smallest drive and lie 10 to 15 um from the logic that they join, so each new net costs 20 to
100 ps at SS, and each tap of an existing net slows the paths that already run through it. The first forms merged
the eviction behind each entry's enable driver, on paths with 106.6 ps of setup, and missed by 9.6 to 137 ps.
The fix met its margins once the eviction joined the enables' replacement terms, which had 150 ps more, its terms
came from registers rather than from nets on the enables' worst paths, and each net of five loads had a buffer.

Release 1.2
-----------

Release 1.2 adds 78 groups of spare cells to release 1.1's final database, so that the next functional fix can be
made by wiring them and keep the base layers. The function is release 1.1's, the RTL and bench are release 1.1's
with one more directed case, and no release cell moves. The specification, section Spare cells, gives the plan:
the kinds and their derivation, the grid, the tie-off, the spare flops' clock and the names.

The ECO stage places the groups in free rows of a copy of release 1.1's final database, taking fill and decap
out and putting them back around the spares. It routes the ties, the spare flops' leaf nets and its own repairs,
and extracts and times the block in rounds until its margins are met. ``signoff/easterly_pme_eco2.toml`` signs
it off against release 1.1's final database with a ``[frozen]`` table and the ECO's own targets.

Verdict
~~~~~~~

Release 1.2 is signed off on its own configuration, ``signoff/easterly_pme_eco2.toml``, in run 20, one ``make
signoff`` at commit 13ade7c from an empty build folder::

    SIGNOFF PASS easterly_pme_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 20 was the configuration's first run, so it wrote its 17 figures to ``runs/signoff.csv`` with ``--record``,
and the record check had nothing to compare. Later runs of the configuration are held to them.
Every project check passed on the release 1.2 database, and the ECO stage ended within both of its margins. The
run record is ``runs/20_release_1_2.rst``, and the trial of the stage before it is ``runs/19_spare_cells.rst``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Run 18 (1.1)
     - Run 20 (1.2)
   * - Setup slack at SS, func / shift
     - 0
     - +5.3 / +2,109.1 ps
     - +5.2 / +2,109.1 ps
   * - Hold slack at SS / FF, func
     - 0
     - +13.5 / +3.9 ps
     - +16.1 / +8.8 ps
   * - Hold slack at SS / FF, shift
     - 0
     - +13.5 / +4.0 ps
     - +15.8 / +8.8 ps
   * - core_clk insertion at SS / FF
     - 350 ps
     - 329.7 / 227.5 ps
     - 331.4 / 228.5 ps
   * - Skew outside offsets at SS / FF
     - 80 ps
     - 46.0 / 35.9 ps
     - 47.2 / 36.5 ps
   * - Hold-buffer share
     - 10%
     - 3.79%
     - 3.85%
   * - SLVT share
     - 35%
     - 12.76%
     - 12.52%
   * - Placed cells
     - none
     - 78,830
     - 80,349
   * - Utilization with macros
     - 48% to 52%
     - 50.0%
     - 50.2%
   * - DRC markers
     - 0
     - 0
     - 0
   * - Static IR drop
     - 3%
     - 2.09%, an estimate
     - 2.10%, an estimate
   * - Power, of which leakage and clock
     - none
     - 117.5, 1.85 and 13.76 mW, an estimate
     - 117.8, 1.85 and 13.86 mW, an estimate

The spares add about 0.5 uW of leakage, and their 139 flops on the clock leaves about 0.1 mW of clock power in the
bench's workload. The worst static drop rises from 2.094% to 2.098%.

The spares by kind, over all 78 groups:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Inverter
     - ``INVx1`` (R)
     - 278
   * - NAND2
     - ``NAND2x1`` (R)
     - 200
   * - NOR2
     - ``NOR2x1`` (R)
     - 139
   * - OAI21
     - ``OAI21x1`` (R)
     - 122
   * - AOI21
     - ``AOI21x1`` (R)
     - 61
   * - XNOR2
     - ``XNOR2x2`` (R)
     - 61
   * - Buffer
     - ``BUFx2`` (R)
     - 78
   * - AO22
     - ``AO22x1`` (R)
     - 78
   * - Delay
     - ``HB1xp67`` (R)
     - 61
   * - Flop
     - ``SDFHx1`` (L)
     - 139
   * - Tie high and tie low
     - ``TIEHIx1``, ``TIELOx1`` (L)
     - 78 and 78

The 1,373 spares take 149.9 um2, 1.18% of the standard-cell area. ``make spare_reach`` lists for each control
unit the spares of each kind within 20 um of its cells, beside the kinds that release 1.1's netlist patch used,
and the run record gives that table.

The ECO's own targets follow from the plan and from the trial of the stage (runs/19_spare_cells.rst).

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Target
     - Run 20
   * - Cells added
     - at most 1,650
     - 1,519, of which 1,373 spares and 146 hold pads
   * - Cells removed
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - at most 1,400
     - 879
   * - Stage's margins at its exit, setup 5 ps and hold 8 ps
     - both met
     - +5.2 and +8.9 ps (sign-off +5.2 and +8.8 ps)

Release 1.0's database and release 1.1's ECO database rebuild bit for bit. The repair, clock, global-route, route
and final databases of run 20 and its final netlist have the MD5 sums of runs 15 and 18 (final.odb
d1f625529d5ce9d4f71ccfc10fddb65e), and release 1.1's ECO database and netlist have run 18's
(e58af67a93be15447a88a12064228a2d and 4c311c095b8dc7d1e6b687a5ce73c586).

Changes to release 1.1's files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's bench gains part ``head`` of ``+test=pm_counterexamples``, which aims at the cycle in which a resend
replaces the head of the PM engine's queue and the queue must not pop it (design review, X2). The RTL hunks of
``eco/wake_resend.patch`` are unchanged, so the ECO's synthesis and database are too. The ECO stage gained two
switches, ``ECO_KEEP_BEST`` and ``ECO_HOLD_GUARD``, which release 1.2's stage sets and releases 1.0 and 1.1 leave
off (design review, X1). ``make signoff_eco1`` now rebuilds and signs off release 1.1, as ``make signoff_release``
does release 1.0, and ``make signoff`` signs off release 1.2.

Metal-only fixes on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is the first release on which a functional fix can keep the base layers. A fix is then made by
wiring spares that are already placed, and no cell is added, removed, moved or resized. The specification,
section Spare cells, gives the groups, their kinds and their tie-off.

You make such a fix in these steps.

1. Change the RTL by a patch in ``eco/``, synthesize the changed copy with the release's script, and find the
   changed register cones with ``eco/netlist_patch.py``, as release 1.1 did.
2. Map each cell of the patch onto the spare kinds. ``eco/spare_plan.py`` holds the decomposition that the plan
   used (an AND2 is a NAND2 and an inverter, an OA21 an OAI21 and an inverter, and so on), and a 2:1 multiplexer
   is an AO22 with an inverter on its select. Count the kinds the patch needs.
3. Choose the spares by place. ``make spare_reach`` lists, for each control unit, the spares of each kind within
   20 um of its cells. Take them from the groups nearest the changed registers, and keep each new net short,
   since the fix cannot add a buffer that the groups do not hold.
4. Write the edit script. It clears dont_touch on the spares that it uses, disconnects their inputs from the tie
   nets, and connects them to the patch's nets. A spare flop keeps its clock pin on its leaf and takes its D and
   QN only. The script creates, removes and places no cell, and it leaves fill and decap where they are.
5. Route only the changed nets, extract and time the block in the ECO stage with its repairs off, since a
   repair sizes or adds cells. Every new D path must meet hold at FF with the 8 ps margin against the spare flop's
   own clock arrival, and a short one takes spare buffers or inverter pairs as delay.
6. Sign the fix off on a configuration of its own whose ``[frozen]`` table starts from release 1.2's final
   database and keeps the base layers::

       [frozen]
       start = "build/spares/final.odb"
       keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

   Its ``files.synth`` is the changed RTL's synthesis, so that equiv shows the new function, and its goals hold
   cells added, removed, moved and resized at 0. The GDS of the cell rows then equals release 1.2's, and only the
   metal and via layers change.

A fix of more than a few tens of gates in one unit, or one that needs a flop on apb_clk, on ref_clk or behind a
clock gate, does not fit the groups. Such a fix is an all-layer ECO in the form of release 1.1's.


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
