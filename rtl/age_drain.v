module age_drain (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          port_rst_n,
  input  wire          scan_en,

  input  wire          block_taken,
  output wire          drain_done,
  output wire          block_finished,

  output wire [7:0]    drain_read,
  output wire [2:0]    drain_addr,
  input  wire [1023:0] drain_data,

  output wire [127:0]  res_data,
  output wire          res_valid,
  input  wire          res_ready
);

  // Beats issued and not yet taken at the result port. A beat spends four
  // cycles from issue to the result register, and the count returns a cycle
  // after the transfer, so five keep one beat per cycle moving.
  localparam [2:0] BEATS_IN_FLIGHT = 3'd5;

  // readout start
  // The last row's sums reach the shadow bank four cycles after the tiles
  // take it, so the first read goes out on the fourth cycle.
  reg taken1_q;
  reg taken2_q;
  reg active;
  reg [5:0] beat;
  reg [2:0] outstanding;
  reg       space_q;
  wire      transfer;

  wire issue = active & space_q;
  wire [2:0] outstanding_next = outstanding + {2'b00, issue} - {2'b00, transfer};

  assign drain_done = issue & (beat == 6'd63);

  // tile reads
  reg [7:0] read_q;
  reg [2:0] addr_q;
  reg       valid1_q;
  reg [2:0] tile1_q;
  reg       valid2_q;
  reg [2:0] tile2_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken1_q <= 1'b0;
      taken2_q <= 1'b0;
      active <= 1'b0;
      beat <= 6'd0;
      outstanding <= 3'd0;
      space_q <= 1'b1;
      read_q <= 8'd0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      taken1_q <= block_taken;
      taken2_q <= taken1_q;
      if (taken2_q)
        active <= 1'b1;
      else if (drain_done)
        active <= 1'b0;
      if (issue)
        beat <= beat + 6'd1;
      outstanding <= outstanding_next;
      space_q <= (outstanding_next < BEATS_IN_FLIGHT);
      read_q <= {8{issue}} & (8'd1 << beat[5:3]);
      valid1_q <= issue;
      valid2_q <= valid1_q;
    end
  end

  always @(posedge clk) begin
    if (issue)
      addr_q <= beat[2:0];
    tile1_q <= beat[5:3];
    tile2_q <= tile1_q;
  end

  assign drain_read = read_q;
  assign drain_addr = addr_q;

  // tile select
  // Each row's 4:1 register stands in the spine beside its tiles, so only the
  // chosen row's word travels to the band.
  wire [127:0] row_data [0:1];
  reg          row_q;
  reg          select_valid_q;

  genvar row;
  generate
    for (row = 0; row < 2; row = row + 1) begin : g_row
      localparam [0:0] ROW = row;
      wire [511:0] tiles = drain_data[512*row +: 512];
      wire row_clk;
      reg [127:0] data_q;

      age_clock_gate u_row_gate (
        .clk(clk),
        .enable(valid2_q & (tile2_q[2] == ROW)),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always @(posedge row_clk) begin
        data_q <= tiles[128*tile2_q[1:0] +: 128];
      end

      assign row_data[row] = data_q;

      // The row clock is sampled at the fall of clk, where it is high only if
      // it rose at the edge before. Outside scan shift that edge must end the
      // cycle after a read of one of the row's tiles, when the tile shows the
      // word.
      loads_after_row_read: assert property (@(negedge clk) rst_n !== 1'b1 || !row_clk || scan_en
          || $past(drain_read[4*row +: 4], 2) != 4'd0);
    end
  endgenerate

  always @(posedge clk) begin
    if (valid2_q)
      row_q <= tile2_q[2];
  end

  wire [127:0] select = row_q ? row_data[1] : row_data[0];

  always @(posedge clk) begin
    if (!rst_n)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= valid2_q;
  end

  // result fifo
  reg [1:0] fifo_write_ptr;
  reg [1:0] fifo_read_ptr;
  reg [2:0] fifo_count;
  reg       res_valid_q;
  reg [127:0] res_data_q;
  wire [127:0] fifo_out [0:3];

  wire fifo_empty = (fifo_count == 3'd0);
  wire res_load_enable = res_ready | !res_valid_q;
  wire fifo_pop = res_load_enable & !fifo_empty;
  wire fifo_push = select_valid_q & !(res_load_enable & fifo_empty);
  wire res_load = res_load_enable & (!fifo_empty | select_valid_q);

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_fifo
      localparam [1:0] INDEX = entry;
      wire entry_clk;
      reg [127:0] data_q;

      age_clock_gate u_entry_gate (
        .clk(clk),
        .enable(fifo_push & (fifo_write_ptr == INDEX)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= select;
      end

      assign fifo_out[entry] = data_q;
    end
  endgenerate

  // result register
  // res_ready comes straight from the pin into the load enable, so that a
  // beat can leave in every cycle.
  wire res_clk;

  age_clock_gate u_res_gate (
    .clk(clk),
    .enable(res_load),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always @(posedge res_clk) begin
    res_data_q <= fifo_empty ? select : fifo_out[fifo_read_ptr];
  end

  reg [5:0] out_beat;
  reg       block_finished_q;

  assign transfer = res_valid & res_ready;
  assign block_finished = block_finished_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr <= 2'd0;
      fifo_count <= 3'd0;
      res_valid_q <= 1'b0;
      out_beat <= 6'd0;
      block_finished_q <= 1'b0;
    end else begin
      if (fifo_push)
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      if (fifo_pop)
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
      if (res_load_enable)
        res_valid_q <= !fifo_empty | select_valid_q;
      if (transfer)
        out_beat <= out_beat + 6'd1;
      block_finished_q <= transfer & (out_beat == 6'd63);
    end
  end

  assign res_data = res_data_q;
  assign res_valid = res_valid_q & port_rst_n;

  // checks
  fifo_bounded: assert property (@(posedge clk) rst_n !== 1'b1 || fifo_count <= 3'd4);
  beats_bounded: assert property (@(posedge clk) rst_n !== 1'b1 || outstanding <= BEATS_IN_FLIGHT);
  one_block_at_a_time: assert property (@(posedge clk) rst_n !== 1'b1 || !taken2_q || !active);

  // row_q has no reset and stays unknown until the first word, hence the
  // 4-state compare.
  row_changes_after_read: assert property (@(posedge clk) rst_n !== 1'b1 || row_q === $past(row_q)
      || (row_q ? $past(drain_read[7:4], 2) : $past(drain_read[3:0], 2)) != 4'd0);

endmodule
