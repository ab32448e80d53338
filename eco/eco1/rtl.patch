--- a/rtl/dambulla_lmse.sv
+++ b/rtl/dambulla_lmse.sv
@@ -258,6 +258,7 @@
   logic               log_drop;
   logic               drain_req;
   logic               drain_done;
+  logic               log_pending;
 
   // --------------------------------------------------------------------------
   // Units
@@ -306,6 +307,7 @@
     .log_issue           (log_issue),
     .log_tail            (log_tail),
     .log_status          (log_status),
+    .log_pending         (log_pending),
     .cf_req              (cf_req),
     .cf_write            (cf_write),
     .cf_table            (cf_table),
@@ -498,6 +500,7 @@
     .log_stall         (log_stall),
     .log_accept        (log_accept),
     .log_accept_tag    (log_accept_tag),
+    .log_pending       (log_pending),
     .log_drop          (log_drop)
   );
 
--- a/rtl/lmse_cfg.sv
+++ b/rtl/lmse_cfg.sv
@@ -53,6 +53,7 @@
   input  logic [31:0]  log_issue,
   input  logic [31:0]  log_tail,
   input  logic [63:0]  log_status,
+  input  logic         log_pending,
 
   // table access
   output logic         cf_req,
@@ -212,9 +213,25 @@
     endcase
   end
 
+  // Functional ECO 1: a write of a register that a running restore or the
+  // log reads again is refused with BUSY and changes nothing. The restore's
+  // window opens with the start pulse, in the cycle after RESTORE is
+  // accepted, and closes when busy falls with the final status. The log's
+  // window is open while an accepted entry is not yet answered by its write
+  // response, or a logged event in the filter can still reserve one.
+  logic restore_window;
+  logic log_window;
+  logic write_refused;
+
+  assign restore_window = cmd_restore | restore_busy;
+  assign log_window     = log_pending | (log_reserve != log_tail);
+  assign write_refused  = (((reg_addr == ADDR_RESTORE_BASE) | (reg_addr == ADDR_RESTORE_LINES))
+                           & restore_window)
+                        | (((reg_addr == ADDR_LOG_BASE) | (reg_addr == ADDR_LOG_SIZE)) & log_window);
+
   always_comb begin
     unique case (opcode)
-      OP_REG_WRITE:    status = write_allowed ? STATUS_OK : STATUS_ERROR;
+      OP_REG_WRITE:    status = ~write_allowed ? STATUS_ERROR : write_refused ? STATUS_BUSY : STATUS_OK;
       OP_REG_READ:     status = read_allowed ? STATUS_OK : STATUS_ERROR;
       OP_TABLE_WRITE,
       OP_TABLE_READ:   status = (table_select != 2'd3) ? STATUS_OK : STATUS_ERROR;
--- a/rtl/lmse_dirty_filter.sv
+++ b/rtl/lmse_dirty_filter.sv
@@ -23,7 +23,8 @@
   input  logic         log_stall,
   output logic         log_accept,
   output logic [47:0]  log_accept_tag,
-  output logic         log_drop
+  output logic         log_drop,
+  output logic         log_pending
 );
 
   localparam int SETS = 128;
@@ -275,4 +276,8 @@
   assign log_accept     = w_valid;
   assign log_accept_tag = w_tag;
 
+  // An event of a logged guest in the compare stage or the way update can
+  // still reserve a ring entry in this cycle or the next (functional ECO 1)
+  assign log_pending = (e2_valid & e2_enabled) | w_valid;
+
 endmodule
