// Descriptor queue

// A descriptor is {data credits[8:0], class[1:0], last-beat bytes[5:0], last beat[8:0]}
// and sits in the low 26 bits of a macro word.
module pme_descriptor_queue (
  input  logic       clk,
  input  logic       reset,
  input  logic       open_valid,
  input  logic [1:0] open_class,
  input  logic [8:0] open_credits,
  input  logic       close_valid,
  input  logic [8:0] close_end,
  input  logic [5:0] close_bytes,
  input  logic       pop,
  output logic       head_valid,
  output logic [8:0] head_end,
  output logic [5:0] head_bytes,
  output logic       empty,
  output logic       return_valid,
  output logic [1:0] return_class,
  output logic [8:0] return_data
);

  localparam int PREFETCH = 4;
  localparam int WIDTH = 26;

  // Tail register
  logic [1:0]       tail_class;
  logic [8:0]       tail_credits;
  logic [WIDTH-1:0] closing;

  always_ff @(posedge clk) begin
    if (open_valid) begin
      tail_class <= open_class;
      tail_credits <= open_credits;
    end
  end

  // A single-beat TLP opens and closes on the same edge
  assign closing = open_valid ? {open_credits, open_class, close_bytes, close_end}
                              : {tail_credits, tail_class, close_bytes, close_end};

  // Macro pointers, counted in descriptors that pass through the macros
  logic [9:0] allocate_pointer;
  logic [9:0] commit_pointer;
  logic [9:0] read_pointer;
  logic       in_flight;
  logic       in_flight_ram;
  logic [2:0] prefetch_count;

  // Prefetch from the macros while the head registers have room
  logic read_now;
  logic bypass;

  assign read_now = read_pointer != commit_pointer && 4'(prefetch_count) + 4'(in_flight) < 4'(PREFETCH);
  assign bypass = close_valid && allocate_pointer == read_pointer && !in_flight && prefetch_count < 3'(PREFETCH);

  // Descriptor staging
  logic [WIDTH-1:0] stage_data [2];
  logic [9:0]       stage_index [2];
  logic             stage_head;
  logic [1:0]       stage_count;
  logic             stage_push;
  logic             stage_tail;
  logic             head_ram;
  logic             head_write;
  logic             second_write;
  logic [1:0]       writes;

  assign stage_push = close_valid && !bypass;
  assign stage_tail = stage_head ^ stage_count[0];
  assign head_ram = stage_index[stage_head][0];
  assign head_write = stage_count != 2'd0 && !(read_now && read_pointer[0] == head_ram);
  assign second_write = head_write && stage_count == 2'd2 && !read_now;
  assign writes = 2'(head_write) + 2'(second_write);

  for (genvar i = 0; i < 2; i++) begin : stage_entry
    always_ff @(posedge clk) begin
      if (stage_push && stage_tail == 1'(i)) begin
        stage_data[i] <= closing;
        stage_index[i] <= allocate_pointer;
      end
    end
  end

  // Descriptor macros, even and odd index
  logic [1:0][31:0] ram_read_data;

  for (genvar r = 0; r < 2; r++) begin : ram
    logic        reading;
    logic        writing;
    logic        slot;
    logic [7:0]  address;
    logic [31:0] write_data;

    assign reading = read_now && read_pointer[0] == 1'(r);
    assign slot = (head_ram == 1'(r)) ? stage_head : !stage_head;
    assign writing = (head_ram == 1'(r)) ? head_write : second_write;
    assign address = reading ? read_pointer[8:1] : stage_index[slot][8:1];
    assign write_data = {{(32 - WIDTH){1'b0}}, stage_data[slot]};

    fakeram7_256x32 macro (
      .rd_out (ram_read_data[r]),
      .addr_in(address),
      .we_in  (writing),
      .wd_in  (write_data),
      .clk    (clk),
      .ce_in  (reading || writing)
    );
  end

  // Head registers
  logic [WIDTH-1:0] prefetch [PREFETCH];
  // Macro bits 31:26 are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      landing;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] arriving;
  logic             append;
  logic [WIDTH-1:0] shifted [PREFETCH];

  assign landing = in_flight_ram ? ram_read_data[1] : ram_read_data[0];
  assign arriving = in_flight ? landing[WIDTH-1:0] : closing;
  assign append = in_flight || bypass;

  for (genvar i = 0; i < PREFETCH; i++) begin : head
    if (i == PREFETCH - 1) begin : last
      assign shifted[i] = prefetch[i];
    end else begin : inner
      assign shifted[i] = prefetch[i + 1];
    end

    // Prepare the entry for a pop and for none
    logic             append_pop;
    logic             append_hold;
    logic [WIDTH-1:0] next_pop;
    logic [WIDTH-1:0] next_hold;

    assign append_pop = append && prefetch_count == 3'(i + 1);
    assign append_hold = append && prefetch_count == 3'(i);
    assign next_pop = append_pop ? arriving : shifted[i];
    assign next_hold = append_hold ? arriving : prefetch[i];

    always_ff @(posedge clk) begin
      prefetch[i] <= pop ? next_pop : next_hold;
    end
  end

  assign head_end = prefetch[0][8:0];
  assign head_bytes = prefetch[0][14:9];

  // Prepare the counts and flags for a pop and for none
  logic [2:0] filled;
  logic [2:0] filled_pop;
  logic [9:0] allocate_after;
  logic       pointers_meet;
  logic       settled;
  logic       head_valid_pop;
  logic       head_valid_hold;
  logic       empty_pop;
  logic       empty_hold;

  assign filled = prefetch_count + 3'(append);
  assign filled_pop = filled - 3'd1;
  assign allocate_after = allocate_pointer + 10'd1;
  assign pointers_meet = stage_push ? allocate_after == read_pointer : allocate_pointer == read_pointer;
  assign settled = !read_now && pointers_meet;
  assign head_valid_pop = filled != 3'd1;
  assign head_valid_hold = filled != 3'd0;
  assign empty_pop = !head_valid_pop && settled;
  assign empty_hold = !head_valid_hold && settled;

  // Register the flags the read engines decide on, with the late pop selecting last
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      head_valid <= pop ? head_valid_pop : head_valid_hold;
      empty <= pop ? empty_pop : empty_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= 10'd0;
      commit_pointer <= 10'd0;
      read_pointer <= 10'd0;
      in_flight <= 1'b0;
      stage_head <= 1'b0;
      stage_count <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      allocate_pointer <= allocate_pointer + 10'(stage_push);
      commit_pointer <= commit_pointer + 10'(writes);
      read_pointer <= read_pointer + 10'(read_now);
      in_flight <= read_now;
      stage_head <= stage_head ^ (writes == 2'd1);
      stage_count <= stage_count + 2'(stage_push) - writes;
      prefetch_count <= pop ? filled_pop : filled;
    end
  end

  always_ff @(posedge clk) begin
    in_flight_ram <= read_pointer[0];
  end

  // Return the charge of the TLP whose last beat was issued
  always_ff @(posedge clk) begin
    if (reset) return_valid <= 1'b0;
    else return_valid <= pop;
  end

  always_ff @(posedge clk) begin
    return_class <= prefetch[0][16:15];
    return_data <= prefetch[0][25:17];
  end

  // Arm the checks once a reset has been seen, since state is unknown before it
  logic checks_armed;
  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(pop && !head_valid)) else $error("descriptor pop without head");
      assert (head_valid == (prefetch_count != 3'd0)) else $error("descriptor head flag wrong");
      assert (empty == (prefetch_count == 3'd0 && allocate_pointer == read_pointer && !in_flight))
        else $error("descriptor empty flag wrong");
      assert (int'(stage_count) + int'(stage_push) - int'(writes) <= 2) else $error("descriptor staging overflow");
      assert (int'(prefetch_count) + int'(append) - int'(pop) <= PREFETCH) else $error("prefetch overflow");
    end
  end

endmodule
