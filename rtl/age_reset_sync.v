module age_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_port,
  output wire rst_n_out
);

  reg stage1_q;
  reg stage2_q;
  reg stage3_q;

  // asynchronous assert, synchronous release
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
  end

  // The port gating takes the second stage, with a few loads beside the
  // ports. The logic takes the third, which has a whole cycle for its large
  // fan-out and releases one cycle later, while its outputs are still low.
  assign rst_n_port = stage2_q;
  assign rst_n_out = stage3_q;

endmodule
