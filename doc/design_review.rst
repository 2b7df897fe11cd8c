Easterly-PME design review
==========================

The specification was reviewed before any design work by reviewers who had no part in writing it and who had only
the requirements and the specification. They worked concrete cases through it, recomputed its budgets and reported
only faults that they could show with a failing case. A second review of the PM engine, the crossings and the
resets followed, with the same rules. Every accepted finding was fixed in the specification before the RTL was
written. The tables keep each finding with its severity, its fix or the reason for none, and the test or run that
covers it.

A bench run is named as the testbench prints it, a flow run by its stage and report, and a model by its Murphi
file.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A 4-DW memory read (no data credit) and a 3-DW configuration write of one DW (one data credit) had the
       same descriptor, so the tracker could not tell what to return. Returning 1 lifts the limit above the buffer,
       returning 0 leaks non-posted credits until traffic stops.
     - high
     - The descriptor carries the data credits charged at ingress, and exactly that is returned.
     - Bench run (run name to follow): reads, configuration writes and messages with and without data in every
       class for longer than one credit wrap, limits checked against a buffer model in every cycle.
   * - R2
     - A registered output ready cannot pop the beat sent at the next edge, so a beat is repeated or the port
       sends only every other cycle (500 beats per 1,000 cycles, a drain of about 1,030 cycles).
     - high
     - ``host_out_ready`` and ``tun_out_ready`` go straight to the output clock-gate enables and the FIFO pop,
       the only unregistered ports (441 ps on the east edge).
     - Workload figures ``h2t_beats_per_kcycle`` and ``t2h_beats_per_kcycle`` of 1000. Bench run (run name to
       follow) with random output ready, no beat lost or repeated. Placed timing of both ready paths (run name to
       follow).
   * - R3
     - With a PASID prefix and 48 bytes of data, 292 posted writes need 584 beats, while the old rule of
       1 + floor(d/4) beats per TLP admitted them in 511. Held TLPs are overwritten.
     - high
     - The largest admitted overhead is 36 bytes, so the store keeps 1.5 H + D/4 <= 512 beats over the
       advertised credits. Length enforcement (R9) stops a TLP at its charged length.
     - Bench run (run name to follow): a held store filled with 2-beat TLPs of four prefix DWs, a digest and
       32 bytes of data to exactly 512 beats, then one more TLP that must find no credit.
   * - R4
     - With a read issued in every cycle there is no slot for an LTR message between TLPs, or its FIFO entry
       overflows the egress when ready falls in that cycle.
     - medium
     - A pending message makes the read engine skip one issue at the next TLP boundary and counts as a beat in
       flight.
     - Bench run (run name to follow): LTR updates and PM messages during back-to-back 5-beat and 1-beat TLPs
       with random output ready. Each message appears between TLPs within a bounded time, and no beat is lost.
   * - R5
     - Timer start and stop sent as toggles from core_clk to ref_clk merge within one ref_clk period, so a timer
       misses a stop and expires early. A ``ref_rst_n`` alone turns the expiry toggle back and fakes an expiry.
     - high
     - Each timer's wanted state (run bit, 2-bit generation) crosses as a held bus with request and acknowledge.
       Expiries carry their generation, and both ends of a crossing go idle while either domain is in reset.
     - Bench run (run name to follow): idle and busy toggled in every pattern within one ref_clk period.
       Bench run (run name to follow): ``ref_rst_n`` alone during a negotiation, no spurious ``pm_nak``. The PM
       message model includes the time-out.
   * - R6
     - An L1 enter request sent during an H2T drain overtakes held TLPs. The far end accepts, the store can never
       empty and the controller is never answered, or L1 is granted on an acceptance that a wake cancelled.
     - high
     - Enter requests go out only when both paths are empty. An H2T beat before the grant cancels the entry with
       ``pm_nak`` and a wake request.
     - PM message model with a request colliding with traffic and with a far-end wake, and each counterexample
       as a bench run (run names to follow). Bench run (run name to follow): ``pm_req`` during a back-pressured
       drain.
   * - R7
     - A late macro offset of 150 ps puts the macros at about 430 ps of insertion, above 350 ps, buys no setup on
       loops that close through their own copies, and costs about 440 um2 of hold buffers, most of the
       hold-buffer budget.
     - high
     - No offset in the first schedule. The macros are a group planned level with the flops. An offset is added
       only where placed timing needs it, within 350 ps of insertion, with its own plan at SS and FF.
     - Skew-schedule report at SS and FF after clock tree synthesis and after routing (run name to follow), and
       the hold-buffer share report (run name to follow).
   * - R8
     - About 16,000 scan flops with muxes, repeaters and hold buffers give about 8,400 um2 of cells, so the
       earlier core of 210 x 294 um is 52% utilized, not 50%.
     - medium
     - The core is planned at about 214 x 300 um, and the first synthesis fixes the outline.
     - Utilization of the placed design from the floorplan-target check (run name to follow). The outline
       recorded at RTL freeze.
   * - R9
     - A tunnel TLP loses its eop and the next sop comes at beat 130. The 7-bit length wraps to 2 and 65
       uncharged beats overwrite held TLPs.
     - medium
     - Ingress ends a TLP at the beat count its header implies, or at an early sop, with a forced eop, drops the
       beats up to the next sop and counts the event.
     - Bench run (run name to follow): a missing eop, an early sop and an eop beyond the header's length on both
       ingress ports. The store's content and the limits stay correct.
   * - R10
     - After the host has consumed 200 posted headers, a ``core_rst_n`` alone restarts the tracker at 64, and
       the host computes 119 free credits or waits forever.
     - medium
     - ``host_fc_valid`` and ``tun_fc_valid`` are low while core_clk logic is in reset and until the tracker
       initialises. The sender restarts its counts when valid rises.
     - Bench run (run name to follow): ``core_rst_n`` alone in mid-traffic. No port accepts a transfer in reset,
       valid drops, and traffic resumes with fresh counts after valid rises.
   * - R11
     - The pass-through table read at edge 4 while the drain text read at edge 3, which gave two different
       read-to-send counts.
     - low
     - Issue is the loading of the loop registers, one edge before the macro read. One read-to-send count of 4
       gives both figures and the egress FIFO depth.
     - Workload figures ``pass_latency_cycles`` and ``h2t_drain_cycles``.
   * - R12
     - With a 350 ps tree rooted on the west edge, an east output register appeared to miss the 470 ps budget by
       50 ps.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the port registers, so insertion delay does
       not enter them. The spread of the port registers is limited instead.
     - Sign-off clocks and port-budget items in both modes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C1
     - The far end accepts an L1 entry while a tunnel TLP is still between ``tun_in`` and ``host_out``. The
       grant lets the host link leave L0 with the TLP in flight, which is then stuck behind the hold.
     - high
     - L1 and L0s are granted only once the T2H path is empty. After an accept the engine waits in grant wait.
     - Bench run (run name to follow): L1 and L0s requests with T2H TLPs arriving in each cycle around the far
       end's accept.
   * - C2
     - Right after ``pm_ack`` the controller still reports L0 for a few cycles. The engine takes it as an exit,
       releases T2H into a link that is entering L1, or sends a needless wake.
     - high
     - After a grant, an L0 report is ignored until the controller has reported the granted state.
     - Bench run (run name to follow): the controller reports L0 for several cycles after ``pm_ack`` before the
       granted state.
   * - C3
     - After a response time-out, a cancelled entry or a core reset, H2T traffic is released to a far end that may
       have entered L1, and the TLPs are lost.
     - high
     - H2T is held from the enter request until an enter reject or a wake acknowledge. A wake request is sent
       after a time-out, a cancel and a core reset.
     - PM message model, and bench run (run name to follow): far end slower than the response time-out,
       ``core_rst_n`` during ENTRY and in L1.
   * - C4
     - The asynchronous assertion of a reset reached synchronous-reset flops directly, so flops sampled an edge
       that is asynchronous to their clock and came out of the same reset on different edges.
     - high
     - Two plain flops after each reset synchronizer drive every synchronous reset of the domain.
     - Clock-domain crossing check of sign-off. Bench run (run name to follow): each reset at its minimum length,
       alone and together, from a random state.
   * - C5
     - The 2-bit generation advanced on every restart, so four restarts inside one handshake wrapped it and a
       stale expiry matched the current generation, which granted L0s or L1 early or timed out a good
       negotiation.
     - medium
     - The generation advances once per handshake that carries a new state. An expiry is dropped while a restart
       waits to be sent or acknowledged.
     - Bench run (run name to follow): bursts of restarts within one ref_clk period, with expiries arriving
       in each cycle of a handshake.
   * - C6
     - After a reset of one domain alone, the configuration and timer states were not sent again because they
       had not changed, so the core ran on reset values and the timers never started. The trackers advertised
       reset-value credits before the configuration arrived.
     - high
     - Each crossing sends its current state when both domains are out of reset. ``fc_valid`` stays low until
       the configuration has arrived.
     - Bench run (run name to follow): each reset alone in mid-traffic with a non-default configuration, and an
       access in the first cycle after each reset ends.
