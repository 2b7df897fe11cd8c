Easterly-PME design review
==========================

The specification was reviewed before any design work, from the requirements and the specification alone. Each
finding is a concrete case worked through the specification or a budget recomputed, and only faults shown by a
failing case were kept. A second review covered the PM engine, the crossings and the resets with the same rules.
Every accepted finding was fixed in the specification before the RTL was written. The two protocol models then
found seven more counterexamples, listed in the third table with their state in the RTL as built. The tables keep
each finding with its severity, its fix or the reason for none, and the run that covers it.

A bench run is named by its ``+test`` argument, for example ``+test=pm``. A flow run is named by its number in
the runs record, the floorplan check by ``make check_floorplan`` and the early sign-off by ``signoff run --early``.
A model is named by its title in the specification, section Protocol models. A row that no run covers yet says
so. The rows of releases 1.1 to 1.3 name make targets and scripts of release 1.3's release commit, 8e29a6f,
which keeps them, since main holds release 2.0.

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
     - ``+test=credits`` sends 1,600 TLPs each way of 14 kinds, with and without data, in every class, until every
       class has wrapped (at least 256 headers and 4,096 data credits returned). The reference model checks each
       credit return against its charge and the buffer bound in every cycle.
   * - R2
     - A registered output ready cannot pop the beat sent at the next edge, so a beat is repeated or the port
       sends only every other cycle (500 beats per 1,000 cycles, a drain of about 1,030 cycles).
     - high
     - ``host_out_ready`` and ``tun_out_ready`` go straight to the output clock-gate enables and the FIFO pop,
       the only unregistered ports (441 ps on the east edge).
     - ``+test=workload`` prints ``h2t_beats_per_kcycle`` and ``t2h_beats_per_kcycle`` and fails below 1000.
       ``+test=random_ready`` runs random, bursty and held-low output ready, with no beat lost or repeated. The
       ready paths had 5 ps of slack in run 1 (first placement, ideal clocks, no repair). In run 11, with the
       routed tree and extracted parasitics, setup is met in func at SS by 2.3 ps over every path.
   * - R3
     - With a PASID prefix and 48 bytes of data, 292 posted writes need 584 beats, while the old rule of
       1 + floor(d/4) beats per TLP admitted them in 511. Held TLPs are overwritten.
     - high
     - The largest admitted overhead is 36 bytes, so the store keeps 1.5 H + D/4 <= 512 beats over the
       advertised credits. Length enforcement (R9) stops a TLP at its charged length.
     - In ``+test=credits`` with the full-store split, each store is filled with worst-overhead TLPs to 512 beats
       behind a grant (PCI-PM L1 for H2T, L0s for T2H). All classes then advertise 0, and one worst TLP per class
       sent without credit is dropped and counted. ``+test=workload`` fills both stores to 512 beats the same
       way.
   * - R4
     - With a read issued in every cycle there is no slot for an LTR message between TLPs, or its FIFO entry
       overflows the egress when ready falls in that cycle.
     - medium
     - A pending message makes the read engine skip one issue at the next TLP boundary and counts as a beat in
       flight.
     - ``+test=messages`` runs 24 rounds of 12 back-to-back 5-beat and 1-beat TLPs each way at 70% ready, with LTR,
       OBFF and far-end PM messages in every round. Messages appear only between TLPs, and every LTR change is
       delivered within 400 cycles. The store pipeline model covers message insertion cycle by cycle.
   * - R5
     - Timer start and stop sent as toggles from core_clk to ref_clk merge within one ref_clk period, so a timer
       misses a stop and expires early. A ``ref_rst_n`` alone turns the expiry toggle back and fakes an expiry.
     - high
     - Each timer's wanted state (run bit, 2-bit generation) crosses as a held bus with request and acknowledge.
       Expiries carry their generation, and both ends of a crossing go idle while either domain is in reset.
     - ``+test=timers`` sends 40 patterns of single-beat T2H TLPs within 11 core cycles, each probed by L0s requests
       that must be refused before the limit and granted after it, and ``ref_rst_n`` alone for 100 ns at 5
       points of a pending PCI-PM L1 negotiation, which must end in ``pm_ack``. The PM message model treats the
       time-out as free to fire at any time.
   * - R6
     - An L1 enter request sent during an H2T drain overtakes held TLPs. The far end accepts, the store can never
       empty and the controller is never answered, or L1 is granted on an acceptance that a wake cancelled.
     - high
     - Enter requests go out only when both paths are empty. An H2T beat before the grant cancels the entry with
       ``pm_nak`` and a wake request.
     - PM message model, with requests colliding with traffic and with far-end wakes. ``+test=pm`` places requests
       during a back-pressured H2T drain and during T2H traffic, an H2T beat 0 to 23 cycles after ``pm_req``, and
       a far-end wake 0 to 15 cycles after ``pm_req``.
   * - R7
     - A late macro offset of 150 ps puts the macros at about 430 ps of insertion, above 350 ps, buys no setup on
       loops that close through their own copies, and costs about 440 um2 of hold buffers, most of the
       hold-buffer budget.
     - high
     - No offset in the first schedule. The macros are a group planned level with the flops. An offset is added
       only where placed timing needs it, within 350 ps of insertion, with its own plan at SS and FF.
     - Run 11 (``runs/11/skew_schedule.rpt``): the macros are one tree level ahead, -33.6 ps at SS and
       -19.9 ps at FF against a plan of -35 and -20 ps, with 329.4 ps of insertion at SS. The hold-buffer share
       is 4.12%.
   * - R8
     - About 16,000 scan flops with muxes, repeaters and hold buffers give about 8,400 um2 of cells, so the
       earlier core of 210 x 294 um is 52% utilized, not 50%.
     - medium
     - The core is planned at about 214 x 300 um, and the first synthesis fixes the outline.
     - ``make check_floorplan`` on run 1 (first placement, 66,675 placed cells) reads 51.5% utilization and
       meets every floorplan target. The outline of 220.32 x 308.88 um was fixed from the first synthesis.
   * - R9
     - A tunnel TLP loses its eop and the next sop comes at beat 130. The 7-bit length wraps to 2 and 65
       uncharged beats overwrite held TLPs.
     - medium
     - Ingress ends a TLP at the beat count its header implies, or at an early sop, with a forced eop, drops the
       beats up to the next sop and counts the event.
     - ``+test=malformed`` sends a missing eop, an eop beyond the header's length, an early sop and the 2-beat TLP
       with the next sop at beat 130, on both ingress ports. Output content, error counters and credits agree
       with the reference model.
   * - R10
     - After the host has consumed 200 posted headers, a ``core_rst_n`` alone restarts the tracker at 64, and
       the host computes 119 free credits or waits forever.
     - medium
     - ``host_fc_valid`` and ``tun_fc_valid`` are low while core_clk logic is in reset and until the tracker
       initialises. The sender restarts its counts when valid rises.
     - ``+test=resets`` runs three rounds of ``core_rst_n`` alone in traffic after more than 200 posted headers. No
       input is taken in reset, ``fc_valid`` stays low until the configuration has arrived, and traffic resumes
       with fresh counts.
   * - R11
     - The pass-through table read at edge 4 while the drain text read at edge 3, which gave two different
       read-to-send counts.
     - low
     - Issue is the loading of the loop registers, one edge before the macro read. One read-to-send count of 4
       gives both figures and the egress FIFO depth.
     - ``+test=workload`` prints ``pass_latency_cycles`` and ``h2t_drain_cycles`` and fails above 8 and 520.
   * - R12
     - With a 350 ps tree rooted on the west edge, an east output register appeared to miss the 470 ps budget by
       50 ps.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the port registers, so insertion delay does
       not enter them. The spread of the port registers is limited instead.
     - ``signoff run --early`` checks the clocks and port budgets. Its constraint checks pass in both modes only
       once the project's sign-off configuration carries port budgets for shift mode, which is open.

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
     - PM message model. In ``+test=pm`` an accept arrives after a 65-beat completion with ``host_out_ready``
       low for 300 cycles, so ``pm_ack`` must follow the last completion beat.
   * - C2
     - Right after ``pm_ack`` the controller still reports L0 for a few cycles. The engine takes it as an exit,
       releases T2H into a link that is entering L1, or sends a needless wake.
     - high
     - After a grant, an L0 report is ignored until the controller has reported the granted state.
     - In ``+test=pm`` the controller reports L0 for 40 cycles after the L1 and the L0s grants.
   * - C3
     - After a response time-out, a cancelled entry or a core reset, H2T traffic is released to a far end that may
       have entered L1, and the TLPs are lost.
     - high
     - H2T is held from the enter request until an enter reject or a wake acknowledge. A wake request is sent
       after a time-out, a cancel and a core reset.
     - PM message model. ``+test=pm`` runs an accept 700 cycles late with a 300 ns time-out, a silent far end, a
       wake acknowledge held for 1.5 us and a core reset while the far end is in L1.
   * - C4
     - The asynchronous assertion of a reset reached synchronous-reset flops directly, so flops sampled an edge
       that is asynchronous to their clock and came out of the same reset on different edges.
     - high
     - Two plain flops after each reset synchronizer drive every synchronous reset of the domain.
     - ``+test=resets`` (each reset alone in traffic) and ``+test=timers`` (``ref_rst_n`` alone for 100 ns).
       Every run starts with the three resets together. ``+test=reset_lengths`` asserts each reset alone and all
       together for exactly 100 ns from a random state and across transfers between clocks. Sign-off's crossing
       check passes 6 of 6 items on run 11.
   * - C5
     - The 2-bit generation advanced on every restart, so four restarts inside one handshake wrapped it and a
       stale expiry matched the current generation, which granted L0s or L1 early or timed out a good
       negotiation.
     - medium
     - The generation advances once per handshake that carries a new state. An expiry is dropped while a restart
       waits to be sent or acknowledged.
     - ``+test=timers`` sends four single-beat TLPs in a row at 64 offsets around the expiry of a 50 ns timer, each
       probed by an L0s request that must be refused.
   * - C6
     - After a reset of one domain alone, the configuration and timer states were not sent again because they
       had not changed, so the core ran on reset values and the timers never started. The trackers advertised
       reset-value credits before the configuration arrived.
     - high
     - Each crossing sends its current state when both domains are out of reset. ``fc_valid`` stays low until
       the configuration has arrived.
     - ``+test=resets`` asserts each reset alone in traffic with a non-default split, and an APB access in the first
       cycle after each reset. ``fc_valid`` stays low until the configuration arrives and then shows the
       programmed split, and ``MSG_CONFIG`` is sent again.

