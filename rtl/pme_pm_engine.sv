// PM engine

module pme_pm_engine (
  input  logic         clk,
  input  logic         reset,

  input  logic         request,
  input  logic [1:0]   request_kind,
  input  logic [2:0]   link_state,
  output logic         pm_ack,
  output logic         pm_nak,
  output logic         pm_exit_req,

  input  logic         config_valid,
  input  logic         l0s_enable,
  input  logic         aspm_l1_enable,
  input  logic         pcipm_l1_enable,
  input  logic         ltr_enable,
  input  logic [15:0]  requester_id,
  input  logic [15:0]  vendor_id,

  output logic         h2t_hold,
  input  logic         h2t_path_empty,
  input  logic         h2t_beat_accepted,
  output logic         h2t_message_valid,
  output logic [127:0] h2t_message_header,
  input  logic         h2t_message_taken,
  input  logic         h2t_absorbed_valid,
  input  logic [127:0] h2t_absorbed_header,

  output logic         t2h_hold,
  input  logic         t2h_path_empty,
  input  logic         t2h_beat_accepted,
  output logic         t2h_message_valid,
  output logic [127:0] t2h_message_header,
  input  logic         t2h_message_taken,
  input  logic         t2h_absorbed_valid,
  input  logic [127:0] t2h_absorbed_header,

  output logic [3:0]   timer_run,
  output logic [7:0]   timer_generation,
  output logic [3:0]   timer_send,
  input  logic [3:0]   timer_taken,
  input  logic [3:0]   timer_busy,
  input  logic [3:0]   timer_expired,
  input  logic [7:0]   timer_expired_generation,

  output logic [31:0]  ltr_cache,
  output logic [11:0]  pm_status
);

  typedef enum logic [2:0] {
    MODE_L0         = 3'd0,
    MODE_L0S        = 3'd1,
    MODE_ASPM_L1    = 3'd2,
    MODE_PCIPM_L1   = 3'd3,
    MODE_ENTRY      = 3'd4,
    MODE_GRANT_WAIT = 3'd5,
    MODE_WAKING     = 3'd6
  } mode_t;

  localparam logic [1:0] KIND_L0S      = 2'd0;
  localparam logic [1:0] KIND_ASPM_L1  = 2'd1;
  localparam logic [1:0] KIND_PCIPM_L1 = 2'd2;

  localparam logic [2:0] LINK_L0  = 3'd0;
  localparam logic [2:0] LINK_L0S = 3'd1;

  localparam logic [2:0] MESSAGE_ENTER_REQUEST = 3'd1;
  localparam logic [2:0] MESSAGE_ENTER_ACCEPT  = 3'd2;
  localparam logic [2:0] MESSAGE_ENTER_REJECT  = 3'd3;
  localparam logic [2:0] MESSAGE_WAKE_REQUEST  = 3'd4;
  localparam logic [2:0] MESSAGE_WAKE_ACK      = 3'd5;

  localparam logic [7:0] CODE_LTR  = 8'h10;
  localparam logic [7:0] CODE_OBFF = 8'h12;
  localparam logic [7:0] CODE_PM   = 8'h7F;

  localparam int TIMER_L0S_IDLE = 0;
  localparam int TIMER_L1_IDLE  = 1;
  localparam int TIMER_LTR      = 2;
  localparam int TIMER_RESPONSE = 3;

  // Registered events from the stores
  logic        h2t_beat;
  logic        t2h_beat;
  logic        h2t_quiet;
  logic        t2h_quiet;
  logic        h2t_clear;
  logic        t2h_clear;
  logic        h2t_message_busy;
  logic        t2h_message_busy;
  logic        h2t_arrival;
  logic        far_enter_request;
  logic        far_enter_accept;
  logic        far_enter_reject;
  logic        far_wake_request;
  logic        far_wake_ack;
  logic [31:0] message_bytes;
  logic [1:0]  far_state;
  logic [7:0]  far_number;
  logic        answer_current;
  logic        ltr_received;
  logic [31:0] ltr_value;
  logic        ltr_changed;
  logic [3:0]  obff_code;

  // Engine state
  mode_t       mode;
  mode_t       mode_next;
  logic        entry_pcipm;
  logic        entry_pcipm_next;
  logic        reported;
  logic        reported_next;
  logic        exit_next;
  logic        h2t_hold_next;
  logic        t2h_hold_next;
  logic        active;
  logic        active_next;
  logic        seen_low;
  logic        ack_next;
  logic        nak_next;
  logic        take;
  logic        granted_next;
  logic        report_window;
  logic [5:0]  report_count;
  logic [7:0]  request_number;

  // Far-end messages
  logic        own_push;
  logic [2:0]  own_kind;
  logic [1:0]  own_state;
  logic        answer_wake;
  logic        answer_reject;
  logic [7:0]  answer_wake_number;
  logic [1:0]  answer_reject_state;
  logic [7:0]  answer_reject_number;
  logic        staged;
  logic [12:0] staged_entry;
  logic        push;
  logic [12:0] push_entry;
  logic        push_answer_wake;
  logic        push_answer_reject;
  logic [12:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        queue_repeat;
  logic        queue_write;
  logic [1:0]  queue_offset [4];
  logic [3:0]  wake_queued;
  logic        staged_wake;
  logic        wake_replace;
  logic        head_replaced;
  logic        own_evict;
  logic [12:0] head_entry;
  logic        presenting;
  logic [12:0] popped_entry;

  // LTR
  logic        ltr_pending;
  logic        ltr_load;
  logic        ltr_loading;

  // Timers
  logic [3:0]  expired;
  logic [3:0]  restart;
  logic [3:0]  run_next;
  logic        response_run_next;
  logic        response_running;
  logic        response_restart;
  logic        ltr_restart;
  logic        l0s_ready;
  logic        l1_ready;
  logic        timeout;
  logic [1:0]  granted_link;

  // Register store events
  always_ff @(posedge clk) begin
    if (reset) begin
      h2t_beat  <= 1'b0;
      t2h_beat  <= 1'b0;
      h2t_quiet <= 1'b0;
      t2h_quiet <= 1'b0;
    end
    else begin
      h2t_beat  <= h2t_beat_accepted;
      t2h_beat  <= t2h_beat_accepted;
      h2t_quiet <= h2t_path_empty && !h2t_beat_accepted && !h2t_beat;
      t2h_quiet <= t2h_path_empty && !t2h_beat_accepted && !t2h_beat;
    end
  end

  // Decode absorbed messages
  always_ff @(posedge clk) begin
    if (reset) begin
      far_enter_request <= 1'b0;
      far_enter_accept  <= 1'b0;
      far_enter_reject  <= 1'b0;
      far_wake_request  <= 1'b0;
      far_wake_ack      <= 1'b0;
      ltr_received      <= 1'b0;
    end
    else begin
      far_enter_request <= t2h_absorbed_valid && (t2h_absorbed_header[63:56] == CODE_PM) && (t2h_absorbed_header[119:112] == {5'd0, MESSAGE_ENTER_REQUEST});
      far_enter_accept  <= t2h_absorbed_valid && (t2h_absorbed_header[63:56] == CODE_PM) && (t2h_absorbed_header[119:112] == {5'd0, MESSAGE_ENTER_ACCEPT});
      far_enter_reject  <= t2h_absorbed_valid && (t2h_absorbed_header[63:56] == CODE_PM) && (t2h_absorbed_header[119:112] == {5'd0, MESSAGE_ENTER_REJECT});
      far_wake_request  <= t2h_absorbed_valid && (t2h_absorbed_header[63:56] == CODE_PM) && (t2h_absorbed_header[119:112] == {5'd0, MESSAGE_WAKE_REQUEST});
      far_wake_ack      <= t2h_absorbed_valid && (t2h_absorbed_header[63:56] == CODE_PM) && (t2h_absorbed_header[119:112] == {5'd0, MESSAGE_WAKE_ACK});
      ltr_received      <= t2h_absorbed_valid && (t2h_absorbed_header[63:56] == CODE_LTR);
    end
  end

  // Keep bytes 12 to 15 once for the LTR value, the request number and the state
  always_ff @(posedge clk) begin
    if (t2h_absorbed_valid) begin
      message_bytes <= {t2h_absorbed_header[103:96], t2h_absorbed_header[111:104], t2h_absorbed_header[119:112], t2h_absorbed_header[127:120]};
    end
  end

  assign ltr_value  = message_bytes;
  assign far_number = message_bytes[23:16];
  assign far_state  = message_bytes[1:0];

  // Act only on an answer to the request in flight
  assign answer_current = (far_number == request_number);

  // Keep the LTR cache and the last OBFF code
  always_ff @(posedge clk) begin
    if (reset) begin
      ltr_cache   <= '0;
      ltr_changed <= 1'b0;
      obff_code   <= '0;
    end
    else begin
      ltr_changed <= ltr_received && (ltr_value != ltr_cache);
      if (ltr_received) begin
        ltr_cache <= ltr_value;
      end
      if (h2t_absorbed_valid && (h2t_absorbed_header[63:56] == CODE_OBFF)) begin
        obff_code <= h2t_absorbed_header[123:120];
      end
    end
  end

  // Accept an expiry of the current generation only
  for (genvar i = 0; i < 4; i++) begin : g_expired
    assign expired[i] = timer_expired[i] && timer_run[i] && !timer_send[i] && !timer_busy[i]
                        && (timer_expired_generation[2*i+1:2*i] == timer_generation[2*i+1:2*i]);
  end

  assign timeout          = expired[TIMER_RESPONSE];
  assign response_running = timer_run[TIMER_RESPONSE];
  assign granted_link     = (mode == MODE_PCIPM_L1) ? 2'd3 : 2'd2;

  // Combine the quiet flags with the port registers of this cycle
  // The quiet flags describe the cycle before, so beat_accepted (the store's port
  // register valid) is read directly. Only a beat taken on the decision edge is missed.
  // The engine's own messages are read directly too, since the store sees the message
  // register two edges late and never sees an LTR message that is pending or loading.
  // A message still in the H2T queue does not count, since an enter request leaves behind it.
  assign h2t_message_busy = presenting || h2t_message_valid;
  assign t2h_message_busy = ltr_pending || ltr_loading || t2h_message_valid;
  assign h2t_clear        = h2t_quiet && !h2t_beat_accepted && !h2t_message_busy;
  assign t2h_clear        = t2h_quiet && !t2h_beat_accepted && !t2h_message_busy;
  assign h2t_arrival = h2t_beat_accepted || h2t_beat;

  assign l0s_ready = config_valid && l0s_enable && (link_state == LINK_L0) && !t2h_hold && t2h_clear && expired[TIMER_L0S_IDLE];

  assign l1_ready = config_valid && (link_state == LINK_L0) && !pm_exit_req && h2t_clear && t2h_clear
                    && ((request_kind == KIND_ASPM_L1) ? (aspm_l1_enable && expired[TIMER_L1_IDLE]) : pcipm_l1_enable);

  assign take = request && seen_low && !active;

  // Step the emulated link state
  always_comb begin
    mode_next         = mode;
    entry_pcipm_next  = entry_pcipm;
    reported_next     = reported;
    exit_next         = pm_exit_req;
    h2t_hold_next     = h2t_hold;
    active_next       = active;
    ack_next          = 1'b0;
    nak_next          = 1'b0;
    own_push          = 1'b0;
    own_kind          = MESSAGE_WAKE_REQUEST;
    own_state         = 2'd0;
    response_run_next = response_running;
    response_restart  = 1'b0;

    case (mode)

      MODE_L0: begin
        if (take) begin
          if (request_kind == KIND_L0S) begin
            if (l0s_ready) begin
              ack_next      = 1'b1;
              mode_next     = MODE_L0S;
              reported_next = 1'b0;
            end
            else begin
              nak_next = 1'b1;
            end
          end
          else if ((request_kind == KIND_ASPM_L1) || (request_kind == KIND_PCIPM_L1)) begin
            if (l1_ready) begin
              own_push          = 1'b1;
              own_kind          = MESSAGE_ENTER_REQUEST;
              own_state         = (request_kind == KIND_PCIPM_L1) ? 2'd3 : 2'd2;
              entry_pcipm_next  = (request_kind == KIND_PCIPM_L1);
              h2t_hold_next     = 1'b1;
              active_next       = 1'b1;
              response_run_next = 1'b1;
              response_restart  = 1'b1;
              mode_next         = MODE_ENTRY;
            end
            else begin
              nak_next = 1'b1;
            end
          end
          else begin
            nak_next = 1'b1;
          end
        end
      end

      MODE_L0S: begin
        nak_next = take;
        if (link_state == LINK_L0S) begin
          reported_next = 1'b1;
        end
        if (t2h_beat) begin
          exit_next = 1'b1;
        end
        if (reported && (link_state == LINK_L0)) begin
          exit_next = 1'b0;
          mode_next = MODE_L0;
        end
      end

      MODE_ASPM_L1, MODE_PCIPM_L1: begin
        nak_next = take;
        if (link_state == {1'b0, granted_link}) begin
          reported_next = 1'b1;
        end
        if (far_wake_request) begin
          exit_next = 1'b1;
        end
        if (reported && (link_state == LINK_L0)) begin
          exit_next = 1'b0;
          if (pm_exit_req || far_wake_request) begin
            h2t_hold_next = 1'b0;
            mode_next     = MODE_L0;
          end
          else begin
            own_push          = 1'b1;
            response_run_next = 1'b1;
            response_restart  = 1'b1;
            mode_next         = MODE_WAKING;
          end
        end
      end

      MODE_ENTRY: begin
        if (h2t_arrival || timeout) begin
          nak_next          = 1'b1;
          active_next       = 1'b0;
          own_push          = 1'b1;
          response_restart  = 1'b1;
          mode_next         = MODE_WAKING;
        end
        else if (far_enter_reject && answer_current) begin
          nak_next          = 1'b1;
          active_next       = 1'b0;
          h2t_hold_next     = 1'b0;
          response_run_next = 1'b0;
          mode_next         = MODE_L0;
        end
        else if (far_enter_accept && answer_current) begin
          response_run_next = 1'b0;
          mode_next         = MODE_GRANT_WAIT;
        end
      end

      MODE_GRANT_WAIT: begin
        if (h2t_arrival) begin
          nak_next          = 1'b1;
          active_next       = 1'b0;
          own_push          = 1'b1;
          response_run_next = 1'b1;
          response_restart  = 1'b1;
          mode_next         = MODE_WAKING;
        end
        else if (far_wake_request) begin
          nak_next      = 1'b1;
          active_next   = 1'b0;
          h2t_hold_next = 1'b0;
          mode_next     = MODE_L0;
        end
        else if (t2h_clear) begin
          ack_next      = 1'b1;
          active_next   = 1'b0;
          reported_next = 1'b0;
          if (entry_pcipm) begin
            mode_next = MODE_PCIPM_L1;
          end
          else begin
            mode_next = MODE_ASPM_L1;
          end
        end
      end

      MODE_WAKING: begin
        nak_next = take;
        if (far_wake_ack && answer_current) begin
          h2t_hold_next     = 1'b0;
          response_run_next = 1'b0;
          mode_next         = MODE_L0;
        end
        else if (timeout) begin
          own_push         = 1'b1;
          response_restart = 1'b1;
        end
      end

      default: begin
        mode_next = MODE_WAKING;
      end

    endcase

    // Hold T2H outside a grant in the report window and while the link is not in L0
    // A grant lost in a core reset leaves the link in L0s or L1 with no record in the
    // engine. The controller reports a grant within the window, so from then on a link
    // outside L0 with no grant in force is such a lost grant, and the exit request ends it.
    granted_next = (mode_next == MODE_L0S) || (mode_next == MODE_ASPM_L1) || (mode_next == MODE_PCIPM_L1);
    if (granted_next) begin
      t2h_hold_next = 1'b1;
    end
    else begin
      t2h_hold_next = report_window || (link_state != LINK_L0);
      exit_next     = (link_state != LINK_L0);
    end
  end

  // Count the report window after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      report_window <= 1'b1;
      report_count  <= 6'd0;
    end
    else if (report_window) begin
      report_count <= report_count + 6'd1;
      if (report_count == 6'd63) begin
        report_window <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode        <= MODE_WAKING;
      entry_pcipm <= 1'b0;
      reported    <= 1'b0;
      pm_exit_req <= 1'b0;
      h2t_hold    <= 1'b1;
      t2h_hold    <= 1'b1;
      active      <= 1'b0;
      seen_low    <= 1'b1;
      pm_ack      <= 1'b0;
      pm_nak      <= 1'b0;
    end
    else begin
      mode        <= mode_next;
      entry_pcipm <= entry_pcipm_next;
      reported    <= reported_next;
      pm_exit_req <= exit_next;
      h2t_hold    <= h2t_hold_next;
      t2h_hold    <= t2h_hold_next;
      active      <= active_next;
      pm_ack      <= ack_next;
      pm_nak      <= nak_next;
      if (take) begin
        seen_low <= 1'b0;
      end
      else if (!request) begin
        seen_low <= 1'b1;
      end
    end
  end

  // Stage own messages ahead of the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
    end
    else begin
      staged <= own_push;
    end
  end

  // Number every own request, the wake request queued by the reset being the first
  always_ff @(posedge clk) begin
    if (reset) begin
      request_number <= 8'd1;
    end
    else if (own_push) begin
      request_number <= request_number + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (own_push) begin
      staged_entry <= {own_kind, own_state, request_number + 8'd1};
    end
  end

  // Collect answers to far-end requests until the queue port is free
  assign push_answer_wake   = !staged && answer_wake;
  assign push_answer_reject = !staged && !answer_wake && answer_reject;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_wake   <= 1'b0;
      answer_reject <= 1'b0;
    end
    else begin
      answer_wake   <= far_wake_request || (answer_wake && !push_answer_wake);
      answer_reject <= far_enter_request || (answer_reject && !push_answer_reject);
    end
  end

  // Copy the far end's number into the answer, the latest one for merged answers
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_wake_number <= 8'd0;
    end
    else if (far_wake_request) begin
      answer_wake_number <= far_number;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_reject_state  <= 2'd0;
      answer_reject_number <= 8'd0;
    end
    else if (far_enter_request) begin
      answer_reject_state  <= far_state;
      answer_reject_number <= far_number;
    end
  end

  assign push = staged || answer_wake || answer_reject;

  always_comb begin
    if (staged) begin
      push_entry = staged_entry;
    end
    else if (answer_wake) begin
      push_entry = {MESSAGE_WAKE_ACK, 2'd0, answer_wake_number};
    end
    else begin
      push_entry = {MESSAGE_ENTER_REJECT, answer_reject_state, answer_reject_number};
    end
  end

  // Queue messages to the far end in order
  // A message equal to the last one still queued is merged into it. A message that meets a full queue in a
  // cycle in which the head leaves takes the freed place, and an answer that finds the queue full otherwise
  // is dropped, which never happens with a far end that keeps one request of its own outstanding.
  assign head_entry   = queue[queue_head];
  assign queue_repeat = (queue_count != 3'd0) && (queue[queue_tail - 2'd1] == push_entry);
  assign queue_pop    = (queue_count != 3'd0) && config_valid && !h2t_message_valid && !presenting && !head_replaced;
  assign queue_write  = push && !queue_repeat && !wake_replace && ((queue_count != 3'd4) || queue_pop);

  // Find the engine's wake request among the queued entries
  for (genvar i = 0; i < 4; i++) begin : g_wake_queued
    assign queue_offset[i] = 2'(i) - queue_head;
    assign wake_queued[i]  = ({1'b0, queue_offset[i]} < queue_count) && (queue[i][12:10] == MESSAGE_WAKE_REQUEST);
  end

  // Write a wake request sent again over the queued one
  // The queue then holds at most one wake request of the engine. An entry replaced at the head is held back for
  // a cycle, so that it leaves with the new number, and the head needs no offset since it is the first entry.
  assign staged_wake   = staged && (staged_entry[12:10] == MESSAGE_WAKE_REQUEST);
  assign wake_replace  = staged_wake && (wake_queued != 4'd0);
  assign head_replaced = staged_wake && (queue_count != 3'd0) && (head_entry[12:10] == MESSAGE_WAKE_REQUEST);

  // Write an own message that finds the queue full and no pop over the newest entry
  // The engine's messages then always take a place, and the answer that held the newest entry is lost. A far end
  // with several requests outstanding recovers it by sending its request again. A wake request with one already
  // queued replaces that one instead.
  assign own_evict = staged && (queue_count == 3'd4) && !queue_pop && !wake_replace;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd1;
      queue_count <= 3'd1;
    end
    else begin
      if (queue_write) begin
        queue_tail  <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_write} - {2'd0, queue_pop};
    end
  end

  // Start with a wake request after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      queue[0] <= {MESSAGE_WAKE_REQUEST, 2'd0, 8'd1};
    end
    else if ((queue_write && (queue_tail == 2'd0)) || (wake_replace && wake_queued[0]) || (own_evict && (queue_tail == 2'd1))) begin
      queue[0] <= push_entry;
    end
  end

  for (genvar i = 1; i < 4; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if ((queue_write && (queue_tail == 2'(i))) || (wake_replace && wake_queued[i]) || (own_evict && (queue_tail == 2'(i + 1)))) begin
        queue[i] <= push_entry;
      end
    end
  end

  // Present the head to the H2T egress
  // The popped entry is registered first, so that the wide header load is driven
  // from a flop and not from the queue decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      presenting <= 1'b0;
    end
    else begin
      presenting <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      popped_entry <= head_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h2t_message_valid <= 1'b0;
    end
    else if (h2t_message_taken) begin
      h2t_message_valid <= 1'b0;
    end
    else if (presenting) begin
      h2t_message_valid <= 1'b1;
    end
  end

  // Reset the header so that its fixed bytes stay flops
  // Without a reset, synthesis ties a flop that only ever loads a 1 to that constant,
  // and the store's message register behind it, while the RTL keeps both as flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      h2t_message_header <= '0;
    end
    else if (presenting) begin
      h2t_message_header           <= '0;
      h2t_message_header[7:0]      <= 8'h34;
      h2t_message_header[39:32]    <= requester_id[15:8];
      h2t_message_header[47:40]    <= requester_id[7:0];
      h2t_message_header[63:56]    <= CODE_PM;
      h2t_message_header[87:80]    <= vendor_id[15:8];
      h2t_message_header[95:88]    <= vendor_id[7:0];
      h2t_message_header[111:104]  <= popped_entry[7:0];
      h2t_message_header[119:112]  <= {5'd0, popped_entry[12:10]};
      h2t_message_header[127:120]  <= {6'd0, popped_entry[9:8]};
    end
  end

  // Send LTR on a change and on each interval expiry
  assign ltr_restart = ltr_changed || expired[TIMER_LTR];
  assign ltr_load    = ltr_pending && config_valid && !t2h_message_valid && !ltr_loading && (link_state == LINK_L0) && !t2h_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      ltr_pending <= 1'b0;
      ltr_loading <= 1'b0;
    end
    else begin
      ltr_pending <= ltr_restart || (ltr_pending && !ltr_load);
      ltr_loading <= ltr_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      t2h_message_valid <= 1'b0;
    end
    else if (t2h_message_taken) begin
      t2h_message_valid <= 1'b0;
    end
    else if (ltr_loading) begin
      t2h_message_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      t2h_message_header <= '0;
    end
    else if (ltr_loading) begin
      t2h_message_header          <= '0;
      t2h_message_header[7:0]     <= 8'h34;
      t2h_message_header[39:32]   <= requester_id[15:8];
      t2h_message_header[47:40]   <= requester_id[7:0];
      t2h_message_header[63:56]   <= CODE_LTR;
      t2h_message_header[103:96]  <= ltr_cache[31:24];
      t2h_message_header[111:104] <= ltr_cache[23:16];
      t2h_message_header[119:112] <= ltr_cache[15:8];
      t2h_message_header[127:120] <= ltr_cache[7:0];
    end
  end

  // Keep each timer's wanted state and generation
  assign restart[TIMER_L0S_IDLE]  = t2h_beat;
  assign restart[TIMER_L1_IDLE]   = h2t_beat || t2h_beat;
  assign restart[TIMER_LTR]       = ltr_restart;
  assign restart[TIMER_RESPONSE]  = response_restart;
  assign run_next[TIMER_L0S_IDLE] = 1'b1;
  assign run_next[TIMER_L1_IDLE]  = 1'b1;
  assign run_next[TIMER_LTR]      = ltr_enable && config_valid;
  assign run_next[TIMER_RESPONSE] = response_run_next;

  for (genvar i = 0; i < 4; i++) begin : g_timer_state
    logic [1:0] sent;

    // Advance the generation once per handshake that carries a new state
    always_ff @(posedge clk) begin
      if (reset) begin
        timer_run[i]  <= (i != TIMER_LTR);
        timer_send[i] <= 1'b0;
        sent          <= 2'd0;
      end
      else begin
        timer_run[i]  <= run_next[i];
        timer_send[i] <= restart[i] || (run_next[i] != timer_run[i]) || (timer_send[i] && !timer_taken[i]);
        if (timer_taken[i] && timer_send[i]) begin
          sent <= sent + 2'd1;
        end
      end
    end

    assign timer_generation[2*i+1:2*i] = (timer_send[i]) ? sent + 2'd1 : sent;
  end

  assign pm_status = {obff_code, 2'b00, pm_exit_req, t2h_hold, h2t_hold, mode};

  // Collect the header bytes that no decode reads
  logic unused_header_bits;
  assign unused_header_bits = ^{h2t_absorbed_header[127:124], h2t_absorbed_header[119:64], h2t_absorbed_header[55:0],
                                t2h_absorbed_header[95:64], t2h_absorbed_header[55:0]};

endmodule
