# Easterly-PME

Easterly-PME is the link power-management emulator and wake buffer for one x16 host port of a PCIe fabric
extension chip. It sits between the port's link controller (west edge) and the tunnel engine (east edge), carries
TLPs both ways at one 512-bit beat per cycle, holds them in a 32 KB wake buffer per direction while the emulated
link is in L0s or L1, replays them in arrival order on wake, and answers ASPM and PCI-PM handshakes on behalf of
the remote device. It is built for ASAP7 at 1.0625 GHz as one flat level, `easterly_pme`, with twelve SRAM macros.

![Routed layout](runs/images/final.png)

The picture shows the routed block of release 1.3, drawn by `make metal_images` from run 22's final database:
the H2T store's macros along the north edge, the T2H store's along the south edge, the cells coloured by unit,
the clock tree, the M7 bands kept free for the chip's routes, the 39 spares that release 1.3's fix wired as white
dots and the 1,334 spares still free as green dots. Its worst paths are excerpted in `runs/images/final_paths.txt`.

## State of the design

Release 1.3 is run 22: one `make signoff` at commit 8e29a6f from an empty build folder. It rebuilt the databases
of releases 1.0, 1.1 and 1.2 bit for bit, made release 1.3's metal-only fix on release 1.2's final database, and
signed off the result on its own configuration, `signoff/easterly_pme_eco3.toml`. Every figure in this file is
run 22's unless it names another run. The record is `runs/22_release_1_3.rst`, the trial of the stage before it
is `runs/21_metal_fix.rst`, and the reports of the release 1.3 database are in `runs/release_1_3/`.

The verdict of run 22 on `signoff/easterly_pme_eco3.toml` is **SIGNOFF PASS** in func and shift at SS, TT and FF:
29 checks passed and 5 had nothing to judge (antenna, rebuilt, levels, faults, and record, since this first run
of the configuration wrote its 17 figures to `runs/signoff.csv`). Every project check passed on the release 1.3 database: the scan shift through all 18 chains,
the four-state check, the floorplan and scan targets, the skew schedule, the cell shares, the paths that the fix
left alone, the free spares' reach, the held wires, the changed masks and the bad inputs, and the hand-off views
with their bad inputs. The metal-only stage ended within both of its margins in one routing session.

| Target | Limit | Release 1.2 (run 20) | Release 1.3 (run 22) |
|---|---|---|---|
| Setup slack at SS, func | 0 | +5.2 ps (TT +95.2, FF +137.3), TNS 0; shift +2,109.1 ps | +5.2 ps (TT +94.5, FF +137.4), TNS 0; shift +2,109.2 ps |
| Hold slack at SS / TT / FF, func and shift | 0 | func +16.1 / +14.5 / +8.8 ps, shift +15.8 / +14.5 / +8.8 ps, TNS 0 | func +16.1 / +13.8 / +8.9 ps, shift +15.8 / +13.8 / +8.9 ps, TNS 0 |
| Uncertainty, setup and hold | 30 ps and 8 ps | applied in every mode | applied in every mode |
| H2T and T2H throughput while draining | 1000 beats per 1000 cycles | 1000 and 1000 | 1000 and 1000 |
| Last beat of a full store after the wake acknowledge | at most 520 cycles | 519 | 519 |
| Pass-through latency | at most 8 cycles | 7 | 7 |
| core_clk insertion delay | at most 350 ps | 331.4 ps at SS, 228.5 ps at FF | 332.1 ps at SS, 229.1 ps at FF |
| Skew outside scheduled offsets | at most 80 ps | 47.2 ps at SS, 36.5 ps at FF; sign-off's clock skew 42.4 ps | 47.2 ps at SS, 36.5 ps at FF; sign-off's clock skew 42.4 ps |
| Macro offset against plan (-35 ps SS, -20 ps FF) | within 20 ps | -31.9 ps at SS and -18.6 ps at FF | -31.9 ps at SS and -18.6 ps at FF |
| Port registers about their mean | 30 ps | 18.4 ps host, 20.0 ps tunnel at SS; sign-off's port skew 19.6 ps | 18.4 ps host, 20.0 ps tunnel at SS; sign-off's port skew 19.6 ps |
| Hold-buffer share | at most 10% of cell area | 3.85% (497.6 of 12,918.5 um2) | 3.85% (497.6 of 12,918.5 um2) |
| SLVT share | at most 35% of cells | 12.52% (10,058 of 80,349) | 12.52% (10,058 of 80,349) |
| Utilization with macros | 48% to 52% at the end | 50.2% | 50.2% |
| Die | 77,500 um2 goal | 233.28 x 326.16 um (76,087 um2) | the same outline |
| Static IR drop per rail | at most 3% | 2.10% (14.7 mV), an estimate | 2.10% (14.7 mV), an estimate |
| DRC markers | 0 | 0 | 0 |
| Standard cells | about 67,000 in the corrected specification | 80,349 placed, 1,373 of them spares | 80,349 placed, 39 of the 1,373 spares wired |
| Scan chains | 16 on core_clk, one each on apb_clk and ref_clk | the same 18 chains shift as listed, the 139 spare flops off them | the same 18 chains shift as listed, the 139 spare flops off them |
| Coverage, lines and branches | 90% | 99.4% and 99.8% | 99.4% and 99.8% |
| Mutants caught | 85% of all, 70% in control | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |
| rtl and equiv checks | every register equal | rtl 6 of 6 and equiv 6 of 6 against release 1.1's changed RTL, with the spares unloaded | rtl 6 of 6 and equiv 6 of 6 against release 1.3's changed RTL |
| Power in the bench's workload | none | 117.8 mW, an estimate | 117.8 mW, an estimate |