Model counterexamples
---------------------

The PM message model and the store pipeline model were written from the specification before the RTL, and each
counterexample below was then checked again on the RTL as built. Counterexamples 1, 2, 4 and 5 are fixed in the
PM engine, counterexample 6 rests on a stated duty of the tunnel engine, and counterexamples 3 and 7 are not
present in the RTL. The PM message model with the fixes finds no counterexample.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - M1
     - A T2H or H2T beat is accepted in the cycle before a PM decision, while the registered empty flag still
       reads empty. L0s is granted with a T2H TLP in the store, or an L1 entry overtakes an H2T beat.
     - high
     - Fixed in the PM engine. A beat accepted in the cycle before a decision counts as not empty. Only a beat
       accepted on the decision edge itself escapes, as the specification, section PM engine, states.
     - PM message model. ``+test=pm_counterexamples`` places a single-beat T2H TLP on each of the five edges
       before an L0s decision and on the decision edge. Each beat before the decision must get ``pm_nak``, and
       the beat on the decision edge, which the decision cannot see, must get ``pm_ack`` and then
       ``pm_exit_req``. ``+test=pm`` sends an H2T beat 0 to 23 cycles after ``pm_req``.
   * - M2
     - An H2T beat is accepted one cycle before the L1 grant in grant wait. L1 is granted with an H2T TLP held,
       which waits until the host wakes.
     - high
     - Fixed in the PM engine. The grant-wait cancel also looks at the beat accepted in the cycle before.
     - PM message model. ``+test=pm_counterexamples`` holds a T2H beat at ``host_out`` so that the L1 grant
       waits in grant wait, then places an H2T beat on each of the five edges before the grant and on the grant
       edge. Each beat before the grant must cancel it with ``pm_nak`` and a wake request, and the beat on the
       grant edge must be held in L1 until the host side wakes.
   * - M3
     - A far-end wake request arrives in grant wait. The engine acknowledges it and then grants L1, so the engine
       is in L1 and the far end in L0, and far-end TLPs wait with no exit request.
     - high
     - Not present in the RTL. A far-end wake request in grant wait gets the acknowledge, ``pm_nak``, releases
       H2T and returns to L0.
     - PM message model. ``+test=pm`` sends far-end wakes 0 to 15 cycles after ``pm_req``.
   * - M4
     - PM answers carry no request identity. After a response time-out the engine repeats its wake request, and
       an answer to an earlier request can end a later WAKING or ENTRY early. H2T may then be released to a far
       end still in L1, or L1 taken on an accept meant for an earlier enter request.
     - high
     - Fixed in the PM engine. Every enter and wake request carries a request number in byte 13, resends
       included, the far end copies it into its answer, and the engine acts only on an answer to its latest
       request (the specification, section Request numbers).
     - ``+test=pm_counterexamples`` answers the first wake request after the response time-out and its resend
       before the next time-out, so the stale acknowledge arrives while the block waits for the resend's. No H2T
       TLP may reach ``tun_out`` before the far end's answer to the current request. A late accept and a late
       reject of one enter request also arrive during the next ENTRY, which must end on the current answer
       alone. In every run the far-end model checks each request number and the number in each answer of the
       block.
   * - M5
     - A core reset falls between a grant and the controller's report of the granted state. After the reset the
       engine no longer knows of the grant and forwards T2H TLPs to a host link in L0s or L1, with no exit
       request.
     - high
     - Fixed in the PM engine. T2H is held for 64 cycles after the core reset and afterwards whenever the link
       does not report L0 outside a grant, with ``pm_exit_req`` raised. The controller must report a granted
       state within 64 cycles of ``pm_ack`` (the interface description, section PM interface (west)).
     - ``+test=pm_counterexamples`` asserts ``core_rst_n`` alone for 45 ns, 1 to 4 edges after ``pm_ack`` of L0s,
       ASPM L1 and PCI-PM L1, and the controller reports the granted state after the reset, 62 edges after
       ``pm_ack``. One more reset per state lasts 100 ns, with the report inside it. T2H TLPs follow at once. No
       T2H beat may leave ``host_out`` within 64 cycles of the release or while the link is not in L0, and
       ``pm_exit_req`` must rise. The 45 ns reset is shorter than the 100 ns minimum of the specification,
       section Minimum reset length, but longer than the 41.9 ns bound of ``core_rst_n``, because the 64-cycle
       report duty leaves no room for a longer reset before the report.
   * - M6
     - Two core resets in quick succession during an L1 entry. Answers from before a reset are taken as answers
       to the requests sent after it, with the same effects as M4.
     - medium
     - A duty of the neighbour. The request number restarts at the core reset, so an answer from before a reset
       can still match. The tunnel engine's duties when ``tun_fc_valid`` falls, adjusted to the number, are
       stated in the interface description and checked by the bench's far-end model.
     - ``+test=pm_counterexamples`` asserts a core reset 2 to 10 edges after the enter request reaches the far
       end, with its accept in flight, and a second one 2 to 10 edges after the wake request that follows, with
       its acknowledge in flight. In the odd cases the block's acknowledge of a far-end wake request has arrived
       but is not yet acted on at the first reset, and a far-end enter request waits behind it. Three more cases
       assert the second reset 2, 6 and 10 edges after the first is released. The far-end model checks each duty
       of the tunnel engine when ``tun_fc_valid`` falls, and H2T stays held until the current wake request is
       acknowledged.
   * - M7
     - The egress free count shows an item leaving the read data register one cycle late, so the read engine
       issues one item too many and the egress FIFO overflows when output ready stays low.
     - high
     - Not present in the RTL. The read engine holds an egress place from the issue until the item has left the
       output port register.
     - Store pipeline model. ``+test=random_ready`` (ready held low for 1,500 cycles while 200 TLPs queue) and
       ``+test=messages``.

