// ============================================================================
// eco1_patch.v : gates of functional ECO 1 on the frozen netlist
// ============================================================================

// Every input is a net of the frozen netlist, and status_busy_eco takes the
// place of status_busy at its loads. Names ending in _n carry the inverse,
// as the flops give QN only. The pointer compare is a tree of two-input
// inverting gates: with four-input ORs it reached the status bit 146 ps
// too late for the register enables behind it.
module eco1_patch (
  input  logic        status_busy,
  input  logic        header_n0,
  input  logic        header_n1,
  input  logic        header_n2,
  input  logic        header_n3,
  input  logic        header_n4,
  input  logic        header_5,
  input  logic        header_6,
  input  logic        header_7,
  input  logic        header_n60,
  input  logic        header_n61,
  input  logic        header_62,
  input  logic        header_n63,
  input  logic        restore_start_n,
  input  logic        restore_busy_n,
  input  logic        filter_e2_valid_n,
  input  logic        filter_e2_enabled_n,
  input  logic        filter_accept_n,
  input  logic [31:0] reserve_n,
  input  logic [31:0] tail_n,
  output logic        status_busy_eco
);

  logic        op_high, op_write_n, addr_765, addr_high_n, addr_low_11, addr_low_00, header_2;
  logic        addr_low_34, restore_select_n, addr_32_11, log_select_n;
  logic        restore_window_n, log_pending, log_window_n;
  logic [31:0] pointer_diff;
  logic [15:0] diff_pair_n;
  logic [7:0]  diff_4;
  logic [3:0]  diff_8_n;
  logic [1:0]  diff_16;
  logic        restore_hit, log_hit, register_refused_n, write_refused;

  // REG_WRITE, addresses 0x03-0x04 and 0x0C-0x0D
  NOR2x1_ASAP7_75t_R eco1_cell_op_high (.A(header_62), .B(header_n60), .Y(op_high));
  NAND3x1_ASAP7_75t_R eco1_cell_op_write_n (.A(header_n63), .B(header_n61), .C(op_high), .Y(op_write_n));
  NOR3x1_ASAP7_75t_R eco1_cell_addr_765 (.A(header_7), .B(header_6), .C(header_5), .Y(addr_765));
  NAND2x1_ASAP7_75t_R eco1_cell_addr_high_n (.A(addr_765), .B(header_n4), .Y(addr_high_n));
  NOR2x1_ASAP7_75t_R eco1_cell_addr_low_11 (.A(header_n1), .B(header_n0), .Y(addr_low_11));
  AND2x2_ASAP7_75t_R eco1_cell_addr_low_00 (.A(header_n1), .B(header_n0), .Y(addr_low_00));
  INVx1_ASAP7_75t_R eco1_cell_header_2 (.A(header_n2), .Y(header_2));
  AO22x1_ASAP7_75t_R eco1_cell_addr_low_34 (.A1(header_n2), .A2(addr_low_11), .B1(header_2), .B2(addr_low_00), .Y(addr_low_34));
  NAND2x1_ASAP7_75t_R eco1_cell_restore_select_n (.A(header_n3), .B(addr_low_34), .Y(restore_select_n));
  NOR2x1_ASAP7_75t_R eco1_cell_addr_32_11 (.A(header_n3), .B(header_n2), .Y(addr_32_11));
  NAND2x1_ASAP7_75t_R eco1_cell_log_select_n (.A(addr_32_11), .B(header_n1), .Y(log_select_n));

  // Restore window
  AND2x2_ASAP7_75t_R eco1_cell_restore_window_n (.A(restore_start_n), .B(restore_busy_n), .Y(restore_window_n));

  // Log window
  OAI21x1_ASAP7_75t_R eco1_cell_log_pending (.A1(filter_e2_valid_n), .A2(filter_e2_enabled_n), .B(filter_accept_n), .Y(log_pending));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_0 (.A(reserve_n[0]), .B(tail_n[0]), .Y(pointer_diff[0]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_1 (.A(reserve_n[1]), .B(tail_n[1]), .Y(pointer_diff[1]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_2 (.A(reserve_n[2]), .B(tail_n[2]), .Y(pointer_diff[2]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_3 (.A(reserve_n[3]), .B(tail_n[3]), .Y(pointer_diff[3]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_4 (.A(reserve_n[4]), .B(tail_n[4]), .Y(pointer_diff[4]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_5 (.A(reserve_n[5]), .B(tail_n[5]), .Y(pointer_diff[5]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_6 (.A(reserve_n[6]), .B(tail_n[6]), .Y(pointer_diff[6]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_7 (.A(reserve_n[7]), .B(tail_n[7]), .Y(pointer_diff[7]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_8 (.A(reserve_n[8]), .B(tail_n[8]), .Y(pointer_diff[8]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_9 (.A(reserve_n[9]), .B(tail_n[9]), .Y(pointer_diff[9]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_10 (.A(reserve_n[10]), .B(tail_n[10]), .Y(pointer_diff[10]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_11 (.A(reserve_n[11]), .B(tail_n[11]), .Y(pointer_diff[11]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_12 (.A(reserve_n[12]), .B(tail_n[12]), .Y(pointer_diff[12]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_13 (.A(reserve_n[13]), .B(tail_n[13]), .Y(pointer_diff[13]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_14 (.A(reserve_n[14]), .B(tail_n[14]), .Y(pointer_diff[14]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_15 (.A(reserve_n[15]), .B(tail_n[15]), .Y(pointer_diff[15]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_16 (.A(reserve_n[16]), .B(tail_n[16]), .Y(pointer_diff[16]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_17 (.A(reserve_n[17]), .B(tail_n[17]), .Y(pointer_diff[17]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_18 (.A(reserve_n[18]), .B(tail_n[18]), .Y(pointer_diff[18]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_19 (.A(reserve_n[19]), .B(tail_n[19]), .Y(pointer_diff[19]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_20 (.A(reserve_n[20]), .B(tail_n[20]), .Y(pointer_diff[20]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_21 (.A(reserve_n[21]), .B(tail_n[21]), .Y(pointer_diff[21]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_22 (.A(reserve_n[22]), .B(tail_n[22]), .Y(pointer_diff[22]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_23 (.A(reserve_n[23]), .B(tail_n[23]), .Y(pointer_diff[23]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_24 (.A(reserve_n[24]), .B(tail_n[24]), .Y(pointer_diff[24]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_25 (.A(reserve_n[25]), .B(tail_n[25]), .Y(pointer_diff[25]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_26 (.A(reserve_n[26]), .B(tail_n[26]), .Y(pointer_diff[26]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_27 (.A(reserve_n[27]), .B(tail_n[27]), .Y(pointer_diff[27]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_28 (.A(reserve_n[28]), .B(tail_n[28]), .Y(pointer_diff[28]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_29 (.A(reserve_n[29]), .B(tail_n[29]), .Y(pointer_diff[29]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_30 (.A(reserve_n[30]), .B(tail_n[30]), .Y(pointer_diff[30]));
  XOR2x2_ASAP7_75t_R eco1_cell_pointer_diff_31 (.A(reserve_n[31]), .B(tail_n[31]), .Y(pointer_diff[31]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_0 (.A(pointer_diff[0]), .B(pointer_diff[1]), .Y(diff_pair_n[0]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_1 (.A(pointer_diff[2]), .B(pointer_diff[3]), .Y(diff_pair_n[1]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_2 (.A(pointer_diff[4]), .B(pointer_diff[5]), .Y(diff_pair_n[2]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_3 (.A(pointer_diff[6]), .B(pointer_diff[7]), .Y(diff_pair_n[3]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_4 (.A(pointer_diff[8]), .B(pointer_diff[9]), .Y(diff_pair_n[4]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_5 (.A(pointer_diff[10]), .B(pointer_diff[11]), .Y(diff_pair_n[5]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_6 (.A(pointer_diff[12]), .B(pointer_diff[13]), .Y(diff_pair_n[6]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_7 (.A(pointer_diff[14]), .B(pointer_diff[15]), .Y(diff_pair_n[7]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_8 (.A(pointer_diff[16]), .B(pointer_diff[17]), .Y(diff_pair_n[8]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_9 (.A(pointer_diff[18]), .B(pointer_diff[19]), .Y(diff_pair_n[9]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_10 (.A(pointer_diff[20]), .B(pointer_diff[21]), .Y(diff_pair_n[10]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_11 (.A(pointer_diff[22]), .B(pointer_diff[23]), .Y(diff_pair_n[11]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_12 (.A(pointer_diff[24]), .B(pointer_diff[25]), .Y(diff_pair_n[12]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_13 (.A(pointer_diff[26]), .B(pointer_diff[27]), .Y(diff_pair_n[13]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_14 (.A(pointer_diff[28]), .B(pointer_diff[29]), .Y(diff_pair_n[14]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_pair_n_15 (.A(pointer_diff[30]), .B(pointer_diff[31]), .Y(diff_pair_n[15]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_4_0 (.A(diff_pair_n[0]), .B(diff_pair_n[1]), .Y(diff_4[0]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_4_1 (.A(diff_pair_n[2]), .B(diff_pair_n[3]), .Y(diff_4[1]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_4_2 (.A(diff_pair_n[4]), .B(diff_pair_n[5]), .Y(diff_4[2]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_4_3 (.A(diff_pair_n[6]), .B(diff_pair_n[7]), .Y(diff_4[3]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_4_4 (.A(diff_pair_n[8]), .B(diff_pair_n[9]), .Y(diff_4[4]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_4_5 (.A(diff_pair_n[10]), .B(diff_pair_n[11]), .Y(diff_4[5]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_4_6 (.A(diff_pair_n[12]), .B(diff_pair_n[13]), .Y(diff_4[6]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_4_7 (.A(diff_pair_n[14]), .B(diff_pair_n[15]), .Y(diff_4[7]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_8_n_0 (.A(diff_4[0]), .B(diff_4[1]), .Y(diff_8_n[0]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_8_n_1 (.A(diff_4[2]), .B(diff_4[3]), .Y(diff_8_n[1]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_8_n_2 (.A(diff_4[4]), .B(diff_4[5]), .Y(diff_8_n[2]));
  NOR2x1_ASAP7_75t_R eco1_cell_diff_8_n_3 (.A(diff_4[6]), .B(diff_4[7]), .Y(diff_8_n[3]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_16_0 (.A(diff_8_n[0]), .B(diff_8_n[1]), .Y(diff_16[0]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_16_1 (.A(diff_8_n[2]), .B(diff_8_n[3]), .Y(diff_16[1]));
  NOR3x1_ASAP7_75t_R eco1_cell_log_window_n (.A(diff_16[0]), .B(diff_16[1]), .C(log_pending), .Y(log_window_n));

  // Refusal, as BUSY
  NOR2x1_ASAP7_75t_R eco1_cell_restore_hit (.A(restore_select_n), .B(restore_window_n), .Y(restore_hit));
  NOR2x1_ASAP7_75t_R eco1_cell_log_hit (.A(log_select_n), .B(log_window_n), .Y(log_hit));
  NOR2x1_ASAP7_75t_R eco1_cell_register_refused_n (.A(restore_hit), .B(log_hit), .Y(register_refused_n));
  NOR3x1_ASAP7_75t_R eco1_cell_write_refused (.A(op_write_n), .B(addr_high_n), .C(register_refused_n), .Y(write_refused));
  OR2x2_ASAP7_75t_R eco1_cell_status_busy (.A(status_busy), .B(write_refused), .Y(status_busy_eco));

endmodule
