Run 2: store path fixes and placement repair
============================================

The store RTL was changed at the causes found in run 1, and the flow gained a repair stage after placement
(``repair_timing`` with SS and FF loaded, then legalisation). The run is the CI run of commit 7c644dc in a clean
clone, ``make test``, with 8 OpenROAD threads.

RTL changes
-----------

- The header is decoded from the ingress port register, and 30 decoded bits travel with each beat through the
  skid buffer, so the classifier stage only selects them.
- The skid data select is split into 16 slices of 32 bits, each with its own copy of the skid count and head.
- The allocate pointer, buffer count, resolved end and the counter steps are computed ahead, and the late decision
  only selects one of them. The status counters count a registered event.
- The credit tracker presents the available credit sums and computes the count after consumption in parallel.
  ``fc_valid`` has a flop of its own.
- The read engine computes the next read pointer and written count ahead, and the bank of the staging head is a
  flop.

The store's ports behave exactly as before. Every bench run passes, with the same workload figures.

Results
-------

::

    place:   tns max -5692.5   wns max -200.4
    repair:  tns max 0.0       wns max 0.0     worst slack max 0.3
    [INFO RSZ-0051] Resized 57 instances: 26 up, 0 up match, 0 down, 31 VT
    flavour L   21841 cells  32.6%
    flavour R   39396 cells  58.8%
    flavour SL   5798 cells   8.6%
    PASS utilization 51.7% with macros (target 50% within 5 points)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Synthesized cells
     - 61,985
     - 62,386
   * - WNS after placement (ps)
     - -365.5
     - -200.4
   * - TNS after placement (ps)
     - -90,823
     - -5,692.5
   * - WNS after placement repair (ps)
     - not run
     - +0.3
   * - Placed cells
     - 66,675
     - 67,037
   * - Utilization with macros
     - 51.5%
     - 51.7%
   * - SLVT share
     - 8.1%
     - 8.6%

Setup at SS now meets the period at placement with ideal clocks, inside the target of -47 ps. ``signoff run
--early`` on the repaired database passes lock, placement, exceptions, constrained and sdc in both modes, and the
floorplan check meets every target. Hold is not judged here, because the clocks are ideal. Run 3 carries the
design through the clock tree.
