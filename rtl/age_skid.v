module age_skid (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,
  input  wire [127:0] in_data,
  input  wire         in_valid,
  output wire         in_ready,
  output wire         head_valid,
  output wire [127:0] head_data,
  input  wire         pop
);

  reg         ready_q;
  reg         pin_valid_q;
  reg [127:0] pin_data_q;
  reg [1:0]   entry_count;
  reg         write_ptr;
  reg         read_ptr;

  wire transfer = in_valid & in_ready;
  wire entries_empty = (entry_count == 2'd0);
  wire entries_full = (entry_count == 2'd2);

  // the pin register is the head while the entries are empty
  wire bypass = pop & entries_empty;
  wire entry_pop = pop & !entries_empty;
  wire entry_push = pin_valid_q & !bypass & (!entries_full | entry_pop);

  // Ready is decided a cycle ahead, so it assumes a transfer in the current
  // cycle whenever ready is high. The pin register keeps its flit while both
  // entries are full, which only happens with ready low.
  wire [2:0] occupancy = {1'b0, entry_count} + {2'b00, pin_valid_q};
  wire [2:0] committed = occupancy + {2'b00, ready_q} - {2'b00, pop};

  assign in_ready = ready_q & port_rst_n;
  assign head_valid = pin_valid_q | !entries_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pin_valid_q <= 1'b0;
      entry_count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      ready_q <= (committed <= 3'd2);
      pin_valid_q <= transfer | (pin_valid_q & !bypass & !entry_push);
      entry_count <= entry_count + {1'b0, entry_push} - {1'b0, entry_pop};
      if (entry_push)
        write_ptr <= !write_ptr;
      if (entry_pop)
        read_ptr <= !read_ptr;
    end
  end

  // pin register
  wire pin_clk;

  age_clock_gate u_pin_gate (
    .clk(clk),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always @(posedge pin_clk) begin
    pin_data_q <= in_data;
  end

  // entries
  wire entry0_clk;
  wire entry1_clk;
  reg [127:0] entry0_q;
  reg [127:0] entry1_q;

  age_clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry_push & !write_ptr),
    .test_enable(scan_en),
    .gated_clk(entry0_clk)
  );

  age_clock_gate u_entry1_gate (
    .clk(clk),
    .enable(entry_push & write_ptr),
    .test_enable(scan_en),
    .gated_clk(entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_q <= pin_data_q;
  end

  always @(posedge entry1_clk) begin
    entry1_q <= pin_data_q;
  end

  wire [127:0] entry_head = read_ptr ? entry1_q : entry0_q;

  assign head_data = entries_empty ? pin_data_q : entry_head;

  // checks
  skid_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || occupancy <= 3'd3);
  skid_pop_has_data: assert property (@(posedge clk) rst_n !== 1'b1 || !pop || head_valid);
  skid_pin_holds_without_ready: assert property (@(posedge clk) rst_n !== 1'b1 || !(pin_valid_q && !bypass && !entry_push && ready_q));

endmodule
