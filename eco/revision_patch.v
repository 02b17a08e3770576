// Release 1.4 change of the register ring, mapped by hand onto the spare
// masters. Its inputs are nets of the routed release 1.3 top (bound in
// eco/revision_patch.nets) and the new flag's flop, a spare SDFHx1, whose
// QN is address_refused_n. Addresses 5 (bit 5) and 6 read 0 in release 1.3,
// so each changed read bit is its release 1.3 input ORed with the new term.
// Ties and a repeated input let AO22, OA22 and AOI21 serve as two- and
// three-input gates. The buffers drive two of the design's nets to gates that
// may lie in another island, so that those nets gain no long wire.
module age_cfg_revision_patch (
  input  wire read_data_n,
  input  wire write_data,
  input  wire frame_addr_4_or_5,
  input  wire frame_addr_1_or_5,
  input  wire frame_addr_3,
  input  wire frame_addr_0,
  input  wire frame_addr_1_n,
  input  wire frame_addr_2_n,
  input  wire in_data_5,
  input  wire reset,
  input  wire address_refused_n,
  input  wire out_next_2,
  input  wire out_next_4,
  input  wire out_next_5,
  output wire patched_next_2,
  output wire patched_next_4,
  output wire patched_next_5,
  output wire address_refused_next
);

  wire read_high;
  wire revision_low;
  wire error_read_n;
  wire out_next_5_n;
  wire address_refused;
  wire write_bit_5_n;
  wire not_error;
  wire keep_n;
  wire high_not_1_or_5;
  wire set_n;
  wire frame_addr_2_far_n;
  wire frame_addr_1_or_5_far;

  // REVISION reads 0x14
  NOR2x1_ASAP7_75t_R u_read_high (.A(read_data_n), .B(frame_addr_2_n), .Y(read_high));
  NOR2x1_ASAP7_75t_R u_revision_low (.A(frame_addr_1_n), .B(frame_addr_0), .Y(revision_low));
  AO22x1_ASAP7_75t_R u_next_2 (.A1(read_high), .A2(revision_low), .B1(out_next_2), .B2(1'b1), .Y(patched_next_2));
  OA22x2_ASAP7_75t_R u_next_4 (.A1(out_next_4), .A2(read_high), .B1(out_next_4), .B2(revision_low), .Y(patched_next_4));

  // ERROR bit 5 read
  NAND2x1_ASAP7_75t_R u_error_read (.A(read_high), .B(frame_addr_1_or_5), .Y(error_read_n));
  INVx1_ASAP7_75t_R u_out_next_5 (.A(out_next_5), .Y(out_next_5_n));
  OAI21x1_ASAP7_75t_R u_next_5 (.A1(error_read_n), .A2(address_refused_n), .B(out_next_5_n), .Y(patched_next_5));

  // ERROR bit 5: kept unless cleared, set by a write to 3, 4, 6 or 7
  INVx1_ASAP7_75t_R u_refused (.A(address_refused_n), .Y(address_refused));
  AOI21x1_ASAP7_75t_R u_write_bit_5 (.A1(write_data), .A2(in_data_5), .B(1'b0), .Y(write_bit_5_n));
  NAND2x1_ASAP7_75t_R u_not_error (.A(frame_addr_4_or_5), .B(frame_addr_0), .Y(not_error));
  OAI21x1_ASAP7_75t_R u_keep (.A1(write_bit_5_n), .A2(not_error), .B(address_refused), .Y(keep_n));
  BUFx4_ASAP7_75t_R u_frame_addr_2_far (.A(frame_addr_2_n), .Y(frame_addr_2_far_n));
  BUFx2_ASAP7_75t_R u_frame_addr_1_or_5_far (.A(frame_addr_1_or_5), .Y(frame_addr_1_or_5_far));
  NOR2x1_ASAP7_75t_R u_high_not_1_or_5 (.A(frame_addr_2_far_n), .B(frame_addr_1_or_5_far), .Y(high_not_1_or_5));
  OAI21x1_ASAP7_75t_R u_set (.A1(frame_addr_3), .A2(high_not_1_or_5), .B(write_data), .Y(set_n));
  AOI21x1_ASAP7_75t_R u_next_refused (.A1(keep_n), .A2(set_n), .B(reset), .Y(address_refused_next));

endmodule
