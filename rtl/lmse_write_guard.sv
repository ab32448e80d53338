// ============================================================================
// lmse_write_guard.sv : refusal of register writes during an operation
// ============================================================================

module lmse_write_guard (
  input  logic [3:0]  word0_opcode,
  input  logic [7:0]  word0_address,
  input  logic [3:0]  word1_opcode,
  input  logic [7:0]  word1_address,
  input  logic        read_pointer,
  input  logic        status_busy,
  input  logic        restore_start,
  input  logic        restore_busy,
  input  logic        filter_compare_valid,
  input  logic        filter_compare_enabled,
  input  logic        filter_accept,
  input  logic [31:0] log_reserve,
  input  logic [31:0] log_tail,
  output logic        status_busy_guarded
);

  logic [3:0] opcode;
  logic [7:0] address;
  logic       restore_window;
  logic       log_window;
  logic       restore_register;
  logic       log_register;
  logic       write_refused;

  // Request at the read pointer
  assign opcode  = read_pointer ? word1_opcode : word0_opcode;
  assign address = read_pointer ? word1_address : word0_address;

  // The restore's window opens with the start pulse and closes when busy
  // falls with the final status. The log's is open while an accepted entry
  // waits for its write response, or a logged event in the filter can still
  // reserve one.
  assign restore_window = restore_start | restore_busy;
  assign log_window     = (filter_compare_valid & filter_compare_enabled) | filter_accept
                        | (log_reserve != log_tail);

  // RESTORE_BASE, RESTORE_LINES; LOG_BASE, LOG_SIZE
  assign restore_register = (address == 8'h03) | (address == 8'h04);
  assign log_register     = (address == 8'h0C) | (address == 8'h0D);

  assign write_refused = (opcode == 4'h1)
                       & ((restore_register & restore_window) | (log_register & log_window));

  assign status_busy_guarded = status_busy | write_refused;

endmodule
