Run 5: first full sign-off run
==============================

This run took the RTL of commit e32ff91 through the flow of commit bd7e646 to GDS and ran every sign-off check, in
func and shift, at SS, TT and FF. The scan chains were not yet stitched in this database, since the stitching stage
joined the flow in commit 5133afc, while this database was being routed. The ECO stage did not run on it: its first
version routed the changed nets incrementally in a new session, and the router then reported thousands of untouched
nets as broken ("pin not visited"). So the routed database was written as the final one unchanged, and the ECO stage
was rewritten to route the whole block again after a repair.

The command was ``signoff run signoff/easterly_pme.toml -j 6``. The pending list then named every open item, so the
verdict was SIGNOFF OPEN. A second run with ``--record`` was stopped before it ended, so this run wrote no
``runs/signoff.csv``.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Post-clock repair
     - setup -0.2 ps at SS, hold +7.5 ps at FF (placement parasitics), 10,318 hold buffers
   * - Global route
     - no overflow; 1,014,141 um; after repair setup -15.4 ps, hold -25.4 ps on global-route parasitics
   * - Detailed route
     - 24 minutes on 12 threads, 19.8 GB; 23,393 violations after the first pass, 0 after the eighth
   * - Routed, extracted (flow's own timing)
     - setup +0.9 ps, hold -16.1 ps

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS / TT / FF (ps)
     - +0.9 / +70.1 / +99.2
     - 0
   * - Hold slack, func, SS / TT / FF (ps)
     - +14.8 / +3.0 / -8.6
     - 0
   * - Setup slack, shift, SS (ns)
     - +2.118
     - 0
   * - Hold slack, shift, FF (ps)
     - -8.6
     - 0
   * - Port-register distance from the mean at SS (ps)
     - 56.8
     - 47.05
   * - Clock-pin slew at TT (ps)
     - 71.7
     - 60
   * - Power in the workload (mW)
     - 120.5, of which 80.2 in the macros
     -
   * - Static IR drop
     - 2.72% (19.1 mV)
     - 3%
   * - Placed cells, utilization
     - 80,586, 54.5%
     -
   * - Router violations, DRC markers
     - 0, 1 (V1.S.2)
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 100%
     - 90%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 14 of 20

Tool lines
----------

::

    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.008593 ns (at least 0), u_h2t_store.ingress.beat_data[421]$_DFF_P_/QN to
            u_h2t_store.bank_half[1].staging.slot[1].stored_data[165]$_DFF_P_/D; 171 of 37477 endpoints miss
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.056823 ns (at most 0.04705), u_t2h_store.egress.out_data[182]$_DFF_P_/CLK
            at 0.2213, mean 0.2781; 57 of 2471 port registers over
            fail slew/func/TT: 71.703 ps (at most 60), u_t2h_store.ingress.beat_data[137]$_DFF_P_/CLK; 8 of 16979 pins over
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 200 pins over; worst u_t2h_store.bank_half[0].staging.slot[0].gate.gate_clone8/SE 0.5103 ns
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (155.15, 90.55)
    OPEN  rtl          5 of 6 items passed
            fail registers: 4456 of 17886 registers' next states differ from the RTL
    OPEN  structure    4 of 6 items passed
            fail constant_output: 18 constant outputs (scan_out)
            fail unread_input: 20 unread inputs (scan_in, apb_paddr[1:0])

Every other check passed: lock, design, bench (all eleven runs), coverage, mutants, gatesim (every run on the
synthesized and final netlists), size, equiv, crossings, placement, macros, grid, routing, antenna, power, ir,
lvs, corners, parasitics, sdc, constrained, exceptions and goals. The byte-offset address bits are now listed
under ``[[allow]]``, since the registers are word addressed.

Diagnosis
---------

- The FF hold misses (8.6 ps) are left because the ECO stage did not run. The flow's own routed timing read -16.1 ps.
- The port-register distance and most of the clock skew come from the gated output registers, which arrive up to
  57 ps before or after the mean, as run 4 describes.
- The SE slews are on clock-gate clones made after placement repair. The post-clock stage now repairs them with the
  case analysis lifted.
- The rtl check's register differences are not yet understood. The same netlists pass every bench run in gatesim
  and equiv proves the final netlist equal to the synthesized one, so the difference lies between the RTL and
  synthesis as the check compares them.
