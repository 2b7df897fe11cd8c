// Store ingress and classifier

module pme_ingress #(
  parameter bit TUNNEL_SIDE_INGRESS = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [511:0]     in_data,
  input  logic             in_sop,
  input  logic             in_eop,
  input  logic [63:0]      in_byte_valid,
  output logic             in_ready,
  output logic             beat_accepted,
  input  logic [15:0]      vendor_id,
  input  logic             credit_active,
  input  logic [2:0][7:0]  header_available,
  input  logic [2:0][11:0] data_available,
  output logic             consume_valid,
  output logic [1:0]       consume_class,
  output logic [8:0]       consume_data,
  input  logic             beat_issued,
  output logic             beat_valid,
  output logic [9:0]       beat_index,
  output logic [511:0]     beat_data,
  output logic             open_valid,
  output logic [1:0]       open_class,
  output logic [8:0]       open_credits,
  output logic             close_valid,
  output logic [8:0]       close_end,
  output logic [5:0]       close_bytes,
  output logic [9:0]       resolved_end,
  output logic             absorbed_valid,
  output logic [127:0]     absorbed_header,
  output logic [15:0]      byte_rule_count,
  output logic [15:0]      overrun_count,
  output logic [15:0]      credit_error_count,
  output logic             empty
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  // Port register
  logic         port_valid;
  logic [511:0] port_data;
  logic [63:0]  port_byte_valid;
  logic         port_sop;
  logic         port_eop;

  always_ff @(posedge clk) begin
    if (reset) port_valid <= 1'b0;
    else port_valid <= in_valid && in_ready;
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_byte_valid <= in_byte_valid;
    port_sop <= in_sop;
    port_eop <= in_eop;
  end

  assign beat_accepted = port_valid;

  // Skid buffer
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic [511:0] skid_data [2];
  logic [63:0]  skid_byte_valid [2];
  logic [1:0]   skid_sop;
  logic [1:0]   skid_eop;

  assign skid_tail = skid_head ^ skid_count[0];

  for (genvar i = 0; i < 2; i++) begin : skid_entry
    logic entry_clk;

    pme_clock_gate gate (
      .clk      (clk),
      .enable   (skid_push && skid_tail == 1'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [511:0] data;
    logic [63:0]  byte_valid;
    logic         sop;
    logic         eop;

    always_ff @(posedge entry_clk) begin
      data <= port_data;
      byte_valid <= port_byte_valid;
      sop <= port_sop;
      eop <= port_eop;
    end

    assign skid_data[i] = data;
    assign skid_byte_valid[i] = byte_valid;
    assign skid_sop[i] = sop;
    assign skid_eop[i] = eop;
  end

  // Pick the oldest beat
  logic         candidate_valid;
  logic         from_skid;
  logic [511:0] candidate_data;
  logic [63:0]  candidate_byte_valid;
  logic         candidate_sop;
  logic         candidate_eop;

  assign from_skid = skid_count != 2'd0;
  assign candidate_valid = from_skid || port_valid;
  assign candidate_data = from_skid ? skid_data[skid_head] : port_data;
  assign candidate_byte_valid = from_skid ? skid_byte_valid[skid_head] : port_byte_valid;
  assign candidate_sop = from_skid ? skid_sop[skid_head] : port_sop;
  assign candidate_eop = from_skid ? skid_eop[skid_head] : port_eop;

  // Decode the header
  logic [1:0] decoded_class;
  logic [8:0] decoded_credits;
  logic [6:0] decoded_beats;
  logic       absorbable;

  pme_header_decode #(
    .TUNNEL_SIDE_INGRESS(TUNNEL_SIDE_INGRESS)
  ) decode (
    .header        (candidate_data[159:0]),
    .vendor_id     (vendor_id),
    .ordering_class(decoded_class),
    .data_credits  (decoded_credits),
    .implied_beats (decoded_beats),
    .absorbable    (absorbable)
  );

  // Check the byte rule
  logic       full_beat;
  logic       contiguous;
  logic [5:0] beat_bytes;

  assign full_beat = &candidate_byte_valid;
  assign contiguous = candidate_byte_valid[0] && &(candidate_byte_valid[62:0] | ~candidate_byte_valid[63:1]);

  always_comb begin
    beat_bytes = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (candidate_byte_valid[i]) beat_bytes = 6'(i + 1);
    end
  end

  // Check credits for every class
  logic [2:0] class_has_credit;

  for (genvar c = 0; c < 3; c++) begin : credit_check
    assign class_has_credit[c] = header_available[c] != 8'd0 && data_available[c] >= 12'(decoded_credits);
  end

  // Classifier state
  logic [1:0] state;
  logic       storing;
  logic [6:0] tlp_beats;
  logic [6:0] tlp_implied;
  logic       byte_error_seen;
  logic [9:0] allocate_pointer;
  logic [9:0] buffer_count;

  logic       early_sop;
  logic       would_store;
  logic       full_stall;
  logic       take;
  logic       start;
  logic       continuation;
  logic       stray;
  logic       credit_ok;
  logic       absorb;
  logic       start_store;
  logic       start_single;
  logic       start_forced;
  logic       last_allowed;
  logic       continue_ends;
  logic       continue_forced;
  logic       store_beat;
  logic       store_close;
  logic       early_close;
  logic       overrun;
  logic       byte_error;
  logic       credit_error;
  logic [1:0] state_next;
  logic       storing_next;
  logic [9:0] allocate_next;

  assign early_sop = candidate_valid && state == ACTIVE && candidate_sop;
  assign would_store = (state == ACTIVE && storing) || (candidate_sop && !(candidate_eop && absorbable));
  assign full_stall = !credit_active && buffer_count[9] && would_store;
  assign take = candidate_valid && !early_sop && !full_stall;

  assign start = take && candidate_sop;
  assign continuation = take && !candidate_sop && state == ACTIVE;
  assign stray = take && !candidate_sop && state != ACTIVE;

  assign credit_ok = !credit_active || class_has_credit[decoded_class];
  assign absorb = candidate_eop && absorbable && credit_ok;
  assign start_store = credit_ok && !absorb;
  assign start_single = candidate_eop || decoded_beats == 7'd1;
  assign start_forced = !candidate_eop && decoded_beats == 7'd1;

  assign last_allowed = tlp_beats + 7'd1 == tlp_implied;
  assign continue_ends = candidate_eop || last_allowed;
  assign continue_forced = !candidate_eop && last_allowed;

  assign store_beat = (start && start_store) || (continuation && storing);
  assign store_close = (start && start_store && start_single) || (continuation && storing && continue_ends);
  assign early_close = early_sop && storing;
  assign overrun = early_sop || (start && start_forced) || (continuation && continue_forced) || (stray && state == IDLE);
  assign credit_error = start && !credit_ok;

  always_comb begin
    byte_error = 1'b0;
    if (start && start_store) byte_error = start_single ? !contiguous : !full_beat;
    else if (continuation && storing && !byte_error_seen) byte_error = continue_ends ? !contiguous : !full_beat;
  end

  // Advance the classifier
  always_comb begin
    state_next = state;
    storing_next = storing;
    if (early_sop) begin
      state_next = IDLE;
      storing_next = 1'b0;
    end else if (start) begin
      state_next = start_single ? (start_forced ? DISCARD : IDLE) : ACTIVE;
      storing_next = start_store && !start_single;
    end else if (continuation && continue_ends) begin
      state_next = continue_forced ? DISCARD : IDLE;
      storing_next = 1'b0;
    end
  end

  assign allocate_next = allocate_pointer + 10'(store_beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      storing <= 1'b0;
      tlp_beats <= 7'd0;
      tlp_implied <= 7'd0;
      byte_error_seen <= 1'b0;
      allocate_pointer <= 10'd0;
      buffer_count <= 10'd0;
      resolved_end <= 10'd0;
    end else begin
      state <= state_next;
      storing <= storing_next;
      if (start) begin
        tlp_beats <= 7'd1;
        tlp_implied <= decoded_beats;
        byte_error_seen <= byte_error;
      end else if (continuation) begin
        tlp_beats <= tlp_beats + 7'd1;
        byte_error_seen <= byte_error_seen || byte_error;
      end
      allocate_pointer <= allocate_next;
      buffer_count <= buffer_count + 10'(store_beat) - 10'(beat_issued);
      // Leave the newest beat unresolved while its TLP is open or its descriptor is on its way
      if ((state_next == ACTIVE && storing_next) || store_close || early_close) resolved_end <= allocate_next - 10'd1;
      else resolved_end <= allocate_next;
    end
  end

  // Move the skid buffer
  assign skid_pop = take && from_skid;
  assign skid_push = port_valid && !(take && !from_skid);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_head <= skid_head ^ skid_pop;
      // Assume the open port takes a beat, so that ready needs no input pin
      in_ready <= skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !in_ready);
    end
  end

  // Register the classified beat and its events
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      open_valid <= 1'b0;
      close_valid <= 1'b0;
      absorbed_valid <= 1'b0;
    end else begin
      beat_valid <= store_beat;
      open_valid <= start && start_store;
      close_valid <= store_close || early_close;
      absorbed_valid <= start && absorb;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= allocate_pointer;
    beat_data <= candidate_data;
    open_class <= decoded_class;
    open_credits <= decoded_credits;
    close_end <= early_close ? allocate_pointer[8:0] - 9'd1 : allocate_pointer[8:0];
    close_bytes <= early_close ? 6'd0 : beat_bytes;
    absorbed_header <= candidate_data[127:0];
  end

  assign consume_valid = start && start_store;
  assign consume_class = decoded_class;
  assign consume_data = decoded_credits;

  // Count errors
  always_ff @(posedge clk) begin
    if (reset) begin
      byte_rule_count <= 16'd0;
      overrun_count <= 16'd0;
      credit_error_count <= 16'd0;
    end else begin
      if (byte_error && byte_rule_count != 16'hFFFF) byte_rule_count <= byte_rule_count + 16'd1;
      if (overrun && overrun_count != 16'hFFFF) overrun_count <= overrun_count + 16'd1;
      if (credit_error && credit_error_count != 16'hFFFF) credit_error_count <= credit_error_count + 16'd1;
    end
  end

  assign empty = !port_valid && skid_count == 2'd0 && buffer_count == 10'd0 && !(state == ACTIVE && storing);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (skid_count_next <= 2'd2) else $error("ingress skid overflow");
      assert (!(store_beat && buffer_count[9] && !beat_issued)) else $error("wake buffer overflow");
    end
  end
`endif

endmodule
