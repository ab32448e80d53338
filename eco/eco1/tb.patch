--- a/tb/dambulla_lmse_tb.sv
+++ b/tb/dambulla_lmse_tb.sv
@@ -351,6 +351,7 @@
 
   task automatic monitor_dirty();
     if (dirty_valid && dirty_ready && rst_n && rst_q && checks_on) begin
+      int outcome = EVENT_UNKNOWN;
       if (ring_trial) begin
         event_t item;
         item.guest = dirty_guest;
@@ -358,9 +359,10 @@
         trial_events.push_back(item);
         trial_edges.push_back(cycle);
       end else begin
-        int outcome = ring.event_in(dirty_guest, dirty_page);
+        outcome = ring.event_in(dirty_guest, dirty_page);
         outcomes[outcome]++;
       end
+      event_outcome[cycle] = log_model_loose ? EVENT_UNKNOWN : outcome;
       dirty_accepted++;
       last_dirty_accept = cycle;
     end
@@ -368,10 +370,16 @@
       dirty_stalls++;
   endtask
 
+  longint dirty_not_before = 0;
+
   task automatic drive_dirty();
     event_t next;
     if (dirty_valid && !dirty_ready)
       return;
+    if (cycle < dirty_not_before) begin
+      dirty_valid <= 0;
+      return;
+    end
     if (dirty_mode == DIRTY_REPEAT && repeat_pool.size() != 0) begin
       next = repeat_pool[random_range(0, repeat_pool.size() - 1)];
       dirty_valid <= 1;
@@ -397,6 +405,18 @@
 
   localparam int ST_MODEL = -2;
 
+  // ==========================================================================
+  // Register windows
+  // ==========================================================================
+
+  // log window parts by the edge that begins each cycle
+  int     event_outcome [longint];
+  bit     busy_strict [longint];
+  bit     busy_loose  [longint];
+  longint acked_q          = 0;
+  bit     log_model_loose  = 0;
+  lmse_restore_window restore_window;
+
   class cfg_request;
     bit [3:0]  opcode;
     bit [7:0]  tag;
@@ -412,6 +432,23 @@
     bit        done;
     int        model_state;
 
+    // decision and window judgement
+    longint    not_before = 0;
+    int        data_gap   = 0;
+    longint    data_edge  = -1;
+    longint    rsp_edge   = -1;
+    bit        guarded    = 0;
+    bit        judged     = 0;
+    lmse_restore_window window;
+
+    function longint decided_low();
+      return two_words ? data_edge : header_edge;
+    endfunction
+
+    function longint decided_high();
+      return rsp_edge - 2;
+    endfunction
+
     function bit [63:0] header();
       return {opcode, tag, operand};
     endfunction
@@ -490,8 +527,22 @@
           quiesce_edge        = cycle;
         end
       end
+      OP_RESTORE: begin
+        if (request.expect_status == ST_OK) begin
+          restore_window = new();
+          restore_window.one_cycle = restore_lines < MIN_LINES || restore_lines > MAX_LINES;
+        end
+      end
+      OP_REG_WRITE: begin
+        if (restore_register(request.operand[7:0]) || log_register(request.operand[7:0])) begin
+          request.guarded = 1;
+          if (request.expect_status != ST_BUSY)
+            request.expect_status = ST_ANY;
+        end
+      end
       default: ;
     endcase
+    request.window = restore_window;
     if (request.expect_status == ST_MODEL)
       request.expect_status = status;
     request.model_state = quiesce.state;
@@ -503,9 +554,18 @@
     request.done_edge = cycle;
     if (request.opcode == OP_TABLE_WRITE && request.operand[13:12] < 2)
       tables.settle(entry_id(request.operand[12], request.operand[10:0]));
+    if (request.guarded)
+      judge_guarded(request);
     if (request.status != ST_OK)
       return;
     case (request.opcode)
+      OP_REG_READ: begin
+        if (request.window != null && (request.operand[7:0] == REG_RESTORE_RESULT || request.operand[7:0] == REG_STATUS)) begin
+          int result = request.operand[7:0] == REG_STATUS ? int'(request.rdata[7:4]) : int'(request.rdata[3:0]);
+          request.window.observe(result, request.decided_low(), request.decided_high());
+          judge_deferred();
+        end
+      end
       OP_TABLE_WRITE: begin
         if (request.operand[13:12] < 2)
           tables.entry[entry_id(request.operand[12], request.operand[10:0])] = value[31:0];
@@ -524,11 +584,16 @@
           end
           REG_QUIESCE_TIMEOUT: quiesce_timeout = int'(value[23:0]);
           REG_QUIESCE_RESULT:  if (value[4]) quiesce.protocol_error = 0;
-          8'h08, 8'h09, 8'h0A, 8'h0B:
-                               ring.enable[request.operand[1:0]] = value;
+          8'h08, 8'h09, 8'h0A, 8'h0B: begin
+            ring.enable[request.operand[1:0]] = value;
+            enable_written(request);
+          end
           REG_LOG_BASE: begin
             ring.base = value[47:0] & 48'hFFFF_FFFF_FFE0;
             ring.reset_pointers();
+            log_acked      = 0;
+            acked_q        = 0;
+            unwritten_lost = 0;
           end
           REG_LOG_SIZE:        ring.size_field = int'(value[4:0]);
           REG_LOG_HEAD:        ring.head = longint'(value[31:0]);
@@ -567,6 +632,7 @@
         if (request.two_words && cfg_word_index == 0) begin
           cfg_word_index = 1;
         end else begin
+          request.data_edge = cycle;
           cfg_word_index = 0;
           void'(cfg_outbox.pop_front());
         end
@@ -589,7 +655,8 @@
           void'(cfg_inflight.pop_front());
           cfg_complete(request);
         end else begin
-          request.status = int'(cfg_rsp_data[51:48]);
+          request.status   = int'(cfg_rsp_data[51:48]);
+          request.rsp_edge = cycle;
           if (cfg_rsp_data[63:60] != request.opcode || cfg_rsp_data[59:52] != request.tag || cfg_rsp_data[47:0] != 0)
             fail($sformatf("configuration response %h for opcode %h tag %h", cfg_rsp_data, request.opcode, request.tag));
           if (request.expect_status >= 0 && request.status != request.expect_status)
