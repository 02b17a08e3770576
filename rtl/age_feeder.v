module age_feeder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,

  input  wire [127:0] wgt_data,
  input  wire         wgt_valid,
  output wire         wgt_ready,
  output wire         weight_valid,

  input  wire         issue,
  input  wire         issue_ccw,
  input  wire         issue_first,
  input  wire         issue_last,
  input  wire [127:0] cw_read_data,
  input  wire [127:0] ccw_read_data,

  output wire         feed_stall,
  output wire [127:0] feed_act,
  output wire [127:0] feed_wgt,
  output wire         feed_first,
  output wire         feed_last,
  output wire         block_taken
);

  // weight skid
  wire [127:0] weight_head;

  age_skid u_wgt_skid (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_data(wgt_data),
    .in_valid(wgt_valid),
    .in_ready(wgt_ready),
    .head_valid(weight_valid),
    .head_data(weight_head),
    .pop(issue)
  );

  // valid pipeline: sram read, hold, broadcast
  reg read_valid_q;
  reg hold_valid_q;
  reg stall_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
      stall_q <= 1'b1;
    end else begin
      read_valid_q <= issue;
      hold_valid_q <= read_valid_q;
      stall_q <= !hold_valid_q;
    end
  end

  // read stage
  reg [127:0] read_wgt_q;
  reg         read_ccw_q;
  reg         read_first_q;
  reg         read_last_q;
  wire        read_clk;

  age_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_wgt_q <= weight_head;
    read_ccw_q <= issue_ccw;
    read_first_q <= issue_first;
    read_last_q <= issue_last;
  end

  // hold stage
  reg [127:0] hold_act_q;
  reg [127:0] hold_wgt_q;
  reg         hold_first_q;
  reg         hold_last_q;
  wire        hold_clk;

  age_clock_gate u_hold_gate (
    .clk(clk),
    .enable(read_valid_q),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_act_q <= read_ccw_q ? ccw_read_data : cw_read_data;
    hold_wgt_q <= read_wgt_q;
    hold_first_q <= read_first_q;
    hold_last_q <= read_last_q;
  end

  // broadcast registers
  // These and stall_q drive the tiles with no logic after them.
  reg [127:0] act_q;
  reg [127:0] wgt_q;
  reg         first_q;
  reg         last_q;
  wire        broadcast_clk;

  age_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(hold_valid_q),
    .test_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  always @(posedge broadcast_clk) begin
    act_q <= hold_act_q;
    wgt_q <= hold_wgt_q;
    first_q <= hold_first_q;
    last_q <= hold_last_q;
  end

  assign feed_stall = stall_q;
  assign feed_act = act_q;
  assign feed_wgt = wgt_q;
  assign feed_first = first_q;
  assign feed_last = last_q;
  assign block_taken = !stall_q & last_q;

endmodule
