// Bank mux and read data register for one half

module pme_read_data (
  input  logic              clk,
  input  logic [1:0][255:0] bank_data,
  input  logic              macro_bank,
  input  logic              macro_message,
  input  logic              message_load,
  input  logic [255:0]      message_data,
  output logic [255:0]      read_data
);

  logic [255:0] message_hold;

  // Hold the message until its slot reaches the bank mux
  always_ff @(posedge clk) begin
    if (message_load) message_hold <= message_data;
  end

  // Use only the bank read in the last cycle, since the other one is unknown
  always_ff @(posedge clk) begin
    read_data <= macro_message ? message_hold : bank_data[macro_bank];
  end

endmodule
