# Easterly-PME

Easterly-PME is the link power-management emulator and wake buffer for one x16 host port of a PCIe fabric
extension chip. It sits between the port's link controller (west edge) and the tunnel engine (east edge), carries TLPs both
ways at one 512-bit beat per cycle, holds them in a 32 KB wake buffer per direction while the emulated link is in
L0s or L1, replays them in arrival order on wake, and answers ASPM and PCI-PM handshakes on behalf of the remote
device. It is built for ASAP7 at 1.0625 GHz as one flat level, `easterly_pme`, with twelve SRAM macros.

![Routed layout](runs/images/final.png)

The picture shows the routed block of run 5: the H2T store's macros along the north edge, the T2H store's along
the south edge, the logic between them, and the M7 bands kept free for the chip's routes. The placement of run 2 is
in `runs/images/place.png`.

## Status

The design is **not signed off**. It has been taken through every stage to GDS, and a full sign-off run in func
and shift at SS, TT and FF (run 5) ends SIGNOFF OPEN: every failing item stands in `signoff/pending` with its
figure. Run 5's database was routed from the RTL of commit e32ff91 with the flow of commit bd7e646, before the scan
chains were stitched and without the ECO stage. The flow now stitches the chains after global placement, and the
stitched design has been routed (run 6) but not yet signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS / TT / FF, func | 0 | +0.9 / +70.1 / +99.2 ps | 5 |
| Hold slack at SS / TT / FF, func and shift | 0 | +14.8 / +3.0 / -8.6 ps (171 endpoints at FF) | 5, open |
| H2T and T2H throughput while draining | 1000 beats per 1000 cycles | 1000 and 1000 | bench `+test=workload` |
| Last beat of a full store after the wake acknowledge | at most 520 cycles | 519 | bench `+test=workload` |
| Pass-through latency | at most 8 cycles | 7 | bench `+test=workload` |
| Static IR drop | at most 3% | 2.72% (19.1 mV) | 5 |
| Power in the workload | | 120.5 mW, 80.2 mW of it in the SRAMs (typical-only SRAM view, an estimate) | 5 |
| core_clk insertion delay | at most 350 ps | 369.4 ps at SS, 275.3 ps at FF | 4, open |
| Skew outside scheduled offsets | at most 80 ps | 148.5 ps at SS, 126.7 ps at FF | 4, open |
| Port registers from their mean | 47 ps (5% of the period) | 56.8 ps at SS | 5, open |
| Clock-pin slew at TT | at most 60 ps | 71.7 ps on 8 pins | 5, open |
| Hold-buffer share | at most 10% of cell area | 6.34% (11,361 buffers) | 5 |
| SLVT share | at most 35% of cells | 9.05% | 5 |
| Utilization with macros | 50% | 54.5% | 5 |
| Core, west and east long | 1.4 | 220.32 x 308.88 um (1.402), die 224.64 x 313.2 um | 5 |
| Placed cells | about 67,000 in the corrected specification | 80,586 with the tree and hold buffers (first synthesis 59,446) | 1, 5 |
| Coverage, lines and branches | 90% | 100% and 100% | CI, `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | CI, `make function` |
| DRC markers | 0 | 1 (V1.S.2) | 5, open |

`STAGE_DEPTH` is 2. The first synthesis already lay above the planned 48,000 cells, and a depth of 3 would move
further from it, so the specification's planned size was corrected instead (run 1).

## RTL freeze

The RTL is frozen at commit e32ff91. The last change kept the output ready off the egress entries' clock gates,
for a 240 ps setup miss in run 3's clock tree. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit and in a run record.

## Tools

You need the installed `signoff` command, which is the project's sign-off, and OpenROAD, Yosys (with its built-in
`read_slang`), Verilator and Icarus Verilog 13, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs Debian's `rumur` package and gcc.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through the repaired placement, `signoff run --early` on that database and the floorplan and scan target check |
| `make synth` ... `make eco`, `make gds` | One flow stage each, saving a database in `build/flow/` (synth, floorplan, place, repair, clock, post_clock, scan_hold, global_route, route, eco) |
| `make signoff` | Rebuilds to GDS, then runs the full sign-off command and the project's own checks: scan shift through every chain, the four-state check, the floorplan and scan targets on the final database, the skew schedule and the cell shares. Every check runs, and the target fails if any fails |
| `make scan_shift` | Writes the final netlist and shifts a pattern through each of the 18 chains in Verilator |
| `make xcheck` | Four-state Icarus simulation of the final netlist: no control output is unknown after reset |
| `make skew_schedule`, `make cell_shares` | The skew schedule at SS and FF, and the hold-buffer and SLVT shares, of a database |
| `make check_floorplan`, `make check_final` | The floorplan and scan targets on the placed or the final database |
| `make report_bad_inputs` | Shows the skew-schedule and cell-share checks failing on bad inputs |
| `make model` | Runs the two Murphi models, the PM messages and the store pipeline, in about three minutes |

CI runs `.ci/run`, which installs its packages and calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/easterly_pme.sv` |
| `tb/` | The self-checking testbench, its reference model and the models of the link controller and far end |
| `tests/` | The scan shift and four-state benches, and the bad inputs of the project's own checks (`tests/cases/`) |
| `model/` | Murphi models of the PM message protocol and the store pipeline |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | The Tcl flow library, the skew-schedule plan and the make fragments |
| `scripts/` | The floorplan, scan, skew-schedule, cell-share and four-state checks |
| `signoff/` | The sign-off configuration, the locked limits, the coverage exclusions and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs, a record of each run that decided something, and `signoff.csv` |

## Known weaknesses

- Three cases found by the PM message model remain open in the RTL: stale far-end answers after a time-out resend,
  a core reset between a grant and the controller's report, and stale answers across two close core resets. The
  design review table states each.
- The clock tree misses its insertion, skew and port-register limits. The tool builds the cloned clock gates a tree
  of their own and does not balance it against the registers' tree, so gated registers arrive 30 to 70 ps late.
- With the scan chains stitched, hold on the SI pins of gated registers reads up to -73 ps at FF on global routes, and
  hold repair left -48 ps (run 6). Hold repair on global-route parasitics did not finish in 15 minutes, so it runs on
  placement estimates.
- The ECO stage now routes the whole block again after a repair, since incremental routing in a new session broke
  untouched nets. It has not yet run to completion.
- Two mutants survive, both in the read engine's loop counter `written`, which the bench author argues is redundant;
  no formal proof was reached.
- The rtl check reports 4,456 registers whose next state differs from the RTL, with gatesim and equiv passing; the
  cause is not yet found.
- signoff's crossing check does not see a chain that runs from a synchronizer's first stage into another flop's SI.
  The stitcher's order check and the trace in the scan shift simulation are the only guards.
