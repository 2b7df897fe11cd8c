Run 16: the wake resend ECO on release 1.0's database
=====================================================

Run 16 is the first run of the release 1.1 ECO stage. It took a copy of run 15's final database, whose checksum
equals run 14's and run 15's, and ran ``make eco1`` at commit 0e19ab9 with the tie change of commit ec4174c, then
the sign-off command on ``signoff/easterly_pme_eco1.toml`` and the project's checks on the ECO database
(``make eco_checks``). It decided the ECO's exit rule and its targets.

Netlist patch
-------------

``eco/netlist_patch.py`` simulated release 1.0's synthesized netlist, the changed RTL's and the layout's final
netlist over 8,192 random patterns, with registers, macros and ports as free inputs. Of 35,625 register, macro and
output pins, 73 read another function after the change, every one in the PM engine: the 52 queue entry bits, the
13 bits of the popped entry, the queue's head, tail and count and ``presenting``. No register was added or
removed, so the clock tree and the scan chains stay as they are.

::

    registers compared 17120, pins compared 35625
    changed register and macro pins 73
    cells to add 274, nets taken from the layout 177

The 274 cells are the changed pins' input cones down to the first layout net of the same function. Two rules keep
that reuse sound and fast. A function that is 1 or 0 in fewer than 64 of the patterns is built anew, since the
first run had matched the register file's credit adder with the queue's repeat compare on such a pattern, which
hung the new logic behind the credit chain and missed setup by 171 ps at SS. A layout net deeper than the net it
stands for by more than two cells is built anew as well. The new cells are sized for their paths with the release's
cells held, and the first round's own repair then needed one threshold swap on a release path.

ECO stage
---------

The stage ran its first round with the patch and its repairs, then routed and timed the result.

::

    cells added 279, removed 229, resized 0, moved 0, swapped in footprint 1
    nets routed again 221 and new 279, of which 0 for lost wires and 0 at DRC markers, guides put back on 0 nets left alone
    nets routed again after DRT-1231 0, router DRC violations 0
    worst    slow  setup  slack      4.3 ps against a margin of 5 ps, at u_t2h_store.ingress.credit_error_count[7]$_SDFFE_PP0P_/D
    worst    slow  hold   slack     13.7 ps against a margin of 8 ps, at u_h2t_store.ingress.port_data[146]$_DFF_P_/D
    worst    fast  setup  slack    137.1 ps against a margin of 5 ps, at u_h2t_store.egress.output_gate.gate/ENA
    worst    fast  hold   slack      7.9 ps against a margin of 8 ps, at u_t2h_store.ingress.port_data[363]$_DFF_P_/D
    round 0 gained nothing, so the stage stops

Both worst slacks lay under their margins, and the stage still stopped. Its test of a round's gain counted failing
endpoints and total negative slack, which were 0 before and after. Commit 8855729 judges a margin-based round by the
sum by which its worst slacks fall short of their margins (9.8 ps on release 1.0's database, 0.8 ps after this
round), so the stage goes on, and restricts setup repair in later rounds to threshold swaps and buffers, so that no
release cell grows and has to move. Run 17 is the first with both.

The 229 removed cells are the PM engine's old queue logic, which the change left without a load. Compared with
run 15's final DEF, 241 nets kept their name and changed their wires (221 that the stage changed and 20 that the
detailed router moved), 279 are new and 229 are gone.

Targets
-------

The ECO's targets follow from the size of the patch, 274 cells for 73 register pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
     - Run 16
   * - cells_added
     - at most 330
     - the patch's 274 cells and up to a fifth more for hold padding and repair buffers
     - 279
   * - cells_removed
     - at most 274
     - the old logic of the same 73 pins, no larger than the new
     - 229
   * - cells_moved
     - 0
     - new cells go into free rows, and repairs keep every release cell's footprint
     - 0
   * - nets_rerouted
     - at most 1,100
     - the 729 nets that the stage changes (221), adds (279) or removes (229), and half as many again for the
       neighbours that the detailed router moves and for the repairs of later rounds
     - 749, of which 20 neighbours

Sign-off
--------

The sign-off command ran on ``signoff/easterly_pme_eco1.toml`` with the ECO database, at 6 jobs::

    SIGNOFF FAIL easterly_pme_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for easterly_pme_eco1: run once with --record, and commit it

Every check of the design passed. equiv proved the ECO netlist equal to the changed RTL's synthesized netlist, and
rtl proved all 18,193 registers' next states and 1,319 outputs equal to the changed RTL. frozen passed with the 229
removed cells listed (the ports, pins, pin order, outline, placement and clock tree are release 1.0's), and the
goals passed, the ECO's targets among them. The one failure is the record check, since a new configuration has no
row in ``runs/signoff.csv`` until a run records one, so release 1.1's run records its figures
(``make signoff SIGNOFF_RECORD=--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (release 1.0)
     - Run 16
   * - Setup slack at SS / TT / FF, func (ps)
     - +2.5 / +95.4 / +137.7
     - +4.3 / +95.2 / +137.5
   * - Hold slack at SS / TT / FF, func (ps)
     - +13.4 / +8.9 / +1.0
     - +14.3 / +12.3 / +8.0
   * - Setup slack at SS, shift (ps)
     - +2,109.1
     - not read from the run's report, which is no longer kept
   * - Placed cells
     - 78,772
     - 78,822
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - Lines / branches covered
     - 99.38% / 99.75%
     - 99.38% / 99.75%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The stage's last timing read setup at SS +4.3 ps and hold at FF +7.9 ps, and sign-off read +4.3 and +8.0 ps on
the same database, so the two agree within 0.1 ps.

Project checks
--------------

``make eco_checks`` passed every check on the ECO database: the scan shift through all 18 chains of the
release's chain list, the four-state check, the floorplan and scan targets (utilization 50.0%), the skew schedule
(10 of 10, core_clk insertion 329.1 ps at SS and 227.0 ps at FF, skew outside the offsets 46.0 and 35.9 ps), the
cell shares (hold buffers 3.78%, SLVT 12.76%) and the paths that the ECO left alone (setup -2.0 to +0.6 ps, hold
-0.3 to +0.8 ps).
