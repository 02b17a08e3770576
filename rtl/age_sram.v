module age_sram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // The gate is also open during the compute reset, with the enable low,
  // because the testbench's SRAM model restarts its access-order check only
  // on a clock edge in reset.
  wire ram_clk;

  age_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | !rst_n),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  // rdata is the word read at the last access and holds until the next one,
  // since a cycle with enable low gives the macro no edge. The macro model
  // returns X after an edge with enable low, as in reset or scan shift.
  fakeram_256x64 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  // checks
  ram_clock_on_access: assert property (@(posedge ram_clk) rst_n !== 1'b1 || enable || test_enable);

endmodule
