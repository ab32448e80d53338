// ============================================================================
// eco1_patch.v : gates of functional ECO 1 on the frozen netlist
// ============================================================================

// Every input is a net of the frozen netlist, and status_busy_eco takes the
// place of status_busy at its loads. Names ending in _n carry the inverse,
// as the flops give QN only.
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

  logic        op_high, op_write, addr_765, addr_high_zero, addr_low_11, addr_low_00;
  logic        header_2, addr_low_34, addr_32_11;
  logic        restore_window, log_pending, log_window;
  logic [31:0] pointer_diff;
  logic [7:0]  diff_quarter;
  logic [1:0]  diff_half;
  logic        restore_refused, log_refused, register_refused, write_refused;

  // REG_WRITE, addresses 0x03-0x04 and 0x0C-0x0D
  NOR2x1_ASAP7_75t_R eco1_cell_op_high (.A(header_62), .B(header_n60), .Y(op_high));
  AND3x1_ASAP7_75t_R eco1_cell_op_write (.A(header_n63), .B(header_n61), .C(op_high), .Y(op_write));
  NOR3x1_ASAP7_75t_R eco1_cell_addr_765 (.A(header_7), .B(header_6), .C(header_5), .Y(addr_765));
  AND2x2_ASAP7_75t_R eco1_cell_addr_high_zero (.A(addr_765), .B(header_n4), .Y(addr_high_zero));
  NOR2x1_ASAP7_75t_R eco1_cell_addr_low_11 (.A(header_n1), .B(header_n0), .Y(addr_low_11));
  AND2x2_ASAP7_75t_R eco1_cell_addr_low_00 (.A(header_n1), .B(header_n0), .Y(addr_low_00));
  INVx1_ASAP7_75t_R eco1_cell_header_2 (.A(header_n2), .Y(header_2));
  AO22x1_ASAP7_75t_R eco1_cell_addr_low_34 (.A1(header_n2), .A2(addr_low_11), .B1(header_2), .B2(addr_low_00), .Y(addr_low_34));
  NOR2x1_ASAP7_75t_R eco1_cell_addr_32_11 (.A(header_n3), .B(header_n2), .Y(addr_32_11));

  // Restore window
  NAND2x1_ASAP7_75t_R eco1_cell_restore_window (.A(restore_start_n), .B(restore_busy_n), .Y(restore_window));

  // Log window
  OAI21x1_ASAP7_75t_R eco1_cell_log_pending (.A1(filter_e2_valid_n), .A2(filter_e2_enabled_n), .B(filter_accept_n), .Y(log_pending));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_0 (.A(reserve_n[0]), .B(tail_n[0]), .Y(pointer_diff[0]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_1 (.A(reserve_n[1]), .B(tail_n[1]), .Y(pointer_diff[1]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_2 (.A(reserve_n[2]), .B(tail_n[2]), .Y(pointer_diff[2]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_3 (.A(reserve_n[3]), .B(tail_n[3]), .Y(pointer_diff[3]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_4 (.A(reserve_n[4]), .B(tail_n[4]), .Y(pointer_diff[4]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_5 (.A(reserve_n[5]), .B(tail_n[5]), .Y(pointer_diff[5]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_6 (.A(reserve_n[6]), .B(tail_n[6]), .Y(pointer_diff[6]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_7 (.A(reserve_n[7]), .B(tail_n[7]), .Y(pointer_diff[7]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_8 (.A(reserve_n[8]), .B(tail_n[8]), .Y(pointer_diff[8]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_9 (.A(reserve_n[9]), .B(tail_n[9]), .Y(pointer_diff[9]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_10 (.A(reserve_n[10]), .B(tail_n[10]), .Y(pointer_diff[10]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_11 (.A(reserve_n[11]), .B(tail_n[11]), .Y(pointer_diff[11]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_12 (.A(reserve_n[12]), .B(tail_n[12]), .Y(pointer_diff[12]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_13 (.A(reserve_n[13]), .B(tail_n[13]), .Y(pointer_diff[13]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_14 (.A(reserve_n[14]), .B(tail_n[14]), .Y(pointer_diff[14]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_15 (.A(reserve_n[15]), .B(tail_n[15]), .Y(pointer_diff[15]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_16 (.A(reserve_n[16]), .B(tail_n[16]), .Y(pointer_diff[16]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_17 (.A(reserve_n[17]), .B(tail_n[17]), .Y(pointer_diff[17]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_18 (.A(reserve_n[18]), .B(tail_n[18]), .Y(pointer_diff[18]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_19 (.A(reserve_n[19]), .B(tail_n[19]), .Y(pointer_diff[19]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_20 (.A(reserve_n[20]), .B(tail_n[20]), .Y(pointer_diff[20]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_21 (.A(reserve_n[21]), .B(tail_n[21]), .Y(pointer_diff[21]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_22 (.A(reserve_n[22]), .B(tail_n[22]), .Y(pointer_diff[22]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_23 (.A(reserve_n[23]), .B(tail_n[23]), .Y(pointer_diff[23]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_24 (.A(reserve_n[24]), .B(tail_n[24]), .Y(pointer_diff[24]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_25 (.A(reserve_n[25]), .B(tail_n[25]), .Y(pointer_diff[25]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_26 (.A(reserve_n[26]), .B(tail_n[26]), .Y(pointer_diff[26]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_27 (.A(reserve_n[27]), .B(tail_n[27]), .Y(pointer_diff[27]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_28 (.A(reserve_n[28]), .B(tail_n[28]), .Y(pointer_diff[28]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_29 (.A(reserve_n[29]), .B(tail_n[29]), .Y(pointer_diff[29]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_30 (.A(reserve_n[30]), .B(tail_n[30]), .Y(pointer_diff[30]));
  XOR2x1_ASAP7_75t_R eco1_cell_pointer_diff_31 (.A(reserve_n[31]), .B(tail_n[31]), .Y(pointer_diff[31]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_quarter_0 (.A(pointer_diff[0]), .B(pointer_diff[1]), .C(pointer_diff[2]), .D(pointer_diff[3]), .Y(diff_quarter[0]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_quarter_1 (.A(pointer_diff[4]), .B(pointer_diff[5]), .C(pointer_diff[6]), .D(pointer_diff[7]), .Y(diff_quarter[1]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_quarter_2 (.A(pointer_diff[8]), .B(pointer_diff[9]), .C(pointer_diff[10]), .D(pointer_diff[11]), .Y(diff_quarter[2]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_quarter_3 (.A(pointer_diff[12]), .B(pointer_diff[13]), .C(pointer_diff[14]), .D(pointer_diff[15]), .Y(diff_quarter[3]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_quarter_4 (.A(pointer_diff[16]), .B(pointer_diff[17]), .C(pointer_diff[18]), .D(pointer_diff[19]), .Y(diff_quarter[4]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_quarter_5 (.A(pointer_diff[20]), .B(pointer_diff[21]), .C(pointer_diff[22]), .D(pointer_diff[23]), .Y(diff_quarter[5]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_quarter_6 (.A(pointer_diff[24]), .B(pointer_diff[25]), .C(pointer_diff[26]), .D(pointer_diff[27]), .Y(diff_quarter[6]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_quarter_7 (.A(pointer_diff[28]), .B(pointer_diff[29]), .C(pointer_diff[30]), .D(pointer_diff[31]), .Y(diff_quarter[7]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_half_0 (.A(diff_quarter[0]), .B(diff_quarter[1]), .C(diff_quarter[2]), .D(diff_quarter[3]), .Y(diff_half[0]));
  OR4x1_ASAP7_75t_R eco1_cell_diff_half_1 (.A(diff_quarter[4]), .B(diff_quarter[5]), .C(diff_quarter[6]), .D(diff_quarter[7]), .Y(diff_half[1]));
  OR3x1_ASAP7_75t_R eco1_cell_log_window (.A(diff_half[0]), .B(diff_half[1]), .C(log_pending), .Y(log_window));

  // Refusal, as BUSY
  AND3x1_ASAP7_75t_R eco1_cell_restore_refused (.A(header_n3), .B(addr_low_34), .C(restore_window), .Y(restore_refused));
  AND3x1_ASAP7_75t_R eco1_cell_log_refused (.A(addr_32_11), .B(header_n1), .C(log_window), .Y(log_refused));
  OR2x2_ASAP7_75t_R eco1_cell_register_refused (.A(restore_refused), .B(log_refused), .Y(register_refused));
  AND3x1_ASAP7_75t_R eco1_cell_write_refused (.A(op_write), .B(addr_high_zero), .C(register_refused), .Y(write_refused));
  OR2x2_ASAP7_75t_R eco1_cell_status_busy (.A(status_busy), .B(write_refused), .Y(status_busy_eco));

endmodule
