// TLP header decode

module pme_header_decode #(
  parameter bit TUNNEL_SIDE_INGRESS = 0
) (
  // Only a few fields of each dword are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  vendor_id,
  output logic [1:0]   ordering_class,
  output logic [8:0]   data_credits,
  output logic [6:0]   implied_beats,
  output logic         absorbable
);

  localparam logic [1:0] POSTED = 2'd0;
  localparam logic [1:0] NON_POSTED = 2'd1;
  localparam logic [1:0] COMPLETION = 2'd2;

  logic [3:0]  prefix;
  logic [2:0]  prefix_count;
  logic [17:0] fields [5];
  logic [17:0] selected;
  logic [1:0]  format;
  logic [4:0]  kind;
  logic        digest;
  logic [9:0]  length_field;
  logic [10:0] length_dwords;
  logic [10:0] total_dwords;
  logic [7:0]  message_code;
  logic        message_format;
  logic        vendor_match;

  // Count leading prefix dwords
  for (genvar k = 0; k < 4; k++) begin : prefix_check
    assign prefix[k] = header[32*k+5 +: 3] == 3'b100;
  end

  always_comb begin
    if (!prefix[0]) prefix_count = 3'd0;
    else if (!prefix[1]) prefix_count = 3'd1;
    else if (!prefix[2]) prefix_count = 3'd2;
    else if (!prefix[3]) prefix_count = 3'd3;
    else prefix_count = 3'd4;
  end

  // Select the header fields after the prefixes
  for (genvar k = 0; k < 5; k++) begin : dword
    assign fields[k] = {header[32*k+16 +: 2], header[32*k+24 +: 8], header[32*k+23], header[32*k +: 7]};
  end

  assign selected = fields[prefix_count];
  assign format = selected[6:5];
  assign kind = selected[4:0];
  assign digest = selected[7];
  assign length_field = selected[17:8];
  assign length_dwords = (length_field == 10'd0) ? 11'd1024 : {1'b0, length_field};

  // Size the TLP in beats and data credits
  always_comb begin
    total_dwords = 11'(prefix_count) + (format[0] ? 11'd4 : 11'd3) + 11'(digest);
    if (format[1]) total_dwords = total_dwords + length_dwords;
  end

  assign implied_beats = total_dwords[10:4] + 7'(total_dwords[3:0] != 4'd0);
  assign data_credits = format[1] ? length_dwords[10:2] + 9'(length_dwords[1:0] != 2'd0) : 9'd0;

  // Classify by type
  always_comb begin
    if (kind[4:1] == 4'b0000) ordering_class = format[1] ? POSTED : NON_POSTED;
    else if (kind == 5'b00010) ordering_class = NON_POSTED;
    else if (kind[4:1] == 4'b0010) ordering_class = NON_POSTED;
    else if (kind[4:2] == 3'b011) ordering_class = NON_POSTED;
    else if (kind[4:1] == 4'b0101) ordering_class = COMPLETION;
    else ordering_class = POSTED;
  end

  // Recognise absorbed messages, which never carry a prefix
  assign message_format = header[7:5] == 3'b001 && header[4:3] == 2'b10;
  assign message_code = header[63:56];
  assign vendor_match = {header[87:80], header[95:88]} == vendor_id;

  // Absorb OBFF on the host side, LTR and PM control on the tunnel side
  assign absorbable = message_format
                    && (TUNNEL_SIDE_INGRESS ? (message_code == 8'h10 || (message_code == 8'h7F && vendor_match))
                                            : message_code == 8'h12);

endmodule
