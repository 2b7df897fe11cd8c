// Domain reset pipeline

module pme_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic synchronized;
  logic [1:0] stage;

  pme_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (synchronized)
  );

  // Retime with plain flops so that every synchronous reset sees the same edge
  always_ff @(posedge clk) begin
    stage <= {stage[0], synchronized};
  end

  assign reset = stage[1];

endmodule
