# Ports of the patch (eco/revision_patch.v) on the routed release 1.3 top.
# net NAME: an existing net, with its function of the release 1.3 registers
#   (every register in u_cfg; ! is inversion)
# output INSTANCE PIN: the net on a register's output pin
# input INSTANCE PIN: the net on a register's input pin, which the patch reads;
#   the pin itself moves to the patch output of the same bit
# spare PIN: the new flag's flop
read_data_n          net _08630_ {!(in_valid_q & data_next & frame_read)}
write_data           net _08598_ {in_valid_q & data_next & frame_write}
frame_addr_4_or_5    net _08605_ {frame_addr[2] & !frame_addr[1]}
frame_addr_1_or_5    net _08619_ {!frame_addr[1] & frame_addr[0]}
frame_addr_3         net _08615_ {!frame_addr[2] & frame_addr[1] & frame_addr[0]}
frame_addr_0         net _08613_ {frame_addr[0]}
in_data_5            net _08645_ {in_data_q[5]}
frame_addr_1_n       output {u_cfg.frame_addr[1]$_DFFE_PP_} QN
frame_addr_2_n       output {u_cfg.frame_addr[2]$_DFFE_PP_} QN
reset                output {u_cfg_rst_sync.stage3_q$_DFF_PN0_} QN
out_next_2           input {u_cfg.out_data_q[2]$_DFF_P_} D
out_next_4           input {u_cfg.out_data_q[4]$_DFF_P_} D
out_next_5           input {u_cfg.out_data_q[5]$_DFF_P_} D
patched_next_2       input {u_cfg.out_data_q[2]$_DFF_P_} D
patched_next_4       input {u_cfg.out_data_q[4]$_DFF_P_} D
patched_next_5       input {u_cfg.out_data_q[5]$_DFF_P_} D
address_refused_n    spare QN
address_refused_next spare D
