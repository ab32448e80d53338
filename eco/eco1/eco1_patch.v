// ============================================================================
// eco1_patch.v : gates of functional ECO 1 on the frozen netlist
// ============================================================================

// Every input is a net of the frozen netlist, and status_busy_eco takes the
// place of status_busy at its loads. Names ending in _n carry the inverse,
// as the flops give QN only. The pointer compare is a tree of two-input
// inverting gates, and the late compare enters the BUSY bit through two
// gates only: the request decode, the restore window, the filter's pending
// event and the old BUSY bit are merged ahead of it. A tree of four-input
// ORs reached the BUSY bit 146 ps too late for the register enables behind
// it, and a tree with the refusal merged after the compare 252 ps too late.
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
  logic        addr_low_34, restore_open_n, addr_32_11, log_select_n;
  logic        restore_window, log_pending, log_pending_far;
  logic        log_write, restore_hit, early_busy_n;
  logic [31:0] pointer_eq;
  logic [15:0] diff_2;
  logic [7:0]  eq_4;
  logic [3:0]  diff_8;
  logic [1:0]  log_hit_n;

  // REG_WRITE, addresses 0x03-0x04 in the restore window and 0x0C-0x0D
  NOR2x1_ASAP7_75t_R eco1_cell_op_high (.A(header_62), .B(header_n60), .Y(op_high));
  NAND3x1_ASAP7_75t_R eco1_cell_op_write_n (.A(header_n63), .B(header_n61), .C(op_high), .Y(op_write_n));
  NOR3x1_ASAP7_75t_R eco1_cell_addr_765 (.A(header_7), .B(header_6), .C(header_5), .Y(addr_765));
  NAND2x1_ASAP7_75t_R eco1_cell_addr_high_n (.A(addr_765), .B(header_n4), .Y(addr_high_n));
  NOR2x1_ASAP7_75t_R eco1_cell_addr_low_11 (.A(header_n1), .B(header_n0), .Y(addr_low_11));
  AND2x2_ASAP7_75t_R eco1_cell_addr_low_00 (.A(header_n1), .B(header_n0), .Y(addr_low_00));
  INVx1_ASAP7_75t_R eco1_cell_header_2 (.A(header_n2), .Y(header_2));
  AO22x1_ASAP7_75t_R eco1_cell_addr_low_34 (.A1(header_n2), .A2(addr_low_11), .B1(header_2), .B2(addr_low_00), .Y(addr_low_34));
  NOR2x1_ASAP7_75t_R eco1_cell_addr_32_11 (.A(header_n3), .B(header_n2), .Y(addr_32_11));
  NAND2x1_ASAP7_75t_R eco1_cell_log_select_n (.A(addr_32_11), .B(header_n1), .Y(log_select_n));


  // Restore window, and a restore register within it
  NAND2x1_ASAP7_75t_R eco1_cell_restore_window (.A(restore_start_n), .B(restore_busy_n), .Y(restore_window));
  NAND3x1_ASAP7_75t_R eco1_cell_restore_open_n (.A(header_n3), .B(addr_low_34), .C(restore_window), .Y(restore_open_n));

  // Log window: an event in the filter that can still reserve an entry (the
  // filter lies some 120 um from the configuration unit, hence the buffer),
  // or the reserve pointer away from the tail pointer
  OAI21x1_ASAP7_75t_R eco1_cell_log_pending (.A1(filter_e2_valid_n), .A2(filter_e2_enabled_n), .B(filter_accept_n), .Y(log_pending));
  BUFx4f_ASAP7_75t_R eco1_cell_log_pending_far (.A(log_pending), .Y(log_pending_far));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_0 (.A(reserve_n[0]), .B(tail_n[0]), .Y(pointer_eq[0]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_1 (.A(reserve_n[1]), .B(tail_n[1]), .Y(pointer_eq[1]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_2 (.A(reserve_n[2]), .B(tail_n[2]), .Y(pointer_eq[2]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_3 (.A(reserve_n[3]), .B(tail_n[3]), .Y(pointer_eq[3]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_4 (.A(reserve_n[4]), .B(tail_n[4]), .Y(pointer_eq[4]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_5 (.A(reserve_n[5]), .B(tail_n[5]), .Y(pointer_eq[5]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_6 (.A(reserve_n[6]), .B(tail_n[6]), .Y(pointer_eq[6]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_7 (.A(reserve_n[7]), .B(tail_n[7]), .Y(pointer_eq[7]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_8 (.A(reserve_n[8]), .B(tail_n[8]), .Y(pointer_eq[8]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_9 (.A(reserve_n[9]), .B(tail_n[9]), .Y(pointer_eq[9]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_10 (.A(reserve_n[10]), .B(tail_n[10]), .Y(pointer_eq[10]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_11 (.A(reserve_n[11]), .B(tail_n[11]), .Y(pointer_eq[11]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_12 (.A(reserve_n[12]), .B(tail_n[12]), .Y(pointer_eq[12]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_13 (.A(reserve_n[13]), .B(tail_n[13]), .Y(pointer_eq[13]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_14 (.A(reserve_n[14]), .B(tail_n[14]), .Y(pointer_eq[14]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_15 (.A(reserve_n[15]), .B(tail_n[15]), .Y(pointer_eq[15]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_16 (.A(reserve_n[16]), .B(tail_n[16]), .Y(pointer_eq[16]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_17 (.A(reserve_n[17]), .B(tail_n[17]), .Y(pointer_eq[17]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_18 (.A(reserve_n[18]), .B(tail_n[18]), .Y(pointer_eq[18]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_19 (.A(reserve_n[19]), .B(tail_n[19]), .Y(pointer_eq[19]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_20 (.A(reserve_n[20]), .B(tail_n[20]), .Y(pointer_eq[20]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_21 (.A(reserve_n[21]), .B(tail_n[21]), .Y(pointer_eq[21]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_22 (.A(reserve_n[22]), .B(tail_n[22]), .Y(pointer_eq[22]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_23 (.A(reserve_n[23]), .B(tail_n[23]), .Y(pointer_eq[23]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_24 (.A(reserve_n[24]), .B(tail_n[24]), .Y(pointer_eq[24]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_25 (.A(reserve_n[25]), .B(tail_n[25]), .Y(pointer_eq[25]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_26 (.A(reserve_n[26]), .B(tail_n[26]), .Y(pointer_eq[26]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_27 (.A(reserve_n[27]), .B(tail_n[27]), .Y(pointer_eq[27]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_28 (.A(reserve_n[28]), .B(tail_n[28]), .Y(pointer_eq[28]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_29 (.A(reserve_n[29]), .B(tail_n[29]), .Y(pointer_eq[29]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_30 (.A(reserve_n[30]), .B(tail_n[30]), .Y(pointer_eq[30]));
  XNOR2x2_ASAP7_75t_R eco1_cell_pointer_eq_31 (.A(reserve_n[31]), .B(tail_n[31]), .Y(pointer_eq[31]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_0 (.A(pointer_eq[0]), .B(pointer_eq[1]), .Y(diff_2[0]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_1 (.A(pointer_eq[2]), .B(pointer_eq[3]), .Y(diff_2[1]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_2 (.A(pointer_eq[4]), .B(pointer_eq[5]), .Y(diff_2[2]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_3 (.A(pointer_eq[6]), .B(pointer_eq[7]), .Y(diff_2[3]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_4 (.A(pointer_eq[8]), .B(pointer_eq[9]), .Y(diff_2[4]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_5 (.A(pointer_eq[10]), .B(pointer_eq[11]), .Y(diff_2[5]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_6 (.A(pointer_eq[12]), .B(pointer_eq[13]), .Y(diff_2[6]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_7 (.A(pointer_eq[14]), .B(pointer_eq[15]), .Y(diff_2[7]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_8 (.A(pointer_eq[16]), .B(pointer_eq[17]), .Y(diff_2[8]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_9 (.A(pointer_eq[18]), .B(pointer_eq[19]), .Y(diff_2[9]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_10 (.A(pointer_eq[20]), .B(pointer_eq[21]), .Y(diff_2[10]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_11 (.A(pointer_eq[22]), .B(pointer_eq[23]), .Y(diff_2[11]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_12 (.A(pointer_eq[24]), .B(pointer_eq[25]), .Y(diff_2[12]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_13 (.A(pointer_eq[26]), .B(pointer_eq[27]), .Y(diff_2[13]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_14 (.A(pointer_eq[28]), .B(pointer_eq[29]), .Y(diff_2[14]));
  NAND2x1_ASAP7_75t_R eco1_cell_diff_2_15 (.A(pointer_eq[30]), .B(pointer_eq[31]), .Y(diff_2[15]));
  NOR2x1_ASAP7_75t_R eco1_cell_eq_4_0 (.A(diff_2[0]), .B(diff_2[1]), .Y(eq_4[0]));
  NOR2x1_ASAP7_75t_R eco1_cell_eq_4_1 (.A(diff_2[2]), .B(diff_2[3]), .Y(eq_4[1]));
  NOR2x1_ASAP7_75t_R eco1_cell_eq_4_2 (.A(diff_2[4]), .B(diff_2[5]), .Y(eq_4[2]));
  NOR2x1_ASAP7_75t_R eco1_cell_eq_4_3 (.A(diff_2[6]), .B(diff_2[7]), .Y(eq_4[3]));
  NOR2x1_ASAP7_75t_R eco1_cell_eq_4_4 (.A(diff_2[8]), .B(diff_2[9]), .Y(eq_4[4]));
  NOR2x1_ASAP7_75t_R eco1_cell_eq_4_5 (.A(diff_2[10]), .B(diff_2[11]), .Y(eq_4[5]));
  NOR2x1_ASAP7_75t_R eco1_cell_eq_4_6 (.A(diff_2[12]), .B(diff_2[13]), .Y(eq_4[6]));
  NOR2x1_ASAP7_75t_R eco1_cell_eq_4_7 (.A(diff_2[14]), .B(diff_2[15]), .Y(eq_4[7]));
  NAND2x1p5_ASAP7_75t_R eco1_cell_diff_8_0 (.A(eq_4[0]), .B(eq_4[1]), .Y(diff_8[0]));
  NAND2x1p5_ASAP7_75t_R eco1_cell_diff_8_1 (.A(eq_4[2]), .B(eq_4[3]), .Y(diff_8[1]));
  NAND2x1p5_ASAP7_75t_R eco1_cell_diff_8_2 (.A(eq_4[4]), .B(eq_4[5]), .Y(diff_8[2]));
  NAND2x1p5_ASAP7_75t_R eco1_cell_diff_8_3 (.A(eq_4[6]), .B(eq_4[7]), .Y(diff_8[3]));

  // Refusal, as BUSY: everything but the pointer compare is merged first
  NOR3x1_ASAP7_75t_R eco1_cell_log_write (.A(op_write_n), .B(addr_high_n), .C(log_select_n), .Y(log_write));
  NOR3x1_ASAP7_75t_R eco1_cell_restore_hit (.A(op_write_n), .B(addr_high_n), .C(restore_open_n), .Y(restore_hit));
  AOI211x1_ASAP7_75t_R eco1_cell_early_busy_n (.A1(log_write), .A2(log_pending_far), .B(status_busy), .C(restore_hit), .Y(early_busy_n));
  OAI21x1_ASAP7_75t_R eco1_cell_log_hit_n_0 (.A1(diff_8[0]), .A2(diff_8[1]), .B(log_write), .Y(log_hit_n[0]));
  OAI21x1_ASAP7_75t_R eco1_cell_log_hit_n_1 (.A1(diff_8[2]), .A2(diff_8[3]), .B(log_write), .Y(log_hit_n[1]));
  NAND3x1_ASAP7_75t_R eco1_cell_status_busy (.A(early_busy_n), .B(log_hit_n[0]), .C(log_hit_n[1]), .Y(status_busy_eco));

endmodule
