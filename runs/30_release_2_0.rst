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
