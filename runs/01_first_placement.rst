Run 1: first synthesis and placement
====================================

The first RTL was synthesized and placed on the designed floorplan with no timing repair, to count the cells,
fix the outline and find the long paths. The flow was ``make place`` with 8 OpenROAD threads.

Size
----

The first synthesis gave 59,446 cells (59,434 standard cells and 12 macros), 8,090 um2 of standard cells and
15,951 flip-flops. That is 24% above the planned 48,000 cells with ``STAGE_DEPTH`` at 2. A depth of 3 adds a
third staging entry of 512 bits in each half of each store and moves the count further from the plan, so
``STAGE_DEPTH`` stays at 2 and the specification's planned size was corrected instead. The outline was fixed from
this figure: the cells, their scan twins and 10% growth, with the macros, fill half of a core of 220.32 by
308.88 um (1.402 to 1).

Timing
------

::

    tns max -90822.9
    wns max -365.5
    Design area 35072 um^2 52% utilization.
    [INFO RSZ-0027] Inserted 1216 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 1319 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 2167 buffers in 912 nets.

728 endpoints failed, almost all in the two stores' ingress.

.. list-table::
   :header-rows: 1

   * - Startpoint group
     - Endpoint group
     - Endpoints
     - Worst (ps)
   * - H2T ``ingress.skid_head``
     - ``ingress.byte_rule_count``
     - 16
     - -365.5
   * - H2T ``ingress.skid_head``
     - ``credit_tracker.data_free``
     - 36
     - -310.3
   * - H2T ``ingress.skid_head``
     - ``ingress.beat_data``
     - 318
     - -134.1
   * - H2T ``engine.loop.stage_head``
     - ``engine.loop.read_pointer``
     - 1
     - -151.1
   * - T2H ``credit_tracker.active``
     - ``tun_fc_valid``
     - 1
     - -75.0

Diagnosis
---------

The worst path leaves the skid buffer's head select, a single flop that drives the select of every data bit
through four buffer levels, then runs through about 23 gates of header decode, byte rule and credit compare in
the same cycle as the counters it updates. The read-engine loop had a chain of five OR3 gates, and
``tun_fc_valid`` left through the tail of a buffer tree instead of its own flop.

Fix
---

The header is now decoded from the port register and the decoded fields travel with each beat through the skid
buffer, the data select is split into 16 slices with their own copies of the skid count and head, pointers and
counters are computed ahead so that the late decision only selects, and ``fc_valid`` has its own flop. Run 2 has
the result.
