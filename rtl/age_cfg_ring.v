module age_cfg_ring (
  input  wire       cfg_clk,
  input  wire       rst_n,
  input  wire       port_rst_n,
  input  wire       scan_en,

  input  wire [7:0] in_data,
  input  wire       in_valid,
  output wire [7:0] out_data,
  output wire       out_valid,

  output reg        start_request,
  output reg  [2:0] bank_position,
  output reg  [7:0] bank_blocks,
  input  wire       start_ack,
  input  wire       busy,
  input  wire [7:0] blocks_done_gray,
  input  wire [1:0] protocol_error
);

  localparam [1:0] CMD_WRITE = 2'd0;
  localparam [1:0] CMD_READ = 2'd1;
  localparam [1:0] CMD_RESPONSE = 2'd2;

  localparam [2:0] ADDR_POSITION = 3'd0;
  localparam [2:0] ADDR_BLOCKS = 3'd1;
  localparam [2:0] ADDR_CONTROL = 3'd2;
  localparam [2:0] ADDR_STATUS = 3'd3;
  localparam [2:0] ADDR_BLOCKS_DONE = 3'd4;
  localparam [2:0] ADDR_ERROR = 3'd5;
  localparam [2:0] ADDR_REVISION = 3'd6;

  // release 1.4
  localparam [7:0] REVISION = 8'h14;

  // status from the compute domain
  wire ack_sync;
  wire busy_sync;
  wire [7:0] done_gray_sync;
  wire [1:0] protocol_error_sync;

  age_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .d(start_ack),
    .q(ack_sync)
  );

  age_sync #(
    .WIDTH(1)
  ) u_busy_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .d(busy),
    .q(busy_sync)
  );

  age_sync #(
    .WIDTH(8)
  ) u_done_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .d(blocks_done_gray),
    .q(done_gray_sync)
  );

  age_sync #(
    .WIDTH(2)
  ) u_error_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .d(protocol_error),
    .q(protocol_error_sync)
  );

  reg [7:0] blocks_done;
  integer bit_index;

  always @(*) begin
    blocks_done[7] = done_gray_sync[7];
    for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
      blocks_done[bit_index] = blocks_done[bit_index + 1] ^ done_gray_sync[bit_index];
  end

  // pin registers
  reg       in_valid_q;
  reg [7:0] in_data_q;

  always @(posedge cfg_clk) begin
    in_data_q <= in_data;
  end

  // frame decode
  reg       data_next;
  reg       frame_write;
  reg       frame_read;
  reg [2:0] frame_addr;

  wire [1:0] cmd = in_data_q[7:6];
  wire [2:0] hops = in_data_q[5:3];
  wire       header = in_valid_q & !data_next;
  wire       data = in_valid_q & data_next;
  wire       addressed = (cmd == CMD_WRITE || cmd == CMD_READ);
  wire       take_write = (cmd == CMD_WRITE) & (hops == 3'd0);
  wire       take_read = (cmd == CMD_READ) & (hops == 3'd0);

  // registers
  reg [2:0] position;
  reg [7:0] blocks;
  reg [2:0] error;
  reg       address_refused;

  wire idle = !busy_sync & !start_request & !ack_sync;
  wire write_data = data & frame_write;
  wire write_position = write_data & (frame_addr == ADDR_POSITION);
  wire write_blocks = write_data & (frame_addr == ADDR_BLOCKS);
  wire write_start = write_data & (frame_addr == ADDR_CONTROL) & in_data_q[0];
  wire write_error = write_data & (frame_addr == ADDR_ERROR);
  wire write_read_only = write_data & (frame_addr == ADDR_STATUS || frame_addr == ADDR_BLOCKS_DONE || frame_addr[2:1] == 2'b11);
  wire start_accept = write_start & idle & (blocks != 8'd0);

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      data_next <= 1'b0;
      frame_write <= 1'b0;
      frame_read <= 1'b0;
      frame_addr <= 3'd0;
      position <= 3'd0;
      blocks <= 8'd1;
      error <= 3'd0;
      address_refused <= 1'b0;
      start_request <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      // a frame's data byte comes in the cycle after its header, so a
      // cycle without a byte ends a frame and a lone byte is dropped
      data_next <= header;
      if (header) begin
        frame_write <= take_write;
        frame_read <= take_read;
        frame_addr <= in_data_q[2:0];
      end
      if (write_position & idle)
        position <= in_data_q[2:0];
      if (write_blocks & idle)
        blocks <= in_data_q;
      if (write_error)
        error <= error & ~in_data_q[2:0];
      else begin
        if (write_start & !idle)
          error[0] <= 1'b1;
        if ((write_position | write_blocks) & !idle)
          error[1] <= 1'b1;
        if (write_start & (blocks == 8'd0))
          error[2] <= 1'b1;
      end
      if (write_error)
        address_refused <= address_refused & !in_data_q[5];
      else if (write_read_only)
        address_refused <= 1'b1;
      if (start_accept)
        start_request <= 1'b1;
      else if (ack_sync)
        start_request <= 1'b0;
    end
  end

  // holding bank, no reset
  wire bank_clk;

  age_clock_gate u_bank_gate (
    .clk(cfg_clk),
    .enable(start_accept),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always @(posedge bank_clk) begin
    bank_position <= position;
    bank_blocks <= blocks;
  end

  // read data
  reg [7:0] read_value;

  always @(*) begin
    case (frame_addr)
      ADDR_POSITION: read_value = {5'd0, position};
      ADDR_BLOCKS: read_value = blocks;
      ADDR_STATUS: read_value = {6'd0, start_request, !idle};
      ADDR_BLOCKS_DONE: read_value = blocks_done;
      ADDR_ERROR: read_value = {2'd0, address_refused, protocol_error_sync, error};
      ADDR_REVISION: read_value = REVISION;
      default: read_value = 8'd0;
    endcase
  end

  // output register
  reg       out_valid_q;
  reg [7:0] out_data_q;
  reg [7:0] out_next;

  always @(*) begin
    if (data)
      out_next = frame_read ? read_value : in_data_q;
    else if (take_read)
      out_next = {CMD_RESPONSE, 3'd0, in_data_q[2:0]};
    else if (addressed)
      out_next = {cmd, hops - 3'd1, in_data_q[2:0]};
    else
      out_next = in_data_q;
  end

  always @(posedge cfg_clk) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= in_valid_q & !(header & take_write) & !write_data;
  end

  always @(posedge cfg_clk) begin
    out_data_q <= out_next;
  end

  assign out_data = out_data_q;
  assign out_valid = out_valid_q & port_rst_n;

endmodule
