// Store

module pme_store #(
  parameter int STAGE_DEPTH = 2,
  parameter bit TUNNEL_SIDE_INGRESS = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [63:0]  in_byte_valid,
  output logic         in_ready,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [63:0]  out_byte_valid,
  input  logic         out_ready,
  output logic         fc_valid,
  output logic [7:0]   fc_p_hdr,
  output logic [7:0]   fc_np_hdr,
  output logic [7:0]   fc_cpl_hdr,
  output logic [11:0]  fc_p_data,
  output logic [11:0]  fc_np_data,
  output logic [11:0]  fc_cpl_data,
  input  logic         config_valid,
  input  logic         credit_enable,
  input  logic [7:0]   split_p_hdr,
  input  logic [7:0]   split_np_hdr,
  input  logic [7:0]   split_cpl_hdr,
  input  logic [11:0]  split_p_data,
  input  logic [11:0]  split_np_data,
  input  logic [11:0]  split_cpl_data,
  input  logic [15:0]  vendor_id,
  input  logic         hold,
  output logic         path_empty,
  output logic         beat_accepted,
  input  logic         message_valid,
  input  logic [127:0] message_header,
  output logic         message_taken,
  output logic         absorbed_valid,
  output logic [127:0] absorbed_header,
  output logic [15:0]  byte_rule_count,
  output logic [15:0]  overrun_count,
  output logic [15:0]  credit_error_count
);

  // A slot taken by an issue returns to the read engine six cycles later,
  // so the egress holds six beats: five FIFO entries and the output register
  localparam int FIFO_DEPTH = 5;
  localparam int EGRESS_SLOTS = FIFO_DEPTH + 1;
  localparam int SLOT_BITS = (STAGE_DEPTH > 2) ? $clog2(STAGE_DEPTH) : 1;

  // Ingress and classifier
  logic             credit_active;
  logic [2:0]       header_ready;
  logic [2:0][11:0] data_available;
  logic             consume_valid;
  logic [1:0]       consume_class;
  logic [8:0]       consume_data;
  logic             beat_issued;
  logic             beat_valid;
  logic [9:0]       beat_index;
  logic [511:0]     beat_data;
  logic             open_valid;
  logic [1:0]       open_class;
  logic [8:0]       open_credits;
  logic             close_valid;
  logic [8:0]       close_end;
  logic [5:0]       close_bytes;
  logic [9:0]       resolved_end;
  logic             ingress_empty;

  pme_ingress #(
    .TUNNEL_SIDE_INGRESS(TUNNEL_SIDE_INGRESS)
  ) ingress (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_sop            (in_sop),
    .in_eop            (in_eop),
    .in_byte_valid     (in_byte_valid),
    .in_ready          (in_ready),
    .beat_accepted     (beat_accepted),
    .vendor_id         (vendor_id),
    .credit_active     (credit_active),
    .header_ready      (header_ready),
    .data_available    (data_available),
    .consume_valid     (consume_valid),
    .consume_class     (consume_class),
    .consume_data      (consume_data),
    .beat_issued       (beat_issued),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .open_valid        (open_valid),
    .open_class        (open_class),
    .open_credits      (open_credits),
    .close_valid       (close_valid),
    .close_end         (close_end),
    .close_bytes       (close_bytes),
    .resolved_end      (resolved_end),
    .absorbed_valid    (absorbed_valid),
    .absorbed_header   (absorbed_header),
    .byte_rule_count   (byte_rule_count),
    .overrun_count     (overrun_count),
    .credit_error_count(credit_error_count),
    .empty             (ingress_empty)
  );

  // Credit tracker
  logic       return_valid;
  logic [1:0] return_class;
  logic [8:0] return_data;

  pme_credit_tracker credit_tracker (
    .clk             (clk),
    .reset           (reset),
    .config_valid    (config_valid),
    .credit_enable   (credit_enable),
    .split_p_hdr     (split_p_hdr),
    .split_np_hdr    (split_np_hdr),
    .split_cpl_hdr   (split_cpl_hdr),
    .split_p_data    (split_p_data),
    .split_np_data   (split_np_data),
    .split_cpl_data  (split_cpl_data),
    .store_empty     (path_empty),
    .request_data    (consume_data),
    .consume_valid   (consume_valid),
    .consume_class   (consume_class),
    .return_valid    (return_valid),
    .return_class    (return_class),
    .return_data     (return_data),
    .message_return  (absorbed_valid),
    .active          (credit_active),
    .header_ready    (header_ready),
    .data_available  (data_available),
    .fc_valid        (fc_valid),
    .fc_p_hdr        (fc_p_hdr),
    .fc_np_hdr       (fc_np_hdr),
    .fc_cpl_hdr      (fc_cpl_hdr),
    .fc_p_data       (fc_p_data),
    .fc_np_data      (fc_np_data),
    .fc_cpl_data     (fc_cpl_data)
  );

  // Descriptor queue
  logic       pop;
  logic       head_valid;
  logic [8:0] head_end;
  logic [5:0] head_bytes;
  logic       descriptor_empty;

  pme_descriptor_queue descriptor_queue (
    .clk         (clk),
    .reset       (reset),
    .open_valid  (open_valid),
    .open_class  (open_class),
    .open_credits(open_credits),
    .close_valid (close_valid),
    .close_end   (close_end),
    .close_bytes (close_bytes),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_end    (head_end),
    .head_bytes  (head_bytes),
    .empty       (descriptor_empty),
    .return_valid(return_valid),
    .return_class(return_class),
    .return_data (return_data)
  );

  // Read engine copies: 0 low half, 1 high half, 2 beside the descriptor queue
  logic                                  release_slot;
  logic [2:0]                            issue;
  logic [2:0]                            issue_last;
  logic [2:0]                            issue_first;
  logic [2:0]                            message_issue;
  logic [2:0]                            read_valid;
  logic [2:0]                            read_message;
  logic [2:0]                            macro_valid;
  logic [2:0]                            macro_message;
  logic [2:0]                            macro_bank;
  logic [2:0][STAGE_DEPTH-1:0]           slot_load;
  logic [2:0][1:0]                       bank_enable;
  logic [2:0][1:0]                       bank_write;
  logic [2:0][1:0][7:0]                  bank_address;
  logic [2:0][1:0][SLOT_BITS-1:0]        bank_slot;

  for (genvar copy = 0; copy < 3; copy++) begin : engine
    pme_read_engine #(
      .STAGE_DEPTH (STAGE_DEPTH),
      .EGRESS_SLOTS(EGRESS_SLOTS)
    ) loop (
      .clk             (clk),
      .reset           (reset),
      .hold            (hold),
      .message_valid   (message_valid),
      .resolved_end    (resolved_end),
      .push_valid      (beat_valid),
      .push_index      (beat_index),
      .head_valid      (head_valid),
      .head_end        (head_end),
      .descriptor_empty(descriptor_empty),
      .release_slot    (release_slot),
      .issue           (issue[copy]),
      .issue_last      (issue_last[copy]),
      .issue_first     (issue_first[copy]),
      .message_issue   (message_issue[copy]),
      .read_valid      (read_valid[copy]),
      .read_message    (read_message[copy]),
      .macro_valid     (macro_valid[copy]),
      .macro_message   (macro_message[copy]),
      .macro_bank      (macro_bank[copy]),
      .slot_load       (slot_load[copy]),
      .bank_enable     (bank_enable[copy]),
      .bank_write      (bank_write[copy]),
      .bank_address    (bank_address[copy]),
      .bank_slot       (bank_slot[copy])
    );
  end

  assign pop = issue[2] && issue_last[2];
  assign beat_issued = read_valid[2];
  assign message_taken = read_message[2];

  // Write staging and wake buffer, one half per copy
  logic [3:0]        chip_enable;
  logic [3:0]        write_enable;
  logic [3:0][7:0]   address;
  logic [3:0][255:0] write_data;
  logic [3:0][255:0] macro_data;
  logic [1:0][255:0] read_data;
  logic [1:0][255:0] message_data;

  assign message_data[0] = {128'd0, message_header};
  assign message_data[1] = 256'd0;

  for (genvar half = 0; half < 2; half++) begin : bank_half
    pme_write_staging #(
      .STAGE_DEPTH(STAGE_DEPTH)
    ) staging (
      .clk      (clk),
      .scan_en  (scan_en),
      .push_data(beat_data[256*half +: 256]),
      .slot_load(slot_load[half]),
      .bank_slot(bank_slot[half]),
      .bank_data(write_data[2*half +: 2])
    );

    assign chip_enable[2*half +: 2] = bank_enable[half];
    assign write_enable[2*half +: 2] = bank_write[half];
    assign address[2*half +: 2] = bank_address[half];

    pme_read_data read (
      .clk          (clk),
      .bank_data    (macro_data[2*half +: 2]),
      .macro_bank   (macro_bank[half]),
      .macro_message(macro_message[half]),
      .message_load (message_issue[half]),
      .message_data (message_data[half]),
      .read_data    (read_data[half])
    );
  end

  pme_wake_buffer wake_buffer (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data),
    .read_data   (macro_data)
  );

  // Sideband beside the read data
  logic       data_valid;
  logic       data_sop;
  logic       data_eop;
  logic [5:0] data_bytes;
  logic       read_busy;

  pme_read_sideband sideband (
    .clk          (clk),
    .reset        (reset),
    .issue        (issue[2]),
    .issue_first  (issue_first[2]),
    .issue_last   (issue_last[2]),
    .head_bytes   (head_bytes),
    .message_issue(message_issue[2]),
    .data_valid   (data_valid),
    .data_sop     (data_sop),
    .data_eop     (data_eop),
    .data_bytes   (data_bytes),
    .busy         (read_busy)
  );

  // Egress
  logic egress_empty;

  pme_egress #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) egress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .data_valid    (data_valid),
    .data          ({read_data[1], read_data[0]}),
    .data_sop      (data_sop),
    .data_eop      (data_eop),
    .data_bytes    (data_bytes),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_byte_valid(out_byte_valid),
    .out_ready     (out_ready),
    .release_slot  (release_slot),
    .empty         (egress_empty)
  );

  // A message still offered by the PM engine counts as pending
  assign path_empty = ingress_empty && !read_busy && egress_empty && !message_valid;

  for (genvar copy = 0; copy < 2; copy++) begin : copy_check
    // Arm the checks once a reset has been seen, since state is unknown before it
    logic checks_armed;
    always_ff @(posedge clk) begin
      if (reset)
        checks_armed <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!reset && checks_armed) begin
        assert (issue[copy] == issue[2]
                && issue_last[copy] == issue_last[2]
                && issue_first[copy] == issue_first[2]
                && message_issue[copy] == message_issue[2]
                && read_valid[copy] == read_valid[2]
                && read_message[copy] == read_message[2]
                && macro_valid[copy] == macro_valid[2]
                && macro_message[copy] == macro_message[2]
                && macro_bank[copy] == macro_bank[2]
                && slot_load[copy] == slot_load[2]
                && bank_enable[copy] == bank_enable[2]
                && bank_write[copy] == bank_write[2])
          else $error("read engine copy %0d disagrees", copy);
        assert (!(bank_enable[copy][0] && bank_address[copy][0] != bank_address[2][0])
                && !(bank_enable[copy][1] && bank_address[copy][1] != bank_address[2][1])
                && !(bank_write[copy][0] && bank_slot[copy][0] != bank_slot[2][0])
                && !(bank_write[copy][1] && bank_slot[copy][1] != bank_slot[2][1]))
          else $error("read engine copy %0d addresses differ", copy);
      end
    end
  end

endmodule