Closure findings
----------------

A reading of run 7, the first full sign-off of the stitched design, found these faults in the design and the
flow. Each row names the run or test that shows its state.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - K1
     - The sign-off rtl check failed 4,197 of 18,050 registers of run 7. Synthesis merged identical flops without
       reset, the reset retiming stages that each handshake kept for itself and ``far_state[1]`` with
       ``ltr_value[1]``, so the RTL copy left without a partner started from a value of its own.
     - medium
     - One synchronizer per pair of domains at the top, passed to the handshakes. The PM engine keeps the
       header bytes in one register and resets its message header registers.
     - ``signoff run --only rtl`` passed 6 of 6 items on a trial synthesis of the new RTL (63,097 cells). On run 11's
       final database the check failed again, for the cause of K8.
   * - K2
     - The outline was fitted to the placed netlist, and 7,339 padding cells and 3,513 hold buffers took the final
       design of run 7 to 56.5% utilization.
     - medium
     - The core is sized from the expected final cell area, with hold buffers at 8% (the specification, section
       Outline). The final design must lie in 48 to 52%.
     - Run 11: 49.7% on the final database, ``make check_final`` met.
   * - K3
     - 1,280 clock-gate clones formed a tree of their own, one level deeper than the free registers' tree and
       balanced against it only coarsely. Run 7 read 427.3 ps of insertion and 194.2 ps of skew at SS.
     - high
     - The tree plan of the specification, section Tree plan. Every register sits behind one leaf cell of like
       delay, a clock gate or a leaf buffer, and the builder makes one tree over the leaf cells.
     - Run 8 read 97.9 ps of skew at SS on estimates. With branch points placed by geometry and leaf groups
       bounded to 20 um (runs 9 and 10), run 11 reads 329.4 ps of insertion at SS, 42.5 ps and 30.7 ps of skew at
       SS and FF, and port registers within 24.3 ps of their mean, on extracted parasitics.
   * - K4
     - Hold buffers and padding took 15.21% of the cell area in run 7, mostly padding chains on paths between
       leaves far apart in arrival.
     - high
     - The balanced tree of K3 removes most of the spread that hold repair had to pad.
     - Run 11: 4.12% of the standard-cell area on the final database, with hold met at every corner.
   * - K5
     - The ECO stage removed every signal wire and routed the block again, and the reroute moved hold by up to
       35 ps after the repair.
     - medium
     - The ECO repairs on extracted parasitics with the wires held aside, keeps the wires and guides of the nets
       it leaves alone, and routes only the changed nets.
     - Run 11: register paths left alone moved by -4.3 to +8.3 ps (setup) and -0.9 to +49.1 ps (hold).
       ``make eco_untouched`` reports them.
   * - K6
     - The scan-enable net reached about 19,500 SE pins through buffers placed before the clock-gate clones
       moved, and sign-off read slews up to 445 ps at SS on 267 pins.
     - medium
     - The scan-enable and scan-mode nets are built as buffered trees by location after the clock stage's
       repairs, with a self-check of every sink's slew.
     - Run 11's sign-off finds no scan-enable pin over the slew limit. The electrical check is still open on long
       port nets (552 ps at SS), a different cause, listed in the pending list.
   * - K7
     - The picture of the routed block was washed out and unreadable at README size.
     - low
     - The picture colours cells by unit and shows the macros, the clock tree and the M7 bands.
     - ``make images`` on run 11's final database.
   * - K8
     - The rtl check of run 11 failed 2,746 of 18,207 registers. ``read_slang`` drops the RTL's keep attribute, so
       synthesis merged the credit tracker's two flag copies into one flop, and its FSM pass recoded the ingress
       classifier's two state bits to three one-hot flops. Neither had a partner of the RTL's name once the flow
       had removed the buffers that carried the merged copy's name.
     - medium
     - Synthesis sets keep on the two flag flops by name and runs without FSM recoding.
     - Run 12: the rtl check fails 12 of 18,205 registers, all behind the merged header flops of K13. The credit
       flags and the ingress state pair with the RTL.
   * - K9
     - Run 11 read slews up to 552 ps at SS on 168 pins, on port nets of 110 to 160 um driven by one BUFx2. The
       flow repaired slew only on placement estimates, and the ECO stage repaired timing alone.
     - medium
     - The global-route stage runs ``repair_design`` with a 25% slew margin on the global routes, and the ECO stage
       repairs slew and capacitance on extracted parasitics ahead of timing.
     - Run 12: the global-route stage found 526 slew violations and added 996 buffers on 504 nets, routing left
       12, and the ECO left 3, all on the tie net of K10. Sign-off read 3 pins over the limit, down from 168.
   * - K10
     - Synthesis maps every constant to one tie cell of each kind. The low tie of run 12 drove 27 pins from the
       macros' unused data bits to the reset synchronizers' first stages, whose slew read 419 ps at SS, and
       ``repair_design`` leaves tie nets alone.
     - low
     - The first ECO round gives each constant pin a tie cell of its own with ``repair_tie_fanout``.
     - Run 13: the first ECO round put in 27 low and 8 high tie cells, and sign-off finds no pin over the slew
       limit at any corner in either mode (worst 318.9 ps at SS).
   * - K11
     - The SDC picks each port's reference register from the arrivals at the time it is read. The ECO stage read
       it on estimates and sign-off on extracted parasitics, so port paths moved by up to 99.6 ps between the two
       in run 11.
     - low
     - The ECO stage and ``make eco_untouched`` read the parasitics before the SDC, as sign-off does.
     - Run 13 (``make eco_untouched``): port paths left alone moved by -7.0 to +26.3 ps in setup and -6.2 to
       +10.5 ps in hold, against up to 99.6 ps in run 11. Register paths left alone moved by -2.6 to +2.5 ps and
       -0.6 to +0.6 ps.
   * - K12
     - Mutant 109 of run 11, the link-state term of the L0s grant condition held at 1, survived the bench. The
       other terms hide it except in the cycle that the link report leaves L0.
     - low
     - ``+test=pm_counterexamples`` reports a transition code from one cycle before to two cycles after
       ``pm_req`` rises and checks each answer against the link state of the edge before the decision.
     - The sign-off mutants check of the CI test on commit 545ce82 catches mutant 109 in
       ``+test=pm_counterexamples``.
   * - K13
     - The rtl check of run 12 failed 12 registers behind 24 RTL registers without a partner. ``opt_merge`` joined
       the PM engine's message header bits that load the same constant, bits 2, 4, 5 and 56 to 61 of the H2T header
       and 2, 4 and 5 of the T2H header, and the store's message registers behind them. As in K8, each merged copy
       kept its name only on a buffer that the flow's repairs removed.
     - medium
     - Every flop carries keep from elaboration to mapping, and the attribute goes before the final clean-up
       (commit 8612266).
     - Run 14, built from an empty folder with this synthesis, passes every item of the rtl check on its final
       database.
   * - K14
     - ``make eco_untouched`` took only the first ECO round's edits as changes, so port paths that the second
       round padded counted as left alone and read moves of up to +76.0 ps in hold in runs 14 and 15. The record had put
       the port paths' moves down to the choice of reference register, but that register lies within 0.1 ps of
       the mean arrival in both sessions. The detailed router also reroutes nets that no round changed:
       ``tun_in_data[413]``'s input net lost 4.1 fF, and its hold path at FF lost 10.2 ps.
     - low
     - The check joins the edits of every round, sets apart the paths on a net whose total capacitance moved by
       more than 0.5 fF between the ECO's first extraction and the final one, and judges port paths with the
       rest (commit 401f17a).
     - Run 15 (``runs/release/eco_untouched_all_rounds.rpt``): the paths left alone move by -2.8 to +1.9 ps in
       setup and -1.5 to +1.2 ps in hold, ports included, and the paths on rerouted nets by -5.0 to +18.7 ps and
       -10.2 to +8.7 ps.