@@ -610,7 +677,10 @@
 
   task automatic drive_cfg();
     bit hold = cfg_req_valid && !cfg_req_ready && cfg_outbox.size() != 0;
-    if (cfg_outbox.size() != 0 && (hold || cfg_word_index == 1 || !chance(cfg_gap_pct))) begin
+    bit early = cfg_outbox.size() != 0 && !hold &&
+                (cfg_word_index == 0 ? cycle < cfg_outbox[0].not_before
+                                     : cycle < cfg_outbox[0].header_edge + cfg_outbox[0].data_gap);
+    if (cfg_outbox.size() != 0 && !early && (hold || cfg_word_index == 1 || !chance(cfg_gap_pct))) begin
       cfg_req_valid <= 1;
       cfg_req_data  <= cfg_word_index == 0 ? cfg_outbox[0].header() : cfg_outbox[0].data;
     end else begin
@@ -680,6 +750,8 @@
   longint restore_beats    = 0;
   longint read_bursts      = 0;
   longint last_b_edge      = 0;
+  longint last_aw_edge     = 0;
+  longint last_w_edge      = 0;
   longint last_save_b_edge = 0;
   longint last_r_edge      = 0;
   bit     ring_flags_loose = 0;
@@ -781,6 +853,7 @@
       ring_flags_loose = 1;
     end
     ring.drop_count_exact = 0;
+    log_model_loose       = 1;
     aw_queue.delete();
     b_queue.delete();
     w_queue.delete();
@@ -795,6 +868,10 @@
       return;
     end
 
+    if (axi_awvalid && axi_awready)
+      last_aw_edge = cycle;
+    if (axi_wvalid && axi_wready)
+      last_w_edge = cycle;
     if (axi_awvalid && axi_awready) begin
       write_burst burst = new();
       burst.line   = longint'(axi_awaddr) >> 5;
@@ -862,6 +939,86 @@
   endfunction
 
   // ==========================================================================
+  // Window judgement
+  // ==========================================================================
+
+  cfg_request deferred_writes [$];
+
+  task automatic monitor_windows();
+    longint through_now = log_acked;
+    if (axi_bvalid && axi_bready && b_queue.size() != 0 && b_queue[0].is_log && !b_queue[0].stale)
+      through_now += b_queue[0].entries.size();
+    if (ring_trial || log_model_loose || !axi_aresetn) begin
+      busy_strict[cycle] = 1;
+      busy_loose[cycle]  = 0;
+    end else begin
+      busy_strict[cycle] = ring.reserve != acked_q + unwritten_lost;
+      busy_loose[cycle]  = ring.reserve != through_now + unwritten_lost;
+    end
+    acked_q = log_acked;
+    if (busy_strict.exists(cycle - 4096)) begin
+      busy_strict.delete(cycle - 4096);
+      busy_loose.delete(cycle - 4096);
+    end
+    if (event_outcome.exists(cycle - 4096))
+      event_outcome.delete(cycle - 4096);
+  endtask
+
+  function automatic int log_state_of(longint at);
+    int pending [2];
+    for (int k = 0; k < 2; k++)
+      pending[k] = event_outcome.exists(at - 1 - k) ? event_window(event_outcome[at - 1 - k], k + 1) : WINDOW_CLOSED;
+    if (!busy_strict.exists(at))
+      return WINDOW_EITHER;
+    return log_window_state(pending, busy_strict[at], busy_loose[at]);
+  endfunction
+
+  function automatic int restore_write_status(cfg_request request);
+    if (request.window == null)
+      return ST_OK;
+    return request.window.status_of(request.decided_low(), request.decided_high());
+  endfunction
+
+  function automatic void judge_write(cfg_request request, int expected);
+    request.judged = 1;
+    if (expected != ST_ANY && request.status != expected)
+      fail($sformatf("REG_WRITE of register %h decided in cycles %0d to %0d: status %0d, window gives %0d",
+                     request.operand[7:0], request.decided_low(), request.decided_high(), request.status, expected));
+  endfunction
+
+  // Judges a guarded write once its response is in and its window known.
+  function automatic void judge_guarded(cfg_request request);
+    if (log_register(request.operand[7:0])) begin
+      int states [$];
+      for (longint at = request.decided_low(); at <= request.decided_high(); at++)
+        states.push_back(log_state_of(at));
+      judge_write(request, window_status(states));
+    end else if (request.window == null || request.window.closed()) begin
+      judge_write(request, restore_write_status(request));
+    end else begin
+      deferred_writes.push_back(request);
+    end
+  endfunction
+
+  function automatic void judge_deferred();
+    cfg_request waiting [$];
+    foreach (deferred_writes[i])
+      if (deferred_writes[i].window.closed())
+        judge_write(deferred_writes[i], restore_write_status(deferred_writes[i]));
+      else
+        waiting.push_back(deferred_writes[i]);
+    deferred_writes = waiting;
+  endfunction
+
+  // An enable write may have taken effect from the cycle after its first
+  // possible decision, so events accepted since then count either way.
+  function automatic void enable_written(cfg_request request);
+    for (longint at = request.decided_low() + 1; at <= cycle; at++)
+      if (event_outcome.exists(at))
+        event_outcome[at] = EVENT_UNKNOWN;
+  endfunction
+
+  // ==========================================================================
   // Resets
   // ==========================================================================
 
@@ -884,6 +1041,10 @@
     foreach (b_queue[i])
       b_queue[i].stale = 1;
 
+    if (restore_window != null && !restore_window.closed())
+      restore_window.final_high = cycle;
+    judge_deferred();
+    restore_window = null;
     tables.clear();
     ring.reset();
     quiesce.reset();
@@ -984,6 +1145,7 @@
     rst_n       <= rst_n_drive;
     axi_aresetn <= axi_aresetn_drive;
     lmse_model_pkg::cycle = cycle;
+    monitor_windows();
     monitor_reset();
     monitor_lookup();
     monitor_dirty();
@@ -1083,6 +1245,22 @@
       cfg_wait(request);
     endtask
 