Power and IR drop rest on the macros' stated figures and typical-only SRAM views, so they are estimates. Every
figure that depends on macro timing at SS or FF rests on the typical-only SRAM views.

## Release 1.3

Release 1.3 is a metal-only fix on release 1.2's spares. The PM engine's own enter request or wake request that
finds the message queue full is written over the newest entry, so that a tunnel engine with several requests
outstanding can no longer make the engine drop the wake request that it waits for, and `ID[15:12]` becomes the
metal revision, so that ID reads 0x504D1001. The specification, sections Messages to the far end and Spare cells,
and the interface, sections Registers and Where requests meet, give the rule and the mapping. The bench's part
`outstanding` of `+test=pm_counterexamples` fails on release 1.2's RTL, where no wake request carries the latest
number after the release, and passes on release 1.3's, where H2T is released 51 cycles after `tun_out_ready` rises.

The fix takes 39 spare gates and no register, and the stage wires them on a copy of release 1.2's final database,
routes the 78 changed nets alone with every other wire held, and times the block with no repair. Run 21 tried the
stage on run 20's database and found the fix's form (`runs/21_metal_fix.rst`). Run 22's final database equals the
trial's.

| ECO target | Target | Run 22 |
|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| Nets rerouted | at most 78, the fix's nets | 78 (39 new, 27 of the layout, 12 ties); every other net's wires as release 1.2's |
| Setup at SS through the changed nets | at least +5 ps | +54.8 ps |
| Hold at FF through the changed nets | at least +8 ps | +23.8 ps |
| Setup at SS and hold at FF of the block | 0, and the stage's 5 and 8 ps | +5.1 ps and +8.9 ps, release 1.2's own paths (sign-off +5.2 and +8.9 ps) |
| Spares used | no register, within reach | 39 gates, no flop: 13 NAND2, 7 NOR2, 6 inverters, 6 OAI21, 4 AO22, 2 AOI21, 1 buffer; 1,334 spares free |
| Layers changed | no cell layer, nothing above M7 | M1 to M7 and V1 to V6; every cell layer, V7, M8, V8, M9 and V9 as release 1.2's |
| Routing sessions | one | one, no violation left and no DRT-1231 |
| Paths left alone | within 1 ps of release 1.2, or their nets named | setup -0.7 to +0.6 ps and hold -0.3 to +0.3 ps on the 2,154 and 2,078 paths judged; 2,322 setup and 2,009 hold paths run on 158 named nets whose capacitance moved, by -2.8 to +2.1 ps |

Release 1.2's database rebuilds unchanged, and so do releases 1.0 and 1.1 before it. In run 22 the final
databases of release 1.0 (d1f625529d5ce9d4f71ccfc10fddb65e), release 1.1 (e58af67a93be15447a88a12064228a2d) and
release 1.2 (a34d6bdcef23b5fb6e1465944b2f4b26) have the MD5 sums of run 20, and release 1.3's
(d13c9847a5713eea61439c3eb6c26ac0) has the trial's. The rest are in `runs/22_release_1_3.rst`.

