# Easterly-PME

Easterly-PME is the link power-management emulator and wake buffer for one x16 host port of a PCIe fabric
extension chip. It sits between the port's link controller (west edge) and the tunnel engine (east edge), carries TLPs both
ways at one 512-bit beat per cycle, holds them in a 32 KB wake buffer per direction while the emulated link is in
L0s or L1, replays them in arrival order on wake, and answers ASPM and PCI-PM handshakes on behalf of the remote
device. It is built for ASAP7 at 1.0625 GHz as one flat level, `easterly_pme`, with twelve SRAM macros.

![Placed layout](runs/images/place.png)

The picture shows the repaired placement of run 2: the H2T store's macros along the north edge, the T2H store's
along the south edge, and the logic between them.

## Status

The design is **not signed off**. The RTL, the testbench, the models, the constraints and the flow through the
repaired placement are in place and pass in CI. The clock tree, routing, GDS and the full sign-off run are open:
the clock tree misses its insertion and skew limits (run 3), so the design is routed globally, with no overflow, but not in detail. Every open item stands in
`signoff/pending` with its figure. The figures below come from the CI run of commit d70f9e9, whose RTL is that of commit 7c644dc, and from the runs named in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func (placement, ideal clocks) | WNS no worse than -47 ps at placement, 0 at sign-off | +0.3 ps, TNS 0 (before repair -200.4 ps, TNS -5,692.5 ps) | run 2 |
| Hold at SS and FF | 0 | +3.7 ps at SS, -14.7 ps at FF after the tree; -54.4 ps at FF after global route | run 3, open |
| H2T throughput while draining | 1000 beats per 1000 cycles | 1000 | bench `+test=workload` |
| T2H throughput while draining | 1000 beats per 1000 cycles | 1000 | bench `+test=workload` |
| Last beat of a full store after the wake acknowledge | at most 520 cycles | 519 | bench `+test=workload` |
| Pass-through latency | at most 8 cycles | 7 | bench `+test=workload` |
| Utilization | 50% | 51.7% | run 2 |
| Aspect ratio, west and east long | 1.4 | 1.402 (core 220.32 x 308.88 um) | run 2 |
| Placed cells | about 48,000 in the plan, about 67,000 in the corrected specification | 67,037 (first synthesis 59,446) | runs 1 and 2 |
| SLVT share | at most 35% of cells | 8.6% at placement | run 2 |
| core_clk insertion delay | at most 350 ps | 529 ps at SS | run 3, open |
| Skew outside scheduled offsets | at most 80 ps | 145 ps at SS, 108 ps at FF | run 3, open |
| Hold-buffer share | at most 10% of cell area | 10.33% | run 3, open |
| Static IR drop | at most 3% per rail | not measured | open |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | CI, `make function` |

`STAGE_DEPTH` is 2. The first synthesis already lay above the planned 48,000 cells, and a depth of 3 would move
further from it, so the specification's planned size was corrected instead (run 1).

## Tools

You need the installed `signoff` command, which is the project's sign-off, and OpenROAD, Yosys (with its built-in
`read_slang`), Verilator and Icarus Verilog, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs Debian's `rumur` package and gcc.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,mutants`, the flow through the repaired placement, `signoff run --early` on that database and the floorplan and scan target check |
| `make synth`, `make floorplan`, `make place`, `make repair` | One flow stage each, saving a database in `build/flow/` |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, scan flops, routing layers and M7 bands) |
| `make model` | Runs the two Murphi models, the PM messages and the store pipeline, in about three minutes |
| `signoff run signoff/easterly_pme.toml` | The full sign-off run (fails until the layout exists) |

CI runs `.ci/run`, which installs its packages and calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/easterly_pme.sv` |
| `tb/` | The self-checking testbench, its reference model and the models of the link controller and far end |
| `model/` | Murphi models of the PM message protocol and the store pipeline |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | The Tcl flow library and its make fragment |
| `scripts/` | The floorplan and scan target check |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |

## Known weaknesses

- Three cases found by the PM message model remain open in the RTL: stale far-end answers after a time-out resend,
  a core reset between a grant and the controller's report, and stale answers across two close core resets. The
  design review table states each.
- The bench's run `+test=reset_lengths` (each reset at its minimum length, alone and together, from a random
  start state) fails at 2.221 us, after a ref_rst_n that followed core and APB resets, with a tun_out beat mismatch. It is not yet decided
  whether the bench or the design is wrong, so the run is not yet in the list that sign-off runs. It stands in
  `signoff/pending`.
- Four mutants survive the bench, in a reset synchronizer's scan bypass, a timer synchronizer stage and the reset
  value of one read-engine loop copy; the bars pass, and they need better tests.
- Scan flops are in the placed netlist, but the chains are not stitched yet.
