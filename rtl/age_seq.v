module age_seq #(
  parameter ACC_BANKS = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        start_request,
  input  wire [2:0]  bank_position,
  input  wire [7:0]  bank_blocks,
  output reg         start_ack,
  output reg         busy,
  output reg  [7:0]  blocks_done_gray,

  input  wire [11:0] cw_round,
  input  wire        cw_writer_free,
  input  wire        cw_train_end,
  input  wire [11:0] ccw_round,
  input  wire        ccw_writer_free,
  input  wire        ccw_train_end,
  output reg         cw_write_ok,
  output reg         cw_forward,
  output reg         ccw_write_ok,
  output reg         ccw_forward,

  input  wire        inject_valid,
  input  wire        cw_has_credit,
  input  wire        ccw_has_credit,
  output wire        inject,

  input  wire [1:0]  cw_array_owns,
  input  wire [1:0]  ccw_array_owns,
  input  wire        weight_valid,
  output wire        issue,
  output wire        issue_ccw,
  output wire        issue_first,
  output wire        issue_last,
  output wire        read_half,
  output wire [7:0]  read_addr,

  input  wire        drain_done,
  input  wire        block_finished
);

  // start handshake
  wire start_sync;

  age_sync #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(start_sync)
  );

  wire start_take = start_sync & !busy & !start_ack;

  // job state
  reg [2:0]  position;
  reg [11:0] job_end_round;
  reg [11:0] inject_round;
  reg [7:0]  drain_blocks_left;
  reg [7:0]  done_count;

  wire [7:0] done_next = done_count + 8'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
      busy <= 1'b0;
      position <= 3'd0;
      job_end_round <= 12'd0;
      inject_round <= 12'd0;
      drain_blocks_left <= 8'd0;
      done_count <= 8'd0;
      blocks_done_gray <= 8'd0;
    end else begin
      if (start_take) begin
        start_ack <= 1'b1;
        busy <= 1'b1;
        position <= bank_position;
        job_end_round <= job_end_round + {2'b00, bank_blocks, 2'b00};
        inject_round <= job_end_round + {10'd0, bank_position[1:0]};
        drain_blocks_left <= bank_blocks;
      end else begin
        if (!start_sync)
          start_ack <= 1'b0;
        if (block_finished & (drain_blocks_left == 8'd1))
          busy <= 1'b0;
        if (block_finished)
          drain_blocks_left <= drain_blocks_left - 8'd1;
        if (inject & ccw_train_end)
          inject_round <= inject_round + 12'd4;
      end
      if (block_finished) begin
        done_count <= done_next;
        blocks_done_gray <= done_next ^ {1'b0, done_next[7:1]};
      end
    end
  end

  // writer permissions
  // Rounds wrap at 4096 and are ordered by the sign of their difference.
  function automatic earlier(input [11:0] round_a, input [11:0] round_b);
    /* verilator lint_off UNUSEDSIGNAL */
    reg [11:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      difference = round_a - round_b;
      earlier = difference[11];
    end
  endfunction

  wire [1:0] ccw_distance = position[1:0] - ccw_round[1:0];

  wire cw_in_job = earlier(cw_round, job_end_round);
  wire ccw_in_job = earlier(ccw_round, job_end_round);
  wire cw_passes_on = (cw_round[1:0] != position[1:0]);
  wire cw_injections_done = earlier(cw_round, inject_round);
  wire ccw_own_round = (ccw_distance == 2'd0);
  wire ccw_passes_on = ccw_distance[1];
  wire cw_caught_up = !earlier(cw_round, ccw_round);

  // A flag is dropped for the cycle after its train ends, because it was
  // computed for the old round and half.
  wire cw_write_next = !cw_train_end & cw_in_job & cw_writer_free & (!cw_passes_on | cw_injections_done);
  wire ccw_write_next = !ccw_train_end & ccw_in_job & ccw_writer_free & !ccw_own_round;
  wire inject_next = !ccw_train_end & ccw_in_job & ccw_writer_free & ccw_own_round & cw_caught_up;

  reg inject_ok;

  always @(posedge clk) begin
    if (!rst_n) begin
      cw_write_ok <= 1'b0;
      cw_forward <= 1'b0;
      ccw_write_ok <= 1'b0;
      ccw_forward <= 1'b0;
      inject_ok <= 1'b0;
    end else begin
      cw_write_ok <= cw_write_next;
      cw_forward <= cw_passes_on;
      ccw_write_ok <= ccw_write_next;
      ccw_forward <= ccw_passes_on;
      inject_ok <= inject_next;
    end
  end

  assign inject = inject_ok & inject_valid & cw_has_credit & ccw_has_credit;

  // array read position
  reg [2:0] read_round;
  reg       read_pass;
  reg [7:0] read_feature;
  reg [7:0] array_blocks_left;
  reg       blocks_left;
  reg       drain_busy;

  // The half holding source r mod 4 is read first. That is the clockwise
  // half for d = (p - r) mod 8 in 1..4 while r mod 8 < 4, and the other one
  // while r mod 8 >= 4.
  wire [2:0] distance = position - read_round;
  wire       cw_first = ((distance != 3'd0) & (distance <= 3'd4)) ^ read_round[2];

  wire feature_last = (read_feature == 8'hff);
  wire row_first = (read_round[1:0] == 2'd0) & !read_pass & (read_feature == 8'd0);
  wire row_last = (read_round[1:0] == 2'd3) & read_pass & feature_last;
  wire half_ready = issue_ccw ? ccw_array_owns[read_round[0]] : cw_array_owns[read_round[0]];
  wire shadow_wait = drain_busy & ((ACC_BANKS == 2) ? row_last : row_first);

  assign issue_ccw = read_pass ^ !cw_first;
  assign issue = blocks_left & half_ready & weight_valid & !shadow_wait;
  assign issue_first = row_first;
  assign issue_last = row_last;
  assign read_half = read_round[0];
  assign read_addr = read_feature;

  wire block_issued = issue & row_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_round <= 3'd0;
      read_pass <= 1'b0;
      read_feature <= 8'd0;
      array_blocks_left <= 8'd0;
      blocks_left <= 1'b0;
      drain_busy <= 1'b0;
    end else begin
      if (issue) begin
        read_feature <= read_feature + 8'd1;
        if (feature_last)
          read_pass <= !read_pass;
        if (feature_last & read_pass)
          read_round <= read_round + 3'd1;
      end
      if (start_take) begin
        array_blocks_left <= bank_blocks;
        blocks_left <= (bank_blocks != 8'd0);
      end else if (block_issued) begin
        array_blocks_left <= array_blocks_left - 8'd1;
        blocks_left <= (array_blocks_left != 8'd1);
      end
      if (block_issued)
        drain_busy <= 1'b1;
      else if (drain_done)
        drain_busy <= 1'b0;
    end
  end

  // checks
  // The counterclockwise writer cannot pass an own round without injecting,
  // so its forwarded trains never wait for an injection.
  ccw_forward_after_injection: assert property (@(posedge clk) rst_n !== 1'b1 || !ccw_write_ok || !ccw_forward || earlier(ccw_round, inject_round));
  start_while_idle: assert property (@(posedge clk) rst_n !== 1'b1 || !start_take || !blocks_left);
  finish_while_busy: assert property (@(posedge clk) rst_n !== 1'b1 || !block_finished || busy);

endmodule