The fix costs thirteen masks, seven of metal and six of vias. M7 and V6 took only eight and five shapes, so a later
fix could save both by routing on M2 to M6 alone. Of the 158 nets that the untouched-path check names, 32 are the
fix's own layout and tie nets and 126 kept their wires and moved by coupling to the new ones.

Four items stay open after release 1.3. The spare flops' enable and reset forms are still not shown on a
database, since the fix needs no register. Six datapath spare groups have no datapath register within reach, and
`make spare_margins` fails on them (`signoff/pending`). The eviction writes over the newest answer even in a cycle
in which the queue pops (design review, Y6). The untouched-path check's count of coupled paths includes paths on
the fix's own layout nets (Known weaknesses).

## Release 1.2

Releases 1.0 and 1.1 hold no spare cells, so every functional change to them is an all-layer ECO. Release 1.2
places 1,373 spares in 78 groups on a grid over the core: 61 control groups of 20 cells by the control units and
17 datapath groups of 9 cells over the 512-bit registers. Each control group holds three NAND2, two NOR2, four
inverters, a buffer, an AOI21, two OAI21, an AO22, an XNOR2, a delay cell, two `SDFHx1` flops and a tie of each
kind. Every input is tied and every output open, no spare flop is on a scan chain, and each spare flop's clock pin
is on the nearest core_clk leaf net. The specification, section Spare cells, derives the kinds from release 1.1's
netlist patch and the grid from the control units' places, and the release notes say how a metal-only fix is made
on them.

| Spare figure | Plan | Run 20 |
|---|---|---|
| Spare cells | about 1% to 2% of the placed cells | 1,373, 1.74% of release 1.1's 78,830 |
| Spare cell area | none | 149.9 um2, 1.18% of the standard-cell area |
| Control cells within 20 um of a group | every cell | every cell of the eight units, the farthest 16.6 um from a spare |
| Utilization with macros | 48% to 52% | 50.17% with the spares in the plan, 50.2% on the final database |
| Spare flops on scan chains | none | none, 139 spare flops with SE and SI tied |
| Spare inputs on a driven net | every input | every input |

| ECO target | Target | Run 20 |
|---|---|---|
| Cells added | at most 1,650 | 1,519 (1,373 spares, 146 hold pads) |
| Cells removed | 0 | 0 |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 1,400 | 879 |
| Cells resized | no target | 0 |
| Stage's margins at its exit, setup 5 ps and hold 8 ps | both met | setup +5.2 ps and hold at FF +8.9 ps, both met (sign-off +5.2 and +8.8 ps) |

Release 1.0's and release 1.1's databases rebuild unchanged. The repair, clock, global-route, route and final
databases of run 20 and its final netlist have the MD5 sums of runs 15 and 18 (final.odb
d1f625529d5ce9d4f71ccfc10fddb65e), and release 1.1's ECO database and netlist have run 18's
(e58af67a93be15447a88a12064228a2d and 4c311c095b8dc7d1e6b687a5ce73c586). The rest are in `runs/20_release_1_2.rst`.

## Release 1.1

A wake request that the PM engine sends again after a response time-out, while an earlier wake request still
waits in its message queue, now takes that entry's place and carries the new number, so the request that the
engine waits for is no longer dropped behind a stopped `tun_out` (the specification, section Messages to the far
end). The bench's part `queue` of `+test=pm_counterexamples` holds `tun_out_ready` low across 14 response
time-outs. It fails on release 1.0's RTL, where H2T is released 222 cycles after `tun_out` drains, one time-out
late, and passes on the changed RTL, where it is released 43 cycles after.

The ECO stage found 73 register pins of the PM engine whose function changed, built their cones from 274 new
cells, removed the 229 cells of the old logic, and repaired, routed and timed the block in rounds until its worst
paths met the stage's margins or a round gained nothing. The release notes say why it is an all-layer ECO and what
a metal-only one would need.

| ECO target | Target | Run 18 |
|---|---|---|
| Cells added | at most 330 | 287 (274 of the patch, 13 hold pads and buffers) |
| Cells removed | at most 274 | 229 |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 1,100 | 761 |
| Cells resized | no target | 1 (a threshold swap) |
| Stage's margins at its exit, setup 5 ps and hold 8 ps | both met | setup +5.3 ps met, hold at FF +3.6 ps missed (sign-off +3.9 ps) |

