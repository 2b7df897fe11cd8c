// Clock gate model for the scan shift bench

// read_liberty leaves the kit's ICG cells without a function, so the bench takes this model. The
// enable is latched while the clock is low, and SE holds it on.
module scan_shift_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
