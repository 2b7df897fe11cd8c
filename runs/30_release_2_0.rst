Run 30: release 2.0 with the spares' inputs blocked
===================================================

Run 30 is the second release run of release 2.0, after run 29's spare pin check failed on one spare input. It
is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone, with ``build/`` pointing at an empty folder. The RTL
is that of commit 47e008a, as in run 29. The flow differs from run 29's in two places: the ECO stage blocks the
open stretches of the spares' tied inputs as well as their open outputs, in every round (commit 8ec1fd4), and the
global route stage repairs setup a second time when its routes after legalizing leave setup failing (commit
a98358c). The trial of the ECO change on run 29's routed database, trial J, ran beside it with 3 threads.

First invocation, commit 8ec1fd4
--------------------------------

The stages up to the tree's hold repair gave run 29's figures, but not its databases. ``repair.odb`` and
``clock.odb`` have run 29's MD5 sums, and ``post_clock.odb`` does not. From the same clock database and the same
scripts, the detailed placement after the tree mirrored one cell fewer::

    [INFO DPL-0020] Mirrored 38767 instances        (run 29: 38768)

The global route stage then ended 0.1 ps past its gate and stopped the run::

    Global route: worst setup slack -50.1 ps, worst hold slack -18.0 ps
    Error: global_route.tcl, 49 timing is too far from met for detailed routing

Its setup repair had reached -13.6 ps on the first global routes (one endpoint). The routes made again after
legalizing gave -50.1 ps, TNS -357.2 ps, on ``u_h2t_store.ingress.port_data[129]`` to the credit tracker's
``header_free[22]``: the port register's QN drives 16.9 fF with a 222.6 ps slew and 143.0 ps of delay, and it is
clocked 40.4 ps after the capturing register. The repair had not seen that load, since the net's route changed
after it.

Second invocation, commit a98358c
---------------------------------

The stage now times the routes after legalizing and, while setup fails, repairs once more and routes again.
``make signoff SIGNOFF_RECORD=--record`` was given again in the same clone and build folder after ``git pull``. Make
kept the databases up to the global route stage's input, whose scripts the commit does not change, and ran the
rest.

Stages (s): synth 145, floorplan 31, place 387, spares 214, repair 1,030 (+15.2 ps), clock 150, post_clock 972
(+5.4 ps, hold +7.6 ps), scan_hold 115, global route 802 at commit 8ec1fd4 (stopped) and 1,009 at commit a98358c
(-83.0 ps before repair, -50.1 ps after the first repair, -6.3 ps and TNS -33.5 ps after the second, hold -17.2 ps,
no overflow), route 3,834 (20.5 GB), eco 3,780.

ECO stage
---------

Routed and extracted, the block had -13.0 ps of setup at SS (TNS -54.7 ps, 9 endpoints) and -17.4 ps of hold at
FF (TNS -514.0 ps, 74 endpoints). Round 0's search blocked 1,298 stretches of spare pins, found 3,799 held by
their own wires and 9 too narrow, and listed 24 nets to route again. One round met timing at both corners with no
slew, capacitance or DRC marker: 249 cells added, 3 resized, 12 swapped in their footprint, one DRT-1231 retry.
Round 1's search found 2 new stretches and no net over a spare's pin. The untouched endpoints moved by at most
-2.2 ps of setup and -0.5 ps of hold. The final database has the MD5 sum b7e94f3b9a62c81b954fc66dc8f1231b.

Sign-off and the project's checks
---------------------------------

The sign-off command's verdict::

    SIGNOFF PASS easterly_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare checks pass::

    PASS spare_reach: every unit cell lies within 20 um of a spare of each kind
    PASS check_spare_pins: no pin of the 1269 spares lies under another net's wire or via on M1, V1, M2
    PASS spare_flop_forms: 26 forms on 13 spare flops load, hold and reset as expected

The hand-off views' LEF check fails, so ``make signoff`` fails::

    FAIL V1 free region (154.890 164.250 154.907 164.304) crosses the block
    LEF check: 29412 failures

The free regions are the openings that the abstract leaves in its obstructions, and the failing ones lie on V1 and
M2 beside the spares, where the ECO stage's new blockages meet drawn shapes. Their cause, traced afterwards, is
in run 31's record. The figures of the sign-off report and the project's reports beside it were not read out,
so the README keeps run 29's table. The remaining hand-off steps were still running when this record was written.
