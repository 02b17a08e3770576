module age_sram (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // rdata holds the word read at the previous edge for one cycle only. The
  // macro model returns X after any edge with enable low, so the caller must
  // capture it in that cycle.
  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
