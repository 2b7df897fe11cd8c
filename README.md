# Easterly-PME

Easterly-PME is the link power-management emulator and wake buffer for one x16 host port of a PCIe fabric
extension chip. It sits between the port's link controller (west edge) and the tunnel engine (east edge), carries
TLPs both ways at one 512-bit beat per cycle, holds them in a 32 KB wake buffer per direction while the emulated
link is in L0s or L1, replays them in arrival order on wake, and answers ASPM and PCI-PM handshakes on behalf of
the remote device. It is built for ASAP7 as one flat level, `easterly_pme`, with twelve SRAM macros. Release 2.0 runs
core_clk at 1.125 GHz (889 ps), and releases 1.0 to 1.3 at 1.0625 GHz (941 ps).

![Routed layout](runs/images/final.png)

The picture shows the routed block of release 2.0, drawn from run 31's final database: the H2T store's macros along
the north edge, the T2H store's along the south edge, the cells coloured by unit, the clock tree, the M7 bands kept
free for the chip's routes, and the 1,421 spare cells in their 76 groups as green dots. Its worst paths are
excerpted in `runs/images/final_paths.txt`.

## State of the design

Main holds release 2.0, an all-layer base release with release 1.3's function in the RTL. The wake resend of
release 1.1 and the own-message rule of release 1.3 are ordinary source, the queue rule of design review row Y6 is
changed at its cause, and `ID` reads 0x504D0002. Its header decode classifies Type 0b01111 as posted and Type
0b11011 as non-posted, and its PM engine counts its own messages in the quiet flags of the L0s and L1 decisions
(specification, sections Header decode and PM engine). Its speed grade is 889 ps (1.125 GHz), which the locked
limits give, with two no-cycle RTL changes for it, the port registers placed beside their pins, repeaters on every
net over 50 um and repairs that aim at a setup margin (specification, section Speed grade), and its spare cells
are designed into the flow before the tree (specification, section Spare cells).

Release 2.0's release run, run 31, is one `make signoff SIGNOFF_RECORD=--record` at commit 05b5c4c from an empty
build folder, and `make` ended with status 0. It built the block to GDS, and the ECO stage met timing at both
corners in one round (final database MD5 caa8ed3b526da7706bc2f19a2fded63a). The sign-off command gives
**SIGNOFF PASS** on `signoff/easterly_pme.toml` (28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record). The project's checks beside it, the spare checks (reach, pins and flop forms) and the hand-off
views with their checks and bad inputs pass, so release 2.0 is signed off. `handoff/` holds its small views. The
tunnel port registers spread 33.3 ps at SS about their mean, above the specification's 30 ps, which
`signoff/pending` lists. Commits after 05b5c4c change documents, records, the list of bad inputs in the hand-off
summary and `release_1_3_eco/`, which the build does not read, and the bench. The bench's drain checks and the
read engine's mutant came after run 31, so run 31's bench, gatesim and mutant checks ran without them. The RTL,
constraints and flow are those of run 31.

The worst path of the final database at SS, from `runs/images/final_paths.txt`:

```
setup at SS, 5 worst endpoints, slack in ps
    slack  startpoint                                                    endpoint
      3.7  u_t2h_store.descriptor_queue.return_class[1]$_DFF_P_/QN       u_t2h_store.credit_tracker.data_limit[22]$_SDFF_PP0_/D
```

The previous signed-off release is release 1.3, commit 8e29a6f, with the verdict **SIGNOFF PASS** on
`signoff/easterly_pme_eco3.toml` of that commit in run 22. `make release_1_3` checks that commit out into
`build/release_1_3/` and runs its own `make signoff` there, which rebuilds releases 1.0 to 1.3 from an empty build
folder. Run 24 did so at commit 98c088d: the four final databases have run 22's MD5 sums, and the verdict is
again SIGNOFF PASS, with every recorded figure equal to run 22's.

