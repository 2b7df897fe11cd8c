# Easterly-PME

Easterly-PME is the link power-management emulator and wake buffer for one x16 host port of a PCIe fabric
extension chip. It sits between the port's link controller (west edge) and the tunnel engine (east edge), carries
TLPs both ways at one 512-bit beat per cycle, holds them in a 32 KB wake buffer per direction while the emulated
link is in L0s or L1, replays them in arrival order on wake, and answers ASPM and PCI-PM handshakes on behalf of
the remote device. It is built for ASAP7 at 1.0625 GHz as one flat level, `easterly_pme`, with twelve SRAM macros.

![Routed layout](runs/images/final.png)

The picture shows the routed block of release 1.1, drawn by `make eco_images` from run 17's ECO database, which
equals run 18's: the H2T store's macros along
the north edge, the T2H store's along the south edge, the cells coloured by unit, the clock tree, the M7 bands kept
free for the chip's routes, and the 274 cells of the ECO as bright green dots where the stage placed them. Its worst
paths are excerpted in `runs/images/final_paths.txt`.

## State of the design

Release 1.1 is run 18: one `make signoff` at commit 9fba567 from an empty build folder. It rebuilt release 1.0's
database bit for bit, made the wake resend change on it as an ECO, and signed off the ECO database. The change is
a patch to the frozen RTL and bench (`eco/wake_resend.patch`), and the ECO stage builds its logic into a copy of
release 1.0's final database without moving a release cell. Run 17, the first run of the ECO's configuration,
recorded its figures, and every database of run 18 equals run 17's, the ECO's too. Every figure in this file is
run 18's unless it names another run. The record is `runs/18_release_1_1.rst`, run 17's record
(`runs/17_release_1_1.rst`) has the ECO stage's rounds in full, and the reports of the ECO database are in
`runs/release_1_1/`.

The verdict of run 18 on `signoff/easterly_pme_eco1.toml` is **SIGNOFF PASS** in func and shift at SS, TT and FF:
30 checks passed, the record check among them with all 17 figures at run 17's values, and 4 had nothing to judge
(antenna, rebuilt, levels, faults). Every project check passed on the ECO database: the scan shift through all 18
chains, the four-state check, the floorplan and scan targets, the skew schedule, the cell shares, the paths that
the ECO left alone and the hand-off views with their bad inputs. One own target is missed: the ECO stage ends
with hold at FF under its 8 ps margin (`signoff/pending`, row `eco_hold_margin`).

| Target | Limit | Release 1.0 (run 15) | Release 1.1 (run 18) |
|---|---|---|---|
| Setup slack at SS, func | 0 | +2.5 ps (TT +95.4, FF +137.7), TNS 0; shift +2,109.1 ps | +5.3 ps (TT +94.9, FF +137.5), TNS 0; shift +2,109.1 ps |
| Hold slack at SS / TT / FF, func and shift | 0 | func +13.4 / +8.9 / +1.0 ps, shift +13.0 / +8.8 / +1.1 ps, TNS 0 | func +13.5 / +11.9 / +3.9 ps, shift +13.5 / +11.9 / +4.0 ps, TNS 0 |
| Uncertainty, setup and hold | 30 ps and 8 ps | applied in every mode | applied in every mode |
| H2T and T2H throughput while draining | 1000 beats per 1000 cycles | 1000 and 1000 | 1000 and 1000 |
| Last beat of a full store after the wake acknowledge | at most 520 cycles | 519 | 519 |
| Pass-through latency | at most 8 cycles | 7 | 7 |
| core_clk insertion delay | at most 350 ps | 326.9 ps at SS, 225.2 ps at FF | 329.7 ps at SS, 227.5 ps at FF |
| Skew outside scheduled offsets | at most 80 ps | 46.0 ps at SS, 35.9 ps at FF; sign-off's clock skew 41.1 ps | 46.0 ps at SS, 35.9 ps at FF; sign-off's clock skew 41.1 ps |
| Macro offset against plan (-35 ps SS, -20 ps FF) | within 20 ps | -31.7 ps at SS and -18.5 ps at FF | -31.7 ps at SS and -18.5 ps at FF |
| Port registers about their mean | 30 ps | 18.2 ps host, 19.7 ps tunnel at SS; sign-off's port skew 19.8 ps | 18.2 ps host, 19.8 ps tunnel at SS; sign-off's port skew 19.8 ps |
| Hold-buffer share | at most 10% of cell area | 3.78% (481.7 of 12,748.1 um2) | 3.79% (482.7 of 12,753.7 um2) |
| SLVT share | at most 35% of cells | 12.74% (10,036 of 78,772) | 12.76% (10,058 of 78,830) |
| Utilization with macros | 48% to 52% at the end | 50.0% | 50.0% |
| Die | 77,500 um2 goal | 233.28 x 326.16 um (76,087 um2) | the same outline |
| Static IR drop per rail | at most 3% | 2.09% (14.7 mV), an estimate | 2.09% (14.7 mV), an estimate |
| DRC markers | 0 | 0 | 0 |
| Standard cells | about 67,000 in the corrected specification | 78,772 placed | 78,830 placed |
| Scan chains | 16 on core_clk, one each on apb_clk and ref_clk | 18 chains of 17,070 flops shift and trace | 18 chains of 17,078 flops shift as listed on the ECO's final netlist |
| Coverage, lines and branches | 90% | 99.4% and 99.8% | 99.4% and 99.8% |
| Mutants caught | 85% of all, 70% in control | 29 of 30 and 19 of 20 | 29 of 30 and 20 of 20 |
| rtl and equiv checks | every register equal | equal (6 of 6 items) | rtl 6 of 6 items and equiv 6 of 6, against the changed RTL |
| Power in the bench's workload | none | 117.5 mW, an estimate | 117.5 mW, an estimate |

