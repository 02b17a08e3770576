# asynchronous resets

# rst_n is asserted with no relation to clk and released through age_reset_sync, so only
# its wire delay is bounded, to one clk period
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
# the release is resynchronized, so removal at the synchronizer does not apply
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asserted with no relation to cfg_clk and released through its own
# age_reset_sync, so only its wire delay is bounded, to one cfg_clk period
set_max_delay -ignore_clock_latency 5000 -from [get_ports cfg_rst_n]
# the release is resynchronized, so removal at the synchronizer does not apply
set_false_path -hold -from [get_ports cfg_rst_n]

# register ring handshake

# start_request is a level held until the acknowledge returns, taken into clk by the
# two-flop synchronizer u_start_sync; its wire delay is bounded to one clk period
set_max_delay -ignore_clock_latency 800 -from [get_cells u_cfg.start_request*] -to [get_cells u_seq.u_start_sync.stage1_q*]
# the synchronizer resolves the request, so there is no hold relation to keep
set_false_path -hold -from [get_cells u_cfg.start_request*] -to [get_cells u_seq.u_start_sync.stage1_q*]

# start_ack is a level held until the request falls, taken into cfg_clk by u_ack_sync;
# its wire delay is bounded to one clk period
set_max_delay -ignore_clock_latency 800 -from [get_cells u_seq.start_ack*] -to [get_cells u_cfg.u_ack_sync.stage1_q*]
# the synchronizer resolves the acknowledge, so there is no hold relation to keep
set_false_path -hold -from [get_cells u_seq.start_ack*] -to [get_cells u_cfg.u_ack_sync.stage1_q*]

# busy changes at most once per job and is taken into cfg_clk by u_busy_sync; its wire
# delay is bounded to one clk period
set_max_delay -ignore_clock_latency 800 -from [get_cells u_seq.busy*] -to [get_cells u_cfg.u_busy_sync.stage1_q*]
# the synchronizer resolves busy, so there is no hold relation to keep
set_false_path -hold -from [get_cells u_seq.busy*] -to [get_cells u_cfg.u_busy_sync.stage1_q*]

# the block count crosses as a Gray code through u_done_sync; bounding every bit to one
# clk period, its own update interval, keeps the skew between bits below one count step
set_max_delay -ignore_clock_latency 800 -from [get_cells u_seq.blocks_done_gray*] -to [get_cells u_cfg.u_done_sync.stage1_q*]
# the synchronizer resolves each bit, so there is no hold relation to keep
set_false_path -hold -from [get_cells u_seq.blocks_done_gray*] -to [get_cells u_cfg.u_done_sync.stage1_q*]

# each protocol-error flag only rises until the compute reset and is taken into cfg_clk by
# u_error_sync; its wire delay is bounded to one clk period
set_max_delay -ignore_clock_latency 800 -from [get_cells {u_cw_stop.protocol_error_q* u_ccw_stop.protocol_error_q*}] -to [get_cells u_cfg.u_error_sync.stage1_q*]
# the synchronizer resolves each flag, so there is no hold relation to keep
set_false_path -hold -from [get_cells {u_cw_stop.protocol_error_q* u_ccw_stop.protocol_error_q*}] -to [get_cells u_cfg.u_error_sync.stage1_q*]

# the holding bank is loaded on the cfg_clk edge that raises start_request and is read in
# clk only after the request has passed u_start_sync; bounding it to one clk period lets
# it settle before the second synchronizer stage takes the request
set_max_delay -ignore_clock_latency 800 -from [get_cells u_cfg.bank_*] -to [get_clocks clk]
# the bank is stable from request to acknowledge, so there is no hold relation to keep
set_false_path -hold -from [get_cells u_cfg.bank_*] -to [get_clocks clk]
