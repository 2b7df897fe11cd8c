Run 25: release 2.0's bench, its Y6 case and one extra read stage
=================================================================

Release 2.0 holds release 1.3's function in its RTL. Run 25 gathers the runs that show its bench complete: the
function check on the RTL, the Y6 case and the PM message model on release 1.3's and release 2.0's queue rules, the
mutants of the folded lines, and one run of the whole bench on the RTL with one extra register stage in the read
path. Each was run on the commit named with it.

Function check
--------------

``make test`` on a clean clone of commit 318f542 ran the function check (``signoff run signoff/easterly_pme.toml
--only lock,design,bench,coverage,mutants -j 4``) beside the flow through placement and the nine mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 757 s
    PASS  coverage     5 of 5 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 856 s
    figures: bench_h2t_beats_per_kcycle=1000 bench_t2h_beats_per_kcycle=1000 bench_h2t_drain_cycles=519 bench_pass_latency_cycles=7

The coverage items read "100 % (at least 90), 809 of 809 covered" for lines and "100 % (at least 90), 401 of 401
covered" for branches, and the mutant items "29 of 30 caught (2 others proved equivalent, 1 set aside)" and "20 of
20 caught".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 22)
     - Release 2.0 (run 25)
   * - Bench items
     - 17 of 17
     - 17 of 17
   * - Coverage, lines and branches
     - 99.38% and 99.75%
     - 100% (809 of 809) and 100% (401 of 401)
   * - Mutants, all and control
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
   * - Throughput, drain, latency
     - 1000 and 1000, 519, 7
     - 1000 and 1000, 519, 7

The survivor is the one of release 1.3, mutant 23, bit 6 of the reset value of the read engine's ``written``
counter, which ``make prove`` shows equivalent at the engine's ports (``signoff/pending``). Release 1.3's other
survivor is not drawn on release 2.0's RTL, where the number 110 falls on an egress term that the workload catches.
Part ``m3``, a far-end wake request while the engine waits for a grant, reaches the engine's lines and branches
that release 1.3's bench left uncovered. The twelve runs take about 3 s of simulation together.

Y6 on both rules
----------------

Part ``pop_evict`` of ``+test=pm_counterexamples`` holds the engine in PCI-PM L1 with ``tun_out`` stopped, lets the
far end send as many enter requests as the measured egress places plus four (11 on release 2.0), so that their
rejects fill the egress and the four queue entries, and then reports L0, which queues the engine's wake request.
A calibration round measures the delay from the release of ``tun_out`` to the first queued reject (11 cycles) and
from the L0 report to the wake request on an idle ``tun_out`` (9 cycles). Three rounds then aim the wake request at
the cycle before, the cycle of and the cycle after the head's pop. Release 1.3's rule was put back in a scratch
copy of the RTL with release 2.0's ID, so that only the queue rule differs.

.. list-table::
   :header-rows: 1

   * - Rule
     - Part ``pop_evict``
     - PM message model
   * - Release 1.3
     - ``BENCH FAIL 12579000 pm_counterexamples: Pop evict: round 2: reject 34, the newest answer, was lost although the wake request met the full queue in the cycle in which its head left``
     - ``make -C model rule_1_3``: "an own message evicts an entry only from a queue that stays full" fails after 6 rules (1,898 states)
   * - Release 2.0
     - BENCH PASS; round 2 sends reject 24 to reject 34 and then wake 29 after the release
     - ``make model``: 1,147,894 states with one far-end request and 1,104,481 with several, no error

Mutants of the folded lines
---------------------------