Power and IR drop rest on the macros' stated figures and typical-only SRAM views, so they are estimates. Every
figure that depends on macro timing at SS or FF rests on the typical-only SRAM views.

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
kept apart and reset. The freeze stands at commit c309aba, and runs 11 to 18 are built from it. Release 1.1 changes
the RTL and the bench only through `eco/wake_resend.patch`, which make applies to a copy in `build/eco/source`.
The bench's twelve tests each run in a fork of their own since commit 204180b, which changes no line that any run
prints.

## Tools

You need the installed `signoff` command, which is the project's sign-off, and OpenROAD, Yosys (with its built-in
`read_slang`), Verilator and Icarus Verilog 13, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs Debian's `rumur` package and gcc.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants` on release 1.0 and on the ECO's changed RTL and bench, beside the flow through placement, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make synth` ... `make eco`, `make gds` | One flow stage each of release 1.0, saving a database in `build/flow/` (synth, floorplan, place, repair, clock, post_clock, scan_hold, global_route, route, eco) |
| `make signoff` | Rebuilds release 1.0 to GDS, makes the release 1.1 ECO on its final database (`make eco1`), then runs the full sign-off command on the ECO's configuration with the project's own checks on the ECO database beside it, three at a time: scan shift through every chain, the four-state check, the floorplan and scan targets, the skew schedule, the cell shares and the paths that the ECO left alone. The hand-off views of the ECO database and their checks follow, since they read sign-off's parasitics. Every check runs, and the target fails if any fails |
| `make signoff_release` | Rebuilds release 1.0 to GDS and signs it off with its own configuration, checks and hand-off views |
| `make eco_source`, `make eco_synth`, `make eco_patch`, `make eco1` | The ECO's steps in `build/eco/`: the patched copy of the RTL and bench, its synthesis, the netlist patch against release 1.0, and the ECO stage with its GDS and netlist |
| `make eco_function`, `make eco_checks`, `make eco_except` | The function checks of the changed RTL and bench, the project's checks on the ECO database, and the list of cells that the ECO removes, for the frozen check |
| `make eco_inputs` | The ECO stage's marker and guide readers on good and bad inputs |
| `make scan_shift` | Writes the final netlist and shifts a pattern through each of the 18 chains in Verilator |
| `make xcheck` | Four-state Icarus simulation of the final netlist: no control output is unknown after reset |
| `make skew_schedule`, `make cell_shares` | The skew schedule at SS and FF, and the hold-buffer and SLVT shares, of a database |
| `make eco_untouched` | Times again each recorded path that the ECO left alone and compares it with its slack before the ECO |
| `make check_floorplan`, `make check_final` | The floorplan and scan targets on the placed or the final database |
| `make report_bad_inputs` | Shows the skew-schedule, cell-share and untouched-path checks failing on bad inputs |
| `make handoff` | Writes the hand-off views from the final database (GDS, netlist, LEF with the M7 bands open, Liberty at SS and FF, SPEF, the SDC of each mode, the pin order) and checks each against the database or flat timing, with a bad input for each check |
| `make images` | Draws the routed block and writes an excerpt of its worst paths |
| `make prove` | Proves the read engine's written-before-resolved implication and its two surviving mutants equivalent, in SymbiYosys |
| `make model` | Runs the two Murphi models, the PM messages and the store pipeline, in about three minutes |

CI runs `.ci/run`, which installs its packages and calls `make test`. A clean clone of commit 5493bd8 passed it in
6 min 12 s from an empty HOME (`runs/18_release_1_1.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/easterly_pme.sv` |
| `tb/` | The self-checking testbench, its reference model and the models of the link controller and far end |
| `tests/` | The scan shift and four-state benches, the ECO input test, and the bad inputs of the project's own checks (`tests/cases/`) |
| `eco/` | Release 1.1's change to the RTL and bench as a patch, the netlist comparison, the ECO stage's edit script and its make rules |
| `model/` | Murphi models of the PM message protocol and the store pipeline |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | The Tcl flow library, the skew-schedule plan and the make fragments |
| `scripts/` | The floorplan, scan, skew-schedule, cell-share, untouched-path, hand-off and four-state checks |
| `signoff/` | The sign-off configurations of both releases, the locked limits, the coverage exclusions, the ECO's removed cells and the pending list |
| `handoff/` | The small hand-off views of release 1.1 (run 18), with their checks' summary |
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
  database rather than the best.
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
  longer dropped behind a stopped `tun_out`. Two cases remain (the specification, section Known limitations of
  the PM engine): a wake request that has already left the queue goes out with its old number, and a tunnel
  engine with several requests of its own outstanding can still fill the queue. No bench run aims at the one
  cycle in which a replaced head is held back. Counterexample M6 rests on a duty of the tunnel engine, which the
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
