// APB3 register file

module pme_register_file (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        core_reset_on_apb,
  input  logic        ref_reset_on_apb,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [9:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        apb_reset_on_core,
  output logic        config_valid,
  output logic        l0s_enable,
  output logic        aspm_l1_enable,
  output logic        pcipm_l1_enable,
  output logic        ltr_enable,
  output logic        credit_enable,
  output logic [15:0] vendor_id,
  output logic [15:0] requester_id,
  output logic [7:0]  h2t_split_p_hdr,
  output logic [7:0]  h2t_split_np_hdr,
  output logic [7:0]  h2t_split_cpl_hdr,
  output logic [11:0] h2t_split_p_data,
  output logic [11:0] h2t_split_np_data,
  output logic [11:0] h2t_split_cpl_data,
  output logic [7:0]  t2h_split_p_hdr,
  output logic [7:0]  t2h_split_np_hdr,
  output logic [7:0]  t2h_split_cpl_hdr,
  output logic [11:0] t2h_split_p_data,
  output logic [11:0] t2h_split_np_data,
  output logic [11:0] t2h_split_cpl_data,
  input  logic [31:0] ltr_cache,
  input  logic [11:0] pm_status,
  input  logic [15:0] h2t_byte_rule_count,
  input  logic [15:0] h2t_overrun_count,
  input  logic [15:0] t2h_byte_rule_count,
  input  logic [15:0] t2h_overrun_count,
  input  logic [15:0] h2t_credit_error_count,
  input  logic [15:0] t2h_credit_error_count,

  input  logic        ref_clk,
  input  logic        ref_reset,
  input  logic        apb_reset_on_ref,
  output logic [79:0] timer_limit
);

  // Identify the block, with the metal revision in bits 15:12 and the base revision in bits 11:0
  localparam logic [3:0]  METAL_REVISION = 4'd0;
  localparam logic [11:0] BASE_REVISION  = 12'h002;
  localparam logic [31:0] ID_VALUE = {16'h504D, METAL_REVISION, BASE_REVISION};

  localparam logic [7:0]  DEFAULT_P_HDR    = 8'h40;
  localparam logic [11:0] DEFAULT_P_DATA   = 12'h200;
  localparam logic [7:0]  DEFAULT_NP_HDR   = 8'h20;
  localparam logic [11:0] DEFAULT_NP_DATA  = 12'h020;
  localparam logic [7:0]  DEFAULT_CPL_HDR  = 8'h40;
  localparam logic [11:0] DEFAULT_CPL_DATA = 12'h200;
  localparam logic [59:0] DEFAULT_SPLIT    = {DEFAULT_CPL_DATA, DEFAULT_NP_DATA, DEFAULT_P_DATA,
                                              DEFAULT_CPL_HDR, DEFAULT_NP_HDR, DEFAULT_P_HDR};

  localparam logic [4:0]  DEFAULT_CONTROL  = 5'h1F;
  localparam logic [19:0] DEFAULT_L0S_IDLE = 20'd10;
  localparam logic [19:0] DEFAULT_L1_IDLE  = 20'd100;
  localparam logic [19:0] DEFAULT_LTR      = 20'd0;
  localparam logic [19:0] DEFAULT_RESPONSE = 20'd1000;

  localparam logic [156:0] DEFAULT_CORE_CONFIG = {DEFAULT_SPLIT, DEFAULT_SPLIT, 32'd0, DEFAULT_CONTROL};
  localparam logic [79:0]  DEFAULT_REF_CONFIG  = {DEFAULT_RESPONSE, DEFAULT_LTR, DEFAULT_L1_IDLE, DEFAULT_L0S_IDLE};

  // Registers
  logic [4:0]   control;
  logic [31:0]  msg_config;
  logic [7:0]   credit_hdr [6];
  logic [11:0]  credit_data [6];
  logic [19:0]  l0s_idle;
  logic [19:0]  l1_idle;
  logic [19:0]  ltr_interval;
  logic [19:0]  response_timeout;
  logic [59:0]  h2t_split;
  logic [59:0]  t2h_split;
  logic [1:0]   clipped;

  // Access decode
  logic         access;
  logic         responded;
  logic [9:0]   word;
  logic         core_register;
  logic         status_register;
  logic         ref_register;
  logic         refused;
  logic         write;
  logic [31:0]  read_data;

  // Crossings
  logic [156:0] core_config;
  logic [139:0] status;
  logic [31:0]  status_ltr_cache;
  logic [11:0]  status_pm;
  logic [31:0]  status_h2t_errors;
  logic [31:0]  status_t2h_errors;
  logic [31:0]  status_credit_errors;
  logic         status_loaded;

  assign word = paddr;

  always_comb begin
    core_register   = 1'b0;
    status_register = 1'b0;
    ref_register    = 1'b0;
    case (word)
      10'h001, 10'h002, 10'h004, 10'h005, 10'h006, 10'h008, 10'h009, 10'h00A: core_register   = 1'b1;
      10'h014, 10'h015, 10'h018, 10'h019, 10'h01A:                            status_register = 1'b1;
      10'h010, 10'h011, 10'h012, 10'h013:                                     ref_register    = 1'b1;
      default: ;
    endcase
  end

  // Refuse an access to a domain in reset
  // Status reads are also refused until the first snapshot after a reset has arrived.
  assign refused = (core_register && core_reset_on_apb)
                   || (status_register && (core_reset_on_apb || !status_loaded))
                   || (ref_register && ref_reset_on_apb);

  // Serve each transfer once, from its setup phase
  // An access phase without a setup seen is served too: its setup came while the
  // register file was still leaving reset.
  assign access = psel && (!penable || !responded);
  assign write  = access && pwrite && !refused;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      responded <= 1'b0;
    end
    else if (access) begin
      responded <= 1'b1;
    end
    else if (!psel || !penable) begin
      responded <= 1'b0;
    end
  end

  // Respond on the edge after the request is captured
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
    else begin
      apb_pready  <= access;
      apb_pslverr <= access && refused;
      if (access) begin
        apb_prdata <= (pwrite || refused) ? 32'd0 : read_data;
      end
    end
  end

  // Write registers
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      control          <= DEFAULT_CONTROL;
      msg_config       <= '0;
      l0s_idle         <= DEFAULT_L0S_IDLE;
      l1_idle          <= DEFAULT_L1_IDLE;
      ltr_interval     <= DEFAULT_LTR;
      response_timeout <= DEFAULT_RESPONSE;
    end
    else if (write) begin
      case (word)
        10'h001: control          <= pwdata[4:0];
        10'h002: msg_config       <= pwdata;
        10'h010: l0s_idle         <= pwdata[19:0];
        10'h011: l1_idle          <= pwdata[19:0];
        10'h012: ltr_interval     <= pwdata[19:0];
        10'h013: response_timeout <= pwdata[19:0];
        default: ;
      endcase
    end
  end

  // Credit registers, H2T at 0x010 to 0x018 and T2H at 0x020 to 0x028
  for (genvar i = 0; i < 6; i++) begin : g_credit
    localparam logic [9:0] WORD = (i < 3) ? 10'(4 + i) : 10'(8 + i - 3);

    always_ff @(posedge apb_clk) begin
      if (apb_reset) begin
        credit_hdr[i]  <= DEFAULT_SPLIT[8*(i%3)+7:8*(i%3)];
        credit_data[i] <= DEFAULT_SPLIT[24+12*(i%3)+11:24+12*(i%3)];
      end
      else if (write && (word == WORD)) begin
        credit_hdr[i]  <= pwdata[7:0];
        credit_data[i] <= pwdata[27:16];
      end
    end
  end

  // Check each direction's split against the buffer
  for (genvar d = 0; d < 2; d++) begin : g_split
    logic [6:0]  header [3];
    logic [10:0] data [3];
    logic [13:0] beats;
    logic [59:0] checked;

    for (genvar c = 0; c < 3; c++) begin : g_class
      assign header[c] = (credit_hdr[3*d+c] > 8'd127) ? 7'd127 : credit_hdr[3*d+c][6:0];
      assign data[c]   = (credit_data[3*d+c] > 12'd2047) ? 11'd2047 : credit_data[3*d+c][10:0];
    end

    assign beats = 14'd6 * ({7'd0, header[0]} + {7'd0, header[1]} + {7'd0, header[2]})
                   + {3'd0, data[0]} + {3'd0, data[1]} + {3'd0, data[2]};

    assign checked = {1'b0, data[2], 1'b0, data[1], 1'b0, data[0], 1'b0, header[2], 1'b0, header[1], 1'b0, header[0]};

    always_ff @(posedge apb_clk) begin
      if (apb_reset) begin
        clipped[d] <= 1'b0;
      end
      else begin
        clipped[d] <= (beats > 14'd2048);
      end
    end

    if (d == 0) begin : g_h2t
      always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
          h2t_split <= DEFAULT_SPLIT;
        end
        else begin
          h2t_split <= (beats > 14'd2048) ? DEFAULT_SPLIT : checked;
        end
      end
    end
    else begin : g_t2h
      always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
          t2h_split <= DEFAULT_SPLIT;
        end
        else begin
          t2h_split <= (beats > 14'd2048) ? DEFAULT_SPLIT : checked;
        end
      end
    end
  end

  assign status_ltr_cache     = status[31:0];
  assign status_pm            = status[43:32];
  assign status_h2t_errors    = status[75:44];
  assign status_t2h_errors    = status[107:76];
  assign status_credit_errors = status[139:108];

  // Select read data
  always_comb begin
    case (word)
      10'h000: read_data = ID_VALUE;
      10'h001: read_data = {27'd0, control};
      10'h002: read_data = msg_config;
      10'h004: read_data = {4'd0, credit_data[0], 8'd0, credit_hdr[0]};
      10'h005: read_data = {4'd0, credit_data[1], 8'd0, credit_hdr[1]};
      10'h006: read_data = {4'd0, credit_data[2], 8'd0, credit_hdr[2]};
      10'h008: read_data = {4'd0, credit_data[3], 8'd0, credit_hdr[3]};
      10'h009: read_data = {4'd0, credit_data[4], 8'd0, credit_hdr[4]};
      10'h00A: read_data = {4'd0, credit_data[5], 8'd0, credit_hdr[5]};
      10'h00C: read_data = {30'd0, clipped};
      10'h010: read_data = {12'd0, l0s_idle};
      10'h011: read_data = {12'd0, l1_idle};
      10'h012: read_data = {12'd0, ltr_interval};
      10'h013: read_data = {12'd0, response_timeout};
      10'h014: read_data = status_ltr_cache;
      10'h015: read_data = {20'd0, status_pm};
      10'h018: read_data = status_h2t_errors;
      10'h019: read_data = status_t2h_errors;
      10'h01A: read_data = status_credit_errors;
      default: read_data = 32'd0;
    endcase
  end

  // Send the configuration to core_clk
  pme_handshake #(
    .WIDTH               (157),
    .SOURCE_STAGES       (2),
    .DESTINATION_STAGES  (3),
    .RESET_VALUE         (DEFAULT_CORE_CONFIG),
    .CLEAR_ON_PEER_RESET (1'b0)
  ) u_core_config (
    .source_clk             (apb_clk),
    .source_reset           (apb_reset),
    .source_send            (1'b1),
    .source_data            ({t2h_split, h2t_split, msg_config, control}),
    .source_taken           (),
    .source_busy            (),
    .source_peer_reset      (core_reset_on_apb),
    .destination_clk        (core_clk),
    .destination_reset      (core_reset),
    .destination_data       (core_config),
    .destination_valid      (),
    .destination_loaded     (config_valid),
    .destination_peer_reset (apb_reset_on_core)
  );

  assign l0s_enable         = core_config[0];
  assign aspm_l1_enable     = core_config[1];
  assign pcipm_l1_enable    = core_config[2];
  assign ltr_enable         = core_config[3];
  assign credit_enable      = core_config[4];
  assign vendor_id          = core_config[20:5];
  assign requester_id       = core_config[36:21];
  assign h2t_split_p_hdr    = core_config[44:37];
  assign h2t_split_np_hdr   = core_config[52:45];
  assign h2t_split_cpl_hdr  = core_config[60:53];
  assign h2t_split_p_data   = core_config[72:61];
  assign h2t_split_np_data  = core_config[84:73];
  assign h2t_split_cpl_data = core_config[96:85];
  assign t2h_split_p_hdr    = core_config[104:97];
  assign t2h_split_np_hdr   = core_config[112:105];
  assign t2h_split_cpl_hdr  = core_config[120:113];
  assign t2h_split_p_data   = core_config[132:121];
  assign t2h_split_np_data  = core_config[144:133];
  assign t2h_split_cpl_data = core_config[156:145];

  // Send the timer limits to ref_clk
  pme_handshake #(
    .WIDTH               (80),
    .SOURCE_STAGES       (2),
    .DESTINATION_STAGES  (2),
    .RESET_VALUE         (DEFAULT_REF_CONFIG),
    .CLEAR_ON_PEER_RESET (1'b0)
  ) u_ref_config (
    .source_clk             (apb_clk),
    .source_reset           (apb_reset),
    .source_send            (1'b1),
    .source_data            ({response_timeout, ltr_interval, l1_idle, l0s_idle}),
    .source_taken           (),
    .source_busy            (),
    .source_peer_reset      (ref_reset_on_apb),
    .destination_clk        (ref_clk),
    .destination_reset      (ref_reset),
    .destination_data       (timer_limit),
    .destination_valid      (),
    .destination_loaded     (),
    .destination_peer_reset (apb_reset_on_ref)
  );

  // Bring the status snapshot to apb_clk
  pme_handshake #(
    .WIDTH               (140),
    .SOURCE_STAGES       (3),
    .DESTINATION_STAGES  (2),
    .CLEAR_ON_PEER_RESET (1'b1)
  ) u_status (
    .source_clk             (core_clk),
    .source_reset           (core_reset),
    .source_send            (1'b1),
    .source_data            ({t2h_credit_error_count, h2t_credit_error_count,
                              t2h_overrun_count, t2h_byte_rule_count,
                              h2t_overrun_count, h2t_byte_rule_count,
                              pm_status, ltr_cache}),
    .source_taken           (),
    .source_busy            (),
    .source_peer_reset      (apb_reset_on_core),
    .destination_clk        (apb_clk),
    .destination_reset      (apb_reset),
    .destination_data       (status),
    .destination_valid      (),
    .destination_loaded     (status_loaded),
    .destination_peer_reset (core_reset_on_apb)
  );

endmodule
