`timescale 1ns / 1ps

module x_check_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int SETTLE_CYCLES = 100;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  // Both resets are low from time 0 with no falling edge, so the
  // synchronizers stay unknown until the first edge of their clocks.
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [127:0] cw_in_data = '0;
  logic         cw_in_valid = 1'b0;
  wire          cw_in_credit;
  wire  [127:0] cw_out_data;
  wire          cw_out_valid;
  logic         cw_out_credit = 1'b0;
  logic [127:0] ccw_in_data = '0;
  logic         ccw_in_valid = 1'b0;
  wire          ccw_in_credit;
  wire  [127:0] ccw_out_data;
  wire          ccw_out_valid;
  logic         ccw_out_credit = 1'b0;
  logic [127:0] inj_data = '0;
  logic         inj_valid = 1'b0;
  wire          inj_ready;
  logic [127:0] wgt_data = '0;
  logic         wgt_valid = 1'b0;
  wire          wgt_ready;
  wire  [127:0] res_data;
  wire          res_valid;
  logic         res_ready = 1'b0;
  logic [7:0]   cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  wire  [7:0]   cfg_out_data;
  wire          cfg_out_valid;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  // 893 ps and 5 ns
  always begin
    #0.446 clk = 1'b1;
    #0.447 clk = 1'b0;
  end

  always #2.5 cfg_clk = !cfg_clk;

  age_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cw_in_data(cw_in_data),
    .cw_in_valid(cw_in_valid),
    .cw_in_credit(cw_in_credit),
    .cw_out_data(cw_out_data),
    .cw_out_valid(cw_out_valid),
    .cw_out_credit(cw_out_credit),
    .ccw_in_data(ccw_in_data),
    .ccw_in_valid(ccw_in_valid),
    .ccw_in_credit(ccw_in_credit),
    .ccw_out_data(ccw_out_data),
    .ccw_out_valid(ccw_out_valid),
    .ccw_out_credit(ccw_out_credit),
    .inj_data(inj_data),
    .inj_valid(inj_valid),
    .inj_ready(inj_ready),
    .wgt_data(wgt_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [47:0] control = {cw_in_credit, ccw_in_credit, cw_out_valid, ccw_out_valid, inj_ready, wgt_ready,
                         res_valid, cfg_out_valid, scan_out};

  function automatic string control_name(int index);
    string names [8] = '{"cfg_out_valid", "res_valid", "wgt_ready", "inj_ready", "ccw_out_valid",
                         "cw_out_valid", "ccw_in_credit", "cw_in_credit"};
    if (index < 40)
      return $sformatf("scan_out[%0d]", index);
    return names[index - 40];
  endfunction

  // every control output after both resets are released
  bit released = 1'b0;
  int unknown = 0;
  int samples = 0;

  always @(negedge clk or negedge cfg_clk) begin
    if (released) begin
      samples++;
      for (int index = 0; index < 48; index++) begin
        if ($isunknown(control[index])) begin
          unknown++;
          if (unknown <= 20)
            $display("%t: %s is %b", $realtime, control_name(index), control[index]);
        end
      end
    end
  end

  // neighbour models, which feed each in-link against its eight credits and
  // answer each flit on an out-link with a credit
  int cw_credits = 8;
  int ccw_credits = 8;
  bit traffic = 1'b0;

  always @(negedge clk) begin
    cw_out_credit <= cw_out_valid === 1'b1;
    ccw_out_credit <= ccw_out_valid === 1'b1;
    if (cw_in_credit === 1'b1)
      cw_credits++;
    if (ccw_in_credit === 1'b1)
      ccw_credits++;
    cw_in_valid <= 1'b0;
    ccw_in_valid <= 1'b0;
    if (traffic) begin
      if (cw_credits > 0 && $urandom_range(3) != 0) begin
        cw_in_valid <= 1'b1;
        cw_in_data <= {4{$urandom}};
        cw_credits--;
      end
      if (ccw_credits > 0 && $urandom_range(3) != 0) begin
        ccw_in_valid <= 1'b1;
        ccw_in_data <= {4{$urandom}};
        ccw_credits--;
      end
      inj_valid <= $urandom_range(1);
      inj_data <= {4{$urandom}};
      wgt_valid <= $urandom_range(3) != 0;
      wgt_data <= {4{$urandom}};
      res_ready <= $urandom_range(1);
    end else begin
      inj_valid <= 1'b0;
      wgt_valid <= 1'b0;
      res_ready <= 1'b0;
    end
  end

  task automatic cfg_byte(input logic [7:0] value);
    @(negedge cfg_clk);
    cfg_in_data <= value;
    cfg_in_valid <= 1'b1;
    @(negedge cfg_clk);
    cfg_in_valid <= 1'b0;
  endtask

  // header byte with command 7:6 (0 is a write), hops 5:3 and address 2:0
  task automatic cfg_write(input logic [2:0] address, input logic [7:0] value);
    cfg_byte({2'd0, 3'd0, address});
    cfg_byte(value);
  endtask

  // transfers seen, to show that the burst reached the core
  int weight_rows = 0;
  int injected = 0;
  int credits_returned = 0;
  int flits_out = 0;
  int result_beats = 0;
  int cfg_bytes = 0;

  always @(posedge clk) begin
    weight_rows += (wgt_valid & wgt_ready) === 1'b1;
    injected += (inj_valid & inj_ready) === 1'b1;
    credits_returned += (cw_in_credit === 1'b1) + (ccw_in_credit === 1'b1);
    flits_out += (cw_out_valid === 1'b1) + (ccw_out_valid === 1'b1);
    result_beats += (res_valid & res_ready) === 1'b1;
  end

  always @(posedge cfg_clk)
    cfg_bytes += cfg_out_valid === 1'b1;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // a job and a burst on every port
    cfg_write(3'd0, 8'd3);
    cfg_write(3'd1, 8'd1);
    cfg_write(3'd2, 8'd1);
    cfg_byte({2'd1, 3'd0, 3'd3});
    cfg_byte(8'd0);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    traffic = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);

    if (!samples)
      $fatal(1, "x check: no output was sampled");
    if (unknown) begin
      $error("x check: FAIL, %0d unknown control output values in %0d samples", unknown, samples);
      $finish;
    end
    $display("transfers: %0d weight rows, %0d injected flits, %0d credits returned, %0d flits out, %0d result beats, %0d register ring bytes",
             weight_rows, injected, credits_returned, flits_out, result_beats, cfg_bytes);
    $display("x check: PASS, 48 control outputs known in %0d samples after reset", samples);
    $finish;
  end

endmodule