Review of the wake resend change
--------------------------------

Release 1.1 changes the PM engine's message queue so that a wake request sent again takes the place of a
queued one (specification, section Messages to the far end). The change went through the same review before
its RTL was built into the layout. The reviewer had the requirements, the specification, the interface and the
change, and worked the cases through the RTL cycle by cycle, with a bench of the engine alone around
behavioural models of the store, the timer and the far end. The PM message model was extended with the queue
and a stoppable ``tun_out``, and its two new rules are W9 and W10.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - W1
     - ``tun_out`` stays stopped across 256 time-outs after a wake request has left the queue. The queued request
       then carries that request's number, both leave when ``tun_out`` drains, and the engine leaves WAKING on the
       answer to the older one. The text said that no two requests in flight share a number.
     - medium
     - The specification, section Request numbers, states the exception and why nothing is lost, since the far
       end has handled a wake request. The change gives every resend a new number, as the far end's answers must
       tell the latest request, so the number is not held.
     - Not covered by a run of the bench, which stops ``tun_out`` across 14 time-outs. The PM message model
       keeps every request within three newer numbers and leaves the wrap out.
   * - W2
     - A resend written over the queued wake request leaves ahead of answers raised after that request. The
       interface said that messages leave in the order the engine raised them.
     - medium
     - The interface row on two messages to the far end says that a resend takes the queued one's place.
     - Document only.
   * - W3
     - A time-out after the queued request has left and before its answer starts another round. The interface row
       for a stopped ``tun_out`` left that out.
     - medium
     - The row states it, as the specification does.
     - Document only.
   * - W4
     - A tunnel engine that resends its own request while ``tun_out`` is stopped is owed an answer for each, the
       queue fills with answers, and a wake request of the block that finds no earlier one queued is dropped.
     - medium
     - No RTL change. The specification's known limitations and the interface's row on a stopped ``tun_out``
       state the case and its recovery on the next time-out.
     - Not covered by a run, since the bench's far end keeps one request outstanding.
   * - W5
     - The PM message model folded a resend into a pending request without a new number, so it did not carry
       the RTL's rule.
     - medium
     - The model queues every resend with a new number and writes it over the queued one (specification, section
       Protocol models).
     - ``make model`` (PM messages, 1,147,894 states, no error).
   * - W6
     - The README, the integration notes and this review still described the old queue.
     - low
     - Updated with release 1.1.
     - Document only.
   * - W7
     - Wording. A request can leave the queue after ``tun_out`` stops while the egress has room, and a head held
       back leaves at the earliest one cycle later.
     - low
     - Reworded in the specification.
     - Document only.
   * - W8
     - ``queue_pop`` grew from 3 to 10 gate levels, because the head check went through the entry offsets.
     - low
     - The head needs no offset, since it is the first entry: its check is the staged wake request, a count
       other than 0 and the head's kind.
     - ECO stage of run 16: the new logic meets setup with its own cells sized, and no release cell was sized
       for it.
   * - W9
     - Model, with ``FIX_WAKE_REPLACE`` false. A core reset queues wake request 1 behind a stopped ``tun_out``,
       two time-outs fill the queue of three, and the next time-out drops the request that the engine waits for.
     - high
     - A resend is written over the queued wake request (RTL, ``wake_replace``).
     - ``+test=pm_counterexamples``, part ``queue``, fails on the release RTL and passes on the changed RTL.
   * - W10
     - Model, with ``FIX_WAKE_HOLD`` false. The queue pops its head in the cycle that a resend replaces it, so the
       old number leaves and the entry with the new one is freed.
     - high
     - The queue does not pop in the cycle that the head is replaced (RTL, ``head_replaced``).
     - Random runs of the engine alone, 53 million cycles, never lost the request. ``+test=pm_counterexamples``,
       part ``head``, steps the release of ``tun_out`` until a resend replaces the head in the cycle that it
       would pop, and passes on the changed RTL. With the hold removed it fails (``make eco_hold_bad_input``).

Review of release 1.0
---------------------

A review of release 1.0 (run 15) raised five findings on the CI test and the flow's reports. Each row names the
run or test that shows it closed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - V1
     - CI took 42 min 44 s on a clean clone, against 20 minutes. The function checks took 1,986 s, the flow
       through the repaired placement 436 s, ``signoff run --early`` 110 s and the floorplan check about 20 s,
       one after another. Most of the function checks' time went to compiling the bench twice, once for the bench
       and coverage and once for the mutants: Verilator inlined all twelve tests into one coroutine of 303,576
       lines of C++, which took about 15 minutes a build at -O1.
     - medium
     - Each test runs in a fork of its own, so the bench builds in about a minute (every run prints the same
       lines as before). The function checks of release 1.0 and of the ECO run beside the flow through
       placement, four cores each, and the early check reads the placed database, as the requirements ask.
     - A clean clone of commit 019b3a6 passed ``.ci/run`` in 5 min 49 s on an otherwise idle machine, and one of
       commit c43054f in 7 min 22 s with the release run beside it (runs/17_release_1_1.rst). A clean clone of
       commit 5493bd8, the record of release 1.1's run 18, passed in 6 min 12 s (runs/18_release_1_1.rst), and one
       of commit a4cc0dc, with release 1.2's code and the head case's bad input, in 8 min 24 s with run 20's
       detailed route beside it (runs/20_release_1_2.rst).
   * - V2
     - ``make test`` ran ``eco_inputs``, a test of the ECO stage's readers, which the requirements keep out of
       CI.
     - low
     - ``make test`` no longer runs it. ``make eco_inputs`` still shows the readers stopping on a line that they
       cannot parse.
     - ``make eco_inputs``.
   * - V3
     - The ECO stage judged its exit against zero slack. Its last round timed the final routed database with hold
       at FF +0.7 ps and stopped, although its margins are 5 ps for setup and 8 ps for hold. Sign-off read +1.0 ps
       on ``tun_in_data[413]``, whose input net the router had rerouted in the round before.
     - medium
     - With ``ECO_MARGIN_EXIT`` set, the stage judges every round's routed and extracted database against its
       margins, reports the worst path of each corner and check, and goes another round when one lies under
       its margin. Release 1.0's flow keeps the old exit so that its database rebuilds unchanged, and release
       1.1's ECO stage uses the new one.
     - Runs 17 and 18: the stage went a second round when round 1 ended under its margins, and its last timing
       agrees with sign-off within 0.3 ps (setup +5.3 and +5.3 ps, hold at FF +3.6 and +3.9 ps). Hold at FF still ends under
       the 8 ps margin, since round 2's reroute of a neighbour cost 6.1 ps and the stage keeps its last round
       (``signoff/pending``, ``eco_hold_margin``).
   * - V4
     - The ECO summary of run 15 reported ``u_register_file.u_core_config.destination_data[3]`` as an untouched
       setup endpoint that lost 481.3 ps. The stage had recorded the endpoint with its apb_clk path under the
       handshake's max-delay exception (815.2 ps) and compared it with the pin's worst slack over all path groups,
       its core_clk path from the core reset synchronizer (333.9 ps). Both read the same on route.odb.
     - low
     - The summary times each recorded path again between its own startpoint and endpoint, as
       ``make eco_untouched`` does (commit d85b24e). The round summary changes and the database does not.
     - Recomputed on run 15's final database: the worst loss of round 2 is -11.7 ps, and
       ``destination_data[3]`` reads -0.0 ps.
   * - V5
     - The Liberty abstract's SDF reader listed 1,000 entries without an arc and stopped, because the tool's
       logger stops each message at 1,000. Standalone OpenSTA lists 47,841 at each corner, all conditional
       delays whose condition ends in a blank and a port name, which the reader takes for a timing check's
       condition. 1,891 of them lie on port arcs, and 79 at SS and 95 at FF kept a delay up to 16.1 ps off.
     - medium
     - The hand-off writes each condition without blanks, and ``scripts/check_handoff_sdf.tcl`` counts every
       entry without an arc, classifies it and fails on any on a port arc or any it cannot classify (commit
       43b22fa). The Liberty views written with the fix equal release 1.0's apart from their headers.
     - ``make handoff``: the SDF check finds 0 entries at SS and FF, fails on the release's SDFs (1,891 of 47,841)
       and on the bad input with one clock gate's conditions spelled with blanks.

