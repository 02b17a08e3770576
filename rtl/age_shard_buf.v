module age_shard_buf (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         write,
  input  wire [127:0] write_data,
  output wire [11:0]  write_round,
  output wire         writer_free,
  output wire         train_end,

  input  wire         read,
  input  wire         read_half,
  input  wire [7:0]   read_addr,
  output wire [1:0]   array_owns,
  output wire [127:0] read_data
);

  // writer
  reg [11:0] round;
  reg [7:0]  write_addr;
  reg        write_last;
  reg [1:0]  owner;

  wire [7:0] write_addr_next = write_addr + 8'd1;
  wire       read_end = read & (read_addr == 8'hff);

  assign train_end = write & write_last;
  assign write_round = round;
  assign writer_free = !owner[round[0]];
  assign array_owns = owner;

  always @(posedge clk) begin
    if (!rst_n) begin
      round <= 12'd0;
      write_addr <= 8'd0;
      write_last <= 1'b0;
      owner <= 2'b00;
    end else begin
      if (write) begin
        write_addr <= write_addr_next;
        write_last <= (write_addr_next == 8'hff);
      end
      if (train_end)
        round <= round + 12'd1;
      if (train_end & !round[0])
        owner[0] <= 1'b1;
      else if (read_end & !read_half)
        owner[0] <= 1'b0;
      if (train_end & round[0])
        owner[1] <= 1'b1;
      else if (read_end & read_half)
        owner[1] <= 1'b0;
    end
  end

  // sram control
  // The owner bit alone picks the port, so write and addr never wait for the
  // late pop decision. Only the enable does.
  wire h0_write_sel = write & !round[0];
  wire h1_write_sel = write & round[0];
  wire h0_read_sel = read & !read_half;
  wire h1_read_sel = read & read_half;

  wire       h0_enable = owner[0] ? h0_read_sel : h0_write_sel;
  wire       h1_enable = owner[1] ? h1_read_sel : h1_write_sel;
  wire [7:0] h0_addr = owner[0] ? read_addr : write_addr;
  wire [7:0] h1_addr = owner[1] ? read_addr : write_addr;

  wire [63:0] h0_lo_rdata;
  wire [63:0] h0_hi_rdata;
  wire [63:0] h1_lo_rdata;
  wire [63:0] h1_hi_rdata;

  age_sram u_h0_lo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .enable(h0_enable),
    .write(!owner[0]),
    .addr(h0_addr),
    .wdata(write_data[63:0]),
    .rdata(h0_lo_rdata)
  );

  age_sram u_h0_hi (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .enable(h0_enable),
    .write(!owner[0]),
    .addr(h0_addr),
    .wdata(write_data[127:64]),
    .rdata(h0_hi_rdata)
  );

  age_sram u_h1_lo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .enable(h1_enable),
    .write(!owner[1]),
    .addr(h1_addr),
    .wdata(write_data[63:0]),
    .rdata(h1_lo_rdata)
  );

  age_sram u_h1_hi (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .enable(h1_enable),
    .write(!owner[1]),
    .addr(h1_addr),
    .wdata(write_data[127:64]),
    .rdata(h1_hi_rdata)
  );

  // read data, valid in the cycle after the read
  reg read_half_q;

  always @(posedge clk) begin
    if (read)
      read_half_q <= read_half;
  end

  assign read_data = read_half_q ? {h1_hi_rdata, h1_lo_rdata} : {h0_hi_rdata, h0_lo_rdata};

  // checks
  write_owned_half: assert property (@(posedge clk) rst_n !== 1'b1 || !write || !owner[round[0]]);
  read_owned_half: assert property (@(posedge clk) rst_n !== 1'b1 || !read || owner[read_half]);
  h0_single_port: assert property (@(posedge clk) rst_n !== 1'b1 || !(h0_write_sel && h0_read_sel));
  h1_single_port: assert property (@(posedge clk) rst_n !== 1'b1 || !(h1_write_sel && h1_read_sel));
  write_last_matches: assert property (@(posedge clk) rst_n !== 1'b1 || write_last == (write_addr == 8'hff));

endmodule