+    // A register that a running operation reads again may refuse the
+    // write, which is then sent again while it is answered BUSY.
+    task automatic guarded_write(bit [7:0] address, bit [63:0] value, int bound = 6000);
+      cfg_request request;
+      int         n = 0;
+      do begin
+        request = cfg_issue(OP_REG_WRITE, {44'h0, address}, value);
+        cfg_wait(request);
+        if (request.status == ST_BUSY)
+          wait_cycles(6);
+        n += 10;
+      end while (request.status == ST_BUSY && n < bound);
+      if (request.status != ST_OK)
+        fail($sformatf("REG_WRITE of register %h answered %0d after %0d cycles of retries", address, request.status, n));
+    endtask
+
     task automatic reg_read(bit [7:0] address, output bit [63:0] value, input int expect_status = ST_OK);
       cfg_request request = cfg_issue(OP_REG_READ, {44'h0, address}, 0, expect_status);
       cfg_wait(request);
@@ -1305,8 +1483,8 @@
     // Start a restore. The write pass sees the image with any bit flip that
     // the memory applies after the first read of its line.
     task automatic start_restore(bit [7:0] target, bit [47:0] base, int n, bit verify_failure = 0, bit write_failure = 0);
-      reg_write(REG_RESTORE_BASE, {16'h0, base});
-      reg_write(REG_RESTORE_LINES, n);
+      guarded_write(REG_RESTORE_BASE, {16'h0, base});
+      guarded_write(REG_RESTORE_LINES, n);
       prepare_restore(target, base, n, verify_failure, write_failure);
       command(OP_RESTORE, {44'h0, target});
     endtask
@@ -1380,11 +1558,13 @@
     // ========================================================================
 
     task automatic setup_log(bit [47:0] base, int size);
-      reg_write(REG_LOG_SIZE, size);
-      reg_write(REG_LOG_BASE, {16'h0, base});
+      guarded_write(REG_LOG_SIZE, size);
+      guarded_write(REG_LOG_BASE, {16'h0, base});
       written_edge.delete();
-      log_acked      = 0;
-      unwritten_lost = 0;
+      log_acked       = 0;
+      acked_q         = 0;
+      unwritten_lost  = 0;
+      log_model_loose = 0;
     endtask
 
     task automatic enable_guest(bit [7:0] guest, bit on = 1);
@@ -2142,40 +2322,31 @@
     endfunction
 
     // RESTORE_LINES written from n to m during one pass, after the pass has
-    // read image line 8 and before it reads the line that m makes the
-    // trailer, or else the old trailer line
+    // read image line 8 and before it reads the trailer line. The write is
+    // refused, so the restore ends as it would without it.
     task automatic restore_lines_rewrite(bit [47:0] base, int n, int m, bit write_pass);
-      longint    first = longint'(base) >> 5;
-      int        reads = write_pass ? 2 : 1;
-      int        last  = (m >= MIN_LINES && m < n) ? m - 1 : n - 1;
-      int        waited = 0;
-      bit [63:0] value;
+      longint     first  = longint'(base) >> 5;
+      int         reads  = write_pass ? 2 : 1;
+      int         waited = 0;
+      bit [63:0]  value;
+      cfg_request request;
 
       start_restore(21, base, n);
-      restore_expect = rewrite_outcome(tables, memory_image(base, n), n, m, 21, write_pass);
       while (line_reads(first + 8) < reads && waited < 20000) begin
         @(posedge clk);
         waited++;
       end
-      reg_write(REG_RESTORE_LINES, m);
-      if (line_reads(first + last) >= reads)
-        fail($sformatf("RESTORE_LINES write to %0d landed after line %0d was read", m, last));
-
-      // a stalled pass has read every line and still runs
-      if (restore_expect.stalls) begin
-        waited = 0;
-        while (line_reads(first + n - 1) < reads && waited < 20000) begin
-          @(posedge clk);
-          waited++;
-        end
-        wait_cycles(300);
-        reg_read(REG_RESTORE_RESULT, value);
-        if (int'(value[3:0]) != (write_pass ? RST_WRITE : RST_VERIFY))
-          fail($sformatf("RESTORE_LINES rewritten to %0d: status %0d, expected the pass still running",
-                         m, value[3:0]));
-        command(OP_ABORT, 0);
-      end
+      request = cfg_issue(OP_REG_WRITE, {44'h0, REG_RESTORE_LINES}, m, ST_BUSY);
+      cfg_wait(request);
+      if (line_reads(first + n - 1) >= reads)
+        fail($sformatf("RESTORE_LINES write of %0d answered after line %0d was read", m, n - 1));
+      reg_read(REG_RESTORE_LINES, value);
+      if (value != 64'(n))
+        fail($sformatf("RESTORE_LINES reads %0d during the restore after a write of %0d, expected %0d", value, m, n));
       finish_restore(restore_expect.status);
+      reg_read(REG_RESTORE_LINES, value);
+      if (value != 64'(n))
+        fail($sformatf("RESTORE_LINES reads %0d after the restore, expected %0d", value, n));
     endtask
 
     task automatic verify_error(lmse_image image, int n, int expect_list [$], bit verify_failure = 0);
@@ -2516,7 +2687,8 @@
       reg_read(REG_LOG_ISSUE, issue);
       reg_read(REG_LOG_TAIL, tail);
       reg_read(REG_LOG_STATUS, status);
-      ring_trial = 0;
+      ring_trial      = 0;
+      log_model_loose = 1;
 
       accepted = longint'(reserve[31:0]);
       total    = trial_events.size();
@@ -2907,6 +3079,516 @@
     endtask
 
     // ========================================================================
+    // Request streams
+    // ========================================================================
+
+    localparam int STOP_FINAL  = 0;
+    localparam int STOP_TAKEN  = 1;
+    localparam int STOP_TAIL   = 2;
+    localparam int STOP_EVENTS = 3;
+
+    cfg_request stream [$];
+    longint     stream_tail = 0;
+
+    function automatic bit stream_done(int stop);
+      foreach (stream[i])
+        if (stream[i].done)
+          case (stop)
+            STOP_FINAL:  if (stream[i].status == ST_OK && stream[i].rdata[3:0] >= RST_DONE) return 1;
+            STOP_TAKEN:  if (stream[i].status == ST_OK) return 1;
+            STOP_TAIL:   if (stream[i].status == ST_OK && stream[i].rdata == 64'(stream_tail)) return 1;
+            default: ;
+          endcase
+      return stop == STOP_EVENTS && dirty_idle();
+    endfunction
+
+    // Keeps four requests queued behind the first, which waits for its
+    // release cycle and holds its data word back by gap cycles, so that the
+    // link decides one in every cycle it allows, until the stop test holds.
+    // Registers are taken in turn.
+    task automatic run_stream(bit [3:0] opcode, bit [7:0] addresses [$], bit [63:0] value, longint release_at,
+                              int stop, int gap = 0, int bound = 3000);
+      int n    = 0;
+      int turn = 0;
+      stream.delete();
+      while (!stream_done(stop) && n < bound) begin
+        while (cfg_outbox.size() < 4) begin
+          cfg_request request = cfg_issue(opcode, {44'h0, addresses[turn % addresses.size()]}, value, ST_ANY);
+          if (stream.size() == 0) begin
+            request.not_before = release_at;
+            request.data_gap   = gap;
+          end
+          stream.push_back(request);
+          turn++;
+        end
+        @(posedge clk);
+        n++;
+      end
+      if (n >= bound)
+        fail("request stream did not reach its stop");
+      foreach (stream[i])
+        cfg_wait(stream[i]);
+    endtask
+
+    // A stream request is pinned when its response shows that it was
+    // decided in the cycle that accepted its last word.
+    function automatic bit pinned(cfg_request request);
+      return request.decided_low() == request.decided_high();
+    endfunction
+
+    // The link leaves a cycle between two two-word requests, so a stream
+    // decides a write every third cycle. Holding the first data word back
+    // by none, one or two cycles starts the stream in each phase.
+    int data_gaps [3] = '{0, 1, 2};
+
+    // Outcome of each pinned write by register and cycle after the anchor
+    int outcome [bit [7:0]][longint];
+
+    function automatic void record_writes(bit [7:0] address, longint anchor);
+      foreach (stream[i])
+        if (!pinned(stream[i]))
+          fail($sformatf("write %0d of register %h decided in cycles %0d to %0d", i, address,
+                         stream[i].decided_low() - anchor, stream[i].decided_high() - anchor));
+        else
+          outcome[address][stream[i].decided_low() - anchor] = stream[i].status;
+    endfunction
+
+    // The first cycle whose write was taken. Every write before it must
+    // have been refused and every later one taken, and every cycle from
+    // the first decision on must hold a write of each register.
+    function automatic longint window_close(longint first, string anchor_name);
+      longint close_at = -1;
+      foreach (outcome[address, at])
+        if (outcome[address][at] == ST_OK && (close_at < 0 || at < close_at))
+          close_at = at;
+      if (close_at < 0) begin
+        fail($sformatf("no write was taken after the %s", anchor_name));
+        return 0;
+      end
+      foreach (outcome[address]) begin
+        foreach (outcome[address][at])
+          if (outcome[address][at] != (at < close_at ? ST_BUSY : ST_OK))
+            fail($sformatf("register %h written %0d cycles after the %s: status %0d, the window closes at %0d",
+                           address, at, anchor_name, outcome[address][at], close_at));
+        for (longint at = first; at <= close_at; at++)
+          if (!outcome[address].exists(at))
+            fail($sformatf("no write of register %h decided %0d cycles after the %s", address, at, anchor_name));
+      end
+      return close_at;
+    endfunction
+
+    // ========================================================================
+    // Run: restore_window
+    // ========================================================================
+
+    int        window_lines;
+    int        window_ids [$];
+
+    // One restore of guest 12's image. Behind the RESTORE goes a stream of
+    // writes, or else one read of RESTORE_RESULT accepted read_at cycles
+    // after the RESTORE.
+    task automatic window_restore(bit write_error, bit [3:0] opcode, bit [7:0] address, bit [63:0] value,
+                                  int gap, longint read_at, output longint anchor, output int status);
+      cfg_request restore;
+      cfg_request read;
+      bit [7:0]   addresses [$];
+      bit [63:0]  result;
+      longint     error_line = (longint'(SAVE_A) >> 5) + window_lines / 2;
+
+      guarded_write(REG_RESTORE_BASE, {16'h0, SAVE_A});
+      guarded_write(REG_RESTORE_LINES, window_lines);
+      if (write_error) begin
+        u_memory.read_error_on[error_line]   = 2;
+        u_memory.read_error_resp[error_line] = 2'b10;
+      end
+      prepare_restore(12, SAVE_A, window_lines, 0, write_error);
+      wait_cycles(2);
+      restore = cfg_issue(OP_RESTORE, {44'h0, 8'd12});
+      restore.not_before = cycle + 4;
+      if (opcode == OP_REG_READ) begin
+        read = cfg_issue(OP_REG_READ, {44'h0, address});
+        read.not_before = restore.not_before + read_at;
+        cfg_wait(read);
+        stream = '{read};
+        if (!pinned(read) || read.header_edge != restore.header_edge + read_at)
+          fail($sformatf("read planned %0d cycles after the RESTORE accepted %0d after it, decided by %0d", read_at,
+                         read.header_edge - restore.header_edge, read.decided_high() - restore.header_edge));
+      end else begin
+        addresses.push_back(address);
+        run_stream(opcode, addresses, value, 0, STOP_TAKEN, gap);
+      end
+      anchor = restore.header_edge;
+      if (!pinned(restore))
+        fail($sformatf("RESTORE accepted at %0d answered at %0d", restore.header_edge, restore.rsp_edge));
+      finish_restore(restore_expect.status);
+      u_memory.read_error_on.delete();
+      reg_read(REG_RESTORE_RESULT, result);
+      status = int'(result[3:0]);
+    endtask
+
+    task automatic window_tables();
+      sweep(window_ids);
+      check_ctx(12);
+      check_ctx(13);
+    endtask
+
+    task automatic run_restore_window();
+      lmse_image  image;
+      lmse_image  corrupt;
+      longint     anchor;
+      longint     close_at;
+      int         status;
+      int         statuses [$];
+      int         plain [2];
+      bit [7:0]   registers [2] = '{REG_RESTORE_LINES, REG_RESTORE_BASE};
+      bit [63:0]  value;
+      cfg_request restore;
+      cfg_request write;
+
+      // guest 12's image at SAVE_A, the same with a bad CRC at IMAGE_C
+      fill_guest(12, 3, 8, 70);
+      fill_guest(13, 2, 4, 70);
+      image = build_image(tables, 12);
+      write_image(image, SAVE_A);
+      window_lines = image.size();
+      corrupt = copy_image(image);
+      corrupt.lines[window_lines - 1][224] = ~corrupt.lines[window_lines - 1][224];
+      write_image(corrupt, IMAGE_C);
+      window_ids = hot_ids;
+      note($sformatf("guest 12 image of %0d lines", window_lines));
+      u_memory.set_speed(100, 3, 3);
+
+      // The link decides a write at most every third cycle, so three
+      // streams, each in another phase, cover every cycle.
+      for (int scenario = 0; scenario < 2; scenario++) begin
+        begin_test(scenario == 0 ? "restore_window_passes" : "restore_window_invalidation");
+        outcome.delete();
+        statuses.delete();
+        foreach (registers[r])
+          foreach (data_gaps[g]) begin
+            bit [63:0] written = registers[r] == REG_RESTORE_LINES ? 64'(window_lines + 1) : {16'h0, IMAGE_C};
+            // the invalidation's length depends on the entries it finds
+            if (scenario == 1) begin
+              start_restore(12, SAVE_A, window_lines);
+              finish_restore('{RST_DONE});
+            end
+            window_restore(scenario, OP_REG_WRITE, registers[r], written, data_gaps[g], 0, anchor, status);
+            statuses.push_back(status);
+            record_writes(registers[r], anchor);
+            window_tables();
+
+            // the value taken after the window rules the next restore, tried
+            // once for each register
+            reg_read(registers[r], value);
+            if (value != written)
+              fail($sformatf("register %h reads %h after the window, written %h", registers[r], value, written));
+            if (scenario == 0 && g == 0) begin
+              prepare_restore(12, restore_base, restore_lines);
+              command(OP_RESTORE, {44'h0, 8'd12});
+              finish_restore(restore_expect.status);
+              if (registers[r] == REG_RESTORE_LINES && line_reads((longint'(SAVE_A) >> 5) + window_lines) != 1)
+                fail($sformatf("restore of %0d lines did not read line %0d", window_lines + 1, window_lines));
+              if (registers[r] == REG_RESTORE_BASE && line_reads(longint'(IMAGE_C) >> 5) != 1)
+                fail("restore did not read from the new RESTORE_BASE");
+            end
+          end
+        close_at = window_close(2, "RESTORE");
+
+        // the same restore without writes, read in the last cycle inside
+        // the window and in the first after it; its tables are those of the
+        // restores with writes, checked above
+        for (int k = 0; k < 2; k++) begin
+          if (scenario == 1) begin
+            start_restore(12, SAVE_A, window_lines);
+            finish_restore('{RST_DONE});
+          end
+          window_restore(scenario, OP_REG_READ, REG_RESTORE_RESULT, 0, 0, close_at - 1 + k, anchor, plain[k]);
+          if ((stream[0].rdata[3:0] >= RST_DONE) != (k == 1))
+            fail($sformatf("RESTORE_RESULT %0d in cycle %0d after the RESTORE, the window closes at %0d",
+                           stream[0].rdata[3:0], close_at - 1 + k, close_at));
+        end
+        note($sformatf("window closes %0d cycles after the RESTORE with status %0d", close_at, plain[1]));
+        if (plain[0] != plain[1] || stream[0].rdata[3:0] != plain[1])
+          fail($sformatf("restores without writes ended %0d and %0d", plain[0], plain[1]));
+        foreach (statuses[i])
+          if (statuses[i] != plain[1])
+            fail($sformatf("restore %0d with writes ended %0d, without writes %0d", i, statuses[i], plain[1]));
+      end
+
+      // A RESTORE of a length out of range has a window of one cycle, which
+      // no REG_WRITE behind it can be decided in.
+      begin_test("restore_window_one_cycle");
+      guarded_write(REG_RESTORE_BASE, {16'h0, SAVE_A});
+      guarded_write(REG_RESTORE_LINES, 3);
+      prepare_restore(12, SAVE_A, 3);
+      restore = cfg_issue(OP_RESTORE, {44'h0, 8'd12});
+      write   = cfg_issue(OP_REG_WRITE, {44'h0, REG_RESTORE_LINES}, window_lines, ST_OK);
+      cfg_wait(write);
+      if (write.decided_low() != restore.header_edge + 2 || !pinned(write))
+        fail($sformatf("write behind RESTORE decided in cycles %0d to %0d after it", write.decided_low() - restore.header_edge,
+                       write.decided_high() - restore.header_edge));
+      finish_restore('{RST_FORMAT});
+      reg_read(REG_RESTORE_LINES, value);
+      if (value != 64'(window_lines))
+        fail($sformatf("RESTORE_LINES reads %0d", value));
+      start_restore(12, SAVE_A, window_lines);
+      finish_restore('{RST_DONE});
+      u_memory.set_speed(100, 2, 8);
+      window_tables();
+    endtask
+
+    // ========================================================================
+    // Run: log_window
+    // ========================================================================
+
+    event_t line_events [$];
+
+    // Four events of guest 5 fill one line, released so that the first is
+    // accepted at the anchor, with a stream of writes from the next cycle
+    // on, or else one read of LOG_TAIL accepted read_at cycles after the
+    // anchor.
+    task automatic window_line(bit [3:0] opcode, bit [7:0] address, bit [63:0] value, int gap, longint read_at,
+                               output longint anchor);
+      longint     release_at;
+      bit [7:0]   addresses [$];
+      cfg_request request;
+
+      setup_log(LOG_A, 6);
+      wait_cycles(4);
+      queue_distinct(5, 4);
+      line_events      = dirty_queue;
+      release_at       = cycle + 8;
+      dirty_not_before = release_at;
+      anchor           = release_at + 1;
+      if (opcode == OP_REG_READ) begin
+        request = cfg_issue(OP_REG_READ, {44'h0, address});
+        request.not_before = release_at + read_at;
+        cfg_wait(request);
+        stream = '{request};
+        if (!pinned(request) || request.header_edge != anchor + read_at)
+          fail($sformatf("read planned %0d cycles after the first event accepted %0d after it, decided by %0d", read_at,
+                         request.header_edge - anchor, request.decided_high() - anchor));
+      end else begin
+        addresses.push_back(address);
+        run_stream(opcode, addresses, value, release_at, STOP_TAKEN, gap);
+      end
+      wait_dirty_idle();
+      if (last_dirty_accept != anchor + 3)
+        fail($sformatf("fourth event accepted %0d cycles after the first, planned 3", last_dirty_accept - anchor));
+    endtask
+
+    // The queued events of guest 5 released after a pause, the last one
+    // accepted at last, with LOG_SIZE writes of value decided from the
+    // release on until one is taken
+    task automatic pending_stream(int gap, bit [63:0] value, output longint last);
+      bit [7:0]  one [$] = '{REG_LOG_SIZE};
+      bit [63:0] read;
+      dirty_not_before = cycle + 8;
+      last = dirty_not_before + dirty_queue.size();
+      run_stream(OP_REG_WRITE, one, value, dirty_not_before, STOP_TAKEN, gap);
+      if (last_dirty_accept != last)
+        fail($sformatf("last event accepted at %0d, planned %0d", last_dirty_accept, last));
+      reg_read(REG_LOG_SIZE, read);
+      if (read != value)
+        fail($sformatf("LOG_SIZE reads %0d, written %0d", read, value));
+    endtask
+
+    // Writes decided up to busy_through refused and from taken_from on
+    // taken; between the two either outcome
+    function automatic void check_pending(string kind, longint last, longint busy_through, longint taken_from);
+      foreach (stream[i]) begin
+        longint at = stream[i].decided_low();
+        if (!pinned(stream[i]))
+          fail($sformatf("write %0d decided in cycles %0d to %0d", i, at - last, stream[i].decided_high() - last));
+        else if (at <= busy_through && stream[i].status != ST_BUSY ||
+                 at >= taken_from && stream[i].status != ST_OK)
+          fail($sformatf("write decided %0d cycles after the last %s answered %0d", at - last, kind, stream[i].status));
+        if (pinned(stream[i]) && at >= last + 1 && (at <= last + 3 || at >= busy_through - 2 && at <= taken_from + 2))
+          note($sformatf("write decided %0d cycles after the last %s answered %0d", at - last, kind, stream[i].status));
+      end
+    endfunction
+
+    task automatic run_log_window();
+      longint    anchor;
+      longint    close_at;
+      longint    phases [3];
+      bit [7:0]  registers [2] = '{REG_LOG_BASE, REG_LOG_SIZE};
+      bit [7:0]  one [$];
+      bit [7:0]  both [$];
+      bit [63:0] value;
+      event_t    pages [$];
+      longint    last;
+      longint    drops;
+
+      enable_guest(5);
+
+      begin_test("log_window_line_phases");
+      u_memory.aw_stall      = 6;
+      u_memory.w_stall       = 6;
+      u_memory.b_latency_min = 12;
+      u_memory.b_latency_max = 12;
+
+      // each register written in every cycle of the line's phases
+      outcome.delete();
+      foreach (registers[r])
+        foreach (data_gaps[g]) begin
+          bit [63:0] written = registers[r] == REG_LOG_BASE ? {16'h0, LOG_B} : 64'd4;
+          window_line(OP_REG_WRITE, registers[r], written, data_gaps[g], 0, anchor);
+          record_writes(registers[r], anchor);
+          phases = '{last_aw_edge - anchor, last_w_edge - anchor, last_log_ack - anchor};
+          check_log_status();
+          if (ring.reserve != (registers[r] == REG_LOG_BASE ? 0 : 4))
+            fail($sformatf("reserve pointer %0d after the write of register %h", ring.reserve, registers[r]));
+          for (int slot = 0; slot < 4; slot++)
+            if (u_memory.peek(longint'(LOG_A) >> 5)[64*slot +: 64] != written_entry(slot))
+              fail($sformatf("old ring slot %0d holds %h", slot, u_memory.peek(longint'(LOG_A) >> 5)[64*slot +: 64]));
+          reg_read(registers[r], value);
+          if (value != written)
+            fail($sformatf("register %h reads %h after the window, written %h", registers[r], value, written));
+
+          // the new value rules the next entries: a new ring from slot 0,
+          // or 16 slots of which 12 are free
+          queue_distinct(5, 16);
+          wait_dirty_idle();
+          flush_log();
+          check_log();
+          if (registers[r] == REG_LOG_SIZE && ring.drop_count != 4)
+            fail($sformatf("ring of 16 entries with 4 held dropped %0d of 16 events", ring.drop_count));
+          reg_write(REG_LOG_STATUS, 7);
+          check_log_status();
+        end
+      close_at = window_close(1, "first event");
+      note($sformatf("line address %0d, data %0d, response %0d, window closes %0d cycles after the first event",
+                     phases[0], phases[1], phases[2], close_at));
+      if (phases[0] < 1 || phases[2] >= close_at)
+        fail("the line's phases are not all inside the window");
+
+      // LOG_TAIL in the last cycle inside the window and the first after it
+      for (int k = 0; k < 2; k++) begin
+        window_line(OP_REG_READ, REG_LOG_TAIL, 0, 0, close_at - 1 + k, anchor);
+        if ((stream[0].rdata == 4) != (k == 1))
+          fail($sformatf("LOG_TAIL %0d in cycle %0d after the first event, the window closes at %0d", stream[0].rdata,
+                         close_at - 1 + k, close_at));
+        check_log();
+      end
+      u_memory.aw_stall = 0;
+      u_memory.w_stall  = 0;
+      u_memory.set_speed(100, 2, 6);
+
+      // Writes during a steady stream of logged events are all refused,
+      // with every entry kept or counted as lost
+      begin_test("log_window_sustained_events");
+      both = '{REG_LOG_BASE, REG_LOG_SIZE};
+      for (int trial = 0; trial < 2; trial++) begin
+        setup_log(trial == 0 ? LOG_A : LOG_B, trial == 0 ? 10 : 4);
+        wait_cycles(4);
+        queue_distinct(5, trial == 0 ? 120 : 40);
+        dirty_not_before = cycle + 8;
+        // LOG_BASE ignores the low five bits that LOG_SIZE takes
+        run_stream(OP_REG_WRITE, both, {16'h0, LOG_B} | 64'd9, dirty_not_before, STOP_EVENTS);
+        foreach (stream[i])
+          if (stream[i].decided_high() <= last_dirty_accept + 2 && stream[i].decided_low() > dirty_not_before + 1 &&
+              stream[i].status != ST_BUSY)
+            fail($sformatf("write %0d of register %h during logged events answered %0d", i, stream[i].operand[7:0],
+                           stream[i].status));
+        flush_log();
+        check_log();
+        if (trial == 1 && ring.drop_count != 24)
+          fail($sformatf("ring of 16 entries dropped %0d of 40 events", ring.drop_count));
+        reg_read(REG_LOG_SIZE, value);
+        if (value != 64'(ring.size_field))
+          fail($sformatf("LOG_SIZE reads %0d after the stream, model %0d", value, ring.size_field));
+        reg_read(REG_LOG_BASE, value);
+        if (value != {16'h0, ring.base})
+          fail($sformatf("LOG_BASE reads %h after the stream, model %h", value, ring.base));
+        reg_write(REG_LOG_STATUS, 7);
+      end
+
+      // An event of a logged guest holds the window in the first cycle
+      // after it, and in the second only if it reserves an entry: a hit
+      // and a drop do not. Events of an unlogged guest hold nothing.
+      begin_test("log_window_pending_events");
+      setup_log(LOG_A, 10);
+      for (int i = 0; i < 4; i++) begin
+        event_t item;
+        item.guest = 5;
+        item.page  = page_in_set(5, 90 + i);
+        pages.push_back(item);
+      end
+      dirty_queue = pages;
+      wait_dirty_idle();
+      flush_log();
+
+      // hits alone
+      foreach (data_gaps[g]) begin
+        for (int k = 0; k < 24; k++)
+          dirty_queue.push_back(pages[k % 4]);
+        pending_stream(data_gaps[g], 11 + g, last);
+        check_pending("hit", last, last + 1, last + 2);
+      end
+      if (ring.reserve != 4)
+        fail($sformatf("hits reserved entries: reserve pointer %0d", ring.reserve));
+
+      // hits, then one miss whose entry waits in the line buffer until the
+      // idle line is written; the tail may count the line's write response
+      // one or two edges after it
+      foreach (data_gaps[g]) begin
+        event_t item;
+        item.guest = 5;
+        item.page  = page_in_set(5, 20 + g);
+        for (int k = 0; k < 23; k++)
+          dirty_queue.push_back(pages[k % 4]);
+        dirty_queue.push_back(item);
+        pending_stream(data_gaps[g], 14 + g, last);
+        if (last_log_ack > last + 2) begin
+          check_pending("miss", last, last_log_ack - 1, last_log_ack + 2);
+        end else begin
+          fail("a write was taken before the line of the miss was answered");
+          check_pending("miss", last, last + 2, cycle);
+        end
+      end
+      if (ring.reserve != 7)
+        fail($sformatf("three misses, reserve pointer %0d", ring.reserve));
+      check_log();
+
+      // misses dropped by a full ring of four entries; LOG_SIZE values
+      // below 2 act as 2
+      setup_log(LOG_B, 2);
+      for (int i = 0; i < 4; i++)
+        queue_event(5, page_in_set(5, 30 + i));
+      wait_dirty_idle();
+      check_log();
+      drops = ring.drop_count;
+      foreach (data_gaps[g]) begin
+        for (int k = 0; k < 24; k++)
+          queue_event(5, page_in_set(5, 40 + k));
+        pending_stream(data_gaps[g], (4 - g) % 3, last);
+        check_pending("drop", last, last + 1, last + 2);
+      end
+      if (ring.reserve != 4 || ring.drop_count - drops != 72)
+        fail($sformatf("full ring: reserve pointer %0d, %0d of 72 dropped", ring.reserve, ring.drop_count - drops));
+      check_log();
+      reg_write(REG_LOG_STATUS, 7);
+      check_log_status();
+
+      // events of an unlogged guest
+      for (int k = 0; k < 30; k++)
+        queue_event(6, {random32(), random32()});
+      dirty_not_before = cycle + 4;
+      one = '{REG_LOG_SIZE};
+      run_stream(OP_REG_WRITE, one, 64'd10, dirty_not_before, STOP_EVENTS);
+      foreach (stream[i])
+        if (stream[i].status != ST_OK)
+          fail($sformatf("write %0d during unlogged events answered %0d", i, stream[i].status));
+      flush_log();
+      check_log();
+    endtask
+
+    function automatic bit [63:0] written_entry(int slot);
+      return {16'(slot), line_events[slot].guest, line_events[slot].page};
+    endfunction
+
+    // ========================================================================
     // Run: reset_block
     // ========================================================================
 
@@ -3186,6 +3868,7 @@
   initial begin
     int seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("error_limit=%d", error_limit));
     if (!$value$plusargs("test=%s", run_name))
       run_name = "workload";
     seed_random(seed);
@@ -3205,6 +3888,8 @@
       "reset_block":  steps.run_reset_block();
       "reset_axi":    steps.run_reset_axi();
       "reset_both":   steps.run_reset_both();
+      "restore_window": steps.run_restore_window();
+      "log_window":   steps.run_log_window();
       default:        fail($sformatf("no run named %s", run_name));
     endcase
 
--- a/tb/lmse_axi_memory.sv
+++ b/tb/lmse_axi_memory.sv
@@ -44,6 +44,10 @@
   int     r_latency_min = 2;
   int     r_latency_max = 8;
 
+  // cycles that each write address and each write beat waits for ready
+  int     aw_stall      = 0;
+  int     w_stall       = 0;
+
   // one-shot write error for the burst holding a line, and read error on
   // the given read of a line (1 is the first read)
   bit [1:0] write_error [longint];
@@ -103,6 +107,8 @@
   beat_t  write_beats  [$];
   burst_t responses    [$];
   burst_t read_bursts  [$];
+  int     aw_waited = 0;
+  int     w_waited  = 0;
 
   logic awready_q, wready_q, arready_q;
 
@@ -228,8 +234,11 @@
         end
       end
 
-      awready_q <= chance(aw_ready_pct);
-      wready_q  <= chance(w_ready_pct);
+      // stalls count from the cycle in which valid is first seen
+      aw_waited = awvalid && !awready ? aw_waited + 1 : 0;
+      w_waited  = wvalid && !wready ? w_waited + 1 : 0;
+      awready_q <= chance(aw_ready_pct) && aw_waited >= aw_stall;
+      wready_q  <= chance(w_ready_pct) && w_waited >= w_stall;
       arready_q <= chance(ar_ready_pct);
     end
   end
--- a/tb/lmse_model_pkg.sv
+++ b/tb/lmse_model_pkg.sv
@@ -476,7 +476,6 @@
     bit [31:0]  alternate [int];
     bit [63:0]  ctx_new [4];
     bit         ctx_either;
-    bit         stalls;
   endclass
 
   function automatic lmse_restore_outcome restore_outcome(
@@ -526,41 +525,6 @@
     return outcome;
   endfunction
 
-  // RESTORE_LINES rewritten from n to m during one pass of a restore of a
-  // valid image, after the pass has taken its first line and before it
-  // takes line m-1 or line n-1. A pass that stalls runs until ABORT, whose
-  // status is given.
-  function automatic lmse_restore_outcome rewrite_outcome(
-      lmse_tables prior, image_t lines, int n, int m, bit [7:0] target, bit write_pass);
-    lmse_restore_outcome outcome = new();
-    lmse_parse           image   = parse_image(lines, n);
-
-    outcome.tables = prior.copy();
-    if (image.crc_bad || image.format_bad) begin
-      fail("rewrite_outcome needs a valid image");
-      return outcome;
-    end
-    if (m == n)
-      return restore_outcome(prior, lines, lines, n, target, 0, 0);
-
-    if (write_pass) begin
-      if (m < n)
-        fail($sformatf("a write pass cut from %0d to %0d lines is not modelled", n, m));
-      return restore_outcome(prior, lines, lines, n, target, 0, 1);
-    end
-
-    // verify pass: line m-1 is checked as the trailer, or the pass stalls
-    if (m >= MIN_LINES && m < n) begin
-      if (lines[m-1][31:0] == TRAILER_MAGIC && lines[m-1][47:32] == 16'(m))
-        fail($sformatf("line %0d of the image is a trailer of %0d lines", m - 1, m));
-      outcome.status.push_back(RST_FORMAT);
-    end else begin
-      outcome.stalls = 1;
-      outcome.status.push_back(RST_ABORTED);
-    end
-    return outcome;
-  endfunction
-
   // ==========================================================================
   // Dirty filter and log ring
   // ==========================================================================
@@ -569,6 +533,7 @@
   localparam int EVENT_HIT      = 1;
   localparam int EVENT_LOGGED   = 2;
   localparam int EVENT_DROPPED  = 3;
+  localparam int EVENT_UNKNOWN  = 4;  // outcome not modelled
 
   function automatic int filter_set(bit [7:0] guest, bit [39:0] page);
     return int'(guest[6:0] ^ page[6:0] ^ page[13:7]);
@@ -757,6 +722,101 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // Register windows
+  // ==========================================================================
+
+  // A REG_WRITE of RESTORE_BASE or RESTORE_LINES decided in the restore
+  // window, or of LOG_BASE or LOG_SIZE decided in the log window, is
+  // answered BUSY and changes nothing.
+  localparam int WINDOW_CLOSED = 0;
+  localparam int WINDOW_OPEN   = 1;
+  localparam int WINDOW_EITHER = 2;
+
+  function automatic bit restore_register(bit [7:0] address);
+    return address == REG_RESTORE_BASE || address == REG_RESTORE_LINES;
+  endfunction
+
+  function automatic bit log_register(bit [7:0] address);
+    return address == REG_LOG_BASE || address == REG_LOG_SIZE;
+  endfunction
+
+  // Status of a write whose decision may fall in any cycle of states
+  function automatic int window_status(int states [$]);
+    bit open   = 1;
+    bit closed = 1;
+    foreach (states[i]) begin
+      open   &= states[i] == WINDOW_OPEN;
+      closed &= states[i] == WINDOW_CLOSED;
+    end
+    if (states.size() == 0)
+      return ST_ANY;
+    return open ? ST_BUSY : (closed ? ST_OK : ST_ANY);
+  endfunction
+
+  // Part of the log window that an event holds in the cycle that begins
+  // one or two edges after the edge that accepted it. Only an event that
+  // reserves an entry, one that missed with room in the ring, holds the
+  // second.
+  function automatic int event_window(int outcome, int edges);
+    if (outcome == EVENT_UNKNOWN)
+      return WINDOW_EITHER;
+    if (outcome == EVENT_DISABLED)
+      return WINDOW_CLOSED;
+    if (edges == 1 || outcome == EVENT_LOGGED)
+      return WINDOW_OPEN;
+    return WINDOW_CLOSED;
+  endfunction
+
+  // Log window of one cycle: events accepted one and two edges before it,
+  // and the reserve pointer against the tail as it may stand in that
+  // cycle, counting write responses up to two edges before it or up to its
+  // own edge
+  function automatic int log_window_state(int pending [2], bit busy_strict, bit busy_loose);
+    int busy = busy_strict && busy_loose ? WINDOW_OPEN : (!busy_strict && !busy_loose ? WINDOW_CLOSED : WINDOW_EITHER);
+    if (pending[0] == WINDOW_OPEN || pending[1] == WINDOW_OPEN)
+      return WINDOW_OPEN;
+    if (pending[0] == WINDOW_EITHER || pending[1] == WINDOW_EITHER)
+      return busy == WINDOW_OPEN ? WINDOW_OPEN : WINDOW_EITHER;
+    return busy;
+  endfunction
+
+  // Restore window of one RESTORE answered OK. It opens after that RESTORE's
+  // decision, so every later request in request order is inside until
+  // RESTORE_RESULT takes the final status. Reads of RESTORE_RESULT bound the
+  // closing cycle: one decided no earlier than running_low saw the restore
+  // running, one decided no later than final_high saw its final status.
+  class lmse_restore_window;
+    bit     one_cycle    = 0;
+    longint running_low  = -1;
+    longint final_high   = -1;
+
+    function void observe(int status, longint low, longint high);
+      if (status == RST_VERIFY || status == RST_WRITE) begin
+        if (low > running_low)
+          running_low = low;
+      end else if (status >= RST_DONE && status <= RST_WRITE_ERROR) begin
+        if (final_high < 0 || high < final_high)
+          final_high = high;
+      end
+    endfunction
+
+    function bit closed();
+      return one_cycle || final_high >= 0;
+    endfunction
+
+    // status of a write decided between low and high, ST_ANY if unknown
+    function int status_of(longint low, longint high);
+      if (one_cycle)
+        return ST_OK;
+      if (high <= running_low)
+        return ST_BUSY;
+      if (final_high >= 0 && low >= final_high)
+        return ST_OK;
+      return ST_ANY;
+    endfunction
+  endclass
+
   // ==========================================================================
   // Registers
   // ==========================================================================
