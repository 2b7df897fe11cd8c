# Easterly-PME

Easterly-PME is the link power-management emulator and wake buffer for one x16 host port of a PCIe fabric
extension chip. It sits between the port's link controller (west edge) and the tunnel engine (east edge), carries TLPs both
ways at one 512-bit beat per cycle, holds them in a 32 KB wake buffer per direction while the emulated link is in
L0s or L1, replays them in arrival order on wake, and answers ASPM and PCI-PM handshakes on behalf of the remote
device. It is built for ASAP7 at 1.0625 GHz as one flat level, `easterly_pme`, with twelve SRAM macros.

![Routed layout](runs/images/final.png)

The picture shows the routed block of run 7: the H2T store's macros along the north edge, the T2H store's along
the south edge, the logic between them, and the M7 bands kept free for the chip's routes. The placement of run 2 is
in `runs/images/place.png`.

## Status

The design is **not signed off**. Run 7 took the RTL of commit e32ff91 with the scan chains stitched through every
stage to GDS with the flow of commit 745099b, and ran the full sign-off command in func and shift at SS, TT and
FF. Its verdict and every failing item are in `runs/07_leaf_wires_and_hold.rst`, and each miss stands in
`signoff/pending` with its figure. The largest open items are hold at FF, the clock tree's skew and insertion,
the scan-enable slews and the hold-buffer share.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS, func | 0 | -5.8 ps on 3 endpoints | 7, open |
| Hold slack at SS / TT / FF, func and shift | 0 | -17.9 / -27.2 / -36.9 ps (105 endpoints at FF) | 7, open |
| H2T and T2H throughput while draining | 1000 beats per 1000 cycles | 1000 and 1000 | bench `+test=workload` |
| Last beat of a full store after the wake acknowledge | at most 520 cycles | 519 | bench `+test=workload` |
| Pass-through latency | at most 8 cycles | 7 | bench `+test=workload` |
| core_clk insertion delay | at most 350 ps | 427.3 ps at SS, 332.6 ps at FF | 7, open |
| Skew outside scheduled offsets | at most 80 ps | 194.2 ps at SS, 168.2 ps at FF | 7, open |
| Hold-buffer share | at most 10% of cell area | 15.21% (padding cells included) | 7, open |
| SLVT share | at most 35% of cells | 8.39% | 7 |
| Utilization with macros | 50% within 5 points | 56.5% | 7, open |
| Core, west and east long | 1.4 | 220.32 x 308.88 um (1.402), die 224.64 x 313.2 um | 7 |
| Standard cells | about 67,000 in the corrected specification | 96,100 after the tree, hold repair and padding (first synthesis 59,446) | 1, 7 |
| Scan chains | 16 on core_clk, one each on apb_clk and ref_clk | 18 chains shift cleanly on the final netlist | 7 |
| Coverage, lines and branches | 90% | 100% and 100% | 7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | CI, `make function` |
| DRC markers | 0 | 1 (V1.S.2) | 7, open |

Power and static IR drop passed in run 7. Their figures rest on the typical-only fakeram views, so they are
estimates, and the run record gives them.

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
- The clock tree misses its insertion, skew and port-register limits. The tool gives the clock gates a tree of
  their own whose leaf buffers each drive eight ICGx8DC pins and take 84 to 113 ps at SS, against 40 to 50 ps for
  a register leaf, and the leaf nets route on M2 and M3 where the tool plans M5.
- That spread makes many paths both hold and setup critical. Hold repair leaves pins short (RSZ-0064), and the
  padding that follows it puts HB4xp67 chains in front of them, which is why the hold-buffer share and the
  utilization are over their targets.
- The ECO stage repairs on extracted parasitics and then routes the whole block again, and that reroute moved
  hold by up to 35 ps after the repair (run 7). A second round has not yet been tried.
- The rtl check cannot pair flops without reset that synthesis merged, and fails on the registers downstream of
  them. It proves every output equal, and the pending list carries it as a limit of the check (`tool:`).
- Two mutants survive, both in the read engine's loop counter `written`, which the bench author argues is redundant;
  no formal proof was reached.
- signoff's crossing check does not see a chain that runs from a synchronizer's first stage into another flop's SI.
  The stitcher's order check and the trace in the scan shift simulation are the only guards.
