diff -ruN a/rtl/pme_pm_engine.sv b/rtl/pme_pm_engine.sv
--- a/rtl/pme_pm_engine.sv
+++ b/rtl/pme_pm_engine.sv
@@ -146,6 +146,11 @@
   logic        queue_pop;
   logic        queue_repeat;
   logic        queue_write;
+  logic [1:0]  queue_offset [4];
+  logic [3:0]  wake_queued;
+  logic        staged_wake;
+  logic        wake_replace;
+  logic        head_replaced;
   logic [12:0] head_entry;
   logic        presenting;
   logic [12:0] popped_entry;
@@ -555,12 +560,25 @@
 
   // Queue messages to the far end in order
   // A message equal to the last one still queued is merged into it, and a message
-  // that finds the queue full is dropped. Neither happens with a far end that waits
-  // for each answer.
+  // that finds the queue full is dropped. Neither happens with a far end that keeps
+  // one request of its own outstanding.
   assign head_entry   = queue[queue_head];
   assign queue_repeat = (queue_count != 3'd0) && (queue[queue_tail - 2'd1] == push_entry);
-  assign queue_pop    = (queue_count != 3'd0) && config_valid && !h2t_message_valid && !presenting;
-  assign queue_write  = push && !queue_repeat && (queue_count != 3'd4);
+  assign queue_pop    = (queue_count != 3'd0) && config_valid && !h2t_message_valid && !presenting && !head_replaced;
+  assign queue_write  = push && !queue_repeat && !wake_replace && (queue_count != 3'd4);
+
+  // Find the engine's wake request among the queued entries
+  for (genvar i = 0; i < 4; i++) begin : g_wake_queued
+    assign queue_offset[i] = 2'(i) - queue_head;
+    assign wake_queued[i]  = ({1'b0, queue_offset[i]} < queue_count) && (queue[i][12:10] == MESSAGE_WAKE_REQUEST);
+  end
+
+  // Write a wake request sent again over the queued one
+  // The queue then holds at most one wake request of the engine. An entry replaced at the head is held back for
+  // a cycle, so that it leaves with the new number, and the head needs no offset since it is the first entry.
+  assign staged_wake   = staged && (staged_entry[12:10] == MESSAGE_WAKE_REQUEST);
+  assign wake_replace  = staged_wake && (wake_queued != 4'd0);
+  assign head_replaced = staged_wake && (queue_count != 3'd0) && (head_entry[12:10] == MESSAGE_WAKE_REQUEST);
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -584,14 +602,14 @@
     if (reset) begin
       queue[0] <= {MESSAGE_WAKE_REQUEST, 2'd0, 8'd1};
     end
-    else if (queue_write && (queue_tail == 2'd0)) begin
+    else if ((queue_write && (queue_tail == 2'd0)) || (wake_replace && wake_queued[0])) begin
       queue[0] <= push_entry;
     end
   end
 
   for (genvar i = 1; i < 4; i++) begin : g_queue
     always_ff @(posedge clk) begin
-      if (queue_write && (queue_tail == 2'(i))) begin
+      if ((queue_write && (queue_tail == 2'(i))) || (wake_replace && wake_queued[i])) begin
         queue[i] <= push_entry;
       end
     end
diff -ruN a/tb/easterly_pme_tb.sv b/tb/easterly_pme_tb.sv
--- a/tb/easterly_pme_tb.sv
+++ b/tb/easterly_pme_tb.sv
@@ -2783,7 +2783,7 @@
   //--------------------------------------------------------------------------
 
   // +part= runs only the named parts, for diagnosis; the listed run takes them all
-  string counterexample_parts = "m1,m2,m4,m5,m6,retrain";
+  string counterexample_parts = "m1,m2,m4,m5,m6,retrain,queue,head";
 
   function automatic bit part_selected(string name);
     for (int i = 0; i + name.len() <= counterexample_parts.len(); i++) begin
@@ -3258,6 +3258,412 @@
     expect_pm_state(STATE_L0, "after the retrain cases");
   endtask
 
+  // Response time-out for the queue case, in ref_clk cycles, and the time-outs that pass with tun_out stopped
+  // Fourteen wake requests fill the 6 egress places, the message register and the 4 queue entries and pass them by
+  // three, so that a queue without replacement drops the newest.
+  localparam int QUEUE_TIMEOUT = 30;
+  localparam int QUEUE_STOPPED_TIMEOUTS = 14;
+
+  // Wake requests that can leave the queue while tun_out is stopped: 6 egress places and the message register
+  localparam int QUEUE_LEFT_LIMIT = 7;
+
+  // Wake requests, wake acknowledges and TLP beats that the far end takes while the queue case collects them
+  bit     queue_collecting = 0;
+  longint queue_wake_edges[$];
+  int     queue_wake_numbers[$];
+  longint queue_ack_edges[$];
+  longint queue_first_tlp_edge = -1;
+
+  task automatic collect_far_end_traffic();
+    longint wakes_seen;
+    longint acks_seen;
+    longint beats_seen;
+    wakes_seen = far_end.dut_wake_requests;
+    acks_seen = far_end.wake_acks_sent;
+    beats_seen = far_end.tlp_beats;
+    while (queue_collecting) begin
+      @(posedge core_clk);
+      if (far_end.dut_wake_requests != wakes_seen) begin
+        wakes_seen = far_end.dut_wake_requests;
+        queue_wake_edges.push_back(far_end.last_dut_wake_request_edge);
+        queue_wake_numbers.push_back(far_end.block_number);
+      end
+      if (far_end.wake_acks_sent != acks_seen) begin
+        acks_seen = far_end.wake_acks_sent;
+        queue_ack_edges.push_back(far_end.wake_ack_taken_edge);
+      end
+      if (far_end.tlp_beats != beats_seen && queue_first_tlp_edge < 0) begin
+        queue_first_tlp_edge = core_edge;
+      end
+      beats_seen = far_end.tlp_beats;
+    end
+  endtask
+
+  // Queue: WAKING with tun_out_ready held low across more response time-outs than the message queue has entries
+  task automatic queue_behind_stopped_tun_out();
+    longint period;
+    longint stop_at;
+    longint release_at;
+    longint latest_ack_at;
+    longint bound;
+    longint acks_before;
+    longint skipped_before;
+    realtime limit;
+    int last_number;
+    int latest;
+    int after_release;
+    int older;
+    int age;
+    int found;
+    string seen;
+    logic [31:0] value;
+    note($sformatf("Queue: tun_out_ready low across %0d response time-outs of %0d ref_clk cycles in WAKING",
+                   QUEUE_STOPPED_TIMEOUTS, QUEUE_TIMEOUT));
+    reg_write(REG_RESPONSE_TIMEOUT, QUEUE_TIMEOUT);
+    wait_ns(300);
+    wait_request_free();
+    expect_response(KIND_PCIPM_L1, 1, "Queue: PCI-PM L1 on an idle block");
+    core_cycles(40);
+
+    // Hold H2T TLPs in the store, so that the first one on tun_out shows the release of H2T
+    push_random(H2T, 4, 3, 0, 32);
+    core_cycles(40);
+    far_end.hold_wake_ack = 1;
+    skipped_before = far_end.skipped_numbers;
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
+      fail($sformatf("Queue: %0d wake requests in WAKING with the acknowledges held, the case needs three",
+                     queue_wake_edges.size()));
+      queue_collecting = 0;
+      far_end.hold_wake_ack = 0;
+      return;
+    end
+    period = (queue_wake_edges[2] - queue_wake_edges[0]) / 2;
+    last_number = queue_wake_numbers[2];
+    latest = (last_number + QUEUE_STOPPED_TIMEOUTS) % 256;
+
+    // Stop tun_out halfway between two time-outs and release it 0.4 periods after the last one
+    stop_at = queue_wake_edges[2] + period / 2;
+    release_at = queue_wake_edges[2] + QUEUE_STOPPED_TIMEOUTS * period + period * 2 / 5;
+    wait_edge(stop_at, "Queue: tun_out stop");
+    tunnel_sink.force_low = 1;
+    note($sformatf("Queue: wake requests %0d to %0d resent every %0d cycles, tun_out_ready low from edge %0d to %0d",
+                   queue_wake_numbers[0], last_number, period, stop_at, release_at));
+
+    // Send the held acknowledges once a time-out has passed, so that each one answers an earlier request
+    wait_edge(stop_at + period, "Queue: stale acknowledges");
+    acks_before = queue_ack_edges.size();
+    far_end.hold_wake_ack = 0;
+    limit = $realtime + 2us;
+    while (queue_ack_edges.size() < acks_before + 3 && $realtime < limit) begin
+      core_cycles(1);
+    end
+    if (queue_ack_edges.size() < acks_before + 3) begin
+      fail($sformatf("Queue: %0d of the 3 held wake acknowledges reached the block", queue_ack_edges.size() - acks_before));
+    end
+    core_cycles(10);
+    reg_read(REG_PM_STATUS, value);
+    if (value[2:0] != 3'd6 || !value[3]) begin
+      fail($sformatf("Queue: PM_STATUS %08h after %0d stale wake acknowledges, expected WAKING with H2T held", value,
+                     queue_ack_edges.size() - acks_before));
+    end
+    if (queue_wake_edges.size() != 3) begin
+      fail($sformatf("Queue: %0d wake requests left tun_out while tun_out_ready was low", queue_wake_edges.size() - 3));
+    end
+
+    // Release tun_out and follow the far end for one and a half periods
+    wait_edge(release_at, "Queue: tun_out release");
+    tunnel_sink.force_low = 0;
+    acks_before = queue_ack_edges.size();
+    wait_edge(release_at + period * 3 / 2, "Queue: end of watch");
+    queue_collecting = 0;
+    core_cycles(2);
+
+    // Wake requests after the release: the older ones that had left the queue, then one with the latest number
+    after_release = queue_wake_edges.size() - 3;
+    seen = "";
+    for (int i = 3; i < queue_wake_edges.size(); i++) begin
+      seen = {seen, $sformatf(" %0d (+%0d)", queue_wake_numbers[i], queue_wake_edges[i] - release_at)};
+    end
+    note($sformatf("Queue: wake requests after the release, with cycles from it:%s", seen));
+    if (after_release == 0) begin
+      fail("Queue: no wake request on tun_out after the release");
+      return;
+    end
+    found = -1;
+    for (int i = 3; i < queue_wake_edges.size(); i++) begin
+      if (queue_wake_numbers[i] == latest) begin
+        found = i;
+      end
+    end
+    if (found < 0) begin
+      fail($sformatf("Queue: no wake request after the release carries the latest number %0d, the one that the engine waits for",
+                     latest));
+    end else if (found != queue_wake_edges.size() - 1) begin
+      fail($sformatf("Queue: wake request %0d followed the one with the latest number %0d", queue_wake_numbers[$],
+                     latest));
+    end
+    older = 0;
+    for (int i = 3; i < queue_wake_edges.size() - 1; i++) begin
+      age = (latest - queue_wake_numbers[i] + 256) % 256;
+      if (age == 0 || age > QUEUE_STOPPED_TIMEOUTS) begin
+        fail($sformatf("Queue: wake request %0d ahead of the latest one is not older than %0d", queue_wake_numbers[i],
+                       latest));
+      end
+      older++;
+    end
+    if (older > QUEUE_LEFT_LIMIT) begin
+      fail($sformatf("Queue: %0d wake requests after the release, at most %0d older ones and the latest expected",
+                     after_release, QUEUE_LEFT_LIMIT));
+    end
+
+    // L0 on the answer to the latest request, within a third of a period of the release
+    latest_ack_at = queue_ack_edges.size() > acks_before ? queue_ack_edges[$] : -1;
+    bound = period / 3;
+    if (queue_ack_edges.size() - acks_before != after_release) begin
+      fail($sformatf("Queue: %0d wake acknowledges after the release for %0d wake requests",
+                     queue_ack_edges.size() - acks_before, after_release));
+    end
+    if (queue_first_tlp_edge < 0) begin
+      fail($sformatf("Queue: no H2T TLP on tun_out within %0d cycles of the release", period * 3 / 2));
+    end else begin
+      note($sformatf("Queue: %0d older wake requests ignored, H2T released %0d cycles after the release (bound %0d) on the answer to %0d",
+                     older, queue_first_tlp_edge - release_at, bound, queue_wake_numbers[$]));
+      if (queue_first_tlp_edge - release_at > bound) begin
+        fail($sformatf("Queue: H2T released %0d cycles after tun_out_ready rose, beyond %0d, a further time-out",
+                       queue_first_tlp_edge - release_at, bound));
+      end
+      if (queue_first_tlp_edge <= latest_ack_at) begin
+        fail($sformatf("Queue: H2T TLP on edge %0d before the answer to wake request %0d on edge %0d",
+                       queue_first_tlp_edge, queue_wake_numbers[$], latest_ack_at));
+      end
+    end
+
+    // Numbers replaced in the queue never appear on tun_out
+    if (found >= 0 && far_end.skipped_numbers - skipped_before != (latest - last_number + 256) % 256 - after_release) begin
+      fail($sformatf("Queue: %0d request numbers never appeared on tun_out, expected %0d",
+                     far_end.skipped_numbers - skipped_before, (latest - last_number + 256) % 256 - after_release));
+    end
+    reg_read(REG_PM_STATUS, value);
+    if (value[2:0] != 3'(STATE_L0) || value[3]) begin
+      fail($sformatf("Queue: PM_STATUS %08h after the release, expected L0 with H2T released", value));
+    end
+    reg_write(REG_RESPONSE_TIMEOUT, 200);
+    back_to_l0(5000);
+    expect_pm_state(STATE_L0, "after the queue case");
+  endtask
+
+  // Response time-out for the head case, in ref_clk cycles
+  // Limits of 17 to 19 resend every 24 ref_clk cycles, 255.05 core_clk cycles at 0.941 ns. A resend nine periods
+  // after a reference then falls on its predicted edge or on the one after it.
+  localparam int HEAD_TIMEOUT = 18;
+
+  // Resends from the reference request to the target
+  // The message register and the egress take the first seven, the eighth waits at the queue head, and the target
+  // replaces it there.
+  localparam int HEAD_TARGET = QUEUE_LEFT_LIMIT + 2;
+  localparam int HEAD_TRIALS = 12;
+
+  // Outcome of one trial of the head case
+  bit     head_old_left;
+  longint head_delay;
+
+  // Head: one trial, tun_out_ready low from half a period after a reference request and high again offset cycles
+  // from the edge on which the target resend would leave a free tun_out
+  task automatic head_trial(int trial, longint offset);
+    longint period;
+    longint reference;
+    longint target_at;
+    longint release_at;
+    longint latest_ack_at;
+    longint skipped_before;
+    realtime limit;
+    int target;
+    int replaced;
+    int found;
+    string seen;
+    logic [31:0] value;
+    wait_ns(300);
+    wait_request_free();
+    expect_response(KIND_PCIPM_L1, 1, "Head: PCI-PM L1 on an idle block");
+    core_cycles(40);
+
+    // Hold H2T TLPs in the store, so that the first one on tun_out shows the release of H2T
+    push_random(H2T, 2, 3, 0, 32);
+    core_cycles(40);
+    far_end.hold_wake_ack = 1;
+    skipped_before = far_end.skipped_numbers;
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
+    // Take the period and the reference from the second and third wake requests
+    limit = $realtime + 5us;
+    while (queue_wake_edges.size() < 3 && $realtime < limit) begin
+      core_cycles(1);
+    end
+    if (queue_wake_edges.size() < 3) begin
+      fail($sformatf("Head: %0d wake requests in WAKING with the acknowledges held, the case needs three",
+                     queue_wake_edges.size()));
+      queue_collecting = 0;
+      far_end.hold_wake_ack = 0;
+      head_delay = -1;
+      return;
+    end
+    period = queue_wake_edges[2] - queue_wake_edges[1];
+    reference = queue_wake_edges[2];
+    target = (queue_wake_numbers[2] + HEAD_TARGET) % 256;
+    replaced = (target + 255) % 256;
+    target_at = reference + HEAD_TARGET * period;
+    release_at = target_at + offset;
+
+    // Stop tun_out between two time-outs
+    wait_edge(reference + period / 2, "Head: tun_out stop");
+    tunnel_sink.force_low = 1;
+    note($sformatf("Head: trial %0d, wake request %0d on edge %0d, resent every %0d cycles, tun_out_ready low until edge %0d, %0d from the free edge %0d of request %0d",
+                   trial, queue_wake_numbers[2], reference, period, release_at, offset, target_at, target));
+
+    // Send the held acknowledges once a time-out has passed, so that each one answers an earlier request
+    wait_edge(reference + period * 3 / 2, "Head: stale acknowledges");
+    far_end.hold_wake_ack = 0;
+
+    // Release tun_out and follow the far end for one and a half periods
+    wait_edge(release_at, "Head: tun_out release");
+    tunnel_sink.force_low = 0;
+    wait_edge(release_at + period * 3 / 2, "Head: end of watch");
+    queue_collecting = 0;
+    core_cycles(2);
+
+    // List the wake requests after the release
+    seen = "";
+    found = -1;
+    head_old_left = 0;
+    for (int i = 3; i < queue_wake_edges.size(); i++) begin
+      seen = {seen, $sformatf(" %0d (+%0d)", queue_wake_numbers[i], queue_wake_edges[i] - release_at)};
+      if (queue_wake_numbers[i] == target) begin
+        found = i;
+      end
+      if (queue_wake_numbers[i] == replaced) begin
+        head_old_left = 1;
+      end
+    end
+    note($sformatf("Head: wake requests after the release, with cycles from it:%s", seen));
+
+    // Check that the target leaves, and last
+    if (found < 0) begin
+      fail($sformatf("Head: wake request %0d, the target resend, never left tun_out%s", target,
+                     head_old_left ? $sformatf(", and %0d, the number that it replaced at the queue head, did", replaced) : ""));
+      head_delay = -1;
+    end else begin
+      head_delay = queue_wake_edges[found] - release_at;
+      if (found != queue_wake_edges.size() - 1) begin
+        fail($sformatf("Head: wake request %0d followed the target %0d, a further time-out", queue_wake_numbers[$],
+                       target));
+      end
+    end
+
+    // Check H2T released on the answer to the target, before a further time-out
+    latest_ack_at = queue_ack_edges.size() > 0 ? queue_ack_edges[$] : -1;
+    if (queue_first_tlp_edge < 0) begin
+      fail($sformatf("Head: no H2T TLP on tun_out within %0d cycles of the release", period * 3 / 2));
+    end else begin
+      if (queue_first_tlp_edge - release_at > period) begin
+        fail($sformatf("Head: H2T released %0d cycles after tun_out_ready rose, beyond the period of %0d, a further time-out",
+                       queue_first_tlp_edge - release_at, period));
+      end
+      if (queue_first_tlp_edge <= latest_ack_at) begin
+        fail($sformatf("Head: H2T TLP on edge %0d before the answer to wake request %0d on edge %0d",
+                       queue_first_tlp_edge, queue_wake_numbers[$], latest_ack_at));
+      end
+    end
+
+    // Check that a replaced number never appears
+    if (found >= 0 && far_end.skipped_numbers - skipped_before != (head_old_left ? 0 : 1)) begin
+      fail($sformatf("Head: %0d request numbers never appeared on tun_out, expected %0d",
+                     far_end.skipped_numbers - skipped_before, head_old_left ? 0 : 1));
+    end
+    reg_read(REG_PM_STATUS, value);
+    if (value[2:0] != 3'(STATE_L0) || value[3]) begin
+      fail($sformatf("Head: PM_STATUS %08h after the release, expected L0 with H2T released", value));
+    end
+    back_to_l0(5000);
+  endtask
+
+  // Head: a resend replaces the wake request at the queue head in the cycle that the queue would pop it (W10)
+  // The first trial releases tun_out late, so the head leaves on a pop of its own and gives the delay from the release
+  // to the target. With the release one cycle more than that delay before the target's free edge, the pop falls in
+  // the resend's cycle and the held head leaves one cycle later than the late delay. The resend's edge drifts by a
+  // cycle between trials, so the later trials step the release until that delay shows.
+  task automatic head_replaced_by_resend();
+    longint offset;
+    longint late_delay;
+    int     reached;
+    note($sformatf("Head: a resend replaces the wake request at the queue head in the cycle that it would pop, time-out of %0d ref_clk cycles",
+                   HEAD_TIMEOUT));
+    reg_write(REG_RESPONSE_TIMEOUT, HEAD_TIMEOUT);
+
+    // Find the delay of a head that pops on its own
+    head_trial(0, 0);
+    if (head_old_left || head_delay < 0) begin
+      fail("Head: the old head left in the first trial, so the case has no late delay to aim from");
+      reg_write(REG_RESPONSE_TIMEOUT, 200);
+      return;
+    end
+    late_delay = head_delay;
+    note($sformatf("Head: the target leaves %0d cycles after the release when the queue pops it on its own", late_delay));
+
+    // Step the release until the pop falls in the resend's cycle
+    offset = -late_delay - 1;
+    reached = -1;
+    for (int trial = 1; trial <= HEAD_TRIALS && reached < 0; trial++) begin
+      head_trial(trial, offset);
+      if (head_delay < 0) begin
+        break;
+      end
+      if (head_old_left) begin
+        note("Head: the old head left before the resend, the next trial releases one cycle later");
+        offset++;
+      end else if (head_delay == late_delay) begin
+        note("Head: the resend replaced a head that could not leave yet, the next trial releases one cycle earlier");
+        offset--;
+      end else if (head_delay == late_delay + 1) begin
+        reached = trial;
+      end else begin
+        fail($sformatf("Head: the target left %0d cycles after the release, expected %0d or %0d", head_delay, late_delay,
+                       late_delay + 1));
+        break;
+      end
+    end
+    if (reached > 0) begin
+      note($sformatf("Head: passed, in trial %0d the resend replaced the head in its pop cycle and the head left once, %0d cycles after the release, with the new number",
+                     reached, head_delay));
+    end else if (head_delay >= 0) begin
+      fail($sformatf("Head: no trial of %0d reached the cycle in which a resend replaces the head", HEAD_TRIALS));
+    end
+    reg_write(REG_RESPONSE_TIMEOUT, 200);
+    expect_pm_state(STATE_L0, "after the head case");
+  endtask
+
   task automatic run_pm_counterexamples();
     void'($value$plusargs("part=%s", counterexample_parts));
     start_bench();
@@ -3300,6 +3706,12 @@
     if (part_selected("retrain")) begin
       retrain_around_l0s();
     end
+    if (part_selected("queue")) begin
+      queue_behind_stopped_tun_out();
+    end
+    if (part_selected("head")) begin
+      head_replaced_by_resend();
+    end
     check_status_registers();
   endtask
 
diff -ruN a/tb/pme_far_end.sv b/tb/pme_far_end.sv
--- a/tb/pme_far_end.sv
+++ b/tb/pme_far_end.sv
@@ -125,6 +125,7 @@
   longint withdrawn_requests = 0;
   longint dropped_unacted = 0;
   longint tlp_beats = 0;
+  longint skipped_numbers = 0;
   longint last_enter_request_edge = -1;
   longint last_dut_wake_request_edge = -1;
   longint last_dut_wake_ack_edge = -1;
@@ -236,10 +237,16 @@
   // Check the number of a request of the block and answer it
   function automatic void take_request(int kind, int link_state, int number, longint edge_index);
     int expected;
+    int skip;
     int policy;
     int delay;
     expected = numbers_restart ? 1 : (block_number + 1) % 256;
-    if (number != expected) begin
+
+    // A wake request sent again over a queued one carries a later number, and the replaced numbers never appear
+    skip = (number - expected + 256) % 256;
+    if (kind == PM_WAKE_REQUEST && skip > 0 && skip < 128) begin
+      skipped_numbers += skip;
+    end else if (number != expected) begin
       fail($sformatf("%s carries request number %0d, expected %0d", kind_name(kind), number, expected));
     end
     block_number = number;