Release 1.0's database rebuilds unchanged. The repair, clock, global-route, route and final databases of run 18 and
its final netlist have the MD5 sums of runs 15 and 17 (final.odb d1f625529d5ce9d4f71ccfc10fddb65e, the rest in
`runs/18_release_1_1.rst`). The ECO's final database equals run 17's (e58af67a93be15447a88a12064228a2d).

## Release 1.0

Release 1.0 is commit 89d1c92 with the database of run 15, and its verdict is SIGNOFF PASS. `make signoff_release`
rebuilds and signs it off with its own configuration, `signoff/easterly_pme.toml`. The release notes give its
figures, and runs/15_release.rst its record. Run 11 had first been marked as release 1.0 with SIGNOFF FAIL, so the
mark moved to run 15 once the block signed off.

## RTL freeze

The RTL was frozen at commit e32ff91 and changed once since, for reasons from failing cases, at commit c309aba. The
PM engine numbers its requests in byte 13 and acts only on the answer to its latest request, holds T2H for 64
cycles after a core reset and whenever the link does not report L0 outside a grant, and leaves one duty to the
tunnel engine. The handshakes share one synchronizer per pair of domains, and the PM engine's header registers are
kept apart and reset. The freeze stands at commit c309aba, and runs 11 to 22 are built from it. Release 1.1 changes
the RTL and the bench only through `eco/wake_resend.patch`, which make applies to a copy in `build/eco/source`,
and release 1.3 through `eco/own_message.patch` on top of it, in a copy in `build/metal/source`.
The bench's twelve tests each run in a fork of their own since commit 204180b, which changes no line that any run
prints.

## Tools