``make fold_mutants`` in the same ``make test`` applied each patch of ``tests/cases/fold_*.patch`` to a copy of the
RTL and bench and ran the one bench run that must catch it:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Mutant
     - Run
     - First failure
   * - ``own_evict_stuck_low``
     - part ``outstanding``
     - Outstanding: no wake request after the release carries the latest number 31, the one that the engine waits for
   * - ``own_evict_index_at_tail``
     - part ``outstanding``
     - Outstanding: round 3 sent ... wake 31, ack 29, ... expected ... reject 28, ack 29, reject 30, wake 31 first, with ack 31, reject 32 lost
   * - ``own_evict_wake_replace_dropped``
     - part ``outstanding``
     - far end: wake request carries request number 30, expected 31
   * - ``own_evict_full_weakened``
     - part ``outstanding``
     - far end: wake request carries request number 28, expected 29
   * - ``metal_revision_wrong``
     - ``+test=apb``
     - apb: register 000 reads 504d1002, expected 504d0002 (mask ffffffff)
   * - ``head_hold_removed``
     - part ``head``
     - Head: wake request 75, the target resend, never left tun_out, and 74, the number that it replaced at the queue head, did
   * - ``pop_append_dropped``
     - part ``pop_evict``
     - Pop evict: round 2: the wake request carries number 30, not 29, so the one that the report of L0 queued was lost
   * - ``pop_evict_kept``
     - part ``pop_evict``
     - far end: wake request carries request number 29, expected 30
   * - ``base_revision_wrong``
     - ``+test=apb``
     - apb: register 000 reads 504d0001, expected 504d0002 (mask ffffffff)

All nine were caught in the round that the target expects. ``make bench_bad_inputs`` shows the two reset cases of
the review (design review, Q2 and Q3) failing on four bad inputs, outside CI: ``fc_valid`` kept through a core
reset ("port checker: fc_valid high while core logic is in reset"), core registers never refused ("port checker:
core register 004 served 1 APB edges after its domain left reset"), the cut-TLP bound tightened to two edges
("resets: tun_out took a beat at edge 10602, 3 edges after core_rst_n fell") and the APB bound set to four ("read
whose setup phase was 0 edges after the cycle of the apb_rst_n rise took 5 wait states").

One extra read stage
--------------------

A scratch copy of the RTL, not committed, adds one register stage after the bank mux in ``pme_read_data``, moves
the read sideband with it in ``pme_read_sideband``, and deepens the egress FIFO in ``pme_store`` from 5 to 6
entries, so that the read engine reserves 7 egress places. On the bench of commit 318f542 it gave:

.. list-table::
   :header-rows: 1

   * - Figure or run
     - RTL of release 2.0
     - With the extra stage
   * - ``pass_latency_cycles``
     - 7
     - 8, the limit
   * - ``h2t_drain_cycles``
     - 519
     - 520, the limit
   * - ``h2t_beats_per_kcycle``, ``t2h_beats_per_kcycle``
     - 1000, 1000
     - 1000, 1000
   * - Egress places measured by the queue part at ``tun_out``
     - 7
     - 8
   * - The twelve runs
     - BENCH PASS each
     - BENCH PASS each

The staged run was ``signoff run signoff/easterly_pme.toml --only design,bench -j 3`` in a scratch project with
the patched RTL and the bench of commit 318f542, which gave bench 17 of 17 items.

On the bench of commit 88c285a, before the bench's changes, the workload run failed with "traffic did not drain",
since the bench flushed its sources in the middle of a TLP once the output came one cycle later, and
``pm_counterexamples`` failed with "Queue: 9 wake requests after the release, at most 7 older ones and the latest
expected", since the queue part assumed seven egress places. Both were bench faults (design review, Q7). Three bad
inputs on the staged copy failed as they should: the FIFO left at 5 entries gave 858 beats per 1,000 cycles and a
drain of 605, one egress credit too many stopped ``+test=random_ready`` on the egress overflow assertion, and a
sideband valid one stage early failed the workload at once.

Not run
-------

The staged RTL was run through the bench only, not synthesized. No gate-level simulation of release 2.0 was run,
since it has no layout. The function check's mutant draw is the sign-off command's own, from the expressions'
text. It put two mutants on the line of ``queue_write`` (mutants 91 and 106, ``!wake_replace`` stuck at 1 and
``push && !queue_repeat`` stuck at 0), both caught, and none on its pop term or on ``own_evict``, which ``make
fold_mutants`` covers.