Review of release 1.1
---------------------

A review of release 1.1 (runs 17 and 18) raised two findings. Each row names the run or test that shows it
closed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - X1
     - The ECO stage keeps its last round, not its best. In runs 17 and 18 round 1 reached hold at FF +7.8 ps,
       round 2's reroute of a neighbour cost the path into ``u_t2h_store.ingress.port_data[364]`` 6.1 ps, and the
       stage stopped on the larger shortfall with +3.6 ps, under its own 8 ps margin. The path runs from
       ``tun_in_data[364]`` through two buffers and a long input net whose wire delay the router changed, and
       the repairs had left it at the margin itself.
     - medium
     - With ``ECO_KEEP_BEST`` the stage runs its rounds until the margins are met or the limit is reached and
       writes the routed round nearest its margins as the final database. ``ECO_HOLD_GUARD`` sets the hold
       repairs' target above the 8 ps that judges each round (1 ps in release 1.2), so that the router's moves
       of untouched nets are less likely to take a repaired path back under the margin. Release 1.1's stage
       keeps both off, so that its database rebuilds unchanged.
     - Run 20: release 1.2's stage met both margins after two rounds, setup at SS +5.2 ps and hold at FF
       +8.9 ps, and sign-off read +5.2 and +8.8 ps. Its first round had read hold at FF -9.1 ps on
       ``tun_in_data[501]``, whose input net the router had shortened, and the next round padded it.
   * - X2
     - No bench run aims at the cycle in which a replaced head is held back (W10). Only random runs of the
       engine alone covered it.
     - medium
     - Part ``head`` of ``+test=pm_counterexamples`` in release 1.1's bench fills the queue with seven resends
       behind a stopped ``tun_out``, then steps the release of ``tun_out_ready`` one cycle per trial until the
       queue would pop its head in the cycle that the next resend replaces it. It checks at the ports and in
       ``PM_STATUS`` that the resend leaves last, that the replaced number never appears on ``tun_out``, and that
       H2T is released within one time-out. The bench's other runs are unchanged.
     - On the changed RTL the case reaches the cycle in its first trial and passes. ``make
       eco_hold_bad_input`` applies ``tests/cases/wake_hold_removed.patch`` (``queue_pop`` without
       ``!head_replaced``) and fails with "wake request 27, the target resend, never left tun_out, and 26, the
       number that it replaced at the queue head, did", the queue popping 26 at edge 8226 while 27 replaced it.
       ``make eco_function`` keeps release 1.1's figures (bench 17 of 17 items, lines 99.38%, branches 99.75%,
       mutants 29 of 30 and 20 of 20).

Review of the spare plan
------------------------

The spare plan of release 1.2 (specification, section Spare cells) was reviewed against the requirements and
the specification before the ECO was run. The reviewer worked a fix with two flops and a multiplexer by the PM
engine, a floating spare input, the scan and four-state checks, equivalence and the frozen check, and the power
figures through the plan, and recomputed its counts, area, tile size and utilization. The counts, area and
utilization held. The findings below were fixed in the plan and the scripts before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - The plan gave every tie a fan-out of 16 pins or fewer, but a control group's high tie drove 21 pins
       (NAND2 6, OAI21 6, NOR2 4, AOI21 3, XNOR2 2).
     - medium
     - The AOI21 moves to the low tie. In a control group the high tie drives 18 pins and the low tie 19, and
       the plan says so.
     - ``make spare_reach`` lists every spare pin on a driven net, and sign-off's electrical check times the tie
       nets (run 20, 13 of 13 items).
   * - S2
     - Clearing dont_touch on a spare alone does not free it for a later fix. Moving its input off a tie net
       stops with ODB-0372, since the tie net carries the flag too.
     - medium
     - The plan and the release notes tell a fix to clear the flag on the tie nets that it edits. The ECO stage
       clears both flags around the reconnection with which it marks a net for routing.
     - Release 1.2's ECO stage, which reconnects every tie net (runs 19 and 20).
   * - S3
     - The plan built an enable as D = enable·data + enable'·QN with the AO22. Since SDFHx1 has only QN, a
       flop so built toggles while its enable is low instead of holding.
     - medium
     - The plan gives forms that feed back the true state through the inverting gates, for an active-high and
       an active-low reset, and two such flops and a multiplexer fit one control group.
     - Not run. A rehearsal fix on a copy of the release 1.2 database would show it by equivalence.
   * - S4
     - A spare flop sits on the nearest leaf, not on the leaf of the register that launches a later fix's D
       path. With the spare's leaf 20 ps later at FF, a direct hop reads about -7.3 ps of hold, and the group's
       one buffer then serves one such path only.
     - medium
     - Each control group holds one ``HB1xp67`` delay cell (about 21 ps at FF) beside its buffer and its
       inverters, and the plan tells a fix to check each new D path against the spare's own arrival.
     - The group lists of the release run (run 20). A fix's own sign-off times its paths.
   * - S5
     - A spare input left floating passes equivalence, which reads an undriven input as 0, so a fix that used
       a NOR2 as an inverter and left one input open would sign off with a floating gate in silicon.
     - medium
     - ``make spare_reach`` fails on any input pin of the block that is not on a driven net.
     - ``make spare_reach`` passes on release 1.2 and fails on a copy of its netlist with one spare input taken
       off its tie (``make spare_reach_bad_input``).
   * - S6
     - The plan gave no frozen table. Keeping the logic and the clock tree fails on the added gates and on the
       spare flops as new clock sinks.
     - medium
     - ``signoff/easterly_pme_eco2.toml`` keeps ports, pins, pin order, outline, placement, clock tree and logic
       and excepts ``spare_*`` with its reason. Fill and decap are not counted by the check.
     - Run 20: frozen passed 8 of 8 items, with 1,519 cells added, none removed and none moved.
   * - S7
     - The plan said the 1.1 patch needed about a third of what the groups hold. It needs 482 of their 1,017
       gates, about half.
     - low
     - Corrected.
     - The specification, section Spare cells.
   * - S8
     - The leaf rule took a leaf with 12 sinks or fewer before the spare joined it, which let a leaf reach 14
       sinks and about 2.5 fF more load, some 2.3 ps at SS and 1.1 ps at FF on its other registers.
     - low
     - A spare flop takes only a leaf with 11 sinks or fewer, so that no leaf drives more than 12. The ECO stage
       repairs any path that the added load takes under its margins.
     - Run 20: skew outside the offsets 47.2 ps at SS and 36.5 ps at FF, against 46.0 and 35.9 ps in release
       1.1, and the stage met its margins.
   * - S9
     - The scan check required D, SE and SI of every spare flop on a tie, so it would fail once a later fix
       used a spare flop.
     - low
     - The check requires SE and SI on a tie and the flop off every chain, and leaves D free.
     - ``make scan_shift`` on release 1.2, and ``make spare_scan_bad_input`` with one spare's SE on
       ``scan_en``.