You need the installed `signoff` command, which is the project's sign-off, and OpenROAD, Yosys (with its built-in
`read_slang`), Verilator and Icarus Verilog 13, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs Debian's `rumur` package and gcc.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants` on release 1.0 and on the changed RTL and bench of releases 1.1 and 1.3, beside the flow through placement, `signoff run --early` on the placed database and the floorplan and scan target check, the head case's bad input and the mutants of release 1.3's changed lines |
| `make synth` ... `make eco`, `make gds` | One flow stage each of release 1.0, saving a database in `build/flow/` (synth, floorplan, place, repair, clock, post_clock, scan_hold, global_route, route, eco) |
| `make signoff` | Rebuilds release 1.0 to GDS, makes the release 1.1 ECO on its final database (`make eco1`), the release 1.2 spares on that (`make eco2`) and the release 1.3 metal-only fix on those (`make eco3`), then runs the full sign-off command on release 1.3's configuration with the project's own checks on its database beside it, three at a time: scan shift through every chain, the four-state check, the floorplan and scan targets, the skew schedule, the cell shares, the paths that the fix left alone, the free spares' reach, the held wires, the changed masks and their bad inputs. The hand-off views of the release 1.3 database and their checks follow, since they read sign-off's parasitics. Every check runs, and the target fails if any fails |
| `make signoff_eco2` | Rebuilds release 1.2 and signs off its spares' database with its own configuration, checks and hand-off views |
| `make signoff_eco1` | Rebuilds release 1.1 and signs off its ECO database with its own configuration, checks and hand-off views |
| `make signoff_release` | Rebuilds release 1.0 to GDS and signs it off with its own configuration, checks and hand-off views |
| `make eco_source`, `make eco_synth`, `make eco_patch`, `make eco1` | The ECO's steps in `build/eco/`: the patched copy of the RTL and bench, its synthesis, the netlist patch against release 1.0, and the ECO stage with its GDS and netlist |
| `make eco_function`, `make eco_checks`, `make eco_except` | The function checks of the changed RTL and bench, the project's checks on the ECO database, and the list of cells that the ECO removes, for the frozen check |
| `make eco_hold_bad_input` | Runs the bench's head case on release 1.1's RTL with the hold of a replaced queue head removed, and passes only when the case fails |
| `make spare_plan`, `make eco2` | Release 1.2's steps in `build/spares/`: the spare groups planned on release 1.1's layout, and the ECO stage that places, ties and routes them, with its GDS and netlist |
| `make spare_checks`, `make spare_reach` | The project's checks on the release 1.2 database, and the spares of each kind within 20 um of each control unit with every input pin on a driven net |
| `make spare_reach_bad_input`, `make spare_scan_bad_input`, `make spare_floorplan_bad_input` | The reach, scan shift and floorplan checks failing on a cut reach, a floating spare input and a spare flop on `scan_en` |
| `make metal_source`, `make metal_function`, `make metal_synth` | Release 1.3's changed RTL and bench in `build/metal/source/`, their function checks, and their synthesis |
| `make metal_patch`, `make eco3` | Release 1.3's fix checked, proved and mapped onto the spares, and the metal-only stage in rounds that wires the spares, routes only the changed nets and times the block, with its GDS and netlist |
| `make metal_checks`, `make metal_held_wires`, `make metal_masks`, `make metal_reach` | The project's checks on the release 1.3 database, every net's wires against release 1.2's, the GDS layers that differ from release 1.2's, and the free spares within reach of each unit |
| `make metal_mutants`, `make metal_patch_bad_inputs` | The bench catching five mutants of release 1.3's changed lines, and the patch script failing on a fix that only the proof catches and on a floating input |
| `make metal_route_trial` | The routing step of changed nets on a toy edit of release 1.2's database, with the held-wire check and its bad inputs |
| `make spare_margins` | Counts the datapath spare groups with no datapath register within reach, and fails on release 1.2's six |
| `make eco_inputs` | The ECO stage's marker and guide readers on good and bad inputs |
| `make scan_shift` | Writes the final netlist and shifts a pattern through each of the 18 chains in Verilator |
| `make xcheck` | Four-state Icarus simulation of the final netlist: no control output is unknown after reset |
| `make skew_schedule`, `make cell_shares` | The skew schedule at SS and FF, and the hold-buffer and SLVT shares, of a database |
| `make eco_untouched` | Times again each recorded path that the ECO left alone and compares it with its slack before the ECO |
| `make check_floorplan`, `make check_final` | The floorplan and scan targets on the placed or the final database |
| `make report_bad_inputs` | Shows the skew-schedule, cell-share and untouched-path checks failing on bad inputs |
| `make handoff` | Writes the hand-off views from the final database (GDS, netlist, LEF with the M7 bands open, Liberty at SS and FF, SPEF, the SDC of each mode, the pin order) and checks each against the database or flat timing, with a bad input for each check |
| `make images`, `make spare_images` | Draws the routed block and writes an excerpt of its worst paths, of release 1.0 or with release 1.2's spares marked |
| `make prove` | Proves the read engine's written-before-resolved implication and its two surviving mutants equivalent, in SymbiYosys |
| `make model`, `make -C model old_rule` | Runs the Murphi models, the PM messages with a far end of one and of three requests in flight and the store pipeline, in about eight minutes, and shows the PM model failing with release 1.2's queue rule |

