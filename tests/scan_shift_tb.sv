`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA = 64;
  localparam int MAX_LENGTH = 1000;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];

  // shift clock, 100 MHz
  always #5 clk = !clk;

`ifdef SCAN_TOP
  age_top dut (
    .clk(clk),
    .cfg_clk(clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .cw_in_data('0),
    .cw_in_valid(1'b0),
    .cw_in_credit(),
    .cw_out_data(),
    .cw_out_valid(),
    .cw_out_credit(1'b0),
    .ccw_in_data('0),
    .ccw_in_valid(1'b0),
    .ccw_in_credit(),
    .ccw_out_data(),
    .ccw_out_valid(),
    .ccw_out_credit(1'b0),
    .inj_data('0),
    .inj_valid(1'b0),
    .inj_ready(),
    .wgt_data('0),
    .wgt_valid(1'b0),
    .wgt_ready(),
    .res_data(),
    .res_valid(),
    .res_ready(1'b0),
    .cfg_in_data('0),
    .cfg_in_valid(1'b0),
    .cfg_out_data(),
    .cfg_out_valid(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  age_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .feed_stall(1'b1),
    .feed_act('0),
    .feed_wgt('0),
    .feed_first(1'b0),
    .feed_last(1'b0),
    .drain_read(1'b0),
    .drain_addr('0),
    .drain_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int shifts;
  int source;
  logic expected;
  int errors = 0;
  int checked [CHAINS];

  initial begin
    // chain lengths and polarity as traced in the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "chain %0d: no length or polarity given", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA; bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
      checked[chain] = 0;
    end

    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      shifts = (length[chain] + EXTRA > shifts) ? length[chain] + EXTRA : shifts;

    // the bit shifted in at edge k reaches scan_out after edge k + length - 1
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (edge_index < length[chain] + EXTRA) ? pattern[chain][edge_index] : 1'b0;
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = edge_index + 1 - length[chain];
        if (source >= 0 && source < EXTRA) begin
          expected = pattern[chain][source] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain],
                       edge_index + 1, expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    if (errors) begin
      $error("scan shift: FAIL, %0d bits wrong", errors);
      $finish;
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