| Target | Limit | Release 1.3, signed off (run 22) | Release 2.0, signed off (run 31) |
|---|---|---|---|
| Setup slack at SS, func | 0 | +5.2 ps (TT +94.5, FF +137.4), TNS 0; shift +2,109.2 ps | +3.7 ps (TT +108.4, FF +160.9), TNS 0; shift +2,120.3 ps |
| Hold slack at SS / TT / FF, func and shift | 0 | func +16.1 / +13.8 / +8.9 ps, shift +15.8 / +13.8 / +8.9 ps, TNS 0 | func +25.5 / +14.6 / +7.3 ps, shift +25.5 / +14.6 / +7.3 ps, TNS 0 |
| Uncertainty, setup and hold | 30 ps and 8 ps | applied in every mode | applied in every mode |
| H2T and T2H throughput while draining | 1000 beats per 1000 cycles | 1000 and 1000 | 1000 and 1000 |
| Last beat of a full store after the wake acknowledge | at most 520 cycles | 519 | 519 |
| Pass-through latency | at most 8 cycles | 7 | 7 |
| core_clk insertion delay | at most 350 ps | 332.1 ps at SS, 229.1 ps at FF | 334.7 ps at SS, 235.1 ps at FF |
| Skew outside scheduled offsets | at most 80 ps | 47.2 ps at SS, 36.5 ps at FF; sign-off's clock skew 42.4 ps | 54.6 ps at SS, 45.2 ps at FF; sign-off's clock skew 49.4 ps |
| Macro offset against plan (-35 ps SS, -20 ps FF) | within 20 ps | -31.9 ps at SS and -18.6 ps at FF | -25.9 ps at SS and -13.1 ps at FF |
| Port registers about their mean | 30 ps | 18.4 ps host, 20.0 ps tunnel at SS; sign-off's port skew 19.6 ps | 10.7 ps host and **33.3 ps tunnel** at SS (9.7 and 28.1 ps at FF), a miss at SS; sign-off's port skew 28.1 ps, within its 44.5 ps |
| Hold-buffer share | at most 10% of cell area | 3.85% (497.6 of 12,918.5 um2) | 5.73% (754.8 of 13,178.3 um2) |
| SLVT share | at most 35% of cells | 12.52% (10,058 of 80,349) | 14.80% (13,068 of 88,273) |
| Utilization with macros | 48% to 52% at the end | 50.2% | 50.5% |
| Die | 77,500 um2 goal | 233.28 x 326.16 um (76,087 um2) | the same outline |
| Static IR drop per rail | at most 3% | 2.10% (14.7 mV), an estimate | 2.34% (16.4 mV), an estimate |
| DRC markers | 0 | 0 | 0; sign-off's DRC check passed |
| Standard cells | about 67,000 in the corrected specification | 80,349 placed, 39 of the 1,373 spares wired | 88,273 placed, with 1,421 spares in 76 groups, none wired |
| Coverage, lines and branches | 90% | 99.4% and 99.8% | 100% and 100% |
| Mutants caught | 85% of all, 70% in control | 29 of 30 and 20 of 20 | 96.7% and 100% (29 of 30 and 20 of 20); outside the release run, 9 of 9 of the folded lines (`make fold_mutants`), 1 of 1 of the read engine's count of written beats (`make read_mutants`) and 21 of 21 of the class decode and quiet flag lines (`make quiet_mutants`) |
| rtl and equiv checks | every register equal | rtl 6 of 6 and equiv 6 of 6 against release 1.3's changed RTL | rtl 6 of 6 and equiv 6 of 6 against its own RTL |
| Power in the bench's workload | none | 117.8 mW, an estimate | 123.5 mW, an estimate |

Power and IR drop rest on the macros' stated figures and typical-only SRAM views, so they are estimates. Every
figure that depends on macro timing at SS or FF rests on the typical-only SRAM views.

## Release 2.0

Release 2.0 starts a new base. Release 1.3's release run took 278 minutes, release 1.0's flow followed by three ECO
stages, so a further ECO on that chain would not fit in one working session. Release 2.0 is therefore an all-layer
respin of release 1.3's function, with a spare plan to be designed into its floorplan and a faster speed grade.
This part of the work lands its RTL, its bench, its models and the figures from which the grade is chosen.

