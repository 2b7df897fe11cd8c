// TLP header decode

// Each possible prefix count is decoded in parallel from its own dword, and the
// prefix count then picks one result, so the count is not in series with the sums.
// The credit check works the same way: Length fits in the free data credits of a
// class when Length <= 4 * credits, which needs no rounding of Length first.
module pme_header_decode #(
  parameter bit TUNNEL_SIDE_INGRESS = 0
) (
  // Only a few fields of each dword are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  vendor_id,
  input  logic [2:0]        header_ready,
  input  logic [2:0][11:0]  data_available,
  output logic [1:0]   ordering_class,
  output logic [8:0]   data_credits,
  output logic [6:0]   implied_beats,
  output logic         one_beat,
  output logic         credit_fits,
  output logic         absorbable
);

  localparam logic [1:0] POSTED = 2'd0;
  localparam logic [1:0] NON_POSTED = 2'd1;
  localparam logic [1:0] COMPLETION = 2'd2;

  logic [3:0] prefix;
  logic [4:0] chosen;
  logic [1:0] class_option [5];
  logic [8:0] credit_option [5];
  logic [6:0] beat_option [5];
  logic [4:0] single_option;
  logic [4:0] fits_option;
  logic [7:0] message_code;
  logic       message_format;
  logic       vendor_match;

  // Find the header dword after the leading prefixes
  for (genvar k = 0; k < 4; k++) begin : prefix_check
    assign prefix[k] = header[32*k+5 +: 3] == 3'b100;
  end

  assign chosen[0] = !prefix[0];
  assign chosen[1] = prefix[0] && !prefix[1];
  assign chosen[2] = &prefix[1:0] && !prefix[2];
  assign chosen[3] = &prefix[2:0] && !prefix[3];
  assign chosen[4] = &prefix[3:0];

  // Decode every candidate header dword
  for (genvar k = 0; k < 5; k++) begin : dword
    logic [1:0]  format;
    logic [4:0]  kind;
    logic        digest;
    logic [9:0]  length_field;
    logic [10:0] length_dwords;
    logic [10:0] total_dwords;
    logic [3:0]  single_limit;

    assign format = header[32*k+5 +: 2];
    assign kind = header[32*k +: 5];
    assign digest = header[32*k+23];
    assign length_field = {header[32*k+16 +: 2], header[32*k+24 +: 8]};
    assign length_dwords = (length_field == 10'd0) ? 11'd1024 : {1'b0, length_field};

    // Size the TLP in beats and data credits
    assign total_dwords = 11'(k) + (format[0] ? 11'd4 : 11'd3) + 11'(digest) + (format[1] ? length_dwords : 11'd0);
    assign beat_option[k] = total_dwords[10:4] + 7'(total_dwords[3:0] != 4'd0);
    assign credit_option[k] = format[1] ? length_dwords[10:2] + 9'(length_dwords[1:0] != 2'd0) : 9'd0;

    // Check for a one-beat TLP without the sum
    assign single_limit = 4'(13 - k) - 4'(format[0]) - 4'(digest);
    assign single_option[k] = !format[1] || (length_field != 10'd0 && length_field <= 10'(single_limit));

    // Check the charge against every class
    logic [2:0] class_fits;

    for (genvar c = 0; c < 3; c++) begin : credit
      assign class_fits[c] = header_ready[c]
                          && (!format[1] || data_available[c][11:8] != 4'd0
                              || {1'b0, data_available[c][7:0], 2'b00} >= length_dwords);
    end

    assign fits_option[k] = class_fits[class_option[k]];

    // Classify by type
    always_comb begin
      if (kind[4:1] == 4'b0000) class_option[k] = format[1] ? POSTED : NON_POSTED;
      else if (kind == 5'b00010) class_option[k] = NON_POSTED;
      else if (kind[4:1] == 4'b0010) class_option[k] = NON_POSTED;
      else if (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110) class_option[k] = NON_POSTED;
      else if (kind == 5'b11011) class_option[k] = NON_POSTED;
      else if (kind[4:1] == 4'b0101) class_option[k] = COMPLETION;
      else class_option[k] = POSTED;
    end
  end

  // Pick the decode of the header dword
  always_comb begin
    ordering_class = '0;
    data_credits = '0;
    implied_beats = '0;
    one_beat = 1'b0;
    credit_fits = 1'b0;
    for (int k = 0; k < 5; k++) begin
      ordering_class = ordering_class | (chosen[k] ? class_option[k] : 2'd0);
      data_credits = data_credits | (chosen[k] ? credit_option[k] : 9'd0);
      implied_beats = implied_beats | (chosen[k] ? beat_option[k] : 7'd0);
      one_beat = one_beat | (chosen[k] && single_option[k]);
      credit_fits = credit_fits | (chosen[k] && fits_option[k]);
    end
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
