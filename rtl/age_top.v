module age_top (
  input  wire         clk,
  input  wire         cfg_clk,
  input  wire         rst_n,
  input  wire         cfg_rst_n,

  input  wire [127:0] cw_in_data,
  input  wire         cw_in_valid,
  output wire         cw_in_credit,
  output wire [127:0] cw_out_data,
  output wire         cw_out_valid,
  input  wire         cw_out_credit,

  input  wire [127:0] ccw_in_data,
  input  wire         ccw_in_valid,
  output wire         ccw_in_credit,
  output wire [127:0] ccw_out_data,
  output wire         ccw_out_valid,
  input  wire         ccw_out_credit,

  input  wire [127:0] inj_data,
  input  wire         inj_valid,
  output wire         inj_ready,

  input  wire [127:0] wgt_data,
  input  wire         wgt_valid,
  output wire         wgt_ready,

  output wire [127:0] res_data,
  output wire         res_valid,
  input  wire         res_ready,

  input  wire [7:0]   cfg_in_data,
  input  wire         cfg_in_valid,
  output wire [7:0]   cfg_out_data,
  output wire         cfg_out_valid,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [39:0]  scan_out
);

`include "age_config.vh"

  // resets
  wire rst_sync_n;
  wire rst_port_n;
  wire cfg_rst_sync_n;
  wire cfg_rst_port_n;

  age_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_port(rst_port_n),
    .rst_n_out(rst_sync_n)
  );

  age_reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .rst_n_port(cfg_rst_port_n),
    .rst_n_out(cfg_rst_sync_n)
  );

  // register ring
  wire       start_request;
  wire [2:0] bank_position;
  wire [7:0] bank_blocks;
  wire       start_ack;
  wire       busy;
  wire [7:0] blocks_done_gray;
  wire       cw_protocol_error;
  wire       ccw_protocol_error;

  age_cfg_ring u_cfg (
    .cfg_clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .port_rst_n(cfg_rst_port_n),
    .scan_en(scan_en),
    .in_data(cfg_in_data),
    .in_valid(cfg_in_valid),
    .out_data(cfg_out_data),
    .out_valid(cfg_out_valid),
    .start_request(start_request),
    .bank_position(bank_position),
    .bank_blocks(bank_blocks),
    .start_ack(start_ack),
    .busy(busy),
    .blocks_done_gray(blocks_done_gray),
    .protocol_error({ccw_protocol_error, cw_protocol_error})
  );

  // injection
  wire         inject_valid;
  wire [127:0] inject_data;
  wire         inject;

  age_skid u_inj_skid (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_rst_n(rst_port_n),
    .scan_en(scan_en),
    .in_data(inj_data),
    .in_valid(inj_valid),
    .in_ready(inj_ready),
    .head_valid(inject_valid),
    .head_data(inject_data),
    .pop(inject)
  );

  // ring stops
  wire         cw_write_ok;
  wire         cw_forward;
  wire         cw_pop;
  wire [127:0] cw_head;
  wire         cw_has_credit;
  wire         ccw_write_ok;
  wire         ccw_forward;
  wire         ccw_pop;
  wire [127:0] ccw_head;
  wire         ccw_has_credit;

  age_ring_stop u_cw_stop (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_rst_n(rst_port_n),
    .scan_en(scan_en),
    .in_data(cw_in_data),
    .in_valid(cw_in_valid),
    .in_credit(cw_in_credit),
    .out_data(cw_out_data),
    .out_valid(cw_out_valid),
    .out_credit(cw_out_credit),
    .write_ok(cw_write_ok),
    .forward(cw_forward),
    .inject(inject),
    .inject_data(inject_data),
    .pop(cw_pop),
    .head_data(cw_head),
    .has_credit(cw_has_credit),
    .protocol_error(cw_protocol_error)
  );

  age_ring_stop u_ccw_stop (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_rst_n(rst_port_n),
    .scan_en(scan_en),
    .in_data(ccw_in_data),
    .in_valid(ccw_in_valid),
    .in_credit(ccw_in_credit),
    .out_data(ccw_out_data),
    .out_valid(ccw_out_valid),
    .out_credit(ccw_out_credit),
    .write_ok(ccw_write_ok),
    .forward(ccw_forward),
    .inject(inject),
    .inject_data(inject_data),
    .pop(ccw_pop),
    .head_data(ccw_head),
    .has_credit(ccw_has_credit),
    .protocol_error(ccw_protocol_error)
  );

  // shard buffers
  wire [11:0]  cw_round;
  wire         cw_writer_free;
  wire         cw_train_end;
  wire [1:0]   cw_array_owns;
  wire [127:0] cw_read_data;
  wire [11:0]  ccw_round;
  wire         ccw_writer_free;
  wire         ccw_train_end;
  wire [1:0]   ccw_array_owns;
  wire [127:0] ccw_read_data;
  wire         issue;
  wire         issue_ccw;
  wire         read_half;
  wire [7:0]   read_addr;

  // In an own round the counterclockwise half takes the local shard in
  // place of the in-link.
  wire         ccw_write = ccw_pop | inject;
  wire [127:0] ccw_write_data = inject ? inject_data : ccw_head;

  age_shard_buf u_cw_buf (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .write(cw_pop),
    .write_data(cw_head),
    .write_round(cw_round),
    .writer_free(cw_writer_free),
    .train_end(cw_train_end),
    .read(issue & !issue_ccw),
    .read_half(read_half),
    .read_addr(read_addr),
    .array_owns(cw_array_owns),
    .read_data(cw_read_data)
  );

  age_shard_buf u_ccw_buf (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .write(ccw_write),
    .write_data(ccw_write_data),
    .write_round(ccw_round),
    .writer_free(ccw_writer_free),
    .train_end(ccw_train_end),
    .read(issue & issue_ccw),
    .read_half(read_half),
    .read_addr(read_addr),
    .array_owns(ccw_array_owns),
    .read_data(ccw_read_data)
  );

  // sequencer
  wire weight_valid;
  wire issue_first;
  wire issue_last;
  wire drain_done;
  wire block_finished;

  age_seq #(
    .ACC_BANKS(ACC_BANKS)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_sync_n),
    .start_request(start_request),
    .bank_position(bank_position),
    .bank_blocks(bank_blocks),
    .start_ack(start_ack),
    .busy(busy),
    .blocks_done_gray(blocks_done_gray),
    .cw_round(cw_round),
    .cw_writer_free(cw_writer_free),
    .cw_train_end(cw_train_end),
    .ccw_round(ccw_round),
    .ccw_writer_free(ccw_writer_free),
    .ccw_train_end(ccw_train_end),
    .cw_write_ok(cw_write_ok),
    .cw_forward(cw_forward),
    .ccw_write_ok(ccw_write_ok),
    .ccw_forward(ccw_forward),
    .inject_valid(inject_valid),
    .cw_has_credit(cw_has_credit),
    .ccw_has_credit(ccw_has_credit),
    .inject(inject),
    .cw_array_owns(cw_array_owns),
    .ccw_array_owns(ccw_array_owns),
    .weight_valid(weight_valid),
    .issue(issue),
    .issue_ccw(issue_ccw),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .read_half(read_half),
    .read_addr(read_addr),
    .drain_done(drain_done),
    .block_finished(block_finished)
  );

  // feeder
  wire         feed_stall;
  wire [127:0] feed_act;
  wire [127:0] feed_wgt;
  wire         feed_first;
  wire         feed_last;
  wire         block_taken;

  age_feeder u_feeder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_rst_n(rst_port_n),
    .scan_en(scan_en),
    .wgt_data(wgt_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .weight_valid(weight_valid),
    .issue(issue),
    .issue_ccw(issue_ccw),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .cw_read_data(cw_read_data),
    .ccw_read_data(ccw_read_data),
    .feed_stall(feed_stall),
    .feed_act(feed_act),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .block_taken(block_taken)
  );

  // drain
  wire [7:0]    drain_read;
  wire [2:0]    drain_addr;
  wire [1023:0] drain_data;

  age_drain u_drain (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_rst_n(rst_port_n),
    .scan_en(scan_en),
    .block_taken(block_taken),
    .drain_done(drain_done),
    .block_finished(block_finished),
    .drain_read(drain_read),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready)
  );

  // tiles
  age_tile u_tile0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .feed_stall(feed_stall),
    .feed_act(feed_act[15:0]),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .drain_read(drain_read[0]),
    .drain_addr(drain_addr),
    .drain_data(drain_data[127:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  age_tile u_tile1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .feed_stall(feed_stall),
    .feed_act(feed_act[31:16]),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .drain_read(drain_read[1]),
    .drain_addr(drain_addr),
    .drain_data(drain_data[255:128]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  age_tile u_tile2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .feed_stall(feed_stall),
    .feed_act(feed_act[47:32]),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .drain_read(drain_read[2]),
    .drain_addr(drain_addr),
    .drain_data(drain_data[383:256]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  age_tile u_tile3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .feed_stall(feed_stall),
    .feed_act(feed_act[63:48]),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .drain_read(drain_read[3]),
    .drain_addr(drain_addr),
    .drain_data(drain_data[511:384]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  age_tile u_tile4 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .feed_stall(feed_stall),
    .feed_act(feed_act[79:64]),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .drain_read(drain_read[4]),
    .drain_addr(drain_addr),
    .drain_data(drain_data[639:512]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  age_tile u_tile5 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .feed_stall(feed_stall),
    .feed_act(feed_act[95:80]),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .drain_read(drain_read[5]),
    .drain_addr(drain_addr),
    .drain_data(drain_data[767:640]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  age_tile u_tile6 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .feed_stall(feed_stall),
    .feed_act(feed_act[111:96]),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .drain_read(drain_read[6]),
    .drain_addr(drain_addr),
    .drain_data(drain_data[895:768]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  age_tile u_tile7 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .feed_stall(feed_stall),
    .feed_act(feed_act[127:112]),
    .feed_wgt(feed_wgt),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .drain_read(drain_read[7]),
    .drain_addr(drain_addr),
    .drain_data(drain_data[1023:896]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // chains 32 to 39 are stitched in the layout
  assign scan_out[39:32] = 8'd0;

endmodule