Review of the own-message change
--------------------------------

Release 1.3 lets the PM engine's own messages write over the newest entry of a full message queue
(specification, section Messages to the far end) and makes ``ID[15:12]`` the metal revision, as a metal-only fix
on release 1.2's spares. The change and its mapping onto the spares were reviewed before the release run by a
reviewer who had no part in them, with the requirements, the specification, the plan, the RTL patches, the fix in
spare kinds and the mapping's report. The reviewer walked the queue cycle by cycle in a bench of the engine alone
around behavioural models of the egress, the timer and the far end, proved the mapped fix against the changed
RTL's synthesis with SAT miters, and timed the edited release 1.2 database with the fix's nets estimated. The
cases of three far-end requests behind a stopped ``tun_out``, a core reset with messages queued and the wiring of
the spares found nothing wrong. The findings below were fixed before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Y1
     - The bench expected release 1.2's ID, 0x504D0001, while the changed RTL reads 0x504D1001, so every run of
       the changed bench failed before it reached a case.
     - high
     - The bench's ID value is 0x504D1001 in release 1.3's patch.
     - ``make metal_function``: bench 17 of 17 items.
   * - Y2
     - The fix took "no wake request replaced" from the four old entry enables, which wait for the queue's 13-bit
       repeat compare. On release 1.2's database with the fix's nets unwired, setup at SS into
       ``queue[0][0]`` fell from +106.6 ps to -58.1 ps, on a path that cannot switch but that no check prunes.
     - high
     - The eviction joins each entry enable's replacement term, which has over 150 ps more setup than its tail
       term, and its own terms come from registers rather than from nets on the enables' worst paths. Run 21's
       trials showed the merge behind the enable driver, and the taps of those nets, 9.6 to 137 ps short.
     - Run 21: the metal stage's time step reads setup at SS +54.8 ps and hold at FF +23.8 ps through the
       changed nets on the routed and extracted database, and sign-off's slack check passes (setup at SS +5.2
       ps, release 1.2's own path).
   * - Y3
     - Nothing tested the new rule. With ``own_evict`` tied to 0 the bench still passed, since its far end kept one
       request outstanding, and the PM message model had no eviction rule.
     - medium
     - Part ``outstanding`` of ``+test=pm_counterexamples`` gives the far end several requests outstanding
       behind a stopped ``tun_out`` in three rounds, and the model gains ``FIX_OWN_PLACE`` and a far end with
       three numbers in flight.
     - The part fails on release 1.2's RTL with "no wake request after the release carries the latest number
       66" and passes on release 1.3's. ``make metal_mutants`` catches ``own_evict`` stuck at 0 and four more
       mutants of the changed lines. ``make -C model old_rule`` stops on "the wake request that the engine waits
       for is on its way".
   * - Y4
     - The patch script's random patterns passed a wrong fix that holds the eviction off only when the staged
       number is 0xA5 and entry 0 holds 0x5A.
     - medium
     - ``eco/metal_patch.py`` proves the wired fix equal to the changed synthesis with Yosys's SAT solver at every
       register and port pin that the edit reaches, with registers, ports and undriven nets as free inputs, and
       stops when the proof fails or does not end.
     - ``make metal_patch_bad_inputs`` runs the wrong fix, which passes the patterns and fails the proof with a
       model found.
   * - Y5
     - A spare input left on an undriven net, or on the tie of the wrong level, passes a proof that reads undriven
       nets as 0, as sign-off's equivalence does.
     - low
     - The script applies the edit pin by pin to the layout's netlist, as the edit script will, and fails on any
       input of an edited cell without a driven net, a tie pin on a tie of the other level, a used spare's input
       still on a tie, or an output without a load. The fix's own text is checked for undriven nets first.
     - ``make metal_patch_bad_inputs`` with an input of the fix on a net that nothing drives, and ``make
       metal_reach_bad_input`` with a used spare's input left open in the final netlist.
   * - Y6
     - The specification said the queue stays full after an eviction, but when the queue pops in the same cycle
       it holds three entries and the newest answer is lost all the same.
     - low
     - Release 1.3 documents it. Release 2.0 removes it at its cause: a message that meets a full queue in a
       cycle in which the head pops takes the freed place, and an own message evicts the newest entry only when
       the queue stays full (specification, section Messages to the far end).
     - Part ``pop_evict`` of ``+test=pm_counterexamples`` aims the engine's wake request at a full queue in
       the cycle before, in and after the head's pop. On release 1.3's rule it fails with "round 2: reject 34,
       the newest answer, was lost although the wake request met the full queue in the cycle in which its head
       left", and on release 2.0's it passes. ``make -C model rule_1_3`` stops on "an own message evicts an
       entry only from a queue that stays full", which ``make model`` keeps on release 2.0's rule.
   * - Y7
     - The documents gave only a time-out in ENTRY as the cause of an evicted enter request, while an H2T beat
       in ENTRY sends the wake request too, with ``tun_out`` running. They did not say that the evicted enter
       request's number never appears, nor give the tunnel engine's duty to resend a request whose answer is
       lost.
     - low
     - The specification, sections Messages to the far end and Request numbers, the interface, section PM
       protocol, and the integration notes, section Far-end messages, say so.
     - Document only.

Review of release 1.2
---------------------

A review of release 1.2 (run 20) raised four findings. Each row names the run or test that closes it, or the
reason it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Z1
     - The detailed router rerouted neighbours of the nets it was given. In run 20's first round it rerouted the
       input net of ``tun_in_data[501]`` and took 18.8 ps of hold from a path that the ECO did not touch, which
       110 hold pads then mended. A metal-only fix can add no pad.
     - high
     - Release 1.3's stage routes only the changed nets, in a scratch copy of the database in which every other
       net is special and its wire is redrawn as fixed special wires, and splices the changed nets' wires back
       into a copy of the input (``flow/eco_route_changed.tcl``). ``scripts/check_held_wires.py`` compares every
       net's wires with release 1.2's shape for shape.
     - Runs 21 and 22, the release run: the held-wire check finds 82,292 of 82,370 nets with release 1.2's
       wires and the other 78 exactly the fix's nets. The untouched-path check at 1 ps passes on the 2,154 setup
       and 2,078 hold paths that no changed net's coupling reaches, and names the 158 nets whose capacitance
       moved by more than 0.1 fF, whose paths moved by -2.8 to +2.1 ps. 32 of those nets are the fix's own
       layout and tie nets, and the other 126 kept their wires.
   * - Z2
     - The spares' first detailed route stopped once on DRT-1231 at the D pin of
       ``u_h2t_store.egress.entry[0].stored_data[451]`` and needed a second routing session. The pin has the
       same three access points with and without the spares. A wire kept since release 1.0's route ends
       truncated on the pin at x 168.720 um, on the edge of one of the router's boxes in its third pass, and the
       box holds none of the pin's access points. The spares only put violations into that box, which made the
       router open it.
     - medium
     - Release 1.3's stage routes the changed nets alone, with no kept wire of theirs, so no truncated end of a
       held net can be read as a contact. ``scripts/check_pin_contacts.py`` finds kept wires that end truncated
       on a pin away from its access points (eight on release 1.2, all within 14 um of a group).
     - Runs 21 and 22 routed the fix's nets in one session of the first round, with no violation left and no stop.
       The pin-contact check fails on release 1.2's database with its eight ends and passed with them extended
       on a cut-down reproduction of the stop, which stops in 50 s with the end kept.
   * - Z3
     - The spare flop's enable and reset forms (S3) are not shown on a database.
     - medium
     - Release 1.3's fix needs no register, so no spare flop is used and the forms stay not shown.
     - Not run. The specification, section Spare cells, keeps them listed as not shown.
   * - Z4
     - Some datapath groups sit in the middle band's west and east margins among port and repair buffers only,
       since the plan gives a datapath group to any tile with a placed cell.
     - low
     - No placed spare changes. Six of the 17 datapath groups (0_4, 0_6, 8_4, 8_6, 7_5 and 0_10) have no datapath
       register within 20 um, and none has a control cell within reach. A derivative's plan gives a datapath
       group only to a tile that holds a datapath register of a store, centred on those registers.
     - ``eco/spare_margins.py --strict`` fails on release 1.2's groups with the six and passes on the rule's 11.