CI runs `.ci/run`, which installs its packages and calls `make test`. A clean clone of commit 69e1aad, run 22's
record, passed it in 11 min 11 s from an empty HOME on an otherwise idle machine. With release 1.3's function checks and
mutants added, a clean clone of commit bdf5ec9 passed it in 14 min 7 s from an empty HOME with a trial of the
metal-only stage beside it, and one of commit d01c95d, run 21's record, in 12 min 19 s with the trial's hand-off
checks beside its first minutes (`runs/21_metal_fix.rst`). A clean clone of commit a4cc0dc, whose code
is release 1.2's, passed it in 8 min 24 s from an empty HOME with run 20's detailed route beside it, and one of commit a51b0cf, the
record of run 20, in 7 min 48 s on an otherwise idle machine (`runs/20_release_1_2.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/easterly_pme.sv` |
| `tb/` | The self-checking testbench, its reference model and the models of the link controller and far end |
| `tests/` | The scan shift and four-state benches, the ECO input test, and the bad inputs of the project's own checks (`tests/cases/`) |
| `eco/` | The changes of releases 1.1 and 1.3 to the RTL and bench as patches, the netlist comparison and its edit script, release 1.2's spare plan and edit script, release 1.3's fix in spare kinds with its patch script and rounds, and the make rules of each |
| `model/` | Murphi models of the PM message protocol and the store pipeline |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | The Tcl flow library, the skew-schedule plan and the make fragments |
| `scripts/` | The floorplan, scan, skew-schedule, cell-share, untouched-path, hand-off and four-state checks |
| `signoff/` | The sign-off configurations of the four releases, the locked limits, the coverage exclusions, release 1.1's removed cells and the pending list |
| `handoff/` | The small hand-off views of release 1.3 (run 22), with their checks' summary |
| `doc/` | Specification, interface, design review, integration notes and release notes |
| `runs/` | The table of runs, a record of each run that decided something, the release reports and `signoff.csv` |

## Known weaknesses

- Tie cells are split only in the first ECO round. Synthesis still maps every constant to one tie cell of each
  kind, and until the ECO runs, the placed and routed stages time the long tie nets as they are.
- Port budgets count from a reference register that the SDC picks when it is read, nearest the mean clock arrival
  of the session. The ECO stage and the untouched-path check now read the parasitics first, as sign-off does, but
  the stages before routing read the SDC on estimates, so their port paths can be timed against another register.
- Release 1.0's ECO stage judged its exit against zero slack and left hold at FF +1.0 ps in run 15, on
  `tun_in_data[413]`, whose input net the router had rerouted. Release 1.0's flow keeps that exit so that its
  database rebuilds unchanged. Release 1.1's ECO stage judges every round against its margins of 5 ps for setup
  and 8 ps for hold. The ECO cannot hold the wires of nets it leaves alone, so a path near a changed net can move
  in a round, and the untouched-path check reports such paths apart and does not judge them.
- Release 1.1's ECO stage ends with hold at FF +3.6 ps in runs 17 and 18, under its margin of 8 ps
  (`signoff/pending`). Round 1 reached +7.8 ps, round 2's reroute of a neighbour cost the path into
  `u_t2h_store.ingress.port_data[364]` 6.1 ps, and the stage stopped on the larger shortfall and kept the last round's
  database rather than the best. Release 1.2's stage keeps its best round and repairs hold 1 ps above its margin,
  and it ends within both margins. Release 1.1's stays as it is, so that its database rebuilds unchanged.
- The router's moves of untouched nets remain the stage's main hazard. In run 20's first round the reroute of the
  input net of `tun_in_data[501]` shortened it from 19.6 to 12.6 fF, and its hold at FF fell from +9.7 to -9.1 ps
  until the next round padded it. The 1 ps guard covers small moves only, and the stage meets its margins by
  repairing again in the next round.
- The first detailed route of the spares stops once on a release register's D pin next to a group (DRT-1231,
  `u_h2t_store.egress.entry[0].stored_data[451]`), and the stage's retry routes it in a second session of about
  14 minutes. The cause is a wire kept since release 1.0 that ends truncated on the pin at the edge of a router box
  (design review, Z2), so the free site beside each spare does nothing against it. `scripts/check_pin_contacts.py`
  finds eight such ends on release 1.2's database, all within 14 um of a group. Release 1.3's stage routes only
  new wires, so it cannot meet them, but a later all-layer ECO near the groups can.
- Each spare flop takes the nearest core_clk leaf, not the leaf of the registers that a later fix will connect to
  it, so a fix must time each new D path against the spare's own clock arrival. The enable and reset forms that the
  plan gives for the spare flops were derived by hand and are not yet shown on a database, since release 1.3's fix
  needs no register.
- Spare outputs were never routed in release 1.2, so other nets' wires run over many of them. The patch script
  leaves out the 99 free spares whose output has an M2 wire over each of its horizontal bars, and the stage's
  rounds leave out any spare whose wiring the router could not finish. The rule reads the DEF's M2 wires only and
  is a screen, not the router's own pin access.
- A metal-only fix pays for every new net. Spare gates are of the smallest drive and lie 10 to 15 um from the
  logic that they join, and each tap of an existing net slows the paths that run through it. Release 1.3's trials
  missed setup at SS by 14.7 to 137 ps before the fix was rebuilt around the enables' slack.
- The untouched-path check labels every net whose capacitance moved by more than 0.1 fF as coupled to a new wire
  of the fix. In run 22, 32 of the 158 nets so named are the fix's own layout and tie nets, whose wires and loads
  the fix changed, and a path through one of them that passes no changed pin is counted among the coupled paths
  rather than the edited ones. Neither kind is judged, so the verdict stands, but the counts of the two kinds are
  not exact.
