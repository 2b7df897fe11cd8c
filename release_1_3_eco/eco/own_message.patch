diff -ruN a/rtl/pme_pm_engine.sv b/rtl/pme_pm_engine.sv
--- a/rtl/pme_pm_engine.sv
+++ b/rtl/pme_pm_engine.sv
@@ -151,6 +151,7 @@
   logic        staged_wake;
   logic        wake_replace;
   logic        head_replaced;
+  logic        own_evict;
   logic [12:0] head_entry;
   logic        presenting;
   logic [12:0] popped_entry;
@@ -559,7 +560,7 @@
   end
 
   // Queue messages to the far end in order
-  // A message equal to the last one still queued is merged into it, and a message
+  // A message equal to the last one still queued is merged into it, and an answer
   // that finds the queue full is dropped. Neither happens with a far end that keeps
   // one request of its own outstanding.
   assign head_entry   = queue[queue_head];
@@ -580,6 +581,12 @@
   assign wake_replace  = staged_wake && (wake_queued != 4'd0);
   assign head_replaced = staged_wake && (queue_count != 3'd0) && (head_entry[12:10] == MESSAGE_WAKE_REQUEST);
 
+  // Write an own message that finds the queue full over the newest entry
+  // The engine's messages then always take a place, and the answer that held the newest entry is lost. A far end
+  // with several requests outstanding recovers it by sending its request again. A wake request with one already
+  // queued replaces that one instead.
+  assign own_evict = staged && (queue_count == 3'd4) && !wake_replace;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       queue_head  <= 2'd0;
@@ -602,14 +609,14 @@
     if (reset) begin
       queue[0] <= {MESSAGE_WAKE_REQUEST, 2'd0, 8'd1};
     end
-    else if ((queue_write && (queue_tail == 2'd0)) || (wake_replace && wake_queued[0])) begin
+    else if ((queue_write && (queue_tail == 2'd0)) || (wake_replace && wake_queued[0]) || (own_evict && (queue_tail == 2'd1))) begin
       queue[0] <= push_entry;
     end
   end
 
   for (genvar i = 1; i < 4; i++) begin : g_queue
     always_ff @(posedge clk) begin
-      if ((queue_write && (queue_tail == 2'(i))) || (wake_replace && wake_queued[i])) begin
+      if ((queue_write && (queue_tail == 2'(i))) || (wake_replace && wake_queued[i]) || (own_evict && (queue_tail == 2'(i + 1)))) begin
         queue[i] <= push_entry;
       end
     end
diff -ruN a/rtl/pme_register_file.sv b/rtl/pme_register_file.sv
--- a/rtl/pme_register_file.sv
+++ b/rtl/pme_register_file.sv
@@ -52,7 +52,9 @@
   output logic [79:0] timer_limit
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504D0001;
+  // Identify the block, with the metal revision in bits 15:12
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = {16'h504D, METAL_REVISION, 12'h001};
 
   localparam logic [7:0]  DEFAULT_P_HDR    = 8'h40;
   localparam logic [11:0] DEFAULT_P_DATA   = 12'h200;
diff -ruN a/tb/easterly_pme_tb.sv b/tb/easterly_pme_tb.sv
--- a/tb/easterly_pme_tb.sv
+++ b/tb/easterly_pme_tb.sv
@@ -2783,7 +2783,7 @@
   //--------------------------------------------------------------------------
 
   // +part= runs only the named parts, for diagnosis; the listed run takes them all
-  string counterexample_parts = "m1,m2,m4,m5,m6,retrain,queue,head";
+  string counterexample_parts = "m1,m2,m4,m5,m6,retrain,queue,head,outstanding";
 
   function automatic bit part_selected(string name);
     for (int i = 0; i + name.len() <= counterexample_parts.len(); i++) begin
@@ -3664,6 +3664,427 @@
     expect_pm_state(STATE_L0, "after the head case");
   endtask
 
+  // Response time-out for the outstanding case, in ref_clk cycles, and the cycles between far-end requests
+  // The resend period of about 450 core_clk cycles leaves room for twelve requests between a stop of tun_out and the
+  // next time-out, with the answers apart so that the block never merges two of them.
+  localparam int OUTSTANDING_TIMEOUT = 40;
+  localparam int OUTSTANDING_GAP = 8;
+
+  // Entries of the message queue
+  localparam int QUEUE_ENTRIES = 4;
+
+  // One PM message of the block; a time-out of the engine is its wake request
+  typedef struct {
+    int kind;
+    int number;
+  } pm_entry_t;
+
+  function automatic string pm_entry_name(pm_entry_t entry);
+    case (entry.kind)
+      PM_WAKE_REQUEST: return $sformatf("wake %0d", entry.number);
+      PM_ENTER_REQUEST: return $sformatf("enter %0d", entry.number);
+      PM_WAKE_ACK: return $sformatf("ack %0d", entry.number);
+      PM_ENTER_REJECT: return $sformatf("reject %0d", entry.number);
+      default: return $sformatf("kind %0d number %0d", entry.kind, entry.number);
+    endcase
+  endfunction
+
+  function automatic string pm_entries_text(pm_entry_t entries[$]);
+    string text;
+    if (entries.size() == 0) begin
+      return "none";
+    end
+    text = pm_entry_name(entries[0]);
+    for (int i = 1; i < entries.size(); i++) begin
+      text = {text, ", ", pm_entry_name(entries[i])};
+    end
+    return text;
+  endfunction
+
+  // What a round of the outstanding case predicted and saw, and its first far-end request in the far end's log
+  pm_entry_t outstanding_expected[$];
+  pm_entry_t outstanding_lost[$];
+  pm_entry_t outstanding_seen[$];
+  int        outstanding_first_request;
+
+  // Predict what the block sends once a stopped tun_out drains, and which answers it loses
+  // The first QUEUE_LEFT_LIMIT messages leave the queue for the message register and the egress. A wake request
+  // takes the place of a queued one, an answer that finds the queue full is dropped, and an own message that finds
+  // it full is written over the newest entry.
+  function automatic void predict_stopped(pm_entry_t events[$]);
+    pm_entry_t waiting[$];
+    int found;
+    outstanding_expected.delete();
+    outstanding_lost.delete();
+    foreach (events[i]) begin
+      found = -1;
+      foreach (waiting[j]) begin
+        if (waiting[j].kind == PM_WAKE_REQUEST) begin
+          found = j;
+        end
+      end
+      if (events[i].kind == PM_WAKE_REQUEST && found >= 0) begin
+        waiting[found].number = events[i].number;
+      end else if (waiting.size() < QUEUE_ENTRIES) begin
+        waiting.push_back(events[i]);
+      end else if (events[i].kind == PM_WAKE_REQUEST) begin
+        outstanding_lost.push_back(waiting[$]);
+        waiting[$] = events[i];
+      end else begin
+        outstanding_lost.push_back(events[i]);
+      end
+      while (outstanding_expected.size() < QUEUE_LEFT_LIMIT && waiting.size() > 0) begin
+        outstanding_expected.push_back(waiting.pop_front());
+      end
+    end
+    foreach (waiting[i]) begin
+      outstanding_expected.push_back(waiting[i]);
+    end
+
+    // List the lost answers in the order of their requests
+    waiting = outstanding_lost;
+    outstanding_lost.delete();
+    foreach (events[i]) begin
+      foreach (waiting[j]) begin
+        if (waiting[j] == events[i]) begin
+          outstanding_lost.push_back(events[i]);
+        end
+      end
+    end
+  endfunction
+
+  // Far-end requests of one pattern from edge start_at, OUTSTANDING_GAP cycles apart
+  // w is a wake request, e an enter request and r the oldest outstanding request sent again.
+  task automatic far_end_pattern(string pattern, longint start_at, string label);
+    for (int i = 0; i < pattern.len(); i++) begin
+      wait_edge(start_at + i * OUTSTANDING_GAP, label);
+      if (pattern[i] == "w") begin
+        far_end.send_wake_request();
+      end else if (pattern[i] == "e") begin
+        far_end.send_enter_request(i % 2 == 0 ? STATE_ASPM_L1 : STATE_PCIPM_L1);
+      end else if (far_end.own_outstanding.size() == 0) begin
+        fail($sformatf("%s: no outstanding far-end request to send again", label));
+      end else begin
+        far_end.send_again(far_end.own_outstanding[0].number);
+      end
+    end
+  endtask
+
+  // Outstanding: one round with tun_out_ready low from stop_at to release_at
+  // Each pattern starts a tenth of a period after the stop or the time-out before it, and the time-out predicted at
+  // timeouts[i] follows pattern i. The acknowledges held by the far end are let go at acks_at when it is not negative.
+  task automatic outstanding_round(int round, string patterns[$], longint timeouts[$], int first_number,
+                                   longint stop_at, longint acks_at, longint release_at, longint watch_end,
+                                   longint period);
+    pm_entry_t events[$];
+    pm_entry_t entry;
+    int log_before;
+    int own_before;
+    int taken;
+    string label;
+    string text;
+    logic [31:0] value;
+    label = $sformatf("Outstanding: round %0d", round);
+    wait_edge(stop_at, {label, ", tun_out stop"});
+    tunnel_sink.force_low = 1;
+    log_before = far_end.block_log.size();
+    own_before = far_end.own_log.size();
+    text = $sformatf("%s before the time-out at about edge %0d", patterns[0], timeouts[0]);
+    for (int p = 1; p < patterns.size(); p++) begin
+      text = {text, $sformatf(", %s before the one at %0d", patterns[p], timeouts[p])};
+    end
+    note($sformatf("%s, tun_out_ready low from edge %0d to %0d, far-end requests %s", label, stop_at, release_at, text));
+
+    // Send each pattern and put its answers and the next time-out in the queue's order
+    taken = 0;
+    for (int p = 0; p < patterns.size(); p++) begin
+      far_end_pattern(patterns[p], (p == 0 ? stop_at : timeouts[p - 1]) + period / 10, label);
+      core_cycles(OUTSTANDING_GAP * 2);
+      while (taken < far_end.own_log.size() - own_before) begin
+        if (far_end.own_log[own_before + taken].edge_index > timeouts[p] - period / 10) begin
+          fail($sformatf("%s: far-end request %0d taken on edge %0d, too close to the time-out at about edge %0d", label,
+                         far_end.own_log[own_before + taken].number, far_end.own_log[own_before + taken].edge_index,
+                         timeouts[p]));
+        end
+        entry.kind = far_end.own_log[own_before + taken].kind == PM_WAKE_REQUEST ? PM_WAKE_ACK : PM_ENTER_REJECT;
+        entry.number = far_end.own_log[own_before + taken].number;
+        events.push_back(entry);
+        taken++;
+      end
+      if (taken != events.size() - p || taken == 0) begin
+        fail($sformatf("%s: %0d far-end requests taken by the end of pattern %s", label, taken, patterns[p]));
+      end
+      entry.kind = PM_WAKE_REQUEST;
+      entry.number = (first_number + p) % 256;
+      events.push_back(entry);
+    end
+    predict_stopped(events);
+    outstanding_first_request = own_before;
+
+    // Let the held acknowledges go once the latest request is queued, so that each one is stale
+    if (acks_at >= 0) begin
+      wait_edge(acks_at, {label, ", stale acknowledges"});
+      far_end.hold_wake_ack = 0;
+    end
+    wait_edge(release_at - period / 5, {label, ", status before the release"});
+    reg_read(REG_PM_STATUS, value);
+    if (value[2:0] != 3'd6 || !value[3]) begin
+      fail($sformatf("%s: PM_STATUS %08h before the release, expected WAKING with H2T held", label, value));
+    end
+
+    // Release tun_out and collect what leaves
+    wait_edge(release_at, {label, ", tun_out release"});
+    if (far_end.block_log.size() != log_before) begin
+      fail($sformatf("%s: %0d PM messages left tun_out while tun_out_ready was low", label,
+                     far_end.block_log.size() - log_before));
+    end
+    tunnel_sink.force_low = 0;
+    wait_edge(watch_end, {label, ", end of watch"});
+    outstanding_seen.delete();
+    for (int i = log_before; i < far_end.block_log.size(); i++) begin
+      entry.kind = far_end.block_log[i].kind;
+      entry.number = far_end.block_log[i].number;
+      outstanding_seen.push_back(entry);
+    end
+    text = outstanding_seen.size() == 0 ? "" : $sformatf(" (+%0d to +%0d cycles)",
+                                                          far_end.block_log[log_before].edge_index - release_at,
+                                                          far_end.block_log[$].edge_index - release_at);
+    note($sformatf("%s, on tun_out after the release%s: %s", label, text, pm_entries_text(outstanding_seen)));
+    note($sformatf("%s, predicted: %s, answers lost: %s", label, pm_entries_text(outstanding_expected),
+                   pm_entries_text(outstanding_lost)));
+  endtask
+
+  // Compare the first messages after a release with the prediction
+  function automatic bit outstanding_match();
+    if (outstanding_seen.size() < outstanding_expected.size()) begin
+      return 0;
+    end
+    foreach (outstanding_expected[i]) begin
+      if (outstanding_seen[i] != outstanding_expected[i]) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // Outstanding: a far end with several requests outstanding behind a stopped tun_out, engine in WAKING
+  // Round 1 leaves the wake request the last free entry, round 2 replaces a wake request ahead of an answer in a
+  // full queue, and in round 3 the far end's answers fill the queue before the time-out, so that the wake request
+  // is written over the newest answer. The far end then sends the requests whose answers were lost again.
+  task automatic outstanding_behind_stopped_tun_out();
+    longint period;
+    longint reference;
+    longint release_at;
+    longint latest_ack_at;
+    longint bound;
+    longint skipped_before;
+    longint resends_before;
+    longint retired_before;
+    realtime limit;
+    int first;
+    int latest;
+    int last_wake;
+    int taken;
+    int found;
+    int resent;
+    string recovered;
+    pm_entry_t answer;
+    pm_entry_t lost[$];
+    logic [31:0] value;
+    note($sformatf("Outstanding: far-end requests fill the message queue behind a stopped tun_out, time-out of %0d ref_clk cycles in WAKING",
+                   OUTSTANDING_TIMEOUT));
+    reg_write(REG_RESPONSE_TIMEOUT, OUTSTANDING_TIMEOUT);
+    wait_ns(300);
+    wait_request_free();
+    expect_response(KIND_PCIPM_L1, 1, "Outstanding: PCI-PM L1 on an idle block");
+    core_cycles(40);
+
+    // Hold H2T TLPs in the store, so that the first one on tun_out shows the release of H2T
+    push_random(H2T, 4, 3, 0, 32);
+    core_cycles(40);
+    far_end.hold_wake_ack = 1;
+    far_end.several_outstanding = 1;
+    far_end.log_messages = 1;
+    far_end.block_log.delete();
+    far_end.own_log.delete();
+    skipped_before = far_end.skipped_numbers;
+    resends_before = far_end.own_resends;
+    retired_before = far_end.retired_answers;
+    queue_wake_edges.delete();
+    queue_wake_numbers.delete();
+    queue_ack_edges.delete();
+    queue_first_tlp_edge = -1;
+    queue_collecting = 1;
+    fork
+      collect_far_end_traffic();
+    join_none
+    link.wake();
+
+    // Measure the resend period from three wake requests on tun_out
+    limit = $realtime + 10us;
+    while (queue_wake_edges.size() < 3 && $realtime < limit) begin
+      core_cycles(1);
+    end
+    if (queue_wake_edges.size() < 3) begin
+      fail($sformatf("Outstanding: %0d wake requests in WAKING with the acknowledges held, the case needs three",
+                     queue_wake_edges.size()));
+      queue_collecting = 0;
+      far_end.hold_wake_ack = 0;
+      far_end.several_outstanding = 0;
+      far_end.log_messages = 0;
+      return;
+    end
+    period = (queue_wake_edges[2] - queue_wake_edges[0]) / 2;
+    reference = queue_wake_edges[2];
+    first = queue_wake_numbers[2];
+    latest = (first + 4) % 256;
+    note($sformatf("Outstanding: wake request %0d on edge %0d, resent every %0d cycles", first, reference, period));
+
+    // Round 1: ten answers, and the wake request takes the last entry
+    outstanding_round(1, '{"wewrewewew"}, '{reference + period}, first + 1, reference + period * 3 / 10, -1,
+                      reference + period * 13 / 10, reference + period * 29 / 20, period);
+    if (!outstanding_match() || outstanding_seen.size() != outstanding_expected.size()) begin
+      fail($sformatf("Outstanding: round 1 sent %s after the release, expected %s", pm_entries_text(outstanding_seen),
+                     pm_entries_text(outstanding_expected)));
+    end
+
+    // Round 2: a resend replaces the queued wake request in a full queue, ahead of the newest answer
+    outstanding_round(2, '{"ewrewewew", "e"}, '{reference + period * 2, reference + period * 3}, first + 2,
+                      reference + period * 3 / 2, -1, reference + period * 13 / 4, reference + period * 17 / 5, period);
+    if (!outstanding_match() || outstanding_seen.size() != outstanding_expected.size()) begin
+      fail($sformatf("Outstanding: round 2 sent %s after the release, expected %s", pm_entries_text(outstanding_seen),
+                     pm_entries_text(outstanding_expected)));
+    end
+
+    // Round 3: twelve answers fill the queue, and the far end sends again what waits longer than a period and a fifth
+    far_end.resend_after = int'(period * 6 / 5);
+    release_at = reference + period * 22 / 5;
+    outstanding_round(3, '{"wewrewerwewe"}, '{reference + period * 4}, first + 4, reference + period * 69 / 20,
+                      reference + period * 41 / 10, release_at, release_at + period * 3 / 2, period);
+    queue_collecting = 0;
+    core_cycles(2);
+
+    // Check that a wake request with the latest number leaves, and last
+    found = -1;
+    last_wake = -1;
+    foreach (outstanding_seen[i]) begin
+      if (outstanding_seen[i].kind == PM_WAKE_REQUEST && outstanding_seen[i].number == latest) begin
+        found = i;
+      end
+      if (outstanding_seen[i].kind == PM_WAKE_REQUEST) begin
+        last_wake = outstanding_seen[i].number;
+      end
+    end
+    if (found < 0) begin
+      fail($sformatf("Outstanding: no wake request after the release carries the latest number %0d, the one that the engine waits for",
+                     latest));
+    end
+    for (int i = found + 1; i < outstanding_seen.size(); i++) begin
+      if (outstanding_seen[i].kind == PM_WAKE_REQUEST) begin
+        fail($sformatf("Outstanding: wake request %0d followed the one with the latest number %0d, a further time-out",
+                       outstanding_seen[i].number, latest));
+      end
+    end
+
+    // Check L0 on the answer to the latest request, within a third of a period of the release
+    latest_ack_at = queue_ack_edges.size() > 0 ? queue_ack_edges[$] : -1;
+    bound = period / 3;
+    if (queue_first_tlp_edge < 0) begin
+      fail($sformatf("Outstanding: no H2T TLP on tun_out within %0d cycles of the release", period * 3 / 2));
+    end else begin
+      note($sformatf("Outstanding: H2T released %0d cycles after the release (bound %0d) on the answer to wake request %0d",
+                     queue_first_tlp_edge - release_at, bound, last_wake));
+      if (queue_first_tlp_edge - release_at > bound) begin
+        fail($sformatf("Outstanding: H2T released %0d cycles after tun_out_ready rose, beyond %0d, a further time-out",
+                       queue_first_tlp_edge - release_at, bound));
+      end
+      if (queue_first_tlp_edge <= latest_ack_at) begin
+        fail($sformatf("Outstanding: H2T TLP on edge %0d before the answer to wake request %0d on edge %0d",
+                       queue_first_tlp_edge, latest, latest_ack_at));
+      end
+    end
+    reg_read(REG_PM_STATUS, value);
+    if (value[2:0] != 3'(STATE_L0) || value[3]) begin
+      fail($sformatf("Outstanding: PM_STATUS %08h after the release, expected L0 with H2T released", value));
+    end
+
+    // Check which answers reached tun_out and which were lost
+    if (!outstanding_match()) begin
+      fail($sformatf("Outstanding: round 3 sent %s after the release, expected %s first, with %s lost",
+                     pm_entries_text(outstanding_seen), pm_entries_text(outstanding_expected),
+                     pm_entries_text(outstanding_lost)));
+    end
+    if (outstanding_lost.size() == 0) begin
+      fail("Outstanding: round 3 lost no answer, so the queue was never full when the time-out came");
+    end
+
+    // Find the round's far-end requests that got no answer on tun_out
+    taken = 0;
+    for (int i = outstanding_first_request; i < far_end.own_log.size(); i++) begin
+      if (far_end.own_log[i].edge_index < release_at) begin
+        taken++;
+        answer.kind = far_end.own_log[i].kind == PM_WAKE_REQUEST ? PM_WAKE_ACK : PM_ENTER_REJECT;
+        answer.number = far_end.own_log[i].number;
+        found = -1;
+        foreach (outstanding_seen[j]) begin
+          if (outstanding_seen[j] == answer) begin
+            found = j;
+          end
+        end
+        if (found < 0) begin
+          lost.push_back(answer);
+        end
+      end
+    end
+    note($sformatf("Outstanding: round 3, answers to %0d of %0d far-end requests reached tun_out, lost: %s",
+                   taken - lost.size(), taken, pm_entries_text(lost)));
+    if (lost != outstanding_lost) begin
+      fail($sformatf("Outstanding: round 3 lost %s, expected %s", pm_entries_text(lost), pm_entries_text(outstanding_lost)));
+    end
+
+    // Check that the far end sent each request whose answer was lost again, and got its answer
+    recovered = "";
+    foreach (lost[i]) begin
+      resent = -1;
+      foreach (far_end.own_log[j]) begin
+        if (far_end.own_log[j].resend_of == lost[i].number && far_end.own_log[j].edge_index > release_at) begin
+          resent = far_end.own_log[j].number;
+        end
+      end
+      answer.kind = lost[i].kind;
+      answer.number = resent;
+      found = -1;
+      foreach (outstanding_seen[j]) begin
+        if (outstanding_seen[j] == answer) begin
+          found = j;
+        end
+      end
+      if (resent < 0 || found < 0) begin
+        fail($sformatf("Outstanding: the far end's request %0d, whose %s was lost, was %s", lost[i].number,
+                       pm_entry_name(lost[i]), resent < 0 ? "not sent again" :
+                       $sformatf("sent again as %0d and not answered", resent)));
+      end
+      recovered = {recovered, i == 0 ? " " : ", ", $sformatf("%0d as %0d", lost[i].number, resent)};
+    end
+    if (far_end.own_outstanding.size() != 0) begin
+      fail($sformatf("Outstanding: far-end request %0d still unanswered after the recovery", far_end.own_outstanding[0].number));
+    end
+    note($sformatf("Outstanding: lost answers recovered by sending the requests again:%s; %0d requests sent again in all, %0d stale answers",
+                   recovered, far_end.own_resends - resends_before, far_end.retired_answers - retired_before));
+
+    // Check that only the number replaced in round 2 never appeared
+    if (far_end.skipped_numbers - skipped_before != 1) begin
+      fail($sformatf("Outstanding: %0d request numbers never appeared on tun_out, expected 1",
+                     far_end.skipped_numbers - skipped_before));
+    end
+    far_end.resend_after = 0;
+    far_end.several_outstanding = 0;
+    far_end.log_messages = 0;
+    reg_write(REG_RESPONSE_TIMEOUT, 200);
+    back_to_l0(5000);
+    expect_pm_state(STATE_L0, "after the outstanding case");
+  endtask
+
   task automatic run_pm_counterexamples();
     void'($value$plusargs("part=%s", counterexample_parts));
     start_bench();
@@ -3712,6 +4133,9 @@
     if (part_selected("head")) begin
       head_replaced_by_resend();
     end
+    if (part_selected("outstanding")) begin
+      outstanding_behind_stopped_tun_out();
+    end
     check_status_registers();
   endtask
 
diff -ruN a/tb/pme_far_end.sv b/tb/pme_far_end.sv
--- a/tb/pme_far_end.sv
+++ b/tb/pme_far_end.sv
@@ -42,6 +42,7 @@
     int     number;
     int     epoch;
     int     request_index;
+    int     resend_of;
   } outgoing_t;
 
   // An own request that the block has taken, or an answer of the block not yet acted on
@@ -52,6 +53,14 @@
     longint edge_index;
   } exchange_t;
 
+  // An own request taken by the block, and the number of the request that it sends again (-1 for none)
+  typedef struct {
+    int     kind;
+    int     number;
+    int     resend_of;
+    longint edge_index;
+  } own_request_t;
+
   // Knobs; a scripted delay or policy is used once, for the next request, before the plain knob
   int enter_policy = ENTER_ACCEPT;
   int enter_delay = 20;
@@ -64,6 +73,11 @@
   int enter_delays[$];
   int wake_ack_delays[$];
 
+  // Own requests without waiting for each answer, each sent again with a new number once it has waited
+  // resend_after cycles for its answer (0 for never)
+  bit several_outstanding = 0;
+  int resend_after = 0;
+
   // A duty of the tunnel engine that +break= leaves out, to show that its check fires: answer_number,
   // answer_twice, answer_after_fall, act_after_fall, keep_own_request, send_withdrawn or two_requests
   string broken_duty = "";
@@ -88,6 +102,8 @@
   exchange_t   own_outstanding[$];
   exchange_t   unacted[$];
   int          withdrawn_numbers[$];
+  int          retired_numbers[$];
+  int          own_link_state[int];
 
   // Request numbers: the block's last one, and the far end's own
   int block_number = 0;
@@ -126,6 +142,8 @@
   longint dropped_unacted = 0;
   longint tlp_beats = 0;
   longint skipped_numbers = 0;
+  longint own_resends = 0;
+  longint retired_answers = 0;
   longint last_enter_request_edge = -1;
   longint last_dut_wake_request_edge = -1;
   longint last_dut_wake_ack_edge = -1;
@@ -136,11 +154,17 @@
   longint own_enter_taken_edge = -1;
   int     max_answer_delay = 0;
 
+  // PM messages of the block and own requests taken by it, kept while log_messages is set
+  bit        log_messages = 0;
+  exchange_t block_log[$];
+  own_request_t own_log[$];
+
   initial begin
     message_valid = 0;
     message_data = '0;
     message_byte_valid = '0;
-    presented = '{kind: 0, link_state: 0, ready_edge: 0, own: 0, number: 0, epoch: 0, request_index: -1};
+    presented = '{kind: 0, link_state: 0, ready_edge: 0, own: 0, number: 0, epoch: 0, request_index: -1,
+                  resend_of: -1};
     keep_going = $test$plusargs("keep_going");
     void'($value$plusargs("break=%s", broken_duty));
   end
@@ -184,15 +208,15 @@
   function automatic void queue_answer(int kind, int link_state, longint ready_edge, int number);
     outgoing_t entry;
     entry = '{kind: kind, link_state: link_state, ready_edge: ready_edge, own: 0, number: number, epoch: epoch,
-              request_index: requests_taken.size() - 1};
+              request_index: requests_taken.size() - 1, resend_of: -1};
     answers.push_back(entry);
   endfunction
 
   // Own messages take their number when they are first presented
-  function automatic void queue_own(int kind, int link_state);
+  function automatic void queue_own(int kind, int link_state, int resend_of = -1);
     outgoing_t entry;
     entry = '{kind: kind, link_state: link_state, ready_edge: core_edge, own: 1, number: 0, epoch: epoch,
-              request_index: -1};
+              request_index: -1, resend_of: resend_of};
     own_messages.push_back(entry);
   endfunction
 
@@ -204,6 +228,42 @@
     queue_own(PM_ENTER_REQUEST, link_state);
   endfunction
 
+  // Send an own request again with a new number; the block's answer to the old number is then stale
+  function automatic void send_again(int number);
+    foreach (own_outstanding[i]) begin
+      if (own_outstanding[i].number == number) begin
+        queue_own(own_outstanding[i].kind, own_outstanding[i].kind == PM_ENTER_REQUEST ? own_link_state[number] : STATE_L0,
+                  number);
+        return;
+      end
+    end
+    fail($sformatf("request %0d sent again, but it is not outstanding", number));
+  endfunction
+
+  // Own requests that wait too long for their answer, with several outstanding
+  function automatic void resend_waiting(longint coming);
+    bit queued;
+    if (!several_outstanding || resend_after <= 0) begin
+      return;
+    end
+    foreach (own_outstanding[i]) begin
+      queued = 0;
+      foreach (own_messages[j]) begin
+        if (own_messages[j].resend_of == own_outstanding[i].number) begin
+          queued = 1;
+        end
+      end
+      if (presenting && presented.own && presented.resend_of == own_outstanding[i].number) begin
+        queued = 1;
+      end
+      if (!queued && coming - own_outstanding[i].edge_index >= resend_after) begin
+        $display("%0t far end: %s %0d unanswered after %0d cycles, sent again", $time,
+                 kind_name(own_outstanding[i].kind), own_outstanding[i].number, coming - own_outstanding[i].edge_index);
+        send_again(own_outstanding[i].number);
+      end
+    end
+  endfunction
+
   // PM control message with an arbitrary kind byte
   function automatic void send_raw_kind(int kind);
     queue_own(kind, STATE_L0);
@@ -304,10 +364,23 @@
     end
     found = -1;
     foreach (own_outstanding[i]) begin
-      if (own_outstanding[i].kind == asked) begin
+      if (own_outstanding[i].kind == asked && (!several_outstanding || own_outstanding[i].number == number)) begin
         found = i;
       end
     end
+
+    // An answer to a request that was sent again is stale
+    if (found < 0 && several_outstanding) begin
+      foreach (retired_numbers[i]) begin
+        if (retired_numbers[i] == number) begin
+          retired_answers++;
+          return;
+        end
+      end
+      fail($sformatf("%s from the block carries number %0d, which no own %s outstanding or sent again carries",
+                     kind_name(kind), number, kind_name(asked)));
+      return;
+    end
     if (found < 0) begin
       foreach (withdrawn_numbers[i]) begin
         if (withdrawn_numbers[i] == number) begin
@@ -371,6 +444,9 @@
     if (awaiting_reset_wake && kind != PM_WAKE_REQUEST) begin
       fail($sformatf("first PM message after a core reset is kind %0d, not a wake request", kind));
     end
+    if (log_messages) begin
+      block_log.push_back('{kind: kind, number: number, epoch: epoch, edge_index: edge_index});
+    end
     case (kind)
       PM_ENTER_REQUEST, PM_WAKE_REQUEST: take_request(kind, link_state, number, edge_index);
       PM_ENTER_REJECT, PM_WAKE_ACK: take_answer(kind, number, edge_index);
@@ -402,7 +478,7 @@
     if (entry.epoch != epoch) begin
       fail($sformatf("own %s made before tun_fc_valid fell was sent after it", kind_name(entry.kind)));
     end
-    if (own_outstanding.size() > 0) begin
+    if (own_outstanding.size() > 0 && !several_outstanding) begin
       fail($sformatf("own %s sent while own %s %0d is unanswered", kind_name(entry.kind),
                      kind_name(own_outstanding[0].kind), own_outstanding[0].number));
     end
@@ -412,6 +488,21 @@
   // Messages to the block
   //--------------------------------------------------------------------------
 
+  // Take an own request that was sent again out of the outstanding ones
+  function automatic void retire(int number);
+    if (number < 0) begin
+      return;
+    end
+    foreach (own_outstanding[i]) begin
+      if (own_outstanding[i].number == number) begin
+        own_outstanding.delete(i);
+        retired_numbers.push_back(number);
+        own_resends++;
+        return;
+      end
+    end
+  endfunction
+
   // The presented message was accepted on tun_in at the edge just passed
   function automatic void message_accepted(longint edge_index);
     outgoing_t entry;
@@ -422,6 +513,13 @@
       check_answer_sent(entry, get_byte(message_data, 13));
     end else if (is_request(entry.kind)) begin
       check_request_sent(entry);
+      retire(entry.resend_of);
+      if (log_messages) begin
+        own_log.push_back('{kind: entry.kind, number: entry.number, resend_of: entry.resend_of, edge_index: edge_index});
+      end
+      if (entry.kind == PM_ENTER_REQUEST) begin
+        own_link_state[entry.number] = entry.link_state;
+      end
     end
     if (!entry.own && broken("answer_twice") && !answered_twice) begin
       answered_twice = 1;
@@ -486,7 +584,8 @@
       presented = answers[pick];
       answers.delete(pick);
     end else if (own_messages.size() > 0 &&
-                 !(is_request(own_messages[0].kind) && own_outstanding.size() > 0 && !broken("two_requests"))) begin
+                 !(is_request(own_messages[0].kind) && own_outstanding.size() > 0 && !broken("two_requests") &&
+                   !several_outstanding)) begin
       presented = own_messages.pop_front();
       if (is_request(presented.kind)) begin
         own_number = (own_number + 1) % 256;
@@ -645,6 +744,7 @@
     end
 
     // Present the next message once its time has come, with the current IDs
+    resend_waiting(coming);
     if (core_rst_n && tun_fc_valid && !presenting) begin
       present_next(coming);
     end
diff -ruN a/tb/pme_tb_pkg.sv b/tb/pme_tb_pkg.sv
--- a/tb/pme_tb_pkg.sv
+++ b/tb/pme_tb_pkg.sv
@@ -55,7 +55,8 @@
   localparam logic [11:0] REG_T2H_ERRORS = 12'h064;
   localparam logic [11:0] REG_CREDIT_ERRORS = 12'h068;
 
-  localparam logic [31:0] ID_VALUE = 32'h504D0001;
+  // Identity with the metal revision in bits 15:12
+  localparam logic [31:0] ID_VALUE = 32'h504D1001;
   localparam logic [31:0] DEFAULT_CREDIT_P = 32'h02000040;
   localparam logic [31:0] DEFAULT_CREDIT_NP = 32'h00200020;
   localparam logic [31:0] DEFAULT_CREDIT_CPL = 32'h02000040;