Review of release 2.0
---------------------

Release 2.0 folds the changes of releases 1.1 and 1.3 into the RTL and bench, appends a message that meets a full
queue in a pop cycle (row Y6), and reads ``ID`` 0x504D0002. The folded RTL and the queue rule were reviewed by a
reviewer who had no part in them, with the requirements, the specification and the plan. The reviewer ran a
bench of the PM engine alone, with a reference queue compared in every cycle, 28 directed trials around the pop
and eight random runs of 400,000 cycles, and a bench of the whole block for 328 core resets around queued and
staged own messages and for APB reads after an APB reset. The queue kept its order, count and content in every
trial. ID read 0x504D0002 with ``pslverr`` 0 in the first access after an APB reset, with and without
``core_rst_n`` held, and no register read a value from before the reset. The findings below, and two found by the
bench's own review and a drain trace, were fixed or stated before release 2.0's layout is made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Q1
     - Nothing tested the Y6 change. The project's bench passed 17 of 17 on release 1.3's pair of lines, on
       ``queue_write`` without its pop term, which loses a wake request staged in a full queue's pop cycle, and
       on ``own_evict`` without ``!queue_pop``, which sends the wake request twice. ``make fold_mutants`` ran
       nothing.
     - medium
     - Part ``pop_evict`` finds the delay from a pop to ``tun_out`` at the ports and aims the wake request at the
       pop. ``make fold_mutants`` applies nine mutants of the folded lines and fails on a survivor.
     - Part ``pop_evict`` fails on release 1.3's rule and passes on release 2.0's (row Y6). ``make
       fold_mutants`` catches all nine, ``pop_append_dropped`` and ``pop_evict_kept`` among them.
   * - Q2
     - A core reset cuts a TLP on ``tun_out`` or ``host_out``. A 5-beat write's first beat leaves at edge 398
       and ``core_rst_n`` falls 0.1 ns later. Beats 2 to 4 leave, the egress is reset on edge 401, and beat 5
       never leaves. The next beat is wake request 1 with sop. The interface said the output always obeys the
       sop and eop rules, and the bench's scoreboard skipped beats while ``core_rst_n`` was low.
     - medium
     - No RTL change, since the rest of the TLP is in the store that the reset empties. The interface, sections
       Stream protocol and Where requests meet, the specification, section Reset of one domain alone, and the
       integration notes, section Resets, state the cut and the receiver's duty to drop a TLP that is open when
       ``fc_valid`` falls.
     - ``+test=resets`` asserts ``core_rst_n`` after the first beat of a 5-beat TLP on each output and judges
       every beat after the fall. Three beats of it leave on both ports, none after the third edge, and the
       first beat after the reset has sop. ``make bench_bad_inputs`` fails with a bound of two edges ("tun_out
       took a beat at edge 10602, 3 edges after core_rst_n fell") and with ``fc_valid`` kept through the
       reset.
   * - Q3
     - An APB access whose setup phase is the cycle in which ``apb_rst_n`` rises got five wait states, where
       every document allowed four. The bench's earliest access started one edge later and saw four.
     - low
     - The documents give five, or six when the reset synchronizer's first stage settles late.
     - ``+test=reset_release`` starts the setup phase of an ID read in the cycle of the rise and up to five
       edges later and measures 5, 4, 3, 2, 1 and 1 wait states, then reads every register's reset value. The
       first access after ``core_rst_n`` and ``ref_rst_n`` rise is refused and then served. ``make
       bench_bad_inputs`` fails with a bound of four wait states.
   * - Q4
     - The README still described main as release 1.3 with ID 0x504D1001, and the release notes had no release
       2.0 section.
     - low
     - Both describe release 2.0 on main as not signed off.
     - Reading only.
   * - Q5
     - The specification derived the last beat of a full store at edge 518, two cycles inside the limit, while
       the bench measures 519. A trace of the drain found the PM engine's register of the decoded wake
       acknowledge, ``far_wake_ack``, between the T2H classifier and the hold, so the hold drops at edge 3.
     - low
     - The specification and the interface give 519 and a margin of one cycle. Any further register on the path
       from ``tun_in`` to the hold, or in the read pipeline, reaches the limit of 520.
     - ``+test=workload`` prints ``h2t_drain_cycles`` 519. With one extra read stage it prints 520 (run 25).
   * - Q6
     - The specification gave the LTR resend period as the interval plus 60 to 120 ns, and the bench's window,
       fitted to the 478 cycles measured, passed. The RTL gives 400 ns plus 49.8 ns at ``LTR_INTERVAL`` 40.
     - low
     - The period follows the timer's expiry range, plus 25 to 140 ns, and the specification says so. The bench
       checks that range, with one 8-beat TLP of waiting.
     - ``+test=messages``: gaps of 478 and 479 cycles inside 443 to 582. The check failed on an interval of 50
       held to the bounds of 40.
   * - Q7
     - The bench depended on today's pipeline. With one extra register stage in the read path, inside the
       specification's limits, the workload run flushed its sources in the middle of a TLP and never drained,
       and the queue part expected exactly 7 wake requests to have left.
     - medium
     - The workload lets the current TLP finish before it drops the queued ones, and the queue, head,
       outstanding and pop_evict parts measure the number of egress places at ``tun_out``.
     - Run 25: all twelve runs pass on the RTL with the extra stage (latency 8, drain 520, 1,000 beats per
       1,000 cycles each way).
   * - Q8
     - The PM message model had no property on dropped answers. With the answer half of release 2.0's rule
       turned back, so that an answer that meets a full queue in the cycle in which the head leaves is dropped,
       the model with several far-end requests passed every check over 1,104,481 states.
     - low
     - The model asserts at the end of the core cycle that an answer is dropped only when it meets a full queue
       in a step in which no entry leaves. ``FIX_ANSWER_POP_PLACE`` false turns back the answer half alone.
     - ``make -C model answer_drop_rule`` stops on that assertion after six rules (1,881 states) and fails on a
       pass or on another error. ``make model`` passes with the assertion on release 2.0's rule.
   * - Q9
     - ``make model`` checks the far end with several requests with a window of two newer numbers. A request of
       the engine that stays in flight across three response time-outs is checked by none of its runs.
     - low
     - The window stays two in ``make model``, since a window of three leaves a margin of 1.23 to its 300 s
       limit. ``make -C model far_requests_window_3`` runs the window of three apart, with limits of 3,600 s and
       12,000,000 kB.
     - ``make -C model far_requests_window_3``: no error over 1,702,891 states and 38,080,215 rules fired, in
       244 s and 238 s on 4 threads, with a peak of 138,348 kB. It runs outside CI.
   * - Q10
     - Part ``pop_evict`` aims the wake request with the delay from a pop to ``tun_out`` on an idle output and
       assumes the same delay in the drain. With a 9-entry egress FIFO the first queued answer waits one cycle
       behind the places ahead of it (12 cycles after the release, not 11). Round 1 then fails on release 2.0's
       correct queue, and release 1.3's rule passes all three rounds.
     - medium
     - Open, since the bench is locked. The specification states the assumption and the changes that break it
       (section Protocol models, The bench's pop case). The part could check its aim by reading the engine's
       queue pop through a hierarchical reference in each aimed round.
     - Copies of the RTL, not committed, under part ``pop_evict`` alone: release 2.0 passes (11 and 9 cycles),
       an 8-entry FIFO passes (11 and 9), a 9-entry FIFO fails round 1 (12 and 9), and a 9-entry FIFO with
       release 1.3's rule passes.

Review of the 889 ps timing changes
-----------------------------------

Release 2.0 moved core_clk from 941 ps to 889 ps with two RTL changes that must change no cycle: each ingress skid
entry's clock gate is enabled from flops alone, and the descriptor queue prepares its flags, prefetch entries and
count for a pop and for none. A reviewer who had no part in them found both correct. The queue was proven
equivalent to its predecessor with every register matched by name (17,035 of 17,035). The ingress was proven against
its predecessor by k-induction, every output and every skid entry that holds a beat agreeing from the first reset
on, and its new assertion holds. A lockstep bench of the store before and after the change passed 821,225 cycles,
with a direct take followed by a stall, a pop and a push at skid count 1, count 2, a hold or a credit stall in the
cycle after a pop, and resets with beats in the skid buffer and with a TLP half accepted. The bench's twelve runs
print the same lines on both, with latency 7, drain 519 and 1,000 beats per 1,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R2-1
     - A mutation that costs a cycle passes every run. With ``empty_pop`` built from ``head_valid_hold``, empty
       stays low for one cycle after the last descriptor leaves, and the store sends a beat one cycle later than
       before. With the RTL's assertions off all twelve runs pass, because the workload holds latency and drain to
       their limits of 8 and 520, not to the derived 7 and 519. Only the queue's empty-flag assertion catches it, and
       the sign-off mutant check reads the RTL without assertions.
     - medium
     - The bench stays locked and the queue keeps its flag assertions. A timing-only RTL change is checked for cycle
       equivalence by proof, the queue against its predecessor by register matching and the ingress by a miter with
       induction.
     - ``make fold_mutant_grade_queue_empty_pop_hold_flag`` is caught by the assertion at 646 ns. The lockstep store
       bench with assertions off differs at cycle 21. Both proofs pass on the change and fail on a planted fault. The
       proofs are not yet part of ``make prove``.
   * - R2-2
     - ``make fold_mutants`` took a mutant's first failure from BENCH FAIL lines only. Six of the twelve caught queue
       mutants stop on an RTL assertion, which ends the run with the simulator's error line and no BENCH FAIL, so a
       caught mutant would have been reported as failing wrongly.
     - low
     - The rule takes the first BENCH FAIL or %Error line.
     - ``make grade_mutants`` catches all twelve with their expected lines, and ``make fold_mutants`` still catches
       its nine.
   * - R2-3
     - The bench uses the skid buffer only in ``+test=malformed``, 6 cycles at count 1 in each store, 3 of them a pop
       and a push, and never count 2. No run raises the hold in the cycle after a pop, since the PM engine holds only
       an empty path. The three skid mutants that overwrite a waiting beat are each caught by one beat of that run.
     - low
     - None in the locked bench. A later bench should fill a store to 512 beats with ``fc_valid`` low, so that the
       input stalls with both entries held.
     - Case counts of the twelve runs from a probe bound into the stores, not committed. The lockstep store bench
       reached count 2 in 57,771 cycles and a hold after a pop 6,500 times.
   * - R2-4
     - Four mutants of the changed lines are equivalent and survive every run: the skid gate without its count term
       or without ``port_valid``, and the empty flag without the ``stage_push`` select or without ``!read_now``.
     - low
     - None. No beat waits while two entries are held, and a free tail entry loaded without a beat is loaded again
       by its push. With at most 512 descriptors held the pointers cannot meet while a descriptor is staged without
       a head, or while a macro read is pending. ``make grade_mutants`` keeps the four as survivors and fails on
       them.
     - The ingress miter passes on both skid mutants, and the empty flag equals its value without either term by
       k-induction. Each survivor's make target reports it.
   * - R2-5
     - The tail skid entry now loads every accepted beat, including one taken at once. At full rate a skid gate
       opened in 11,993 of 12,000 cycles, against none before, so 542 more flops per store clock on every beat of a
       stream. The power and IR figures of release 1.3 predate this.
     - low
     - The specification's section Speed grade states the cost. Power and IR are to be read at the release run.
     - Gate counts of the lockstep store bench. The power and ir checks were not run on release 2.0.

Review of release 1.3
---------------------

A review of release 1.3 (run 22) raised four findings for the next release's spare plan. Release 2.0 holds no
spares yet, so each row stays open until its spare plan is built and shown on a database.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - 99 of release 1.2's 1,373 spares cannot be used by a metal-only fix that holds every other wire, since
       their output pins lie under other nets' M2 wires. The spares went into a routed layout, and the router
       of release 1.2 was free to run over their pins.
     - medium
     - Release 2.0's spare plan places the spares before routing and keeps each spare's pins reachable, for
       example by a routing blockage over each output pin's bar that leaves its access points free.
     - Release 2.0's spares stage blocks V1 and M2 over every spare pin but one access track per cell
       (specification, section Spare cells). ``make spare_pins`` counts the spares with a pin under another
       net's wire on a routed database: 964 of 1,373 on release 1.2's, none of 116 and 38 in two routed windows
       of the new stage, and its bad input (one wire drawn over a spare's output) fails. Open until it runs on
       release 2.0's routed database.
   * - P2
     - Release 1.3's fix used M7 and V6 for 8 and 5 shapes only, and so changed 13 masks where 11 would have
       served. The metal-only stage routed on every signal layer.
     - low
     - A metal-only stage routes the fix's nets on the fewest layers that the fix needs, starting from M2 to M6,
       and takes M7 only when the router cannot finish without it.
     - Open. Release 2.0 has no metal-only stage yet. Run 22's mask report lists the shapes per layer.
   * - P3
     - Six of release 1.2's 17 datapath spare groups have no datapath register within reach (Z4), and the spare
       flops' enable and reset forms are still not shown on a database (S3, Z3).
     - medium
     - Release 2.0's plan gives a datapath group only to a tile with a datapath register of a store, and a trial
       fix on its database wires one spare flop with an enable and a synchronous reset.
     - Release 2.0's plan puts each of its 12 datapath groups at the centroid of a tile's datapath registers,
       each with a spare flop 0.3 to 1.2 um from one, and the reach check fails on release 1.2's six groups
       (0_4, 0_6, 0_10, 7_5, 8_4, 8_6). ``make spare_forms`` builds the enable and reset forms on 16 spare flops
       of the spares stage's database from spares of their own groups, 0.3 to 1.9 um away, and all 32 pass in
       simulation with the kit's models. Its bad input, QN fed back to the AO22, fails every enable form. The
       forms are not routed or timed.
   * - P4
     - The untouched-path check names every net whose capacitance moved by more than 0.1 fF as coupled, so in run
       22 its count of coupled paths included the paths on 32 of the fix's own layout and tie nets.
     - low
     - The check reads the fix's own nets from the stage's net list and counts their paths apart from those of
       nets that moved only by coupling.
     - Open. Neither kind is judged, so run 22's verdict stands, but the split of its path counts is not exact.