- Six of release 1.2's 17 datapath spare groups lie among port and repair buffers with no datapath register
  within 20 um (design review, Z4). They stay in place, and `make spare_margins` fails on them.
- Release 1.3's eviction writes over the newest answer even in a cycle in which the queue pops, so the answer is
  lost although an entry comes free. A tunnel engine with more requests in flight than the queue holds can lose
  every acknowledge of its own wake, and the PM model, with three numbers in flight and no TLPs, does not reach
  that case. The bench's case `outstanding` relies on margins of about a tenth of a response period around its
  predicted time-outs and was not run at other starts, and the far end's resend after 1.2 periods is the bench's
  own choice, since the interface gives the tunnel engine only the duty to resend.
- The spares serve fixes of a few tens of gates in one unit. Release 1.1's patch of 274 cells would need 482 spare
  gates, about half of all the groups hold and far more than lie near the PM engine.
- Release 1.0's own untouched-path report, from the check of commit 89d1c92, counts the second ECO round's padded
  port paths as left alone (up to +76.0 ps in hold). Commit 401f17a corrects the check, and its report on run 15's
  database is `runs/release/eco_untouched_all_rounds.rpt`.
- Skew outside the offsets was 42.5 ps at SS in run 11, 65.9 ps in run 13 and 46.0 ps in runs 14 and 15, with the
  same tree script on netlists and placements of their own. A trace of the register arrivals at SS (midway between
  early and late) on the final databases found run 13's mean 11.8 ps below run 15's, while its latest sinks, the
  T2H read-data registers, stayed within 1 ps of run 15's. On the path to them, run 13's upper levels took 39.3 and
  41.6 ps against 48.2 and 50.2 ps in run 15, but its leaf buffer took 51.9 ps against 36.7 ps. Why the builder
  loaded that leaf buffer more heavily in run 13 is not traced.
- Release 1.1 replaces a queued wake request with its resend, so the request that the engine waits for is no
  longer dropped behind a stopped `tun_out`. Two cases remain in releases 1.1 and 1.2 (the specification, section
  Known limitations of the PM engine): a wake request that has already left the queue goes out with its old
  number, and a tunnel engine with several requests of its own outstanding can still fill the queue. Release 1.3
  closes the second. The bench's part `head` aims at
  the cycle in which a replaced head is held back by stepping the release of `tun_out` one cycle per trial, so it
  finds the cycle by search rather than by prediction. Counterexample M6 rests on a duty of the tunnel engine, which the
  bench's far-end model checks.
- The bench's L0s case for a link report that leaves L0 reads the link state of the edge before the decision, as
  the specification now says. It kills mutant 109 but has no reference model of the PM engine behind it: its
  expectations are written in the scenario.
- The tree's leveling step puts a buffer in front of a leaf cell that the builder hangs on a tap. It found none in
  run 11, three in run 13 and two in run 15. The level buffer drives one leaf cell over a short wire and is faster
  than the leaf buffer it stands for, so the sinks behind it arrive early: 244.6 to 254.2 ps in
  run 13 (14 sinks, mean 272.9 ps) and 263.7 to 278.4 ps in run 15 (18 sinks, mean 284.7 ps). In both runs they
  hold the earliest sinks of the block, leveled in count but not in delay.
- The bench's M5 case asserts a 45 ns core reset, shorter than the 100 ns minimum, because the controller's
  64-cycle report must fall after the reset; the 100 ns cases put the report inside the reset. Merged far-end wake
  acknowledges are never exercised, since the bench's far end keeps one request outstanding, and the bench's hold
  and exit latencies (4 and 8 edges) are its own choice where the specification gives none.
- The two read-engine mutants are proved equivalent under assumptions on the store's inputs that are read from the
  ingress and egress RTL and not proved there.
- The LEF and pin-order checks' bad inputs are patches against the views of one database, which the two releases
  share. `tests/cases/handoff_bad_patches.py` writes them again, and it must be run whenever the pins change. The
  Liberty check's bad inputs are written from each run's views by `tests/cases/handoff_liberty_bad.py`, since the
  patches of release 1.0 did not apply to the ECO database's views. The slowed arc must also become the worst of
  its group, which took 300 ps in run 14 where 100 ps had served before.
- signoff's crossing check does not see a chain that runs from a synchronizer's first stage into another flop's SI.
  The stitcher's order check and the trace in the scan shift simulation are the only guards.
