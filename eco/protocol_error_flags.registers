# registers that release 1.1 adds or changes, by their synthesized names

# protocol-error flags, one per direction
u_cw_stop.protocol_error_q*
u_ccw_stop.protocol_error_q*

# their synchronizer into cfg_clk
u_cfg.u_error_sync.stage1_q*
u_cfg.u_error_sync.stage2_q*

# register-ring output byte, whose bits 3 and 4 now carry the flags in a read of ERROR
u_cfg.out_data_q[3]*
u_cfg.out_data_q[4]*
