Run 27: repair margins and the credit tracker at 889 ps
========================================================

Run 27 lays out release 2.0's RTL with its spares at 889 ps, with the two header-decode mends and the PM engine's
quiet flags of the specification (sections Header decode and PM engine) in the RTL, and judges three placement
and repair ideas for the classifier's paths from the header bits at placement repair, after the tree and at global
route, routes the best of them, and finds why its route did not converge. No trial reached the ECO stage. Every
trial started from one synthesis and one floorplan, beside other work on the machine, so the stage times are not
figures of the flow. None is a release run.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Trial
     - Flow
     - Threads
   * - A
     - The flow of commit 6bea4b1: port registers beside their pins, the spares stage, every repair aiming at
       zero slack
     - 8
   * - B
     - Trial A with each credit tracker's free counts placed behind its header registers before global placement
     - 4 and 8, stopped after placement repair
   * - C
     - Trial B with each descriptor queue's return registers placed there too
     - 4 and 8, up to the tree, stopped at global route
   * - D
     - Trial A with placement repair aiming at 15 ps and the repair after the tree at 10 ps
     - 3 for repair, 6 after it, route 10
   * - F
     - Trial D's global route with the blockages inside the spares' tie cells removed
     - route 12

Stages
------

WNS and TNS in ps at SS, func, from each stage's report. Placement repair uses ideal clocks, the tree stage
propagated clocks on placement estimates, and global route the global routes.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Stage
     - A
     - B
     - C
     - D
   * - Placement
     - -204.8 / -33,945.9
     - -299.2 / -61,281.5
     - -316.1 / -43,755.3
     - as A
   * - Placement repair
     - -1.0 / -1.5
     - -8.1 / -18.2
     - -0.7 / -1.2
     - +13.1 / 0
   * - After the tree
     - -1.2 / -1.2
     - not run
     - -18.8 / -123.3
     - +10.0 / 0
   * - Global route
     - -35.5 / -932.5
     - not run
     - not run
     - -28.4 / -701.2

Moving the free counts to the edge shortened the paths from the header bits, but the return registers of the
descriptor queue, which stand by the queue's macro, then reached the counts from across the core, and placement
repair ended at -8.1 ps on ``return_data`` into ``credit_error_count``. With the return registers at the edge as
well, the paths from them into the ingress counters in the middle of the core ended at -18.8 ps after the tree.
Both were stopped.

The margins of trial D cost almost nothing. After the tree its design area is 36,678 um2 against trial A's
36,672 um2, with 9,293 SLVT cells against 9,165, and at global route 36,876 against 36,880 um2. Its worst path at
global route runs from ``port_data[91]`` of the T2H ingress to ``credit_error_count[14]``. Of its 822 ps, 144.9 ps
is the buffer that carries the header bit from the east edge into the middle of the core, and the launch register
at the edge is clocked 60.7 ps after the capture register (18.3 ps of it given back as reconvergence pessimism).

Classes
-------

Worst slack in ps at SS of the classes nearest zero, from ``scripts/period_paths.tcl``, after placement repair
(ideal clocks) and after the tree (propagated clocks, placement estimates).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Class
     - A, repair
     - D, repair
     - A, tree
     - D, tree
   * - Credit tracker
     - +0.3
     - +17.1
     - +0.6
     - +12.3
   * - ``credit_error_count``
     - -1.0
     - +13.1
     - +1.4
     - +11.0
   * - ``byte_rule_count``
     - +6.1
     - +14.7
     - +2.3
     - +10.6
   * - Next-beat address loop
     - +27.6
     - +27.6
     - +18.3
     - +17.9
   * - Clock-gate enables
     - +353.7
     - +353.5
     - +13.6
     - +13.4
   * - ``tun_out_ready``
     - +84.3
     - +84.3
     - +10.1
     - +10.0

The margins move the classifier's classes by about 10 ps after the tree and leave the others where they were.

Routing
-------

Trial D was routed on 10 threads. The detailed router went from 25,017 violations in its first iteration to 68 in
its ninth and then held 67 to 68 for several more, and it was stopped. Every marker of its tenth-iteration report
but one lies inside a tie cell of the spares (64 TIEHIx1 and 3 TIELOx1), 17 Short and 17 Cut Short markers on M2
and V1 and 33 end-of-line keep-outs on M2, each between the tie net and the blockage that the spares stage had
drawn over the tie cell's own output pin. The remaining one is a Metal Spacing marker on M3 outside every spare.

A metal-only fix takes a spare's input off its tie and never moves a tie's output, so the tie cells' pins need no
blockage. The spares stage now leaves them open, and the pin check judges the logic spares only. To judge that
without a new placement, trial F is trial D's global route with the 684 blockages inside the 152 tie cells
removed, routed again on 12 threads.

Trial F routed in 5,192 s (20.2 GB peak) beside other work and ended with 0 violations: 24,918 in the first
iteration, 348 in the fourth, 49 in the sixth and seventh, then 4, 3 and 0. Its last markers before the end were
ordinary nets (``_36765_``, ``scan_enable_net_1_295``, a skid entry's gated clock and the supplies), none of them a
spare's tie.

``scripts/check_spare_pins.py`` on trial F's routed database (24 s) judges 4,017 pins of 1,269 logic spares and
fails, as it must, on four spare outputs under another net's M2 wire: ``spare_2_1_oai21_2``,
``spare_6_10_nand2_1``, ``spare_extra_3_nand2_1`` and ``spare_extra_6_aoi21_1``. The blockages leave one access
track open beside each pin, and another net took that track in these four. 150 pins lie under their own group's
tie wires only and are not counted. P1 is therefore not met on this database.

Trial F's routed database, extracted with the platform's rules and timed at SS in func in one session
(``report_checks`` after ``read_spef``, not the ECO stage), reads -22.3 ps of setup and a TNS of -110.9 ps. The
seven worst endpoints are T2H credit tracker registers (``data_free[11]`` -22.3 ps, ``header_free[9]`` -15.9 ps,
``data_free[22]`` -14.4 ps), then ``credit_error_count[14]`` at -5.0 ps. Run 26's routed trial without margins or
spares read -18.0 ps before its ECO. The margins bought about 10 ps on these paths after the tree, and routing
took them back, so the repair margins alone do not close the class. The paths start at the header registers on
the east edge, which the tree clocks about 60 ps after the credit tracker in the middle of the core, and carry the
header bit across some 100 um before the decode.

Function check
--------------

The RTL of the trials, with the class decode and quiet flag mends and the bench's new cases, passes ``signoff run
--only lock,design,bench,coverage,mutants``: all 12 bench runs pass with 1000 and 1000 beats per kcycle, a drain of
519 cycles and a pass latency of 7, lines 810 of 810 and branches 410 of 410 are covered, and 29 of 30 mutants (the
listed survivor 23) and 20 of 20 control mutants are caught. ``make bench_bad_inputs`` sees all 7 bad inputs fail
as they should, the three new ones being the RTL before each mend, and ``make quiet_mutants`` catches 21 of 21.

Open
----

* No trial of this run reached the ECO stage, so setup and hold on routed and extracted parasitics after the ECO,
  the sign-off run and the release run are open. The next layout is release 2.0's release run, with the repair
  margins and the tie cells' pins open, which trial F stands for only from its global route on.
* Four spares of trial F have an output pin under another net's wire. The free access track needs a guard that
  other nets cannot use, or the check a rule for it.
* Trial F's blockages are trial D's less those inside the tie cells. The spares stage as committed also moves the
  access tracks of the pins beside the ties, so its own routed result is not yet seen.