| Change | Where it is specified | Test |
|---|---|---|
| A wake request sent again replaces a queued one (release 1.1) | specification, section Messages to the far end | parts `queue` and `head` of `+test=pm_counterexamples` |
| An own message that finds the queue full takes the newest entry's place (release 1.3) | the same section | part `outstanding` |
| A message that meets a full queue in a pop cycle takes the freed place, and an own message evicts only when the queue stays full (review row Y6) | the same section, and the interface, section Where requests meet | part `pop_evict`, `make -C model rule_1_3` |
| `ID` reads 0x504D0002, base revision 2 and metal revision 0 | interface, section Registers | `+test=apb` |
| Type 0b01111 is posted and Type 0b11011 non-posted | specification, section Header decode | `+test=credits`, `make bench_bad_inputs`, `make quiet_mutants` |
| The PM engine counts its own messages in the quiet flags of the L0s and L1 decisions | specification, section PM engine | parts `ltr_grant` and `own_message` of `+test=pm_counterexamples`, `make bench_bad_inputs`, `make quiet_mutants` |

The bench is the one that the speed grade's work will be held to. Where the specification gives a range it checks
the range and prints the figure, and each directed case that steps a handshake finds its cycles from the ports. One
run of the whole bench on the RTL with one extra register stage in the read path, made on a scratch copy, passed
all twelve runs with a latency of 8 and a drain of 520 cycles (run 25). The Y6 case fails on release 1.3's rule and
passes on release 2.0's, and the PM message model does the same with a property of its own. Nine mutants of the
folded lines are caught by `make fold_mutants`. The review of release 2.0, a trace of the drain and the bench's
own audit found seven faults (design review, section Review of release 2.0), all fixed or stated, among them the
drain's margin of one cycle, not two, and a TLP that a core reset cuts on an output port.

Run 23 built release 2.0 through placement and its repair at 941, 889 and 800 ps, with every other setting and
the port budgets unchanged, and split the worst path of each class at SS. Placement repair ends at +2.6, -0.2 and
-7.0 ps. At 889 ps every class but the clock-gate enables is estimated to close after the tree with repair alone,
and those enables can be driven from flops with no cycle lost. At 800 ps nine classes need changes, and the two
one-cycle loops need their decisions restructured. The record proposes **889 ps (1.125 GHz)** for release 2.0's
grade, to be confirmed by a layout at that period.

## Releases 1.0 to 1.3

Releases 1.0 to 1.3 are one line. Release 1.0 is the freeze of commit c309aba built to GDS. Release 1.1 changes
the PM engine's wake resend as an all-layer ECO on release 1.0's database, release 1.2 adds 1,373 spare cells as
an ECO on that, and release 1.3 is a metal-only fix on 39 of the spares. Each is rebuilt from release 1.3's
release commit, 8e29a6f, whose `make signoff` rebuilds all four from an empty build folder in one run, and whose
README, release notes and records describe them in full. The ECO scripts, patches, spare plan, metal-only tools
and sign-off configurations of those releases are kept in `release_1_3_eco/` as they are at that commit. Release
2.0's layout needs none of them, the build and CI do not read them, and they run only from a checkout of commit
8e29a6f, as `make release_1_3` runs them.

| Release | Signed off in | Final database | MD5 |
|---|---|---|---|
| 1.0 | run 15 | `build/flow/final.odb` | d1f625529d5ce9d4f71ccfc10fddb65e |
| 1.1 | run 18 | `build/eco/final.odb` | e58af67a93be15447a88a12064228a2d |
| 1.2 | run 20 | `build/spares/final.odb` | a34d6bdcef23b5fb6e1465944b2f4b26 |
| 1.3 | run 22 | `build/metal/final.odb` | d13c9847a5713eea61439c3eb6c26ac0 |

`make release_1_3` clones this repository into `build/release_1_3/`, checks out commit 8e29a6f, puts run 22's
recorded figures (`runs/signoff.csv` of commit 1ecb2c5) beside it so that its record check compares them, runs its
`make signoff` unchanged, and checks the four databases against `runs/release_1_3/checksums.md5`. The clone has
no locked limits beside it, so its lock check has nothing to compare. In run 24 it took 307 min 57 s beside other
work and ended with status 0 (`runs/24_release_1_3_rebuild.rst`).

