// Synchronizer

module pme_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic [STAGES-1:0] stage;

  // Shift through plain flops
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], in};
  end

  assign out = stage[STAGES-1];

endmodule
