module age_tile (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         feed_stall,
  input  wire [15:0]  feed_act,
  input  wire [127:0] feed_wgt,
  input  wire         feed_first,
  input  wire         feed_last,
  input  wire         drain_read,
  input  wire [2:0]   drain_addr,
  output reg  [127:0] drain_data,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out
);

`include "age_config.vh"

  // Only the clock-gate enables and input_valid see feed_stall. It arrives
  // from the top's stall register with no register between, so its fan-out
  // is kept to these few loads.

  reg           input_valid;
  reg  [15:0]   input_act;
  reg  [127:0]  input_wgt;
  reg           input_first;
  reg           input_last;
  reg           product_valid;
  reg           product_first;
  // unread with one bank
  /* verilator lint_off UNUSEDSIGNAL */
  reg           product_last;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [511:0]  products;
  wire [511:0]  product_next;
  wire [1023:0] accums;
  wire [1023:0] sums;

  // clock gates
  wire input_clk;
  wire product_clk;
  wire accum_clk;
  wire drain_clk;

  age_clock_gate u_input_gate (
    .clk(clk),
    .enable(!feed_stall),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  age_clock_gate u_product_gate (
    .clk(clk),
    .enable(input_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  age_clock_gate u_accum_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(accum_clk)
  );

  age_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_read),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  // input stage
  always @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= !feed_stall;
  end

  always @(posedge input_clk) begin
    input_act <= feed_act;
    input_wgt <= feed_wgt;
    input_first <= feed_first;
    input_last <= feed_last;
  end

  // product stage
  always @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= input_valid;
  end

  always @(posedge product_clk) begin
    product_first <= input_first;
    product_last <= input_last;
    products <= product_next;
  end

  // macs, token-major
  genvar token;
  genvar out;
  generate
    for (token = 0; token < 2; token = token + 1) begin : g_token
      for (out = 0; out < 16; out = out + 1) begin : g_out
        localparam MAC = 16 * token + out;

        wire signed [7:0] act_value = input_act[8*token +: 8];
        wire signed [7:0] wgt_value = input_wgt[8*out +: 8];
        wire signed [15:0] product = products[16*MAC +: 16];
        assign product_next[16*MAC +: 16] = act_value * wgt_value;

        // accumulator halves
        // The high half of a running sum changes only where the carry out of
        // the low half differs from the product's sign, and then by one, so
        // its lowest bit flips. It has a clock gate of its own.
        reg [15:0] accum_low;
        reg [15:0] accum_high;
        wire signed [31:0] product_wide = {{16{product[15]}}, product};
        wire signed [31:0] running = accums[32*MAC +: 32] + product_wide;
        wire high_changes = product_first | (running[16] ^ accum_high[0]);
        wire high_clk;

        assign sums[32*MAC +: 32] = product_first ? product_wide : running;

        age_clock_gate u_high_gate (
          .clk(clk),
          .enable(product_valid & high_changes),
          .test_enable(scan_en),
          .gated_clk(high_clk)
        );

        always @(posedge accum_clk) begin
          accum_low <= sums[32*MAC +: 16];
        end

        always @(posedge high_clk) begin
          accum_high <= sums[32*MAC+16 +: 16];
        end

        assign accums[32*MAC +: 32] = {accum_high, accum_low};

        // The high half's clock is sampled at the fall of clk, where it is
        // high only if it rose at the edge before. Outside scan shift that
        // edge must end a row that changes the high half or starts a block.
        high_clocked_on_change: assert property (@(negedge clk) rst_n !== 1'b1 || !high_clk || scan_en
            || $past(product_valid && (product_first || sums[32*MAC+16 +: 16] != accum_high)));
      end
    end
  endgenerate

  // drain source
  wire [1023:0] bank;

  generate
    if (ACC_BANKS == 2) begin : g_shadow
      wire shadow_clk;
      reg [1023:0] shadow;

      // loaded with the last row's sums
      age_clock_gate u_shadow_gate (
        .clk(clk),
        .enable(product_valid & product_last),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
      );

      always @(posedge shadow_clk) begin
        shadow <= sums;
      end

      assign bank = shadow;
    end else begin : g_direct
      assign bank = accums;
    end
  endgenerate

  // drain register
  always @(posedge drain_clk) begin
    drain_data <= bank[128*drain_addr +: 128];
  end

  assign scan_out = 4'b0000;

  // The stall check is written without an implication so that read_slang
  // takes it. The 4-state compare lets the first edge pass while the past
  // rst_n is still unknown.
  input_valid_follows_stall: assert property (@(posedge clk) $past(rst_n) !== 1'b1 || input_valid == !$past(feed_stall));

endmodule
