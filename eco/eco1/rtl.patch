--- a/rtl/dambulla_lmse.sv
+++ b/rtl/dambulla_lmse.sv
@@ -258,6 +258,8 @@
   logic               log_drop;
   logic               drain_req;
   logic               drain_done;
+  logic               filter_compare_valid;
+  logic               filter_compare_enabled;
 
   // --------------------------------------------------------------------------
   // Units
@@ -306,6 +308,9 @@
     .log_issue           (log_issue),
     .log_tail            (log_tail),
     .log_status          (log_status),
+    .filter_compare_valid   (filter_compare_valid),
+    .filter_compare_enabled (filter_compare_enabled),
+    .filter_accept       (log_accept),
     .cf_req              (cf_req),
     .cf_write            (cf_write),
     .cf_table            (cf_table),
@@ -498,6 +503,8 @@
     .log_stall         (log_stall),
     .log_accept        (log_accept),
     .log_accept_tag    (log_accept_tag),
+    .compare_valid     (filter_compare_valid),
+    .compare_enabled   (filter_compare_enabled),
     .log_drop          (log_drop)
   );
 
--- a/rtl/lmse_cfg.sv
+++ b/rtl/lmse_cfg.sv
@@ -53,6 +53,9 @@
   input  logic [31:0]  log_issue,
   input  logic [31:0]  log_tail,
   input  logic [63:0]  log_status,
+  input  logic         filter_compare_valid,
+  input  logic         filter_compare_enabled,
+  input  logic         filter_accept,
 
   // table access
   output logic         cf_req,
@@ -186,6 +189,8 @@
   logic       write_allowed;
   logic       read_allowed;
   logic [3:0] status;
+  logic [3:0] status_decoded;
+  logic       status_busy_guarded;
 
   assign has_data_word = (opcode == OP_REG_WRITE) | (opcode == OP_TABLE_WRITE);
   assign has_read_data = (opcode == OP_REG_READ) | (opcode == OP_TABLE_READ);
@@ -214,21 +219,42 @@
 
   always_comb begin
     unique case (opcode)
-      OP_REG_WRITE:    status = write_allowed ? STATUS_OK : STATUS_ERROR;
-      OP_REG_READ:     status = read_allowed ? STATUS_OK : STATUS_ERROR;
+      OP_REG_WRITE:    status_decoded = write_allowed ? STATUS_OK : STATUS_ERROR;
+      OP_REG_READ:     status_decoded = read_allowed ? STATUS_OK : STATUS_ERROR;
       OP_TABLE_WRITE,
-      OP_TABLE_READ:   status = (table_select != 2'd3) ? STATUS_OK : STATUS_ERROR;
+      OP_TABLE_READ:   status_decoded = (table_select != 2'd3) ? STATUS_OK : STATUS_ERROR;
       OP_SAVE,
-      OP_RESTORE:      status = (save_busy | restore_busy) ? STATUS_BUSY : STATUS_OK;
+      OP_RESTORE:      status_decoded = (save_busy | restore_busy) ? STATUS_BUSY : STATUS_OK;
       OP_QUIESCE,
-      OP_RESUME:       status = quiesce_busy ? STATUS_BUSY : STATUS_OK;
-      OP_FILTER_CLEAR: status = filter_clear_busy ? STATUS_BUSY : STATUS_OK;
+      OP_RESUME:       status_decoded = quiesce_busy ? STATUS_BUSY : STATUS_OK;
+      OP_FILTER_CLEAR: status_decoded = filter_clear_busy ? STATUS_BUSY : STATUS_OK;
       OP_LOG_FLUSH,
-      OP_ABORT:        status = STATUS_OK;
-      default:         status = STATUS_ERROR;
+      OP_ABORT:        status_decoded = STATUS_OK;
+      default:         status_decoded = STATUS_ERROR;
     endcase
   end
 
+  // A write of a register that a running restore or the log reads again is
+  // refused with BUSY and changes nothing
+  lmse_write_guard u_write_guard (
+    .word0_opcode           (request_word[0][63:60]),
+    .word0_address          (request_word[0][7:0]),
+    .word1_opcode           (request_word[1][63:60]),
+    .word1_address          (request_word[1][7:0]),
+    .read_pointer           (rd_ptr),
+    .status_busy            (status_decoded[0]),
+    .restore_start          (cmd_restore),
+    .restore_busy           (restore_busy),
+    .filter_compare_valid   (filter_compare_valid),
+    .filter_compare_enabled (filter_compare_enabled),
+    .filter_accept          (filter_accept),
+    .log_reserve            (log_reserve),
+    .log_tail               (log_tail),
+    .status_busy_guarded    (status_busy_guarded)
+  );
+
+  assign status = {status_decoded[3:1], status_busy_guarded};
+
   // --------------------------------------------------------------------------
   // Execute
   // --------------------------------------------------------------------------
--- a/rtl/lmse_dirty_filter.sv
+++ b/rtl/lmse_dirty_filter.sv
@@ -23,7 +23,9 @@
   input  logic         log_stall,
   output logic         log_accept,
   output logic [47:0]  log_accept_tag,
-  output logic         log_drop
+  output logic         log_drop,
+  output logic         compare_valid,
+  output logic         compare_enabled
 );
 
   localparam int SETS = 128;
@@ -275,4 +277,8 @@
   assign log_accept     = w_valid;
   assign log_accept_tag = w_tag;
 
+  // Compare stage, for the configuration unit's write guard
+  assign compare_valid   = e2_valid;
+  assign compare_enabled = e2_enabled;
+
 endmodule
--- /dev/null
+++ b/rtl/lmse_write_guard.sv
@@ -0,0 +1,51 @@
+// ============================================================================
+// lmse_write_guard.sv : refusal of register writes during an operation
+// ============================================================================
+
+module lmse_write_guard (
+  input  logic [3:0]  word0_opcode,
+  input  logic [7:0]  word0_address,
+  input  logic [3:0]  word1_opcode,
+  input  logic [7:0]  word1_address,
+  input  logic        read_pointer,
+  input  logic        status_busy,
+  input  logic        restore_start,
+  input  logic        restore_busy,
+  input  logic        filter_compare_valid,
+  input  logic        filter_compare_enabled,
+  input  logic        filter_accept,
+  input  logic [31:0] log_reserve,
+  input  logic [31:0] log_tail,
+  output logic        status_busy_guarded
+);
+
+  logic [3:0] opcode;
+  logic [7:0] address;
+  logic       restore_window;
+  logic       log_window;
+  logic       restore_register;
+  logic       log_register;
+  logic       write_refused;
+
+  // Request at the read pointer
+  assign opcode  = read_pointer ? word1_opcode : word0_opcode;
+  assign address = read_pointer ? word1_address : word0_address;
+
+  // The restore's window opens with the start pulse and closes when busy
+  // falls with the final status. The log's is open while an accepted entry
+  // waits for its write response, or a logged event in the filter can still
+  // reserve one.
+  assign restore_window = restore_start | restore_busy;
+  assign log_window     = (filter_compare_valid & filter_compare_enabled) | filter_accept
+                        | (log_reserve != log_tail);
+
+  // RESTORE_BASE, RESTORE_LINES; LOG_BASE, LOG_SIZE
+  assign restore_register = (address == 8'h03) | (address == 8'h04);
+  assign log_register     = (address == 8'h0C) | (address == 8'h0D);
+
+  assign write_refused = (opcode == 4'h1)
+                       & ((restore_register & restore_window) | (log_register & log_window));
+
+  assign status_busy_guarded = status_busy | write_refused;
+
+endmodule
