// Store egress

module pme_egress #(
  parameter int FIFO_DEPTH = 5
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         data_valid,
  input  logic [511:0] data,
  input  logic         data_sop,
  input  logic         data_eop,
  input  logic [5:0]   data_bytes,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [63:0]  out_byte_valid,
  input  logic         out_ready,
  output logic         release_slot,
  output logic         empty
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  logic [511:0]            entry_data [FIFO_DEPTH];
  logic [7:0]              entry_side [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] read_slot;
  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS:0]   count;
  logic                    fifo_ready;
  logic                    load_output;
  logic                    from_fifo;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  // The output ready pin reaches only these enables
  assign fifo_ready = count != '0;
  assign load_output = !out_valid || out_ready;
  assign pop = load_output && fifo_ready;
  assign bypass = load_output && !fifo_ready && data_valid;
  assign push = data_valid && !bypass;
  assign from_fifo = fifo_ready;

  // Load the entry at the write slot on every valid beat
  // A bypassed beat also lands in that free entry, so the output ready pin stays off these
  // enables and the slot pointer alone decides what the FIFO holds.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : entry
    logic entry_clk;

    pme_clock_gate gate (
      .clk      (clk),
      .enable   (data_valid && write_slot == POINTER_BITS'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [511:0] stored_data;
    logic [7:0]   stored_side;

    always_ff @(posedge entry_clk) begin
      stored_data <= data;
      stored_side <= {data_sop, data_eop, data_bytes};
    end

    assign entry_data[i] = stored_data;
    assign entry_side[i] = stored_side;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= '0;
      write_slot <= '0;
      count <= '0;
    end else begin
      if (pop) read_slot <= (read_slot == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : read_slot + 1'b1;
      if (push) write_slot <= (write_slot == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : write_slot + 1'b1;
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Output port register
  logic [511:0] next_data;
  logic [7:0]   next_side;
  logic [63:0]  next_byte_valid;
  logic         output_clk;

  assign next_data = from_fifo ? entry_data[read_slot] : data;
  assign next_side = from_fifo ? entry_side[read_slot] : {data_sop, data_eop, data_bytes};

  always_comb begin
    next_byte_valid = '1;
    if (next_side[6] && next_side[5:0] != 6'd0) begin
      for (int i = 0; i < 64; i++) next_byte_valid[i] = i < int'(next_side[5:0]);
    end
  end

  pme_clock_gate output_gate (
    .clk      (clk),
    .enable   (load_output && (fifo_ready || data_valid)),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= next_data;
    out_sop <= next_side[7];
    out_eop <= next_side[6];
    out_byte_valid <= next_byte_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      release_slot <= 1'b0;
    end else begin
      if (load_output) out_valid <= fifo_ready || data_valid;
      release_slot <= out_valid && out_ready;
    end
  end

  assign empty = !fifo_ready && !out_valid;

  // Arm the checks once a reset has been seen, since state is unknown before it
  logic checks_armed;
  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (int'(count) + int'(push) - int'(pop) <= FIFO_DEPTH) else $error("egress FIFO overflow");
    end
  end

endmodule
