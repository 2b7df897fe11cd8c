// Write staging data for one half

module pme_write_staging #(
  parameter int STAGE_DEPTH = 2,
  parameter int SLOT_BITS = (STAGE_DEPTH > 2) ? $clog2(STAGE_DEPTH) : 1
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [255:0]              push_data,
  input  logic [STAGE_DEPTH-1:0]    slot_load,
  input  logic [1:0][SLOT_BITS-1:0] bank_slot,
  output logic [1:0][255:0]         bank_data
);

  logic [255:0] entry [STAGE_DEPTH];

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : slot
    logic entry_clk;

    pme_clock_gate gate (
      .clk      (clk),
      .enable   (slot_load[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [255:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
    end

    assign entry[i] = stored_data;
  end

  // Select each bank's write data
  for (genvar b = 0; b < 2; b++) begin : bank
    assign bank_data[b] = entry[bank_slot[b]];
  end

endmodule
