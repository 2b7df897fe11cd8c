// Read sideband pipeline

module pme_read_sideband (
  input  logic       clk,
  input  logic       reset,
  input  logic       issue,
  input  logic       issue_first,
  input  logic       issue_last,
  input  logic [5:0] head_bytes,
  input  logic       message_issue,
  output logic       data_valid,
  output logic       data_sop,
  output logic       data_eop,
  output logic [5:0] data_bytes,
  output logic       busy
);

  logic       read_valid;
  logic       read_sop;
  logic       read_eop;
  logic [5:0] read_bytes;
  logic       macro_valid;
  logic       macro_sop;
  logic       macro_eop;
  logic [5:0] macro_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue || message_issue;
      macro_valid <= read_valid;
      data_valid <= macro_valid;
    end
  end

  // Mark the beat from its descriptor, a message as one 16-byte beat
  always_ff @(posedge clk) begin
    read_sop <= message_issue || issue_first;
    read_eop <= message_issue || issue_last;
    read_bytes <= message_issue ? 6'd16 : head_bytes;
    macro_sop <= read_sop;
    macro_eop <= read_eop;
    macro_bytes <= read_bytes;
    data_sop <= macro_sop;
    data_eop <= macro_eop;
    data_bytes <= macro_bytes;
  end

  assign busy = read_valid || macro_valid || data_valid;

endmodule