Four items stay open from release 1.3 and go to release 2.0's spare plan (design review, section Review of release
1.3). 99 of the spares have their output pins under other nets' wires, the fix used M7 and V6 for a few shapes and
so changed 13 masks, six datapath groups have no datapath register within reach and the spare flops' enable and
reset forms are not shown on a database, and the check of untouched paths counts the fix's own nets among the
coupled ones.

## Tools

You need the installed `signoff` command, which is the project's sign-off, and OpenROAD, Yosys (with its built-in
`read_slang`), Verilator and Icarus Verilog 13, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs Debian's `rumur` package and gcc.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants` on release 2.0, beside the flow through placement, `signoff run --early` on the placed database and the floorplan and scan target check, the nine mutants of the folded lines and the read engine's mutant |
| `make function` | The sign-off command's lock, design, bench, coverage and mutant checks on the RTL |
| `make fold_mutants` | Applies each mutant of the folded lines in `tests/cases/fold_*.patch` to a copy of the RTL and bench, and passes only when the one bench run that must catch it fails first with its expected message |
| `make read_mutants` | The same for the mutant of the read engine's count of written beats in `tests/cases/fold_read_second_write_inverted.patch`, which the drains of `+test=resets` must catch |
| `make quiet_mutants`, `make grade_mutants`, `make bench_bad_inputs` | The same for the 21 mutants of the class decode and quiet flag lines and the 16 of the grade's changed lines, and the bench's bad inputs, among them the RTL before each of the class decode and quiet flag mends, outside CI |
| `make synth` ... `make eco`, `make gds` | One flow stage each, saving a database in `build/flow/` (synth, floorplan, place, repair, clock, post_clock, scan_hold, global_route, route, eco) |
| `make signoff` | Rebuilds release 2.0 to GDS and runs the full sign-off command on `signoff/easterly_pme.toml` with the project's own checks beside it: scan shift through every chain, the four-state check, the floorplan and scan targets, the skew schedule, the cell shares and the paths that the ECO stage left alone. The hand-off views and their checks follow. Run 31 ran it on release 2.0 at commit 05b5c4c |
| `make release_1_3` | Rebuilds releases 1.0 to 1.3 from release 1.3's commit and signs off release 1.3, as above |
| `make period_study` | Builds the RTL through placement and its repair at 941, 889 and 800 ps in `build/period/` and reads each period's path classes with `scripts/period_paths.tcl` |
| `make spare_checks` | The spares' reach, their pins under other nets' wires on the final database (`make spare_pins`), the enable and reset forms of the spare flops in simulation (`make spare_forms`), each with its bad input |
| `make port_timing`, `make stage_paths` | The worst input's setup at SS and hold at FF on the final database, and the path classes of run 23 after placement repair and after the tree |
| `make eco_inputs` | The ECO stage's marker and guide readers on good and bad inputs |
| `make scan_shift` | Writes the final netlist and shifts a pattern through each of the 18 chains in Verilator |
| `make xcheck` | Four-state Icarus simulation of the final netlist: no control output is unknown after reset |
| `make skew_schedule`, `make cell_shares` | The skew schedule at SS and FF, and the hold-buffer and SLVT shares, of a database |
| `make eco_untouched` | Times again each recorded path that the ECO stage left alone and compares it with its slack before the ECO |
| `make check_floorplan`, `make check_final` | The floorplan and scan targets on the placed or the final database |
| `make report_bad_inputs` | Shows the skew-schedule, cell-share and untouched-path checks failing on bad inputs |
| `make handoff` | Writes the hand-off views from the final database (GDS, netlist, LEF with the M7 bands open, Liberty at SS and FF, SPEF, the SDC of each mode, the pin order) and checks each against the database or flat timing, with a bad input for each check |
| `make images`, `make picture` | Draws the routed block with an excerpt of its worst paths, or the repaired placement |
| `make prove` | Proves the read engine's written-before-resolved implication and its two surviving mutants equivalent, in SymbiYosys |
| `make model`, `make -C model rule_1_3`, `make -C model old_rule`, `make -C model answer_drop_rule` | Runs the Murphi models, the PM messages with a far end of one and of three requests in flight and the store pipeline, in about seven minutes, and shows the PM model failing with release 1.3's and release 1.2's queue rules and with release 1.3's rule for answers |
| `make -C model far_requests_window_3` | The several-requests model with a window of three newer numbers, outside CI |

