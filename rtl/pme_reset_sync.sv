// Reset synchronizer

module pme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b11;
    end
    else begin
      stage <= {stage[0], 1'b0};
    end
  end

  // Bypass in scan mode so that the tester drives the reset from the pin
  assign reset = scan_mode ? !rst_n : stage[1];

endmodule
