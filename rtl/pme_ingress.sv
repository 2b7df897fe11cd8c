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
  input  logic [2:0]       header_ready,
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

  // Decode the beat in the port register
  logic [1:0] port_class;
  logic [8:0] port_credits;
  logic [6:0] port_beats;
  logic       port_one_beat;
  logic       port_fits;
  logic       port_absorbable;
  logic       port_full;
  logic       port_contiguous;
  logic [5:0] port_bytes;

  pme_header_decode #(
    .TUNNEL_SIDE_INGRESS(TUNNEL_SIDE_INGRESS)
  ) decode (
    .header        (port_data[159:0]),
    .vendor_id     (vendor_id),
    .header_ready  (header_ready),
    .data_available(data_available),
    .ordering_class(port_class),
    .data_credits  (port_credits),
    .implied_beats (port_beats),
    .one_beat      (port_one_beat),
    .credit_fits   (port_fits),
    .absorbable    (port_absorbable)
  );

  // Summarise the byte enables for the byte rule
  assign port_full = &port_byte_valid;
  assign port_contiguous = port_byte_valid[0] && &(port_byte_valid[62:0] | ~port_byte_valid[63:1]);

  always_comb begin
    port_bytes = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (port_byte_valid[i]) port_bytes = 6'(i + 1);
    end
  end

  // The decoded fields travel with the beat through the skid buffer
  localparam int SIDE_WIDTH = 30;

  logic [SIDE_WIDTH-1:0] port_side;

  assign port_side = {port_sop, port_eop, port_class, port_credits, port_beats, port_one_beat, port_absorbable,
                      port_full, port_contiguous, port_bytes};

  // Skid buffer
  logic [1:0]            skid_count;
  logic                  skid_head;
  logic                  skid_tail;
  logic                  skid_push;
  logic                  skid_pop;
  logic [1:0]            skid_count_next;
  logic [511:0]          skid_data [2];
  logic [SIDE_WIDTH-1:0] skid_side [2];

  assign skid_tail = skid_head ^ skid_count[0];

  // Load the free tail entry with every port beat, also one taken at once, so that the gate enable comes from flops.
  // At count 0 the tail is the head slot, and a beat taken at once leaves the count at 0, so nothing reads it. At
  // count 1 the tail is the free slot behind the head. At count 2 the tail is the live head and the gate stays
  // closed. No beat waits in the port register then, because in_ready is high only at count 0, or at count 1 with
  // the port register empty, so the count is below 2 when the beat it admits arrives.
  for (genvar i = 0; i < 2; i++) begin : skid_entry
    logic entry_clk;

    pme_clock_gate gate (
      .clk      (clk),
      .enable   (port_valid && skid_count != 2'd2 && skid_tail == 1'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [511:0]          data;
    logic [SIDE_WIDTH-1:0] side;

    always_ff @(posedge entry_clk) begin
      data <= port_data;
      side <= port_side;
    end

    assign skid_data[i] = data;
    assign skid_side[i] = side;
  end

  // Pick the oldest beat
  logic                  candidate_valid;
  logic                  from_skid;
  logic [511:0]          candidate_data;
  logic [SIDE_WIDTH-1:0] candidate_side;
  logic                  candidate_sop;
  logic                  candidate_eop;
  logic [1:0]            decoded_class;
  logic [8:0]            decoded_credits;
  logic [6:0]            decoded_beats;
  logic                  one_beat;
  logic                  absorbable;
  logic                  full_beat;
  logic                  contiguous;
  logic [5:0]            beat_bytes;

  assign from_skid = skid_count != 2'd0;
  assign candidate_valid = from_skid || port_valid;
  assign candidate_side = from_skid ? skid_side[skid_head] : port_side;
  assign {candidate_sop, candidate_eop, decoded_class, decoded_credits, decoded_beats, one_beat, absorbable,
          full_beat, contiguous, beat_bytes} = candidate_side;

  // Check the charge of a skid beat from its stored fields
  logic [1:0] skid_class;
  logic [8:0] skid_credits;
  logic       skid_fits;

  assign skid_class = skid_side[skid_head][27:26];
  assign skid_credits = skid_side[skid_head][25:17];
  assign skid_fits = header_ready[skid_class] && data_available[skid_class] >= 12'(skid_credits);

  // Select the data by slices, each with its own copy of the skid pointers,
  // so that no single flop drives the select of every data bit
  localparam int SLICES = 16;
  localparam int SLICE_WIDTH = 512 / SLICES;

  logic [SLICES-1:0] slice_agrees;

  for (genvar s = 0; s < SLICES; s++) begin : data_slice
    (* keep *) logic [1:0] count;
    (* keep *) logic       head;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= 2'd0;
        head <= 1'b0;
      end else begin
        count <= count + 2'(skid_push) - 2'(skid_pop);
        head <= head ^ skid_pop;
      end
    end

    assign candidate_data[SLICE_WIDTH*s +: SLICE_WIDTH] = (count != 2'd0) ? skid_data[head][SLICE_WIDTH*s +: SLICE_WIDTH]
                                                                           : port_data[SLICE_WIDTH*s +: SLICE_WIDTH];
    assign slice_agrees[s] = count == skid_count && head == skid_head;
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
  logic       unresolved;
  logic [9:0] allocate_after;
  logic [9:0] allocate_before;
  logic [9:0] buffer_with_store;
  logic [9:0] buffer_without_store;

  assign early_sop = candidate_valid && state == ACTIVE && candidate_sop;
  assign would_store = (state == ACTIVE && storing) || (candidate_sop && !(candidate_eop && absorbable));
  assign full_stall = !credit_active && buffer_count[9] && would_store;
  assign take = candidate_valid && !early_sop && !full_stall;

  assign start = take && candidate_sop;
  assign continuation = take && !candidate_sop && state == ACTIVE;
  assign stray = take && !candidate_sop && state != ACTIVE;

  assign credit_ok = !credit_active || (from_skid ? skid_fits : port_fits);
  assign absorb = candidate_eop && absorbable && credit_ok;
  assign start_store = credit_ok && !absorb;
  assign start_single = candidate_eop || one_beat;
  assign start_forced = !candidate_eop && one_beat;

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

  // Prepare the pointer and count updates, so that only the late decision selects
  assign allocate_after = allocate_pointer + 10'd1;
  assign allocate_before = allocate_pointer - 10'd1;
  assign buffer_with_store = beat_issued ? buffer_count : buffer_count + 10'd1;
  assign buffer_without_store = beat_issued ? buffer_count - 10'd1 : buffer_count;

  // Leave the newest beat unresolved while its TLP is open or its descriptor is on its way
  assign unresolved = (state_next == ACTIVE && storing_next) || store_close || early_close;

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
      allocate_pointer <= store_beat ? allocate_after : allocate_pointer;
      buffer_count <= store_beat ? buffer_with_store : buffer_without_store;
      if (store_beat) resolved_end <= unresolved ? allocate_pointer : allocate_after;
      else resolved_end <= unresolved ? allocate_before : allocate_pointer;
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
  end

  // The classified beat register holds the absorbed header too
  assign absorbed_header = beat_data[127:0];

  assign consume_valid = start && start_store;
  assign consume_class = decoded_class;
  assign consume_data = decoded_credits;

  // Count errors, with each saturating step prepared before the event is known
  logic [15:0] byte_rule_step;
  logic [15:0] overrun_step;
  logic [15:0] credit_error_step;

  assign byte_rule_step = byte_rule_count + 16'(byte_rule_count != 16'hFFFF);
  assign overrun_step = overrun_count + 16'(overrun_count != 16'hFFFF);
  assign credit_error_step = credit_error_count + 16'(credit_error_count != 16'hFFFF);

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_rule_count <= 16'd0;
      overrun_count <= 16'd0;
      credit_error_count <= 16'd0;
    end else begin
      if (byte_error) byte_rule_count <= byte_rule_step;
      if (overrun) overrun_count <= overrun_step;
      if (credit_error) credit_error_count <= credit_error_step;
    end
  end

  assign empty = !port_valid && skid_count == 2'd0 && buffer_count == 10'd0 && !(state == ACTIVE && storing);

  // Arm the checks once a reset has been seen, since state is unknown before it
  logic checks_armed;
  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (skid_count_next <= 2'd2) else $error("ingress skid overflow");
      assert (!(port_valid && skid_count == 2'd2)) else $error("ingress beat waits with the skid buffer full");
      assert (&slice_agrees) else $error("skid pointer copies disagree");
      assert (!(store_beat && buffer_count[9] && !beat_issued)) else $error("wake buffer overflow");
    end
  end

endmodule