CI runs `.ci/run`, which installs its packages and calls `make test`. A clean clone of commit a8c25c9, with the drain checks and the read engine's mutant, passed it in 24 min 46 s (1,486 s) from an empty HOME on an otherwise idle machine. A clean clone of commit b9fb59c passed it in about 40 minutes from an empty HOME with `CI_JOBS=3` at a lower priority beside run 31's detailed route. A clean clone of commit 426d56e, with the long-wire limit and the spares' output blockages, passed it in 42 min 46 s (2,566 s) from an empty HOME with `CI_JOBS=3` at a lower priority beside run 29's 12-thread detailed route. A clean clone of commit 70495ff, with the
class decode and quiet flag cases in the bench, passed it in 32 min 18 s (1,938 s) from an empty HOME beside a
12-thread detailed route and other layout work, so that figure is not the CI time on an idle machine. Commit
3c95d78 passed it in 15 min 58 s (958 s) beside a layout trial on eight cores, and commit c97918c in 12 min 58 s
(778 s) on an otherwise idle machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `rtl/easterly_pme.sv` |
| `tb/` | The self-checking testbench, its reference model and the models of the link controller and far end |
| `tests/` | The scan shift and four-state benches, the ECO input test, the mutants of the folded lines and the read engine, and the bad inputs of the project's own checks (`tests/cases/`) |
| `model/` | Murphi models of the PM message protocol and the store pipeline |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | The Tcl flow library, the skew-schedule plan, the period study and the make fragments |
| `scripts/` | The floorplan, scan, skew-schedule, cell-share, untouched-path, hand-off, four-state and period-study checks |
| `signoff/` | The sign-off configuration, the locked limits, the coverage exclusions and the pending list |
| `release_1_3_eco/` | The ECO and metal-only scripts of releases 1.1 to 1.3, which run at commit 8e29a6f |
| `handoff/` | The small hand-off views of release 2.0 (run 31), with their checks' summary |
| `doc/` | Specification, interface, design review, integration notes and release notes |
| `runs/` | The table of runs, a record of each run that decided something, the release reports and `signoff.csv` |

## Known weaknesses

- The detailed placement after the tree does not repeat exactly, so the global routes and every later stage
  differ from run to run. From the same clock database, `optimize_mirroring` mirrored 38,768, 38,767 and 38,769
  cells in runs 29, 30 and 31, and the mirror count is the first line in which the stage's logs differ. OpenROAD's
  pull request "dpl: make optimize_mirroring deterministic" addresses this step, and whether the installed build
  (26Q2) carries it was not checked.
