// Clock gate wrapper

module pme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(gated_clk),
    .ENA (enable),
    .SE  (scan_en),
    .CLK (clk)
  );

endmodule
