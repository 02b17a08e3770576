module ICGx5_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // a size of the same gate, which the layout flow picks for the tile's clones
  ICGx1_ASAP7_75t_L u_gate (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