- Routed, the tree clocks the tunnel input registers at the east edge between y = 86 and 121 um 14 to 24 ps after
  the mean of the core_clk registers, and the credit tracker 10 to 15 ps before it (run 28, on run 27's trial F).
  Placement estimates and global routes do not tell these leaves from others, so the tree stage has no rule that
  levels them, and the header decode's paths from them carry the skew.
- The spares' pin blockages of the ECO stage leave open the stretches that a pin's own wires hold (4,345 in run
  31's last search) and 9 stretches too narrow for a blockage beside them, so a later fix that routes a tie again
  opens those tracks to other nets. A narrow stretch is widened to the M2 end-of-line width, up to 8 nm past the
  pin's bar.
- The ECO stage's detailed route stopped on DRT-1231 at a scan-enable pin that the round had not touched in runs
  29, 30 and 31, and ran again in a session of its own with that net's wires removed.
- Parts `ltr_grant` and `own_message` take the lead from a message's pending edge to its send edge as a fixed 7
  and 6 edges, which the ports do not show, and count as planned a trial whose grant holds the message. They
  sweep only the periodic LTR message, not one made pending by an absorbed far-end LTR, and the first failure
  lines of the class bad inputs name `host_in`, so the `tun_in` half is seen failing only with `+keep_going`.
- The spares' pin access track for SDFHx1 CLK and XNOR2x2 A and B follows what the router did in two routed
  windows, not a derivation, and the pin check judges M1, V1 and M2 only. The flop forms are simulated, not routed
  or timed.
- Part ``pop_evict`` fails falsely with a 9-entry egress FIFO and then lets release 1.3's rule pass (design
  review, Q10). The bench is locked, so the specification states which designs break its calibration.
- The drain's last beat leaves at edge 519 of 520, so any further register on the path from `tun_in` to the hold or
  in the read pipeline reaches the limit. The extra read stage of run 25 lands exactly on 520.
- The PM message model with several far-end requests outstanding lets a request of the engine see two newer
  numbers, not three, in ``make model``, so that it runs within five minutes. ``make -C model far_requests_window_3``
  runs the window of three outside CI (244 s). The model offers an answer in the same step as an own message,
  where the RTL offers it a cycle later.
- Part `pop_evict` calibrates the delay from a pop to `tun_out` on an idle output and assumes the same delay in a
  drain. A design that bypassed an empty queue would move the aim by a cycle, and the case could fail falsely or,
  with a move the other way, let release 1.3's rule pass.
- The queue, head, outstanding and pop_evict parts trust the number of egress places that they measure at
  `tun_out`. A design that lost a place is left to the workload's throughput check.
- The bench's LTR window follows the timer's expiry range and cannot catch an interval about 10% too long.
- The bench cannot show the sixth APB wait state, which needs a late metastable capture, so it holds the first
  access after an APB reset to five.
- The decision-latency checks of cases M1, M2 and retrain hold every later request to the latency measured on the
  first, while the specification says only "at the earliest".
- `make fold_mutants` builds the bench nine times, some three minutes each, so it takes about half an hour when
  the mutants run one at a time. Three of its mutants share the far end's message about request numbers and are
  told apart only by the round in which they fail.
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
- The router's moves of untouched nets remain the stage's main hazard. In run 20's first round the reroute of the
  input net of `tun_in_data[501]` shortened it from 19.6 to 12.6 fF, and its hold at FF fell from +9.7 to -9.1 ps
  until the next round padded it. The 1 ps guard covers small moves only, and the stage meets its margins by
  repairing again in the next round.
- Skew outside the offsets was 42.5 ps at SS in run 11, 65.9 ps in run 13 and 46.0 ps in runs 14 and 15, with the
  same tree script on netlists and placements of their own. A trace of the register arrivals at SS (midway between
  early and late) on the final databases found run 13's mean 11.8 ps below run 15's, while its latest sinks, the
  T2H read-data registers, stayed within 1 ps of run 15's. On the path to them, run 13's upper levels took 39.3 and
  41.6 ps against 48.2 and 50.2 ps in run 15, but its leaf buffer took 51.9 ps against 36.7 ps. Why the builder
  loaded that leaf buffer more heavily in run 13 is not traced.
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
- The drain check judges an edge only while the oldest held beat was taken 8 or more edges before, and it assumes
  that the drain's TLPs came without gaps inside them, as in the drains of `+test=workload` and `+test=resets`. A
  beat that waits for a successor taken late would fail it falsely, so it is not applied to random traffic.
- The six drains of `+test=resets` start 171 edges apart after their core resets, so they meet the zero of a 10-bit
  count that drifts by one or two steps in each idle edge. A count that drifts at another rate may pass its zero
  outside every drain. The workload's H2T drain also shows the read engine's mutant, where it passes its zero 1,478
  edges into the drain, but only by where its phase falls in that run.
- The LEF and pin-order checks' bad inputs are patches against the views of one database, which the two releases
  share. `tests/cases/handoff_bad_patches.py` writes them again, and it must be run whenever the pins change. The
  Liberty check's bad inputs are written from each run's views by `tests/cases/handoff_liberty_bad.py`, since the
  patches of release 1.0 did not apply to the ECO database's views. The slowed arc must also become the worst of
  its group, which took 300 ps in run 14 where 100 ps had served before.
- signoff's crossing check does not see a chain that runs from a synchronizer's first stage into another flop's SI.
  The stitcher's order check and the trace in the scan shift simulation are the only guards.
