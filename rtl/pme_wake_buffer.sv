// Wake buffer macros

// Macro index is {half, bank}: 0 even low, 1 odd low, 2 even high, 3 odd high.
module pme_wake_buffer (
  input  logic              clk,
  input  logic [3:0]        chip_enable,
  input  logic [3:0]        write_enable,
  input  logic [3:0][7:0]   address,
  input  logic [3:0][255:0] write_data,
  output logic [3:0][255:0] read_data
);

  fakeram7_256x256 even_low (
    .rd_out (read_data[0]),
    .addr_in(address[0]),
    .we_in  (write_enable[0]),
    .wd_in  (write_data[0]),
    .clk    (clk),
    .ce_in  (chip_enable[0])
  );

  fakeram7_256x256 odd_low (
    .rd_out (read_data[1]),
    .addr_in(address[1]),
    .we_in  (write_enable[1]),
    .wd_in  (write_data[1]),
    .clk    (clk),
    .ce_in  (chip_enable[1])
  );

  fakeram7_256x256 even_high (
    .rd_out (read_data[2]),
    .addr_in(address[2]),
    .we_in  (write_enable[2]),
    .wd_in  (write_data[2]),
    .clk    (clk),
    .ce_in  (chip_enable[2])
  );

  fakeram7_256x256 odd_high (
    .rd_out (read_data[3]),
    .addr_in(address[3]),
    .we_in  (write_enable[3]),
    .wd_in  (write_data[3]),
    .clk    (clk),
    .ce_in  (chip_enable[3])
  );

endmodule
