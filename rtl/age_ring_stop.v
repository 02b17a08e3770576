module age_ring_stop (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,

  input  wire [127:0] in_data,
  input  wire         in_valid,
  output wire         in_credit,

  output wire [127:0] out_data,
  output wire         out_valid,
  input  wire         out_credit,

  input  wire         write_ok,
  input  wire         forward,
  input  wire         inject,
  input  wire [127:0] inject_data,
  output wire         pop,
  output wire [127:0] head_data,
  output wire         has_credit,
  output wire         protocol_error
);

  // pin registers
  reg         in_valid_q;
  reg [127:0] in_data_q;
  reg         out_credit_q;
  wire        pin_clk;

  age_clock_gate u_pin_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always @(posedge pin_clk) begin
    in_data_q <= in_data;
  end

  // slots
  reg [2:0] write_ptr;
  reg [2:0] read_ptr;
  reg [3:0] count;
  reg       nonempty_q;
  wire [127:0] slot_out [0:7];

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      localparam [2:0] INDEX = slot;
      wire slot_clk;
      reg [127:0] data_q;

      age_clock_gate u_slot_gate (
        .clk(clk),
        .enable(in_valid_q & (write_ptr == INDEX)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always @(posedge slot_clk) begin
        data_q <= in_data_q;
      end

      assign slot_out[slot] = data_q;
    end
  endgenerate

  assign head_data = slot_out[read_ptr];

  // pop decision, from registered flags only
  reg credit_ok_q;

  assign pop = nonempty_q & write_ok & (!forward | credit_ok_q);
  assign has_credit = credit_ok_q;

  wire [3:0] count_next = count + {3'b000, in_valid_q} - {3'b000, pop};

  // out register
  reg         out_valid_q;
  reg [127:0] out_data_q;
  wire        out_load = (pop & forward) | inject;
  wire        out_clk;

  age_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always @(posedge out_clk) begin
    out_data_q <= inject ? inject_data : head_data;
  end

  // out-link credits
  reg  [3:0] credits;
  wire [3:0] credits_next = credits + {3'b000, out_credit_q} - {3'b000, out_load};

  reg in_credit_q;

  // protocol errors
  // A flit into a full stop, or a credit beyond the slot count, is kept as it
  // is handled today and only flagged, until the compute reset.
  wire slot_overrun = in_valid_q & (count == 4'd8) & !pop;
  wire credit_overrun = out_credit_q & (credits == 4'd8);
  reg  protocol_error_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      nonempty_q <= 1'b0;
      out_valid_q <= 1'b0;
      credits <= 4'd8;
      credit_ok_q <= 1'b1;
      in_credit_q <= 1'b0;
      protocol_error_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      out_credit_q <= out_credit;
      if (in_valid_q)
        write_ptr <= write_ptr + 3'd1;
      if (pop)
        read_ptr <= read_ptr + 3'd1;
      count <= count_next;
      nonempty_q <= (count_next != 4'd0);
      out_valid_q <= out_load;
      credits <= credits_next;
      credit_ok_q <= (credits_next != 4'd0);
      in_credit_q <= pop;
      if (slot_overrun | credit_overrun)
        protocol_error_q <= 1'b1;
    end
  end

  assign out_data = out_data_q;
  assign out_valid = out_valid_q & port_rst_n;
  assign in_credit = in_credit_q & port_rst_n;
  assign protocol_error = protocol_error_q;

  // checks
  credit_follows_free: assert property (@(posedge clk) $past(rst_n) !== 1'b1 || rst_n !== 1'b1 || in_credit_q == $past(pop));
  // the bounds hold while the neighbour keeps to the protocol
  slots_bounded: assert property (@(posedge clk) rst_n !== 1'b1 || protocol_error_q || count <= 4'd8);
  credits_bounded: assert property (@(posedge clk) rst_n !== 1'b1 || protocol_error_q || credits <= 4'd8);
  error_sticky: assert property (@(posedge clk) $past(rst_n) !== 1'b1 || rst_n !== 1'b1 || !$past(protocol_error_q) || protocol_error_q);
  spend_needs_credit: assert property (@(posedge clk) rst_n !== 1'b1 || !out_load || credit_ok_q);
  one_out_source: assert property (@(posedge clk) rst_n !== 1'b1 || !(inject && pop && forward));
  quiet_after_reset: assert property (@(posedge clk) $isunknown(rst_n) || !out_valid || ($past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)));

endmodule
