// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  // Edges of each domain after which its reset has acted: three, and one more at power-up
  localparam int SETTLE_EDGES = 4;
  localparam int RESET_NS = 200;

  int core_cycles_run = 600;
  int failures = 0;
  int core_checks = 0;
  int apb_checks = 0;

  // Clocks and resets
  logic core_clk = 0;
  logic apb_clk = 0;
  logic ref_clk = 0;
  logic core_rst_n;
  logic apb_rst_n;
  logic ref_rst_n;

  // Quiet inputs
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [17:0]  scan_in = '0;
  logic         host_in_valid = 0;
  logic         host_in_sop = 0;
  logic         host_in_eop = 0;
  logic [511:0] host_in_data = '0;
  logic [63:0]  host_in_byte_valid = '0;
  logic         host_out_ready = 1;
  logic         tun_in_valid = 0;
  logic         tun_in_sop = 0;
  logic         tun_in_eop = 0;
  logic [511:0] tun_in_data = '0;
  logic [63:0]  tun_in_byte_valid = '0;
  logic         tun_out_ready = 1;
  logic         pm_req = 0;
  logic [1:0]   pm_req_kind = '0;
  logic [2:0]   pm_link_state = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // Outputs
  logic [17:0]  scan_out;
  logic         host_in_ready;
  logic         host_out_valid;
  logic         host_out_sop;
  logic         host_out_eop;
  logic [511:0] host_out_data;
  logic [63:0]  host_out_byte_valid;
  logic         tun_in_ready;
  logic         tun_out_valid;
  logic         tun_out_sop;
  logic         tun_out_eop;
  logic [511:0] tun_out_data;
  logic [63:0]  tun_out_byte_valid;
  logic         host_fc_valid;
  logic [7:0]   host_fc_p_hdr;
  logic [7:0]   host_fc_np_hdr;
  logic [7:0]   host_fc_cpl_hdr;
  logic [11:0]  host_fc_p_data;
  logic [11:0]  host_fc_np_data;
  logic [11:0]  host_fc_cpl_data;
  logic         tun_fc_valid;
  logic [7:0]   tun_fc_p_hdr;
  logic [7:0]   tun_fc_np_hdr;
  logic [7:0]   tun_fc_cpl_hdr;
  logic [11:0]  tun_fc_p_data;
  logic [11:0]  tun_fc_np_data;
  logic [11:0]  tun_fc_cpl_data;
  logic         pm_ack;
  logic         pm_nak;
  logic         pm_exit_req;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  easterly_pme dut (.*);

  // Run each clock at its period with its own phase
  always #0.4705 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #5 apb_clk = ~apb_clk;
  end

  initial begin
    #7.3;
    forever #5 ref_clk = ~ref_clk;
  end

  // Count edges since each reset was asserted, and the beats that leave on tun_out
  int core_edges = 0;
  int apb_edges = 0;
  int tun_out_beats = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (tun_out_valid === 1'b1 && tun_out_ready) begin
      tun_out_beats++;
    end
  end

  always @(posedge apb_clk) begin
    apb_edges++;
  end

  // Report the first unknown value of each signal
  bit reported[24];

  function automatic void check(int index, string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 1;
    if (^(value & mask) === 1'bx && !reported[index]) begin
      reported[index] = 1;
      failures++;
      $display("XCHECK FAIL %0.3f ns %s is %h", $realtime, name, value & mask);
    end
  endfunction

  // Check the core_clk outputs before each edge; sideband and limits count only while their valid is 1
  always @(negedge core_clk) begin
    if (core_edges > SETTLE_EDGES) begin
      core_checks++;
      // Check scan_out only while shifting
      // Each scan_out follows the last flop of its chain, a data register without reset, so it
      // is unknown in functional mode until the first capture, as the stitched netlist showed.
      if (scan_en === 1'b1) begin
        check(0, "scan_out", 64'(scan_out), 18);
      end
      check(1, "host_in_ready", 64'(host_in_ready), 1);
      check(2, "tun_in_ready", 64'(tun_in_ready), 1);
      check(3, "host_out_valid", 64'(host_out_valid), 1);
      check(4, "tun_out_valid", 64'(tun_out_valid), 1);
      check(5, "host_fc_valid", 64'(host_fc_valid), 1);
      check(6, "tun_fc_valid", 64'(tun_fc_valid), 1);
      check(7, "pm_ack", 64'(pm_ack), 1);
      check(8, "pm_nak", 64'(pm_nak), 1);
      check(9, "pm_exit_req", 64'(pm_exit_req), 1);
      if (host_out_valid === 1'b1) begin
        check(10, "host_out_sop", 64'(host_out_sop), 1);
        check(11, "host_out_eop", 64'(host_out_eop), 1);
      end
      if (tun_out_valid === 1'b1) begin
        check(12, "tun_out_sop", 64'(tun_out_sop), 1);
        check(13, "tun_out_eop", 64'(tun_out_eop), 1);
      end
      if (host_fc_valid === 1'b1) begin
        check(14, "host_fc limits", 64'({host_fc_p_hdr, host_fc_np_hdr, host_fc_cpl_hdr, host_fc_p_data,
                                         host_fc_np_data, host_fc_cpl_data}), 60);
      end
      if (tun_fc_valid === 1'b1) begin
        check(15, "tun_fc limits", 64'({tun_fc_p_hdr, tun_fc_np_hdr, tun_fc_cpl_hdr, tun_fc_p_data, tun_fc_np_data,
                                        tun_fc_cpl_data}), 60);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges > SETTLE_EDGES) begin
      apb_checks++;
      check(16, "apb_pready", 64'(apb_pready), 1);
      check(17, "apb_pslverr", 64'(apb_pslverr), 1);
    end
  end

  // Note sideband that stays unknown while its valid is low, which the specification allows
  bit host_sideband_noted = 0;
  bit tun_sideband_noted = 0;

  always @(negedge core_clk) begin
    if (core_edges > SETTLE_EDGES && host_out_valid === 1'b0 && ^{host_out_sop, host_out_eop} === 1'bx &&
        !host_sideband_noted) begin
      host_sideband_noted = 1;
      $display("xcheck: note: host_out_sop and host_out_eop unknown while host_out_valid is 0");
    end
    if (core_edges > SETTLE_EDGES && tun_out_valid === 1'b0 && ^{tun_out_sop, tun_out_eop} === 1'bx &&
        !tun_sideband_noted) begin
      tun_sideband_noted = 1;
      $display("xcheck: note: tun_out_sop and tun_out_eop unknown while tun_out_valid is 0");
    end
  end

  // Reset all three domains from power-up, release them and run with quiet inputs
  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles_run));
    core_rst_n = 0;
    apb_rst_n = 0;
    ref_rst_n = 0;
    $display("xcheck: resets asserted");
    #(RESET_NS);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    @(posedge ref_clk);
    #1;
    ref_rst_n = 1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    $display("xcheck: resets released at %0.3f ns", $realtime);
    for (int i = 0; i < core_cycles_run; i += 100) begin
      repeat (100) @(posedge core_clk);
      $display("xcheck: %0d core cycles after release, %0d unknown outputs so far, fc_valid %b %b, tun_out_valid %b",
               i + 100, failures, host_fc_valid, tun_fc_valid, tun_out_valid);
    end
    if (core_checks == 0 || apb_checks == 0) begin
      $display("XCHECK FAIL no output was checked");
      failures++;
    end
    // The engine starts in WAKING and sends its wake request once the configuration has arrived
    if (tun_out_beats == 0) begin
      $display("XCHECK FAIL no wake request left on tun_out after reset");
      failures++;
    end
    if (host_fc_valid !== 1'b1 || tun_fc_valid !== 1'b1) begin
      $display("XCHECK FAIL fc_valid did not rise after reset (host %b, tunnel %b)", host_fc_valid, tun_fc_valid);
      failures++;
    end
    $display("xcheck: %0d core and %0d APB samples checked, %0d beats left on tun_out", core_checks, apb_checks,
             tun_out_beats);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish(0);
    end
    $display("XCHECK FAIL %0d unknown outputs", failures);
    $fatal(1, "xcheck failed");
  end

endmodule
