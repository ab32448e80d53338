// ============================================================================
// dambulla_lmse_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module dambulla_lmse_tb;
  import lmse_model_pkg::*;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns = 0.909;
  logic clk       = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Design and surroundings
  // ==========================================================================

  logic         rst_n          = 0;
  logic         axi_aresetn    = 0;

  // Resets are applied from the cycle process, not from test threads,
  // because logic fed by a reset that a timed thread drove was left
  // unevaluated until the next edge in the 5.046 simulator.
  bit           rst_n_drive       = 0;
  bit           axi_aresetn_drive = 0;
  logic         dft_scan_en    = 0;
  logic [7:0]   dft_scan_in    = 0;
  logic [7:0]   dft_scan_out;

  logic         lkup_req_valid = 0;
  logic         lkup_req_ready;
  logic         lkup_req_map   = 0;
  logic [10:0]  lkup_req_index = 0;
  logic         lkup_rsp_valid;
  logic [31:0]  lkup_rsp_data;
  logic         lkup_rsp_hit;

  logic         dirty_valid    = 0;
  logic         dirty_ready;
  logic [7:0]   dirty_guest    = 0;
  logic [39:0]  dirty_page     = 0;

  logic         cfg_req_valid  = 0;
  logic         cfg_req_ready;
  logic [63:0]  cfg_req_data   = 0;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready  = 0;
  logic [63:0]  cfg_rsp_data;

  logic         qctl_req_valid;
  logic         qctl_req_ready;
  logic [1:0]   qctl_req_op;
  logic [7:0]   qctl_req_guest;
  logic         qctl_rsp_valid;
  logic         qctl_rsp_ready;
  logic [1:0]   qctl_rsp_code;
  logic [7:0]   qctl_rsp_guest;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  bit           checks_on = 0;
  logic         drain_busy;

  dambulla_lmse dut (.*);

  lmse_axi_memory u_memory (
    .clk     (clk),
    .aresetn (axi_aresetn),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  lmse_axi_checker u_axi_check (
    .clk        (clk),
    .enable     (checks_on),
    .rst_n      (rst_n),
    .aresetn    (axi_aresetn),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .awaddr     (axi_awaddr),
    .awlen      (axi_awlen),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .wlast      (axi_wlast),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .arlen      (axi_arlen),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rlast      (axi_rlast),
    .drain_busy (drain_busy)
  );

  lmse_qctl_iommu u_iommu (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (qctl_req_valid),
    .req_ready (qctl_req_ready),
    .req_op    (qctl_req_op),
    .req_guest (qctl_req_guest),
    .rsp_valid (qctl_rsp_valid),
    .rsp_ready (qctl_rsp_ready),
    .rsp_code  (qctl_rsp_code),
    .rsp_guest (qctl_rsp_guest)
  );

  // ==========================================================================
  // Memory map of the runs
  // ==========================================================================

  localparam bit [47:0] SAVE_A  = 48'h0000_1234_5E40;
  localparam bit [47:0] SAVE_B  = 48'h0000_2000_0000;
  localparam bit [47:0] IMAGE_C = 48'h0000_3000_0F00;
  localparam bit [47:0] LOG_A   = 48'h0000_8000_0000;
  localparam bit [47:0] LOG_B   = 48'h0000_8100_0100;

  // ==========================================================================
  // Run state
  // ==========================================================================

  lmse_tables  tables  = new();
  lmse_log     ring    = new();
  lmse_quiesce quiesce = new();

  longint cycle           = 0;
  longint watchdog_cycles = 200000;
  bit     rst_q           = 1;
  bit     aresetn_q       = 1;
  longint release_edge    = 0;
  longint up_edge         = 0;
  bit     initializing    = 0;
  bit     block_up        = 0;
  string  run_name;

  // SCAN_WIDTH of the block, from +scan_width: device banks read a cycle
  int     scan_width      = 8;

  // figures
  int     lookup_latency_max = 0;
  longint dirty_stalls       = 0;
  bit     dirty_measure      = 0;

  // ==========================================================================
  // Lookup port
  // ==========================================================================

  localparam int LOOKUP_OFF    = 0;
  localparam int LOOKUP_RANDOM = 1;
  localparam int LOOKUP_BANK3  = 2;
  localparam int LOOKUP_SPARSE = 3;
  localparam int LOOKUP_LIST   = 4;
  localparam int LOOKUP_SWING  = 5;

  // swing mode: device banks 3 and 7 in turn, a run of cycles each
  localparam int SWING_RUN       = 9;
  localparam int SWING_BANKS [2] = '{3, 7};

  class lookup_request;
    longint    accepted;
    int        id;
    bit [31:0] allowed [$];
  endclass

  lookup_request lookups [$];
  int lookup_mode = 0;
  int hot_bank    = 3;
  int lookup_pct  = 30;
  int            lookup_list [$];
  int            hot_ids [$];
  longint lookup_count      = 0;
  bit     lookup_single_low = 0;
  int     ready_low_run     = 0;
  int     ready_high_run    = 0;
  int     ready_low_cycles  = 0;
  longint swing_start       = 0;

  // lookups held back by lkup_req_ready
  bit     held_watch        = 0;
  longint held_first        = -1;
  longint held_last         = -1;
  int     held_count        = 0;

  function automatic string id_name(int id);
    return id >= 2048 ? $sformatf("domain %0d", id - 2048) : $sformatf("device %0d", id);
  endfunction

  task automatic monitor_lookup();
    if (lkup_rsp_valid && checks_on && rst_q) begin
      if (lookups.size() == 0) begin
        fail("lookup response with no request outstanding");
      end else begin
        lookup_request request = lookups.pop_front();
        bit [31:0]     now_allowed [$];
        bit            match = 0;
        int            latency = int'(cycle - request.accepted);
        if (latency > lookup_latency_max)
          lookup_latency_max = latency;
        if (latency != 4)
          fail($sformatf("lookup of %s answered after %0d cycles", id_name(request.id), latency));
        tables.allowed(request.id, now_allowed);
        foreach (request.allowed[i])
          match |= request.allowed[i] == lkup_rsp_data;
        foreach (now_allowed[i])
          match |= now_allowed[i] == lkup_rsp_data;
        if (!match)
          fail($sformatf("lookup of %s returned %h, model %h", id_name(request.id), lkup_rsp_data, tables.entry[request.id]));
        if (lkup_rsp_hit != lkup_rsp_data[31])
          fail($sformatf("lookup_rsp_hit %0d with entry %h", lkup_rsp_hit, lkup_rsp_data));
      end
    end
    while (lookups.size() != 0 && cycle - lookups[0].accepted >= 4 && rst_q) begin
      fail($sformatf("lookup of %s accepted at %0d got no response", id_name(lookups[0].id), lookups[0].accepted));
      void'(lookups.pop_front());
    end

    if (lkup_req_valid && lkup_req_ready && rst_n && rst_q && checks_on) begin
      lookup_request request = new();
      request.accepted = cycle;
      request.id       = entry_id(lkup_req_map, lkup_req_index);
      tables.allowed(request.id, request.allowed);
      lookups.push_back(request);
      lookup_count++;
    end

    if (held_watch && block_up && rst_q && rst_n && lkup_req_valid && !lkup_req_ready) begin
      if (held_first < 0)
        held_first = cycle;
      held_last = cycle;
      held_count++;
    end

    // single-cycle stalls of the lookup port
    if (block_up && rst_q && rst_n) begin
      if (!lkup_req_ready) begin
        ready_low_cycles++;
        if (lookup_single_low && ready_low_run == 0 && ready_high_run < 8)
          fail($sformatf("lkup_req_ready low after only %0d ready cycles", ready_high_run));
        ready_low_run++;
        ready_high_run = 0;
        if (lookup_single_low && ready_low_run > 1)
          fail("lkup_req_ready low for two cycles in a row");
      end else begin
        ready_low_run = 0;
        ready_high_run++;
      end
    end
  endtask

  task automatic drive_lookup();
    int id;
    if (lkup_req_valid && !lkup_req_ready)
      return;
    if (lookup_mode == LOOKUP_SPARSE && !chance(lookup_pct)) begin
      lkup_req_valid <= 0;
      return;
    end
    case (lookup_mode)
      LOOKUP_RANDOM, LOOKUP_SPARSE: begin
        if (hot_ids.size() != 0 && chance(50))
          id = hot_ids[random_range(0, hot_ids.size() - 1)];
        else
          id = random_range(0, 2559);
        lkup_req_valid <= 1;
        lkup_req_map   <= id >= 2048;
        lkup_req_index <= id >= 2048 ? {2'(random32()), 9'(id - 2048)} : 11'(id);
      end
      LOOKUP_BANK3: begin
        lkup_req_valid <= 1;
        lkup_req_map   <= hot_bank >= 8;
        if (hot_bank >= 8)
          lkup_req_index <= {2'(random32()), 8'(random32()), 1'(hot_bank - 8)};
        else
          lkup_req_index <= {8'(random32()), 3'(hot_bank)};
      end
      LOOKUP_SWING: begin
        lkup_req_valid <= 1;
        lkup_req_map   <= 0;
        lkup_req_index <= {8'(random32()), 3'(SWING_BANKS[((cycle - swing_start) / SWING_RUN) % 2])};
      end
      LOOKUP_LIST: begin
        if (lookup_list.size() != 0) begin
          id = lookup_list.pop_front();
          lkup_req_valid <= 1;
          lkup_req_map   <= id >= 2048;
          lkup_req_index <= id >= 2048 ? 11'(id - 2048) : 11'(id);
        end else begin
          lkup_req_valid <= 0;
          lookup_mode = LOOKUP_OFF;
        end
      end
      default:
        lkup_req_valid <= 0;
    endcase
  endtask

  // ==========================================================================
  // Dirty events
  // ==========================================================================

  localparam int DIRTY_QUEUE  = 0;
  localparam int DIRTY_REPEAT = 1;

  typedef struct packed {
    bit [7:0]  guest;
    bit [39:0] page;
  } event_t;

  event_t dirty_queue [$];
  event_t repeat_pool [$];
  int     dirty_mode        = 0;
  longint dirty_accepted    = 0;
  longint last_dirty_accept = 0;
  int     outcomes [4]      = '{0, 0, 0, 0};

  function automatic bit [39:0] page_in_set(bit [7:0] guest, int set);
    bit [39:0] page = {random32(), random32()};
    page[6:0] = 7'(set) ^ guest[6:0] ^ page[13:7];
    return page;
  endfunction

  // head trial, judged after the stream
  bit        ring_trial = 0;
  event_t    trial_events  [$];
  longint    trial_edges   [$];
  bit [63:0] trial_written [$];

  task automatic monitor_dirty();
    if (dirty_valid && dirty_ready && rst_n && rst_q && checks_on) begin
      int outcome = EVENT_UNKNOWN;
      if (ring_trial) begin
        event_t item;
        item.guest = dirty_guest;
        item.page  = dirty_page;
        trial_events.push_back(item);
        trial_edges.push_back(cycle);
      end else begin
        outcome = ring.event_in(dirty_guest, dirty_page);
        outcomes[outcome]++;
      end
      event_outcome[cycle] = log_model_loose ? EVENT_UNKNOWN : outcome;
      dirty_accepted++;
      last_dirty_accept = cycle;
    end
    if (dirty_measure && dirty_valid && !dirty_ready)
      dirty_stalls++;
  endtask

  longint dirty_not_before = 0;

  task automatic drive_dirty();
    event_t next;
    if (dirty_valid && !dirty_ready)
      return;
    if (cycle < dirty_not_before) begin
      dirty_valid <= 0;
      return;
    end
    if (dirty_mode == DIRTY_REPEAT && repeat_pool.size() != 0) begin
      next = repeat_pool[random_range(0, repeat_pool.size() - 1)];
      dirty_valid <= 1;
      dirty_guest <= next.guest;
      dirty_page  <= next.page;
    end else if (dirty_queue.size() != 0) begin
      next = dirty_queue.pop_front();
      dirty_valid <= 1;
      dirty_guest <= next.guest;
      dirty_page  <= next.page;
    end else begin
      dirty_valid <= 0;
    end
  endtask

  function automatic bit dirty_idle();
    return dirty_mode == DIRTY_QUEUE && dirty_queue.size() == 0 && !dirty_valid;
  endfunction

  // ==========================================================================
  // Configuration link
  // ==========================================================================

  localparam int ST_MODEL = -2;

  // ==========================================================================
  // Register windows
  // ==========================================================================

  // log window parts by the edge that begins each cycle
  int     event_outcome [longint];
  bit     busy_strict [longint];
  bit     busy_loose  [longint];
  longint acked_q          = 0;
  bit     log_model_loose  = 0;
  lmse_restore_window restore_window;

  class cfg_request;
    bit [3:0]  opcode;
    bit [7:0]  tag;
    bit [51:0] operand;
    bit [63:0] data;
    bit        two_words;
    bit        read;
    int        expect_status;
    longint    header_edge = -1;
    longint    done_edge;
    int        status;
    bit [63:0] rdata;
    bit        done;
    int        model_state;

    // decision and window judgement
    longint    not_before = 0;
    int        data_gap   = 0;
    longint    data_edge  = -1;
    longint    rsp_edge   = -1;
    bit        guarded    = 0;
    bit        judged     = 0;
    lmse_restore_window window;

    function longint decided_low();
      return two_words ? data_edge : header_edge;
    endfunction

    function longint decided_high();
      return rsp_edge - 2;
    endfunction

    function bit [63:0] header();
      return {opcode, tag, operand};
    endfunction
  endclass

  cfg_request cfg_outbox [$];
  cfg_request cfg_inflight [$];
  int        cfg_word_index     = 0;
  bit        cfg_data_next      = 0;
  bit [7:0]  cfg_tag            = 0;
  int        cfg_gap_pct        = 0;
  int        cfg_rsp_ready_pct  = 100;
  longint    cfg_rsp_hold_until = 0;
  bit        cfg_rsp_wait       = 0;
  bit [63:0] cfg_rsp_data_q     = 0;

  // registers mirrored for checks
  bit [47:0] save_base       = 0;
  bit [47:0] restore_base    = 0;
  int        restore_lines   = 0;
  int        restore_reach   = 0;
  int        quiesce_timeout = 24'hFF_FFFF;

  bit         watch_readies = 0;

  // filter clear
  bit     filter_clearing = 0;
  longint clear_edge      = 0;
  longint clear_fall_edge = 0;

  // quiesce link
  bit       qctl_expect_request = 0;
  bit       qctl_held_request   = 0;
  int       qctl_expect_op      = 0;
  bit [7:0] qctl_expect_guest   = 0;
  longint   quiesce_edge        = 0;
  longint   conditions_edge     = 0;
  longint   quiesce_reserve     = 0;
  longint   resumed_edge        = 0;
  longint   owed_paid_edge      = -1;
  longint   qctl_message_edge   = -1;
  longint   qctl_offer_edge     = -1;
  longint   qctl_transfer_edge  = -1;
  int       qctl_offers         = 0;
  bit       qctl_valid_q        = 0;

  function automatic cfg_request cfg_issue(bit [3:0] opcode, bit [51:0] operand, bit [63:0] data = 0,
                                           int expect_status = ST_OK);
    cfg_request request = new();
    request.opcode        = opcode;
    request.tag           = cfg_tag++;
    request.operand       = operand;
    request.data          = data;
    request.two_words     = opcode == OP_REG_WRITE || opcode == OP_TABLE_WRITE;
    request.read          = opcode == OP_REG_READ || opcode == OP_TABLE_READ;
    request.expect_status = expect_status;
    if (opcode == OP_TABLE_WRITE && operand[13:12] < 2)
      tables.add_alternate(entry_id(operand[12], operand[10:0]), data[31:0]);
    cfg_outbox.push_back(request);
    return request;
  endfunction

  task automatic cfg_on_header(cfg_request request);
    int status = ST_OK;
    case (request.opcode)
      OP_FILTER_CLEAR: begin
        if (filter_clearing) begin
          status = ST_BUSY;
        end else begin
          filter_clearing = 1;
          clear_edge      = cycle;
          clear_fall_edge = -1;
        end
      end
      OP_QUIESCE, OP_RESUME: begin
        status = quiesce.command(request.opcode, request.operand[7:0]);
        if (status == ST_OK) begin
          qctl_expect_request = !quiesce.owes();
          qctl_held_request   = quiesce.owes();
          qctl_expect_op      = request.opcode == OP_QUIESCE ? QOP_STOP : QOP_RESUME;
          qctl_expect_guest   = request.operand[7:0];
          quiesce_edge        = cycle;
        end
      end
      OP_RESTORE: begin
        if (request.expect_status == ST_OK) begin
          restore_window = new();
          restore_window.one_cycle = restore_lines < MIN_LINES || restore_lines > MAX_LINES;
        end
      end
      OP_REG_WRITE: begin
        if (restore_register(request.operand[7:0]) || log_register(request.operand[7:0])) begin
          request.guarded = 1;
          if (request.expect_status != ST_BUSY)
            request.expect_status = ST_ANY;
        end
      end
      default: ;
    endcase
    request.window = restore_window;
    if (request.expect_status == ST_MODEL)
      request.expect_status = status;
    request.model_state = quiesce.state;
  endtask

  task automatic cfg_complete(cfg_request request);
    bit [63:0] value = request.data;
    request.done      = 1;
    request.done_edge = cycle;
    if (request.opcode == OP_TABLE_WRITE && request.operand[13:12] < 2)
      tables.settle(entry_id(request.operand[12], request.operand[10:0]));
    if (request.guarded)
      judge_guarded(request);
    if (request.status != ST_OK)
      return;
    case (request.opcode)
      OP_REG_READ: begin
        if (request.window != null && (request.operand[7:0] == REG_RESTORE_RESULT || request.operand[7:0] == REG_STATUS)) begin
          int result = request.operand[7:0] == REG_STATUS ? int'(request.rdata[7:4]) : int'(request.rdata[3:0]);
          request.window.observe(result, request.decided_low(), request.decided_high());
          judge_deferred();
        end
      end
      OP_TABLE_WRITE: begin
        if (request.operand[13:12] < 2)
          tables.entry[entry_id(request.operand[12], request.operand[10:0])] = value[31:0];
        else
          tables.ctx[request.operand[7:0]][request.operand[9:8]] = value;
      end
      OP_REG_WRITE: begin
        case (request.operand[7:0])
          REG_SAVE_BASE:       save_base       = value[47:0] & 48'hFFFF_FFFF_FFE0;
          REG_RESTORE_BASE:    restore_base    = value[47:0] & 48'hFFFF_FFFF_FFE0;
          REG_RESTORE_LINES: begin
            restore_lines = int'(value[8:0]);
            // a pass already running keeps its own line count
            if (!restore_tracking || restore_lines > restore_reach)
              restore_reach = restore_lines;
          end
          REG_QUIESCE_TIMEOUT: quiesce_timeout = int'(value[23:0]);
          REG_QUIESCE_RESULT:  if (value[4]) quiesce.protocol_error = 0;
          8'h08, 8'h09, 8'h0A, 8'h0B: begin
            ring.enable[request.operand[1:0]] = value;
            enable_written(request);
          end
          REG_LOG_BASE: begin
            ring.base = value[47:0] & 48'hFFFF_FFFF_FFE0;
            ring.reset_pointers();
            log_acked      = 0;
            acked_q        = 0;
            unwritten_lost = 0;
          end
          REG_LOG_SIZE:        ring.size_field = int'(value[4:0]);
          REG_LOG_HEAD:        ring.head = longint'(value[31:0]);
          REG_LOG_STATUS: begin
            if (value[0] && value[2])
              ring_flags_loose = 0;
            if (value[0]) begin
              ring.overflow         = 0;
              ring.drop_count       = 0;
              ring.drop_count_exact = 1;
            end
            if (value[1])
              ring.write_error = 0;
            if (value[2])
              ring.axi_reset = 0;
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  endtask

  task automatic monitor_cfg();
    // request words
    if (cfg_req_valid && cfg_req_ready && rst_n && rst_q && checks_on) begin
      if (cfg_outbox.size() == 0) begin
        fail("configuration word accepted with nothing presented");
      end else begin
        cfg_request request = cfg_outbox[0];
        if (cfg_word_index == 0) begin
          request.header_edge = cycle;
          cfg_inflight.push_back(request);
          cfg_on_header(request);
        end
        if (request.two_words && cfg_word_index == 0) begin
          cfg_word_index = 1;
        end else begin
          request.data_edge = cycle;
          cfg_word_index = 0;
          void'(cfg_outbox.pop_front());
        end
      end
    end

    // response words
    if (cfg_rsp_wait && rst_q && checks_on && (!cfg_rsp_valid || cfg_rsp_data != cfg_rsp_data_q))
      fail("configuration response changed or dropped before cfg_rsp_ready");
    if (cfg_rsp_valid && cfg_rsp_ready && rst_q && checks_on) begin
      if (cfg_inflight.size() == 0) begin
        fail($sformatf("configuration response %h with no request outstanding", cfg_rsp_data));
      end else begin
        cfg_request request = cfg_inflight[0];
        if (cfg_data_next) begin
          request.rdata = cfg_rsp_data;
          cfg_data_next = 0;
          if (request.status != ST_OK && cfg_rsp_data != 0)
            fail($sformatf("read data %h with status %0d", cfg_rsp_data, request.status));
          void'(cfg_inflight.pop_front());
          cfg_complete(request);
        end else begin
          request.status   = int'(cfg_rsp_data[51:48]);
          request.rsp_edge = cycle;
          if (cfg_rsp_data[63:60] != request.opcode || cfg_rsp_data[59:52] != request.tag || cfg_rsp_data[47:0] != 0)
            fail($sformatf("configuration response %h for opcode %h tag %h", cfg_rsp_data, request.opcode, request.tag));
          if (request.expect_status >= 0 && request.status != request.expect_status)
            fail($sformatf("opcode %h operand %h: status %0d, expected %0d", request.opcode, request.operand,
                           request.status, request.expect_status));
          if (request.read) begin
            cfg_data_next = 1;
          end else begin
            void'(cfg_inflight.pop_front());
            cfg_complete(request);
          end
        end
      end
    end
    cfg_rsp_wait   = cfg_rsp_valid && !cfg_rsp_ready;
    cfg_rsp_data_q = cfg_rsp_data;
  endtask

  task automatic drive_cfg();
    bit hold = cfg_req_valid && !cfg_req_ready && cfg_outbox.size() != 0;
    bit early = cfg_outbox.size() != 0 && !hold &&
                (cfg_word_index == 0 ? cycle < cfg_outbox[0].not_before
                                     : cycle < cfg_outbox[0].header_edge + cfg_outbox[0].data_gap);
    if (cfg_outbox.size() != 0 && !early && (hold || cfg_word_index == 1 || !chance(cfg_gap_pct))) begin
      cfg_req_valid <= 1;
      cfg_req_data  <= cfg_word_index == 0 ? cfg_outbox[0].header() : cfg_outbox[0].data;
    end else begin
      cfg_req_valid <= 0;
    end
    cfg_rsp_ready <= cycle >= cfg_rsp_hold_until && chance(cfg_rsp_ready_pct);
  endtask

  // ==========================================================================
  // Queue-control link
  // ==========================================================================

  task automatic monitor_qctl();
    if (!rst_n || !rst_q || !checks_on) begin
      qctl_valid_q = 0;
      return;
    end

    // Messages before requests: one taken at the edge that transfers a
    // request cannot answer it
    if (qctl_rsp_valid && qctl_rsp_ready) begin
      bit owed_before = quiesce.owes();
      qctl_message_edge = cycle;
      if (quiesce.message(int'(qctl_rsp_code), qctl_rsp_guest)) begin
        conditions_edge = cycle;
        quiesce_reserve = ring.reserve;
      end
      if (qctl_rsp_code == QMSG_RESUMED)
        resumed_edge = cycle;
      if (owed_before && !quiesce.owes())
        owed_paid_edge = cycle;
      if (qctl_held_request && !quiesce.owes()) begin
        qctl_held_request   = 0;
        qctl_expect_request = 1;
      end
    end

    // offers
    if (qctl_req_valid && !qctl_valid_q) begin
      qctl_offers++;
      qctl_offer_edge = cycle;
    end
    if (qctl_req_valid && qctl_expect_request)
      quiesce.offered = 1;
    qctl_valid_q = qctl_req_valid;

    // transfers
    if (qctl_req_valid && qctl_req_ready) begin
      qctl_transfer_edge = cycle;
      if (quiesce.owed_on_link()) begin
        if (qctl_req_op != QOP_STOP || qctl_req_guest != quiesce.owed_guest)
          fail($sformatf("qctl request op %0d guest %0d, expected the timed-out stop of guest %0d",
                         qctl_req_op, qctl_req_guest, quiesce.owed_guest));
      end else if (qctl_held_request) begin
        fail($sformatf("qctl request op %0d guest %0d sent while a timed-out stop owes messages", qctl_req_op, qctl_req_guest));
      end else if (!qctl_expect_request) begin
        fail($sformatf("qctl request op %0d guest %0d with no command", qctl_req_op, qctl_req_guest));
      end else if (qctl_req_op != qctl_expect_op || qctl_req_guest != qctl_expect_guest) begin
        fail($sformatf("qctl request op %0d guest %0d, expected op %0d guest %0d", qctl_req_op, qctl_req_guest,
                       qctl_expect_op, qctl_expect_guest));
      end
      quiesce.transfer();
      qctl_expect_request = 0;
    end
  endtask

  // ==========================================================================
  // AXI scoreboard
  // ==========================================================================

  class write_burst;
    longint line;
    int     beats;
    int     done;
    bit     stale;
    bit     is_log;
    bit     is_save;
    longint entries [$];
  endclass

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strb;
  } beat_t;

  write_burst aw_queue [$];
  write_burst b_queue  [$];
  beat_t      w_queue  [$];
  longint     written_edge [longint];
  longint log_beats        = 0;
  longint log_acked        = 0;
  longint last_log_ack     = 0;
  longint unwritten_lost   = 0;
  longint aw_count         = 0;
  longint save_beats       = 0;
  longint restore_beats    = 0;
  longint read_bursts      = 0;
  longint last_b_edge      = 0;
  longint last_aw_edge     = 0;
  longint last_w_edge      = 0;
  longint last_save_b_edge = 0;
  longint last_r_edge      = 0;
  bit     ring_flags_loose = 0;

  // save in progress
  lmse_image  save_image;
  bit     save_tracking    = 0;
  longint save_base_line   = 0;
  int     save_next_line   = 0;
  bit     save_write_error = 0;

  // restore in progress
  bit         restore_tracking = 0;

  function automatic longint ring_lines();
    longint n = ring.ring_entries() / 4;
    return n < 1 ? 1 : n;
  endfunction

  function automatic bit in_log(longint line);
    longint first = longint'(ring.base) >> 5;
    return line >= first && line < first + ring_lines();
  endfunction

  function automatic bit in_save(longint line);
    return save_tracking && line >= save_base_line && line < save_base_line + save_image.size();
  endfunction

  task automatic check_log_beat(write_burst burst, longint line, bit [255:0] data, bit [31:0] strb);
    for (int s = 0; s < 4; s++) begin
      bit [7:0]  lanes = strb[8*s +: 8];
      bit [63:0] entry = data[64*s +: 64];
      longint    slot  = 4 * (line - (longint'(ring.base) >> 5)) + s;
      longint    pointer;
      if (lanes == 0)
        continue;
      if (lanes != 8'hFF) begin
        fail($sformatf("log write with strobes %h on slot %0d", lanes, slot));
        continue;
      end
      if (ring_trial) begin
        if (longint'(entry[63:48]) % ring.ring_entries() != slot)
          fail($sformatf("log entry %0d written to slot %0d", entry[63:48], slot));
        trial_written.push_back(entry);
        continue;
      end
      pointer = ring.pointer_of(entry[63:48]);
      if (!ring.entries.exists(pointer)) begin
        fail($sformatf("log slot %0d written with %h, no such entry", slot, entry));
      end else if (ring.entries[pointer] != entry) begin
        fail($sformatf("log slot %0d written with %h, model %h", slot, entry, ring.entries[pointer]));
      end else if (pointer % ring.ring_entries() != slot) begin
        fail($sformatf("log entry %0d written to slot %0d", pointer, slot));
      end else if (ring.written.exists(pointer)) begin
        fail($sformatf("log entry %0d written twice", pointer));
      end else begin
        ring.written[pointer] = 1;
        written_edge[pointer] = cycle;
        burst.entries.push_back(pointer);
      end
    end
    log_beats++;
  endtask

  task automatic check_write_beat(write_burst burst, longint line, bit [255:0] data, bit [31:0] strb);
    if (burst.stale || strb == 0)
      return;
    if (in_save(line)) begin
      int index = int'(line - save_base_line);
      burst.is_save = 1;
      save_beats++;
      if (index != save_next_line)
        fail($sformatf("save wrote image line %0d, expected line %0d", index, save_next_line));
      else if (strb != '1)
        fail($sformatf("save line %0d written with strobes %h", index, strb));
      else if (data != save_image.lines[index])
        fail($sformatf("save line %0d is %h, model %h", index, data, save_image.lines[index]));
      save_next_line = index + 1;
    end else if (in_log(line)) begin
      burst.is_log = 1;
      check_log_beat(burst, line, data, strb);
    end else begin
      fail($sformatf("write to %h outside the save image and the log ring", line << 5));
    end
  endtask

  task automatic on_axi_reset();
    bit lost_lines = 0;
    foreach (b_queue[i])
      if (b_queue[i].is_log || in_log(b_queue[i].line)) begin
        foreach (b_queue[i].entries[j])
          ring.lost[b_queue[i].entries[j]] = 1;
        lost_lines = 1;
      end
    if (lost_lines) begin
      ring.overflow  = 1;
      ring.axi_reset = 1;
    end else begin
      ring_flags_loose = 1;
    end
    ring.drop_count_exact = 0;
    log_model_loose       = 1;
    aw_queue.delete();
    b_queue.delete();
    w_queue.delete();
  endtask

  task automatic monitor_axi();
    if (!checks_on)
      return;
    if (!axi_aresetn) begin
      if (aresetn_q)
        on_axi_reset();
      return;
    end

    if (axi_awvalid && axi_awready)
      last_aw_edge = cycle;
    if (axi_wvalid && axi_wready)
      last_w_edge = cycle;
    if (axi_awvalid && axi_awready) begin
      write_burst burst = new();
      burst.line   = longint'(axi_awaddr) >> 5;
      burst.beats  = int'(axi_awlen) + 1;
      burst.is_log = in_log(burst.line);
      burst.stale  = !rst_n || !rst_q;
      aw_queue.push_back(burst);
      b_queue.push_back(burst);
      aw_count++;
    end
    if (axi_wvalid && axi_wready) begin
      beat_t beat;
      beat.data = axi_wdata;
      beat.strb = axi_wstrb;
      w_queue.push_back(beat);
    end
    while (aw_queue.size() != 0 && w_queue.size() != 0) begin
      write_burst burst = aw_queue[0];
      beat_t      beat  = w_queue.pop_front();
      check_write_beat(burst, burst.line + burst.done, beat.data, beat.strb);
      burst.done++;
      if (burst.done == burst.beats)
        void'(aw_queue.pop_front());
    end

    if (axi_bvalid && axi_bready)
      last_b_edge = cycle;
    if (axi_rvalid && axi_rready)
      last_r_edge = cycle;
    if (axi_bvalid && axi_bready && b_queue.size() != 0) begin
      write_burst burst = b_queue.pop_front();
      if (burst.is_log && !burst.stale) begin
        log_acked   += burst.entries.size();
        last_log_ack = cycle;
        if (axi_bresp != 0) begin
          foreach (burst.entries[i])
            ring.lost[burst.entries[i]] = 1;
          ring.drop_count  += burst.entries.size();
          ring.overflow     = 1;
          ring.write_error  = 1;
        end
      end
      if (burst.is_save && !burst.stale && axi_bresp != 0)
        save_write_error = 1;
      if (in_save(burst.line) && !burst.stale)
        last_save_b_edge = cycle;
    end

    if (axi_arvalid && axi_arready) begin
      longint line  = longint'(axi_araddr) >> 5;
      longint first = longint'(restore_base) >> 5;
      read_bursts++;
      if (line < first || line + axi_arlen + 1 > first + restore_reach)
        fail($sformatf("read of %0d lines at %h outside the restore image", axi_arlen + 1, axi_araddr));
    end
    if (axi_rvalid && axi_rready)
      restore_beats++;
  endtask

  function automatic bit log_writes_open();
    foreach (b_queue[i])
      if (b_queue[i].is_log)
        return 1;
    return aw_queue.size() != 0 || w_queue.size() != 0;
  endfunction

  // ==========================================================================
  // Window judgement
  // ==========================================================================

  cfg_request deferred_writes [$];

  task automatic monitor_windows();
    longint through_now = log_acked;
    if (axi_bvalid && axi_bready && b_queue.size() != 0 && b_queue[0].is_log && !b_queue[0].stale)
      through_now += b_queue[0].entries.size();
    if (ring_trial || log_model_loose || !axi_aresetn) begin
      busy_strict[cycle] = 1;
      busy_loose[cycle]  = 0;
    end else begin
      busy_strict[cycle] = ring.reserve != acked_q + unwritten_lost;
      busy_loose[cycle]  = ring.reserve != through_now + unwritten_lost;
    end
    acked_q = log_acked;
    if (busy_strict.exists(cycle - 4096)) begin
      busy_strict.delete(cycle - 4096);
      busy_loose.delete(cycle - 4096);
    end
    if (event_outcome.exists(cycle - 4096))
      event_outcome.delete(cycle - 4096);
  endtask

  function automatic int log_state_of(longint at);
    int pending [2];
    for (int k = 0; k < 2; k++)
      pending[k] = event_outcome.exists(at - 1 - k) ? event_window(event_outcome[at - 1 - k], k + 1) : WINDOW_CLOSED;
    if (!busy_strict.exists(at))
      return WINDOW_EITHER;
    return log_window_state(pending, busy_strict[at], busy_loose[at]);
  endfunction

  function automatic int restore_write_status(cfg_request request);
    if (request.window == null)
      return ST_OK;
    return request.window.status_of(request.decided_low(), request.decided_high());
  endfunction

  function automatic void judge_write(cfg_request request, int expected);
    request.judged = 1;
    if (expected != ST_ANY && request.status != expected)
      fail($sformatf("REG_WRITE of register %h decided in cycles %0d to %0d: status %0d, window gives %0d",
                     request.operand[7:0], request.decided_low(), request.decided_high(), request.status, expected));
  endfunction

  // Judges a guarded write once its response is in and its window known.
  function automatic void judge_guarded(cfg_request request);
    if (log_register(request.operand[7:0])) begin
      int states [$];
      for (longint at = request.decided_low(); at <= request.decided_high(); at++)
        states.push_back(log_state_of(at));
      judge_write(request, window_status(states));
    end else if (request.window == null || request.window.closed()) begin
      judge_write(request, restore_write_status(request));
    end else begin
      deferred_writes.push_back(request);
    end
  endfunction

  function automatic void judge_deferred();
    cfg_request waiting [$];
    foreach (deferred_writes[i])
      if (deferred_writes[i].window.closed())
        judge_write(deferred_writes[i], restore_write_status(deferred_writes[i]));
      else
        waiting.push_back(deferred_writes[i]);
    deferred_writes = waiting;
  endfunction

  // An enable write may have taken effect from the cycle after its first
  // possible decision, so events accepted since then count either way.
  function automatic void enable_written(cfg_request request);
    for (longint at = request.decided_low() + 1; at <= cycle; at++)
      if (event_outcome.exists(at))
        event_outcome[at] = EVENT_UNKNOWN;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic on_block_reset();
    foreach (cfg_outbox[i]) begin
      cfg_outbox[i].status = ST_DISCARDED;
      cfg_outbox[i].done   = 1;
    end
    foreach (cfg_inflight[i]) begin
      cfg_inflight[i].status = ST_DISCARDED;
      cfg_inflight[i].done   = 1;
    end
    cfg_outbox.delete();
    cfg_inflight.delete();
    cfg_word_index = 0;
    cfg_data_next  = 0;
    lookups.delete();
    foreach (aw_queue[i])
      aw_queue[i].stale = 1;
    foreach (b_queue[i])
      b_queue[i].stale = 1;

    if (restore_window != null && !restore_window.closed())
      restore_window.final_high = cycle;
    judge_deferred();
    restore_window = null;
    tables.clear();
    ring.reset();
    quiesce.reset();
    save_base           = 0;
    quiesce_timeout     = 24'hFF_FFFF;
    filter_clearing     = 0;
    qctl_expect_request = 0;
    qctl_held_request   = 0;
    save_tracking       = 0;
    restore_tracking    = 0;
    unwritten_lost      = 0;
    log_acked           = 0;
    written_edge.delete();
    hot_ids.delete();
    block_up            = 0;
    initializing        = 1;
  endtask

  task automatic monitor_reset();
    if (rst_n && !rst_q)
      release_edge = cycle;
    if (!checks_on)
      return;

    if (!rst_q || (initializing && cycle - release_edge < 256) || drain_busy)
      if (lkup_req_ready || dirty_ready || cfg_req_ready || qctl_rsp_ready)
        fail($sformatf("ready high during reset, initialization or AXI drain (lookup %0d dirty %0d cfg %0d qctl %0d)",
                       lkup_req_ready, dirty_ready, cfg_req_ready, qctl_rsp_ready));
    if (!rst_q && (lkup_rsp_valid || cfg_rsp_valid || qctl_req_valid))
      fail("response or request valid during block reset");

    if (initializing && rst_n && rst_q && lkup_req_ready && qctl_rsp_ready) begin
      initializing = 0;
      block_up     = 1;
      up_edge      = cycle;
    end
    if (block_up && rst_n && rst_q && !qctl_rsp_ready)
      fail("qctl_rsp_ready low out of reset");
    if (watch_readies && block_up && rst_n && rst_q && !lkup_req_ready)
      fail("lkup_req_ready fell while only the AXI interface was busy or in reset");

    // filter clear holds dirty_ready low
    if (filter_clearing && rst_q && rst_n) begin
      if (clear_fall_edge < 0 && !dirty_ready) begin
        clear_fall_edge = cycle;
        ring.clear_filter();
        if (cycle > clear_edge + 3)
          fail_once("clear_fall", $sformatf("dirty_ready fell %0d cycles after FILTER_CLEAR was accepted", cycle - clear_edge));
      end else if (clear_fall_edge < 0 && cycle > clear_edge + 32) begin
        fail("dirty_ready did not fall for FILTER_CLEAR");
        filter_clearing = 0;
      end else if (clear_fall_edge >= 0 && dirty_ready) begin
        if (cycle - clear_fall_edge < 128 || cycle - clear_fall_edge > 160)
          fail($sformatf("dirty_ready low for %0d cycles of a filter clear", cycle - clear_fall_edge));
        filter_clearing = 0;
      end
    end
  endtask

  // ==========================================================================
  // Trace
  // ==========================================================================

  bit trace = 0;

  initial
    trace = $test$plusargs("trace");

  always @(posedge clk)
    if (trace && checks_on) begin
      if (axi_awvalid && axi_awready)
        $display("%0d AW %h len %0d", cycle, axi_awaddr, axi_awlen);
      if (axi_wvalid && axi_wready)
        $display("%0d W  strb %h last %0d data %h", cycle, axi_wstrb, axi_wlast, axi_wdata[63:0]);
      if (axi_bvalid && axi_bready)
        $display("%0d B  %0d", cycle, axi_bresp);
      if (axi_arvalid && axi_arready)
        $display("%0d AR %h len %0d", cycle, axi_araddr, axi_arlen);
      if (axi_rvalid && axi_rready)
        $display("%0d R  resp %0d last %0d", cycle, axi_rresp, axi_rlast);
      if (cfg_req_valid && cfg_req_ready)
        $display("%0d CQ %h", cycle, cfg_req_data);
      if (cfg_rsp_valid && cfg_rsp_ready)
        $display("%0d CR %h", cycle, cfg_rsp_data);
      if (qctl_req_valid && qctl_req_ready)
        $display("%0d QQ op %0d guest %0d", cycle, qctl_req_op, qctl_req_guest);
      if (qctl_rsp_valid && qctl_rsp_ready)
        $display("%0d QR code %0d guest %0d", cycle, qctl_rsp_code, qctl_rsp_guest);
      if (dirty_valid && dirty_ready)
        $display("%0d DE guest %0d page %h", cycle, dirty_guest, dirty_page);
    end

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    rst_n       <= rst_n_drive;
    axi_aresetn <= axi_aresetn_drive;
    lmse_model_pkg::cycle = cycle;
    monitor_windows();
    monitor_reset();
    monitor_lookup();
    monitor_dirty();
    monitor_cfg();
    monitor_qctl();
    monitor_axi();
    if (!rst_n && rst_q)
      on_block_reset();
    drive_lookup();
    drive_dirty();
    drive_cfg();
    rst_q     = rst_n;
    aresetn_q = axi_aresetn;
    cycle    <= cycle + 1;

    if (cycle >= watchdog_cycles)
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    if (errors >= error_limit || cycle >= watchdog_cycles) begin
      $display("run %s stopped after %0d errors", run_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Test steps and runs
  // ==========================================================================

  // Steps are methods of a class so that Verilator keeps one copy of each
  // instead of inlining them at every call.
  class bench_steps;

    // ========================================================================
    // Test steps
    // ========================================================================

    task automatic begin_test(string name);
      test_name = name;
      $display("TEST %s", name);
    endtask

    task automatic wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    task automatic wait_up(int bound);
      int n = 0;
      while (!block_up && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (!block_up)
        fail($sformatf("block not ready %0d cycles after reset", bound));
    endtask

    task automatic pulse_reset(bit block, bit axi, int length);
      @(posedge clk);
      if (block)
        rst_n_drive = 0;
      if (axi)
        axi_aresetn_drive = 0;
      repeat (length) @(posedge clk);
      rst_n_drive       = 1;
      axi_aresetn_drive = 1;
      @(posedge clk);
    endtask

    task automatic power_on();
      rst_n_drive       = 0;
      axi_aresetn_drive = 0;
      repeat (4) @(posedge clk);
      checks_on = 1;
      repeat (16) @(posedge clk);
      rst_n_drive       = 1;
      axi_aresetn_drive = 1;
      wait_up(600);
    endtask

    // configuration requests
    task automatic cfg_wait(cfg_request request, int bound = 3000);
      int n = 0;
      while (!request.done && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (!request.done)
        fail($sformatf("no response to opcode %h operand %h in %0d cycles", request.opcode, request.operand, bound));
    endtask

    task automatic command(bit [3:0] opcode, bit [51:0] operand, int expect_status = ST_OK, int bound = 3000);
      cfg_request request = cfg_issue(opcode, operand, 0, expect_status);
      cfg_wait(request, bound);
    endtask

    task automatic reg_write(bit [7:0] address, bit [63:0] value, int expect_status = ST_OK);
      cfg_request request = cfg_issue(OP_REG_WRITE, {44'h0, address}, value, expect_status);
      cfg_wait(request);
    endtask

    // A register that a running operation reads again may refuse the
    // write, which is then sent again while it is answered BUSY.
    task automatic guarded_write(bit [7:0] address, bit [63:0] value, int bound = 6000);
      cfg_request request;
      int         n = 0;
      do begin
        request = cfg_issue(OP_REG_WRITE, {44'h0, address}, value);
        cfg_wait(request);
        if (request.status == ST_BUSY)
          wait_cycles(6);
        n += 10;
      end while (request.status == ST_BUSY && n < bound);
      if (request.status != ST_OK)
        fail($sformatf("REG_WRITE of register %h answered %0d after %0d cycles of retries", address, request.status, n));
    endtask

    task automatic reg_read(bit [7:0] address, output bit [63:0] value, input int expect_status = ST_OK);
      cfg_request request = cfg_issue(OP_REG_READ, {44'h0, address}, 0, expect_status);
      cfg_wait(request);
      value = request.rdata;
    endtask

    function automatic bit [51:0] table_operand(int kind, int index);
      return {38'h0, 2'(kind), 1'b0, 11'(index)};
    endfunction

    function automatic bit [51:0] id_operand(int id);
      return id >= 2048 ? table_operand(TBL_DOM, id - 2048) : table_operand(TBL_DEV, id);
    endfunction

    function automatic bit [51:0] ctx_operand(bit [7:0] guest, int word);
      return table_operand(TBL_CTX, {word[1:0], guest});
    endfunction

    cfg_request last_put;

    function automatic void put_entry(int id, bit [31:0] value);
      last_put = cfg_issue(OP_TABLE_WRITE, id_operand(id), {32'h0, value});
      hot_ids.push_back(id);
    endfunction

    function automatic void put_ctx(bit [7:0] guest, int word, bit [63:0] value);
      last_put = cfg_issue(OP_TABLE_WRITE, ctx_operand(guest, word), value);
    endfunction

    task automatic wait_puts(int bound = 20000);
      if (last_put != null)
        cfg_wait(last_put, bound);
    endtask

    function automatic bit [31:0] make_entry(bit [7:0] guest, bit valid = 1);
      return {valid, guest, 23'(random32())};
    endfunction

    // Fill rows of guest entries, with other guests' and invalid entries beside them.
    function automatic void fill_rows(bit [7:0] guest, bit domain, int rows [$], int keep_pct);
      int banks = domain ? 2 : 8;
      foreach (rows[i])
        for (int bank = 0; bank < banks; bank++) begin
          int id = domain ? 2048 + 2*rows[i] + bank : 8*rows[i] + bank;
          if (chance(keep_pct))
            put_entry(id, make_entry(guest));
          else if (chance(50))
            put_entry(id, make_entry(8'(guest + 1 + random_range(0, 200))));
          else if (chance(50))
            put_entry(id, make_entry(guest, 0));
        end
    endfunction

    function automatic void fill_ctx(bit [7:0] guest);
      for (int w = 0; w < 4; w++)
        put_ctx(guest, w, {random32(), random32()});
    endfunction

    function automatic void random_rows(ref int rows [$], input int count);
      int picked [int];
      rows.delete();
      while (rows.size() < count) begin
        int row = random_range(0, 255);
        if (!picked.exists(row)) begin
          picked[row] = 1;
          rows.push_back(row);
        end
      end
      rows.sort();
    endfunction

    task automatic fill_guest(bit [7:0] guest, int dom_rows, int dev_rows, int keep_pct);
      int rows [$];
      random_rows(rows, dom_rows);
      fill_rows(guest, 1, rows, keep_pct);
      random_rows(rows, dev_rows);
      fill_rows(guest, 0, rows, keep_pct);
      fill_ctx(guest);
      wait_puts();
    endtask

    // lookups of a list of entries, checked against the model
    task automatic sweep(int ids [$], int bound = 6000);
      int n = 0;
      lookup_list = ids;
      lookup_mode = LOOKUP_LIST;
      while ((lookup_mode == LOOKUP_LIST || lookups.size() != 0) && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (n >= bound)
        fail("lookup sweep did not finish");
      lookup_mode = LOOKUP_OFF;
      wait_cycles(2);
    endtask

    task automatic sweep_all();
      int ids [$];
      for (int id = 0; id < 2560; id++)
        ids.push_back(id);
      sweep(ids);
    endtask

    task automatic sweep_hot();
      sweep(hot_ids);
    endtask

    task automatic check_ctx(bit [7:0] guest);
      cfg_request request;
      for (int w = 0; w < 4; w++) begin
        request = cfg_issue(OP_TABLE_READ, ctx_operand(guest, w));
        cfg_wait(request);
        if (request.rdata != tables.ctx[guest][w])
          fail($sformatf("context of guest %0d word %0d is %h, model %h", guest, w, request.rdata, tables.ctx[guest][w]));
      end
    endtask

    task automatic stop_traffic();
      int n = 0;
      lookup_mode = LOOKUP_OFF;
      dirty_mode  = DIRTY_QUEUE;
      while ((!dirty_idle() || lookups.size() != 0) && n < 4000) begin
        @(posedge clk);
        n++;
      end
      if (n >= 4000)
        fail("dirty events or lookups did not drain");
    endtask

    // ========================================================================
    // Save and restore steps
    // ========================================================================

    task automatic set_save_base(bit [47:0] base);
      reg_write(REG_SAVE_BASE, {16'h0, base});
    endtask

    task automatic start_save(bit [7:0] guest, int expect_status = ST_OK);
      if (expect_status == ST_OK) begin
        save_image       = build_image(tables, guest);
        save_base_line   = longint'(save_base) >> 5;
        save_next_line   = 0;
        save_tracking    = 1;
        save_write_error = 0;
      end
      command(OP_SAVE, {44'h0, guest}, expect_status);
    endtask

    task automatic wait_result(bit [7:0] address, int running_low, int running_high, output bit [63:0] value, input int bound);
      int n = 0;
      forever begin
        reg_read(address, value);
        if (int'(value[3:0]) < running_low || int'(value[3:0]) > running_high)
          break;
        if (n >= bound) begin
          fail($sformatf("register %h still running (%h) after %0d cycles, sending ABORT", address, value, n));
          command(OP_ABORT, 0);
          wait_cycles(200);
          reg_read(address, value);
          break;
        end
        wait_cycles(12);
        n += 16;
      end
    endtask

    // Bounds are set for a scan width of 8
    task automatic finish_save(int expect_status = SAVE_DONE, int bound = 6000, int also = -1);
      bit [63:0] value;
      int        status;
      wait_result(REG_SAVE_RESULT, SAVE_RUNNING, SAVE_RUNNING, value, bound * 8 / scan_width);
      status = int'(value[3:0]);
      if (status != expect_status && status != also)
        fail($sformatf("save ended with status %0d, expected %0d (result %h)", status, expect_status, value));
      if (save_write_error != (status == SAVE_WRITE_ERROR))
        fail($sformatf("save status %0d after %s write error response", status, save_write_error ? "a" : "no"));
      if (value[15:8] != save_image.guest)
        fail($sformatf("SAVE_RESULT guest %0d, expected %0d", value[15:8], save_image.guest));
      if (status == SAVE_DONE) begin
        if ((value & 64'h0FFF_03FF_01FF_FF0F) != save_image.result_fields() + SAVE_DONE)
          fail($sformatf("SAVE_RESULT %h, model %h", value, save_image.result_fields() + SAVE_DONE));
        if (save_next_line != save_image.size())
          fail($sformatf("save wrote %0d of %0d lines", save_next_line, save_image.size()));
        for (int i = 0; i < save_image.size(); i++)
          if (u_memory.peek(save_base_line + i) != save_image.lines[i]) begin
            fail($sformatf("image line %0d in memory differs from the model", i));
            break;
          end
      end
      save_tracking = 0;
    endtask

    function automatic int scan_quiet();
      return 2048 / scan_width;
    endfunction

    function automatic int scan_limit();
      return 9 * 2048 / scan_width;
    endfunction

    function automatic int scan_count_bits();
      return $clog2(scan_limit() + 1);
    endfunction

    task automatic read_scan_cycles(output int scan_cycles);
      bit [63:0] value;
      reg_read(REG_SAVE_SCAN_CYCLES, value);
      if (value >> scan_count_bits() != 0)
        fail($sformatf("SAVE_SCAN_CYCLES %h has bits set above its %0d-bit count", value, scan_count_bits()));
      scan_cycles = int'(value[31:0]);
    endtask

    task automatic save_guest(bit [7:0] guest, bit [47:0] base, int bound = 6000);
      set_save_base(base);
      start_save(guest);
      finish_save(SAVE_DONE, bound);
    endtask

    function automatic void write_image(lmse_image image, bit [47:0] base);
      for (int i = 0; i < image.size(); i++)
        u_memory.poke((longint'(base) >> 5) + i, image.lines[i]);
    endfunction

    function automatic image_t memory_image(bit [47:0] base, int n);
      image_t lines;
      for (int i = 0; i < n; i++)
        lines.push_back(u_memory.peek((longint'(base) >> 5) + i));
      return lines;
    endfunction

    lmse_restore_outcome restore_expect;
    bit [7:0]            restore_target;
    bit [63:0]           restore_old_ctx [4];

    // Start a restore. The write pass sees the image with any bit flip that
    // the memory applies after the first read of its line.
    task automatic start_restore(bit [7:0] target, bit [47:0] base, int n, bit verify_failure = 0, bit write_failure = 0);
      guarded_write(REG_RESTORE_BASE, {16'h0, base});
      guarded_write(REG_RESTORE_LINES, n);
      prepare_restore(target, base, n, verify_failure, write_failure);
      command(OP_RESTORE, {44'h0, target});
    endtask

    function automatic void prepare_restore(bit [7:0] target, bit [47:0] base, int n, bit verify_failure = 0,
                                            bit write_failure = 0);
      image_t verify_lines;
      image_t write_lines;
      u_memory.read_count.delete();
      verify_lines = memory_image(base, n > 0 ? n : 1);
      write_lines  = verify_lines;
      if (u_memory.flip_line >= 0) begin
        longint index = u_memory.flip_line - (longint'(base) >> 5);
        if (index >= 0 && index < n)
          write_lines[index][u_memory.flip_bit] = ~write_lines[index][u_memory.flip_bit];
      end
      restore_expect = restore_outcome(tables, verify_lines, write_lines, n, target, verify_failure, write_failure);
      restore_target = target;
      restore_old_ctx = tables.ctx[target];

      // lookups during the restore may see old, new or invalidated entries
      foreach (tables.entry[id])
        if (restore_expect.tables.entry[id] != tables.entry[id] || kept(tables.entry[id], target)) begin
          tables.add_alternate(id, restore_expect.tables.entry[id]);
          tables.add_alternate(id, 0);
        end
      foreach (restore_expect.alternate[id])
        tables.add_alternate(id, 0);

      restore_tracking = 1;
    endfunction

    task automatic finish_restore(int expect_list [$], int bound = 8000);
      bit [63:0] value;
      int        status;
      bit        listed = 0;
      wait_result(REG_RESTORE_RESULT, RST_NONE, RST_WRITE, value, bound);
      status = int'(value[3:0]);
      foreach (expect_list[i])
        listed |= expect_list[i] == status;
      if (!listed)
        fail($sformatf("restore ended with status %0d, expected one of %p", status, expect_list));
      if (value[15:8] != restore_target)
        fail($sformatf("RESTORE_RESULT guest %0d, expected %0d", value[15:8], restore_target));

      // adopt the outcome
      foreach (tables.entry[id])
        tables.settle(id);
      if (status == RST_DONE || status == RST_WRITE_ERROR) begin
        tables.entry = restore_expect.tables.entry;
        foreach (restore_expect.alternate[id])
          tables.add_alternate(id, 0);
      end
      if (status == RST_DONE)
        tables.ctx[restore_target] = restore_expect.tables.ctx[restore_target];
      if (status == RST_WRITE_ERROR) begin
        cfg_request request;
        for (int w = 0; w < 4; w++) begin
          request = cfg_issue(OP_TABLE_READ, ctx_operand(restore_target, w));
          cfg_wait(request);
          if (request.rdata != restore_old_ctx[w] && request.rdata != restore_expect.ctx_new[w])
            fail($sformatf("context word %0d after a write-pass error is %h", w, request.rdata));
          tables.ctx[restore_target][w] = request.rdata;
        end
      end
      restore_tracking = 0;
    endtask

    // ========================================================================
    // Log steps
    // ========================================================================

    task automatic setup_log(bit [47:0] base, int size);
      guarded_write(REG_LOG_SIZE, size);
      guarded_write(REG_LOG_BASE, {16'h0, base});
      written_edge.delete();
      log_acked       = 0;
      acked_q         = 0;
      unwritten_lost  = 0;
      log_model_loose = 0;
    endtask

    task automatic enable_guest(bit [7:0] guest, bit on = 1);
      bit [63:0] word = ring.enable[guest[7:6]];
      word[guest[5:0]] = on;
      reg_write(8'(REG_LOG_ENABLE0 + guest[7:6]), word);
    endtask

    function automatic void queue_event(bit [7:0] guest, bit [39:0] page);
      event_t item;
      item.guest = guest;
      item.page  = page;
      dirty_queue.push_back(item);
    endfunction

    function automatic void queue_distinct(bit [7:0] guest, int count);
      for (int i = 0; i < count; i++)
        queue_event(guest, {random32(), random32()});
    endfunction

    task automatic wait_dirty_idle(int bound = 4000);
      int n = 0;
      while (!dirty_idle() && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (!dirty_idle())
        fail("dirty events not accepted");
    endtask

    function automatic bit log_settled();
      return longint'(ring.written.size()) + unwritten_lost >= ring.reserve && !log_writes_open();
    endfunction

    task automatic wait_log_settled(int bound = 2000);
      int n = 0;
      while (!log_settled() && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (!log_settled())
        fail($sformatf("log not written: %0d of %0d entries after %0d cycles", ring.written.size(), ring.reserve, bound));
    endtask

    task automatic flush_log();
      command(OP_LOG_FLUSH, 0);
      wait_log_settled();
    endtask

    task automatic check_log_pointers(bit settled = 1);
      bit [63:0] reserve;
      bit [63:0] issue;
      bit [63:0] tail;
      reg_read(REG_LOG_RESERVE, reserve);
      reg_read(REG_LOG_ISSUE, issue);
      reg_read(REG_LOG_TAIL, tail);
      if (reserve[31:0] != 32'(ring.reserve))
        fail($sformatf("LOG_RESERVE %0d, model %0d", reserve, ring.reserve));
      if (settled && (issue[31:0] != 32'(ring.reserve) || tail[31:0] != 32'(ring.reserve)))
        fail($sformatf("LOG_ISSUE %0d and LOG_TAIL %0d, expected %0d", issue, tail, ring.reserve));
    endtask

    task automatic check_log_status();
      bit [63:0] value;
      reg_read(REG_LOG_STATUS, value);
      if (!ring_flags_loose && (value[0] != ring.overflow || value[1] != ring.write_error || value[2] != ring.axi_reset))
        fail($sformatf("LOG_STATUS flags %b, model overflow %0d write error %0d AXI reset %0d", value[2:0],
                       ring.overflow, ring.write_error, ring.axi_reset));
      if (ring.drop_count_exact && value[63:32] != 32'(ring.drop_count))
        fail($sformatf("LOG_STATUS drop count %0d, model %0d", value[63:32], ring.drop_count));
    endtask

    task automatic check_log_memory();
      foreach (ring.entries[pointer]) begin
        longint    slot = pointer % ring.ring_entries();
        bit [63:0] value;
        if (ring.lost.exists(pointer) || pointer < ring.reserve - ring.ring_entries())
          continue;
        value = u_memory.peek((longint'(ring.base) >> 5) + slot / 4)[64*(slot % 4) +: 64];
        if (!ring.written.exists(pointer))
          fail($sformatf("log entry %0d never written", pointer));
        else if (value != ring.entries[pointer])
          fail($sformatf("log slot %0d holds %h, model %h", slot, value, ring.entries[pointer]));
      end
    endtask

    task automatic check_log(bit settled = 1);
      if (settled)
        wait_log_settled();
      check_log_memory();
      check_log_pointers(settled);
      check_log_status();
    endtask

    function automatic void make_repeat_pool(bit [7:0] guest, int sets [$], int per_set);
      repeat_pool.delete();
      foreach (sets[i])
        for (int k = 0; k < per_set; k++) begin
          event_t item;
          item.guest = guest;
          item.page  = page_in_set(guest, sets[i]);
          repeat_pool.push_back(item);
        end
    endfunction

    // ========================================================================
    // Quiesce steps
    // ========================================================================

    bit [63:0] quiesce_result;

    // Reads QUIESCE_RESULT and checks it against the model, which learns
    // done and timeout from the block.
    task automatic quiesce_poll(output int state);
      cfg_request request = cfg_issue(OP_REG_READ, {44'h0, REG_QUIESCE_RESULT});
      bit         allowed [7];
      longint     elapsed;
      cfg_wait(request);
      quiesce_result = request.rdata;
      state          = int'(request.rdata[3:0]);
      elapsed = cycle - quiesce_edge;
      foreach (allowed[i])
        allowed[i] = 0;
      case (quiesce.state)
        QS_IDLE:     allowed[QS_IDLE] = 1;
        QS_STOPPING: allowed[QS_STOPPING] = 1;
        QS_DRAINING: begin
          allowed[QS_DRAINING] = 1;
          allowed[QS_DONE]     = 1;
          allowed[QS_STOPPING] = conditions_edge + 4 >= request.header_edge;
        end
        QS_DONE:     allowed[QS_DONE] = 1;
        QS_TIMEOUT:  allowed[QS_TIMEOUT] = 1;
        QS_RESUMING: allowed[QS_RESUMING] = 1;
        QS_RESUMED: begin
          allowed[QS_RESUMED]  = 1;
          allowed[QS_RESUMING] = resumed_edge + 4 >= request.header_edge;
        end
        default: ;
      endcase
      if ((quiesce.state == QS_STOPPING || quiesce.state == QS_DRAINING) && elapsed + 8 >= quiesce_timeout)
        allowed[QS_TIMEOUT] = 1;

      if (state > 6 || !allowed[state]) begin
        fail($sformatf("QUIESCE_RESULT state %0d, model %0d", state, quiesce.state));
      end else if (state == QS_DONE && quiesce.state == QS_DRAINING) begin
        if (log_acked + unwritten_lost < quiesce_reserve)
          fail($sformatf("quiesce done with the log tail at %0d before %0d", log_acked, quiesce_reserve));
        quiesce.state = QS_DONE;
      end else if (state == QS_TIMEOUT && quiesce.state != QS_TIMEOUT) begin
        if (elapsed + 8 < quiesce_timeout)
          fail($sformatf("quiesce timed out after %0d cycles with a timeout of %0d", elapsed, quiesce_timeout));
        quiesce.time_out();
      end
      if (request.rdata[4] != quiesce.protocol_error)
        fail($sformatf("quiesce protocol error %0d, model %0d", request.rdata[4], quiesce.protocol_error));
      if (request.rdata[15:8] != quiesce.guest)
        fail($sformatf("QUIESCE_RESULT guest %0d, model %0d", request.rdata[15:8], quiesce.guest));
    endtask

    task automatic wait_quiesce(int state_wanted, int bound = 3000);
      int state;
      int n = 0;

      // The poll is a do-while loop because the optimizer of this Verilator
      // release loses a value set by a timed call inside a while loop.
      do begin
        quiesce_poll(state);
        wait_cycles(6);
        n += 10;
      end while (state != state_wanted && n < bound);
      if (state != state_wanted)
        fail($sformatf("quiesce state %0d, waiting for %0d", state, state_wanted));
    endtask

    task automatic quiesce_guest(bit [7:0] guest);
      command(OP_QUIESCE, {44'h0, guest}, ST_MODEL);
      wait_quiesce(QS_DONE);
    endtask

    task automatic resume_guest(bit [7:0] guest);
      command(OP_RESUME, {44'h0, guest}, ST_MODEL);
      wait_quiesce(QS_RESUMED);
    endtask

    // ========================================================================
    // Register checks
    // ========================================================================

    task automatic check_reset_registers();
      bit [63:0] value;
      for (int address = 0; address < REG_COUNT; address++) begin
        reg_read(8'(address), value);
        if (value != register_reset(8'(address)))
          fail($sformatf("register %h is %h after reset, expected %h", address, value, register_reset(8'(address))));
      end
    endtask

    // Everything a block reset clears: registers, tables, filter and log.
    task automatic check_after_block_reset(bit [7:0] guest);
      int   ids [$];
      event_t replay [$];
      check_reset_registers();
      sweep_all();
      check_ctx(0);
      check_ctx(guest);
      check_ctx(255);

      // a page per set of the filter must now miss
      setup_log(LOG_A, 10);
      enable_guest(guest);
      for (int s = 0; s < 128; s++)
        queue_event(guest, page_in_set(guest, s));
      wait_dirty_idle();
      wait_cycles(8);
      if (ring.reserve != 128)
        fail($sformatf("%0d of 128 events were logged after reset", ring.reserve));
      flush_log();
      check_log();
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ========================================================================
    // Run: workload
    // ========================================================================

    lmse_image image_a;

    task automatic run_workload();
      int scan_cycles;
      int sets [$];

      begin_test("workload");
      setup_log(LOG_A, 12);
      for (int i = 0; i < 4; i++)
        reg_write(8'(REG_LOG_ENABLE0 + i), '1);

      // tables, with lookups running
      lookup_mode = LOOKUP_RANDOM;
      fill_guest(9, 12, 40, 70);
      fill_guest(77, 6, 20, 60);
      lookup_mode = LOOKUP_OFF;
      wait_cycles(8);

      // save throughput without lookups
      save_guest(9, SAVE_A);
      image_a = save_image;
      read_scan_cycles(scan_cycles);
      $display("FIGURE save_scan_cycles %0d", scan_cycles);
      if (scan_cycles != scan_quiet())
        fail($sformatf("device-ID scan took %0d cycles without lookups, expected %0d", scan_cycles, scan_quiet()));

      // events on repeated sets with lookups every cycle
      sets = '{17, 18};
      make_repeat_pool(9, sets, 6);
      lookup_mode   = LOOKUP_RANDOM;
      dirty_mode    = DIRTY_REPEAT;
      dirty_measure = 1;
      wait_cycles(1000);
      dirty_measure = 0;
      $display("FIGURE dirty_stall_cycles %0d", dirty_stalls);
      if (dirty_stalls != 0)
        fail($sformatf("dirty_ready low for %0d cycles on repeated sets", dirty_stalls));
      if (outcomes[EVENT_DROPPED] != 0)
        fail("ring filled during the repeated-set events");

      // save and restore under lookups and events
      u_memory.set_speed(80, 2, 10);
      set_save_base(SAVE_B);
      start_save(77);
      command(OP_SAVE, 9, ST_BUSY);
      command(OP_RESTORE, 9, ST_BUSY);
      finish_save(SAVE_DONE, 8000);
      start_restore(200, SAVE_A, image_a.size());
      finish_restore('{RST_DONE}, 10000);

      // drain and compare everything
      stop_traffic();
      u_memory.set_speed(100, 2, 6);
      flush_log();
      check_log();
      sweep_all();
      check_ctx(9);
      check_ctx(200);
      $display("FIGURE lookup_latency_cycles %0d", lookup_latency_max);
    endtask

    // ========================================================================
    // Run: config
    // ========================================================================

    task automatic check_status_register();
      bit [63:0] status;
      bit [63:0] save;
      bit [63:0] restore;
      bit [63:0] result;
      bit [63:0] log_status;
      reg_read(REG_STATUS, status);
      reg_read(REG_SAVE_RESULT, save);
      reg_read(REG_RESTORE_RESULT, restore);
      reg_read(REG_QUIESCE_RESULT, result);
      reg_read(REG_LOG_STATUS, log_status);
      if (status[3:0] != save[3:0] || status[7:4] != restore[3:0] || status[11:8] != result[3:0] ||
          status[12] != filter_clearing || status[13] != log_status[0] || status[14] != result[4] || status[63:15] != 0)
        fail($sformatf("STATUS %h does not match its result registers", status));
    endtask

    task automatic run_config();
      bit [63:0]  value;
      bit [63:0]  prior;
      bit [63:0]  pattern;
      bit [31:0]  shadow [int];
      bit [63:0]  written [int];
      cfg_request request;
      cfg_request reads [$];
      bit [31:0]  expected [$];
      int         devices [$] = '{0, 1, 3, 7, 8, 1029, 2047};
      int         domains [$] = '{0, 1, 255, 256, 511};
      int         unassigned [$] = '{8'h14, 8'h20, 8'h7F, 8'h80, 8'hFF};

      begin_test("config_registers");
      check_reset_registers();
      for (int address = 0; address < REG_COUNT; address++) begin
        bit [63:0] mask = register_mask(8'(address));
        if (mask != 0) begin
          reg_write(8'(address), '1);
          reg_read(8'(address), value);
          if (value != mask)
            fail($sformatf("register %h reads %h after writing ones, expected %h", address, value, mask));
          pattern = {random32(), random32()};
          reg_write(8'(address), pattern);
          reg_read(8'(address), value);
          if (value != (pattern & mask))
            fail($sformatf("register %h reads %h after writing %h", address, value, pattern));
          reg_write(8'(address), register_reset(8'(address)));
        end else if (!register_writable(8'(address))) begin
          reg_read(8'(address), prior);
          reg_write(8'(address), '1, ST_ERROR);
          reg_read(8'(address), value);
          if (value != prior)
            fail($sformatf("read-only register %h changed from %h to %h", address, prior, value));
        end else begin
          reg_write(8'(address), '1);
          reg_read(8'(address), value);
          if (value != 0)
            fail($sformatf("register %h reads %h after clearing", address, value));
        end
      end
      foreach (unassigned[i]) begin
        reg_read(8'(unassigned[i]), value, ST_ERROR);
        reg_write(8'(unassigned[i]), '1, ST_ERROR);
      end
      check_reset_registers();

      // Requests whose operand low byte names a register, some with a data
      // word, must leave every register as written.
      begin_test("config_register_isolation");
      for (int address = 0; address < REG_COUNT; address++)
        if (register_mask(8'(address)) != 0) begin
          written[address] = {random32(), random32()} & register_mask(8'(address));
          reg_write(8'(address), written[address]);
        end
      for (int address = 0; address < REG_COUNT; address++) begin
        void'(cfg_issue(OP_REG_READ, {44'h0, 8'(address)}));
        void'(cfg_issue(OP_TABLE_READ, table_operand(TBL_DEV, address)));
        put_entry(1024 + address, make_entry(8'(random32())));
        void'(cfg_issue(OP_TABLE_READ, table_operand(TBL_DOM, address)));
        void'(cfg_issue(OP_REG_READ, {44'h0, 8'(address)}));
      end
      wait_puts();
      foreach (written[address]) begin
        reg_read(8'(address), value);
        if (value != written[address])
          fail($sformatf("register %h reads %h after other requests, written %h", address, value, written[address]));
      end
      foreach (written[address])
        reg_write(8'(address), register_reset(8'(address)));
      check_reset_registers();

      begin_test("config_tables");
      foreach (devices[i])
        put_entry(devices[i], make_entry(8'(random32())));
      foreach (domains[i])
        put_entry(2048 + domains[i], make_entry(8'(random32())));
      fill_ctx(5);
      fill_ctx(255);
      wait_puts();
      foreach (hot_ids[i]) begin
        request = cfg_issue(OP_TABLE_READ, id_operand(hot_ids[i]));
        cfg_wait(request);
        if (request.rdata != {32'h0, tables.entry[hot_ids[i]]})
          fail($sformatf("table read of %s gave %h, model %h", id_name(hot_ids[i]), request.rdata, tables.entry[hot_ids[i]]));
      end
      check_ctx(5);
      check_ctx(255);
      command(OP_TABLE_WRITE, table_operand(3, 5), ST_ERROR);
      request = cfg_issue(OP_TABLE_WRITE, table_operand(3, 5), 64'h1234, ST_ERROR);
      cfg_wait(request);
      request = cfg_issue(OP_TABLE_READ, table_operand(3, 5), 0, ST_ERROR);
      cfg_wait(request);
      sweep_hot();

      begin_test("config_opcodes");
      command(4'h0, 0, ST_ERROR);
      for (int op = 12; op < 16; op++)
        command(4'(op), 0, ST_ERROR);
      command(OP_LOG_FLUSH, 0);
      command(OP_ABORT, 0);
      command(OP_FILTER_CLEAR, 0, ST_MODEL);
      command(OP_FILTER_CLEAR, 0, ST_MODEL);
      reg_read(REG_STATUS, value);
      if (!value[12])
        fail("STATUS shows no filter clear running");
      wait_cycles(200);
      check_status_register();

      begin_test("config_busy");
      fill_guest(9, 4, 16, 80);
      set_save_base(SAVE_A);
      u_memory.set_speed(30, 20, 40);
      start_save(9);
      command(OP_SAVE, 9, ST_BUSY);
      command(OP_RESTORE, 9, ST_BUSY);
      reg_read(REG_STATUS, value);
      if (value[3:0] != SAVE_RUNNING)
        fail($sformatf("STATUS %h during a save", value));
      finish_save();
      check_status_register();
      start_restore(9, SAVE_A, save_image.size());
      command(OP_RESTORE, 9, ST_BUSY);
      command(OP_SAVE, 9, ST_BUSY);
      reg_read(REG_STATUS, value);
      if (value[7:4] != RST_VERIFY && value[7:4] != RST_WRITE)
        fail($sformatf("STATUS %h during a restore", value));
      finish_restore('{RST_DONE});
      check_status_register();
      u_memory.set_speed(100, 2, 8);

      u_iommu.delay_min = 60;
      u_iommu.delay_max = 80;
      command(OP_QUIESCE, 9, ST_MODEL);
      command(OP_QUIESCE, 9, ST_MODEL);
      command(OP_RESUME, 9, ST_MODEL);
      wait_quiesce(QS_DONE);
      check_status_register();
      command(OP_RESUME, 9, ST_MODEL);
      command(OP_RESUME, 9, ST_MODEL);
      command(OP_QUIESCE, 9, ST_MODEL);
      wait_quiesce(QS_RESUMED);
      u_iommu.delay_min = 1;
      u_iommu.delay_max = 12;
      check_status_register();

      begin_test("config_backpressure");
      cfg_rsp_ready_pct = 30;
      cfg_gap_pct       = 30;
      for (int i = 0; i < 60; i++) begin
        int id = hot_ids[random_range(0, hot_ids.size() - 1)];
        if (i == 20)
          cfg_rsp_hold_until = cycle + 60;
        if (!shadow.exists(id))
          shadow[id] = tables.entry[id];
        case (random_range(0, 3))
          0: begin
            bit [31:0] entry = make_entry(8'(random32()));
            put_entry(id, entry);
            shadow[id] = entry;
          end
          1: begin
            reads.push_back(cfg_issue(OP_TABLE_READ, id_operand(id)));
            expected.push_back(shadow[id]);
          end
          2: begin
            reads.push_back(cfg_issue(OP_REG_READ, {44'h0, REG_LOG_SIZE}));
            expected.push_back(32'(ring.size_field));
          end
          default:
            void'(cfg_issue(OP_REG_WRITE, {44'h0, REG_QUIESCE_TIMEOUT}, 64'h12345));
        endcase
      end
      request = cfg_issue(OP_REG_READ, {44'h0, REG_QUIESCE_TIMEOUT});
      cfg_wait(request, 4000);
      if (request.rdata != 64'h12345)
        fail($sformatf("QUIESCE_TIMEOUT reads %h", request.rdata));
      foreach (reads[i])
        if (reads[i].rdata != {32'h0, expected[i]})
          fail($sformatf("read %0d under back-pressure gave %h, expected %h", i, reads[i].rdata, expected[i]));
      cfg_rsp_ready_pct = 100;
      cfg_gap_pct       = 0;
      reg_write(REG_QUIESCE_TIMEOUT, 64'hFF_FFFF);

      begin_test("config_log_status");
      setup_log(LOG_B, 0);
      enable_guest(3);
      queue_distinct(3, 6);
      wait_dirty_idle();
      flush_log();
      check_log();
      if (ring.reserve != 4 || ring.drop_count != 2)
        fail($sformatf("LOG_SIZE 0 took %0d entries and dropped %0d", ring.reserve, ring.drop_count));
      reg_read(REG_LOG_SIZE, value);
      if (value != 0)
        fail($sformatf("LOG_SIZE reads %0d after writing 0", value));
      check_status_register();
      reg_write(REG_LOG_STATUS, 1);
      check_log_status();
      reg_write(REG_LOG_SIZE, 25);
      reg_read(REG_LOG_SIZE, value);
      if (value != 25)
        fail($sformatf("LOG_SIZE reads %0d after writing 25", value));
      setup_log(LOG_B, 10);
      check_log_pointers();

      begin_test("config_protocol_error");
      u_iommu.send(QMSG_FETCH, 44, 2);
      wait_cycles(10);
      check_status_register();
      wait_quiesce(QS_RESUMED);
      reg_write(REG_QUIESCE_RESULT, 64'h10);
      wait_quiesce(QS_RESUMED);
      check_status_register();
    endtask

    // ========================================================================
    // Run: save_restore
    // ========================================================================

    task automatic run_save_restore();
      lmse_image image;
      lmse_image corrupt;
      line_t     line;
      int        n;
      int        ids [$];
      int        keys [$];
      bit [63:0] value;
      cfg_request abort;

      setup_log(LOG_A, 10);

      begin_test("review3_map_end_headers");
      put_entry(2048 + 10, make_entry(9));
      put_entry(2048 + 11, make_entry(4));
      for (int b = 0; b < 8; b++)
        put_entry(56 + b, make_entry(9));
      put_entry(2048 + 12, make_entry(9, 0));
      put_entry(64, make_entry(4));
      fill_ctx(9);
      wait_puts();
      save_guest(9, SAVE_A);
      image = save_image;
      line  = u_memory.peek((longint'(SAVE_A) >> 5) + 2);
      if (image.size() != 5 || image.dom_count != 1 || image.dev_count != 8)
        fail($sformatf("model image of %0d lines, %0d and %0d entries", image.size(), image.dom_count, image.dev_count));
      if (line[15:0] != 16'h0501 || line[55:40] != 16'h0000 || line[71:56] != 16'h07FF)
        fail($sformatf("record stream starts %h", line[71:0]));

      put_entry(2048 + 10, make_entry(4));
      for (int b = 0; b < 8; b++)
        put_entry(56 + b, make_entry(7));
      put_ctx(9, 0, 0);
      wait_puts();
      start_restore(9, SAVE_A, image.size());
      finish_restore('{RST_DONE});
      sweep_all();
      check_ctx(9);
      start_restore(33, SAVE_A, image.size());
      finish_restore('{RST_DONE});
      sweep_hot();
      check_ctx(33);

      begin_test("review6_context_word_writes");
      for (int w = 0; w < 4; w++) begin
        put_ctx(5, w, {random32(), random32()});
        wait_puts();
        check_ctx(5);
      end
      for (int pair = 0; pair < 6; pair++) begin
        int first  [6] = '{0, 2, 1, 3, 0, 3};
        int second [6] = '{1, 3, 0, 2, 0, 3};
        put_ctx(5, first[pair], {random32(), random32()});
        put_ctx(5, second[pair], {random32(), random32()});
        wait_puts();
        check_ctx(5);
      end

      // larger guest for the error cases
      fill_guest(21, 10, 40, 90);
      save_guest(21, SAVE_B);
      image = save_image;
      n     = image.size();
      note($sformatf("guest 21 image of %0d lines", n));

      begin_test("review9_write_pass_slverr");
      u_memory.read_error_on[(longint'(SAVE_B) >> 5) + n / 2]   = 2;
      u_memory.read_error_resp[(longint'(SAVE_B) >> 5) + n / 2] = 2'b10;
      start_restore(21, SAVE_B, n, 0, 1);
      finish_restore('{RST_WRITE_ERROR});
      u_memory.read_error_on.delete();
      if (tables.count_guest(21) != 0)
        fail("model keeps guest 21 entries after a write-pass error");
      sweep_hot();

      begin_test("review9_flip_between_passes");
      start_restore(21, SAVE_B, n);
      finish_restore('{RST_DONE});
      keys.delete();
      foreach (image.payload_bit[id])
        keys.push_back(image.payload_bit[id]);
      begin
        int position = keys[keys.size() / 2] + 5;
        u_memory.flip_line  = (longint'(SAVE_B) >> 5) + 2 + position / 256;
        u_memory.flip_bit   = position % 256;
        u_memory.flip_after = 1;
      end
      start_restore(21, SAVE_B, n, 0, 1);
      finish_restore('{RST_WRITE_ERROR});
      sweep_hot();
      begin
        longint flipped = u_memory.flip_line;
        int     index   = int'(flipped - (longint'(SAVE_B) >> 5));
        u_memory.poke(flipped, image.lines[index]);
        u_memory.flip_line = -1;
      end

      begin_test("review9_abort_each_pass");
      u_memory.set_speed(100, 40, 60);
      start_restore(21, SAVE_B, n, 1, 0);
      wait_restore_state(RST_VERIFY);
      command(OP_ABORT, 0);
      finish_restore('{RST_ABORTED});
      start_restore(21, SAVE_B, n, 0, 1);
      wait_restore_state(RST_WRITE);
      command(OP_ABORT, 0);
      finish_restore('{RST_WRITE_ERROR});
      u_memory.set_speed(100, 2, 8);
      start_restore(21, SAVE_B, n);
      finish_restore('{RST_DONE});
      sweep_hot();

      // A pass of the slowed memory takes a few hundred cycles, so the
      // write lands long before the trailer line is read.
      begin_test("restore_lines_rewrite");
      u_memory.set_speed(30, 20, 40);
      restore_lines_rewrite(SAVE_B, n, n, 0);
      restore_lines_rewrite(SAVE_B, n, n + 4, 0);
      restore_lines_rewrite(SAVE_B, n, 2, 0);
      restore_lines_rewrite(SAVE_B, n, n - 6, 0);
      restore_lines_rewrite(SAVE_B, n, n + 4, 1);
      sweep_hot();
      u_memory.set_speed(100, 2, 8);
      start_restore(21, SAVE_B, n);
      finish_restore('{RST_DONE});
      sweep_hot();

      begin_test("restore_verify_errors");
      corrupt = copy_image(image);
      corrupt.lines[n-1][224] = ~corrupt.lines[n-1][224];
      verify_error(corrupt, n, '{RST_CRC});

      corrupt = copy_image(image);
      corrupt.lines[n-1][64] = ~corrupt.lines[n-1][64];
      verify_error(corrupt, n, '{RST_FORMAT});

      corrupt = copy_image(image);
      corrupt.lines[2][2] = 1;
      reseal_image(corrupt, image.dom_count, image.dev_count);
      verify_error(corrupt, n, '{RST_FORMAT});

      corrupt = copy_image(image);
      corrupt.lines[0][0] = ~corrupt.lines[0][0];
      reseal_image(corrupt, image.dom_count, image.dev_count);
      verify_error(corrupt, n, '{RST_FORMAT});

      corrupt = copy_image(image);
      corrupt.lines[n-2][255] = 1;
      reseal_image(corrupt, image.dom_count, image.dev_count);
      verify_error(corrupt, n, '{RST_FORMAT});

      corrupt = copy_image(image);
      corrupt.lines.insert(n - 1, '0);
      verify_error(corrupt, n + 1, '{RST_FORMAT});

      corrupt = copy_image(image);
      verify_error(corrupt, 3, '{RST_FORMAT});
      verify_error(corrupt, 277, '{RST_FORMAT});

      u_memory.read_error_on[(longint'(IMAGE_C) >> 5) + 3]   = 1;
      u_memory.read_error_resp[(longint'(IMAGE_C) >> 5) + 3] = 2'b10;
      verify_error(corrupt, n, '{RST_READ_ERROR}, 1);
      u_memory.read_error_on.delete();
      sweep_hot();

      begin_test("save_write_error_and_abort");
      set_save_base(SAVE_B);
      u_memory.write_error[(longint'(SAVE_B) >> 5) + 3] = 2'b10;
      start_save(21);
      finish_save(SAVE_WRITE_ERROR);
      u_memory.write_error.delete();
      u_memory.set_speed(20, 2, 8);
      start_save(21);
      wait_cycles(40);
      command(OP_ABORT, 0);
      finish_save(SAVE_ABORTED);
      u_memory.set_speed(100, 2, 8);
      check_status_register();

      // The write error ends the save, so an ABORT taken while its other
      // bursts are still answered leaves the write error status.
      begin_test("save_abort_after_write_error");
      u_memory.write_error[(longint'(SAVE_B) >> 5) + 3] = 2'b10;
      u_memory.set_speed(50, 300, 300);
      start_save(21);
      wait_flag(save_write_error, 4000, "save write error response");
      abort = cfg_issue(OP_ABORT, 0);
      cfg_wait(abort);
      finish_save(SAVE_WRITE_ERROR);
      if (abort.header_edge >= last_save_b_edge)
        fail("ABORT was taken after the last save response, so the save had already ended");
      u_memory.write_error.delete();
      u_memory.set_speed(100, 2, 8);
      check_status_register();

      begin_test("abort_with_nothing_running");
      save_guest(21, SAVE_B);
      command(OP_ABORT, 0);
      wait_cycles(8);
      reg_read(REG_SAVE_RESULT, value);
      if (value[3:0] != SAVE_DONE)
        fail($sformatf("ABORT with nothing running changed the save status to %0d", value[3:0]));
      check_status_register();
    endtask

    function automatic lmse_image copy_image(lmse_image image);
      lmse_image other = new();
      other.lines     = image.lines;
      other.dom_count = image.dom_count;
      other.dev_count = image.dev_count;
      other.guest     = image.guest;
      return other;
    endfunction

    task automatic wait_restore_state(int state);
      bit [63:0] value;
      int        n = 0;
      do begin
        reg_read(REG_RESTORE_RESULT, value);
        n++;
      end while (int'(value[3:0]) != state && n < 200);
      if (int'(value[3:0]) != state)
        fail($sformatf("restore never reached state %0d", state));
    endtask

    function automatic int line_reads(longint line);
      return u_memory.read_count.exists(line) ? u_memory.read_count[line] : 0;
    endfunction

    // RESTORE_LINES written from n to m during one pass, after the pass has
    // read image line 8 and before it reads the trailer line. The write is
    // refused, so the restore ends as it would without it.
    task automatic restore_lines_rewrite(bit [47:0] base, int n, int m, bit write_pass);
      longint     first  = longint'(base) >> 5;
      int         reads  = write_pass ? 2 : 1;
      int         waited = 0;
      bit [63:0]  value;
      cfg_request request;

      start_restore(21, base, n);
      while (line_reads(first + 8) < reads && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      request = cfg_issue(OP_REG_WRITE, {44'h0, REG_RESTORE_LINES}, m, ST_BUSY);
      cfg_wait(request);
      if (line_reads(first + n - 1) >= reads)
        fail($sformatf("RESTORE_LINES write of %0d answered after line %0d was read", m, n - 1));
      reg_read(REG_RESTORE_LINES, value);
      if (value != 64'(n))
        fail($sformatf("RESTORE_LINES reads %0d during the restore after a write of %0d, expected %0d", value, m, n));
      finish_restore(restore_expect.status);
      reg_read(REG_RESTORE_LINES, value);
      if (value != 64'(n))
        fail($sformatf("RESTORE_LINES reads %0d after the restore, expected %0d", value, n));
    endtask

    task automatic verify_error(lmse_image image, int n, int expect_list [$], bit verify_failure = 0);
      write_image(image, IMAGE_C);
      u_memory.read_count.delete();
      start_restore(21, IMAGE_C, n, verify_failure, 0);
      finish_restore(expect_list);
    endtask

    // ========================================================================
    // Run: arbitration
    // ========================================================================

    task automatic run_arbitration();
      int         scan_cycles;
      int         rows [$];
      int         ids [$];
      cfg_request request;
      longint     latency;
      int         domain_ids [$] = '{2048 + 2 * 77, 2048 + 2 * 91 + 1, 2048 + 2 * 77 + 1};

      setup_log(LOG_A, 10);
      lookup_mode = LOOKUP_RANDOM;
      fill_guest(9, 20, 40, 80);
      random_rows(rows, 100);
      foreach (rows[i])
        put_entry(8*rows[i] + 3, make_entry(9));
      wait_puts();

      begin_test("review1_save_under_lookups");
      save_guest(9, SAVE_A, 4000);
      read_scan_cycles(scan_cycles);
      note($sformatf("device scan of %0d cycles under random lookups", scan_cycles));
      if (scan_cycles > scan_limit())
        fail($sformatf("device scan took %0d cycles under random lookups", scan_cycles));
      lookup_mode       = LOOKUP_BANK3;
      lookup_single_low = 1;
      ready_low_cycles  = 0;
      save_guest(9, SAVE_A, 4000);
      lookup_single_low = 0;
      read_scan_cycles(scan_cycles);
      note($sformatf("device scan of %0d cycles with lookups on bank 3, ready low %0d cycles", scan_cycles, ready_low_cycles));
      if (scan_cycles > scan_limit())
        fail($sformatf("device scan took %0d cycles with lookups on bank 3", scan_cycles));

      begin_test("review1_save_under_lookups_each_bank");
      for (int bank = 0; bank < 10; bank++) begin
        hot_bank          = bank;
        lookup_mode       = LOOKUP_BANK3;
        lookup_single_low = 1;
        save_guest(9, SAVE_A, 4000);
        lookup_single_low = 0;
        read_scan_cycles(scan_cycles);
        if (scan_cycles > scan_limit())
          fail($sformatf("device scan took %0d cycles with lookups on bank %0d", scan_cycles, bank));
      end
      hot_bank    = 3;
      lookup_mode = LOOKUP_BANK3;

      begin_test("review1_restore_under_lookups");
      start_restore(9, SAVE_A, save_image.size());
      finish_restore('{RST_DONE}, 6000);
      lookup_mode = LOOKUP_RANDOM;
      start_restore(40, SAVE_A, save_image.size());
      finish_restore('{RST_DONE}, 6000);
      lookup_mode = LOOKUP_OFF;
      wait_cycles(8);
      sweep_hot();

      begin_test("invalidation_sweep_under_lookups");
      lookup_mode       = LOOKUP_BANK3;
      lookup_single_low = 1;
      u_memory.set_speed(100, 40, 60);
      start_restore(40, SAVE_A, save_image.size(), 0, 1);
      wait_restore_state(RST_WRITE);
      command(OP_ABORT, 0);
      finish_restore('{RST_WRITE_ERROR}, 8000);
      lookup_single_low = 0;
      lookup_mode       = LOOKUP_OFF;
      u_memory.set_speed(100, 2, 8);
      if (tables.count_guest(40) != 0)
        fail("model keeps guest 40 entries after a write-pass error");
      wait_cycles(8);
      sweep_hot();

      begin_test("review1_cfg_read_under_lookups");
      lookup_mode = LOOKUP_BANK3;
      wait_cycles(20);
      for (int i = 0; i < 20; i++) begin
        int id = 8 * random_range(0, 255) + 3;
        if (i % 4 == 0)
          put_entry(id, make_entry(8'(random32())));
        request = cfg_issue(OP_TABLE_READ, id_operand(id));
        cfg_wait(request, 200);
        latency = request.done_edge - request.header_edge;
        if (latency > 30)
          fail($sformatf("table read of bank 3 took %0d cycles under lookups", latency));
        if (request.rdata != {32'h0, tables.entry[id]})
          fail($sformatf("table read of %s gave %h, model %h", id_name(id), request.rdata, tables.entry[id]));
      end
      lookup_mode = LOOKUP_RANDOM;
      set_save_base(SAVE_B);
      start_save(9);
      for (int i = 0; i < 8; i++) begin
        request = cfg_issue(OP_TABLE_READ, id_operand(8 * random_range(0, 255) + 3));
        cfg_wait(request, scan_limit() + 600);
      end
      finish_save(SAVE_DONE, 4000);
      lookup_mode = LOOKUP_OFF;

      begin_test("review2_cfg_writes_during_save");
      wait_cycles(8);
      ids.delete();
      while (ids.size() < 40) begin
        int id = random_range(0, 2559);
        if (!kept(tables.entry[id], 9))
          ids.push_back(id);
      end
      set_save_base(SAVE_B);
      start_save(9);
      foreach (ids[i])
        put_entry(ids[i], make_entry(50));
      finish_save(SAVE_DONE, 4000);
      wait_puts();
      read_scan_cycles(scan_cycles);
      if (scan_cycles != scan_quiet())
        fail($sformatf("device scan took %0d cycles with configuration writes", scan_cycles));
      sweep(ids);

      // Table requests queued right behind SAVE meet the first scan reads
      // of the domain banks, a few cycles apart from one save to the next.
      begin_test("save_then_table_requests");
      put_entry(2048 + 0, make_entry(9));
      put_entry(2048 + 1, make_entry(9));
      put_entry(2048 + 2 * 77, make_entry(9));
      put_entry(2048 + 2 * 77 + 1, make_entry(12));
      put_entry(2048 + 2 * 91 + 1, make_entry(9));
      wait_puts();
      set_save_base(SAVE_B);
      for (int spacer = 0; spacer < 3; spacer++) begin
        cfg_request requests [$];
        save_image       = build_image(tables, 9);
        save_base_line   = longint'(save_base) >> 5;
        save_next_line   = 0;
        save_tracking    = 1;
        save_write_error = 0;
        requests.push_back(cfg_issue(OP_SAVE, 9));
        for (int i = 0; i < spacer; i++)
          requests.push_back(cfg_issue(OP_REG_READ, {44'h0, REG_STATUS}));
        foreach (domain_ids[i])
          requests.push_back(cfg_issue(OP_TABLE_READ, id_operand(domain_ids[i])));
        foreach (requests[i])
          cfg_wait(requests[i], 4000);
        finish_save(SAVE_DONE, 4000);
        foreach (domain_ids[i])
          if (requests[spacer + 1 + i].rdata != {32'h0, tables.entry[domain_ids[i]]})
            fail($sformatf("table read of %s behind SAVE gave %h, model %h", id_name(domain_ids[i]),
                           requests[spacer + 1 + i].rdata, tables.entry[domain_ids[i]]));
      end

      begin_test("scan_cycles_under_swinging_lookups");
      scan_under_swing();
    endtask

    // ========================================================================
    // Run: scan_load
    // ========================================================================

    localparam bit [7:0] SCAN_GUEST        = 66;

    // release 1.0 stopped its 12-bit count here
    localparam int       RELEASE1_SCAN_MAX = 4095;

    // Half of the device entries go to one guest, in both halves of every
    // row and every bank. A save of that guest then runs under a lookup in
    // every cycle, to bank 3 and bank 7 in turn.
    task automatic scan_under_swing();
      int scan_cycles;
      int span;

      for (int id = 0; id < 2048; id++)
        if (((id ^ (id >> 3)) & 1) == 0)
          put_entry(id, make_entry(SCAN_GUEST));
      wait_puts(8000);

      swing_start = cycle;
      lookup_mode = LOOKUP_SWING;
      wait_cycles(20);
      held_first = -1;
      held_last  = -1;
      held_count = 0;
      held_watch = 1;
      set_save_base(SAVE_B);
      start_save(SCAN_GUEST);
      finish_save(SAVE_DONE, 4000);
      held_watch  = 0;
      lookup_mode = LOOKUP_OFF;
      read_scan_cycles(scan_cycles);

      span = held_last >= 0 ? int'(held_last - held_first) + 1 : 0;
      note($sformatf("device scan of %0d cycles with lookups on banks 3 and 7 in turn, %0d held back over %0d cycles",
                     scan_cycles, held_count, span));

      // Only the device scan takes a bank from these lookups, so every held
      // cycle is a scan read and the held span lies inside the scan. At
      // either end the scan wants both swinging banks within one run, and a
      // bank wanted from the start of its run is lost eight times and taken
      // at the ninth cycle, which holds a lookup back. Each end of the scan
      // therefore lies within one run of the held span.
      if (held_count == 0)
        fail("no lookup was held back by the device scan");
      else if (scan_cycles < span || scan_cycles > span + 2 * SWING_RUN)
        fail($sformatf("SAVE_SCAN_CYCLES %0d, lookups held back over %0d cycles", scan_cycles, span));
      if (scan_cycles == RELEASE1_SCAN_MAX || scan_cycles == (1 << scan_count_bits()) - 1)
        fail($sformatf("SAVE_SCAN_CYCLES saturated at %0d", scan_cycles));
      if (scan_cycles > scan_limit())
        fail($sformatf("device scan took %0d cycles, above %0d", scan_cycles, scan_limit()));
    endtask

    task automatic run_scan_load();
      begin_test("scan_cycles_under_swinging_lookups");
      scan_under_swing();
    endtask

    // ========================================================================
    // Run: dirty_log
    // ========================================================================

    task automatic run_dirty_log();
      longint    last;
      bit [63:0] issue;
      bit [63:0] tail;
      bit [63:0] value;

      begin_test("review5_partial_line_flush");
      setup_log(LOG_A, 6);
      enable_guest(9);
      enable_guest(17);
      queue_distinct(9, 5);
      wait_dirty_idle();
      last = last_dirty_accept;
      wait_log_settled(400);
      if (written_edge.exists(4) && (written_edge[4] < last + 64 || written_edge[4] > last + 64 + 48))
        fail($sformatf("partial line written %0d cycles after the last event", written_edge[4] - last));
      wait_cycles(10000);
      check_log();

      foreach (written_edge[p])
        written_edge.delete(p);
      setup_log(LOG_A, 6);
      for (int k = 1; k <= 3; k++) begin
        longint first = ring.reserve;
        if (k == 3)
          setup_log(LOG_A, 6);
        first = ring.reserve;
        queue_distinct(17, k);
        wait_dirty_idle();
        last = last_dirty_accept;
        wait_cycles(4);
        command(OP_LOG_FLUSH, 0);
        wait_log_settled(40);
        for (longint p = first; p < ring.reserve; p++)
          if (written_edge.exists(p) && written_edge[p] >= last + 64)
            fail($sformatf("flush with %0d entries pending waited for the idle timer", k));
        check_log();
      end

      begin_test("review4_ring_reserve");
      setup_log(LOG_B, 4);
      queue_distinct(9, 12);
      wait_dirty_idle();
      flush_log();
      u_memory.b_latency_min = 200;
      u_memory.b_latency_max = 200;
      replay_events.delete();
      for (int i = 0; i < 128; i++) begin
        event_t item;
        item.guest = 9;
        item.page  = {random32(), random32()};
        replay_events.push_back(item);
      end
      dirty_queue = replay_events;
      wait_dirty_idle();
      wait_log_settled(1000);
      if (ring.reserve != 16 || ring.drop_count != 124)
        fail($sformatf("full ring took %0d entries and dropped %0d", ring.reserve, ring.drop_count));
      check_log();
      reg_write(REG_LOG_HEAD, 8);
      for (int i = 0; i < 10; i++)
        dirty_queue.push_back(dirty_queue_replay(i));
      wait_dirty_idle();
      flush_log();
      check_log();
      reg_write(REG_LOG_STATUS, 1);
      check_log_status();
      u_memory.b_latency_min = 2;
      u_memory.b_latency_max = 6;

      begin_test("ring_head_far_behind");
      setup_log(LOG_B, 10);
      queue_distinct(9, 4);
      wait_dirty_idle();
      flush_log();
      wait_log_settled(1000);
      reg_write(REG_LOG_HEAD, 64'(32'(ring.reserve - 32'h4000)));
      queue_distinct(9, 6);
      wait_dirty_idle();
      wait_log_settled(1000);
      wait_cycles(8);
      check_log_status();
      reg_write(REG_LOG_HEAD, 64'(32'(ring.reserve)));
      queue_distinct(9, 4);
      wait_dirty_idle();
      flush_log();
      check_log();
      reg_write(REG_LOG_STATUS, 1);
      check_log_status();

      begin_test("second2_log_slverr");
      setup_log(LOG_A, 6);
      u_memory.write_error[longint'(LOG_A) >> 5] = 2'b10;
      queue_distinct(9, 4);
      wait_dirty_idle();
      wait_log_settled();
      check_log();
      if (!ring.write_error || ring.drop_count != 4)
        fail("log write error was not counted by the model");
      reg_write(REG_LOG_STATUS, 2);
      check_log_status();
      reg_write(REG_LOG_STATUS, 1);
      check_log_status();

      begin_test("second3_axi_reset_log_in_flight");
      setup_log(LOG_A, 6);
      u_memory.b_latency_min = 400;
      u_memory.b_latency_max = 400;
      queue_distinct(9, 8);
      wait_dirty_idle();
      wait_log_beats(2);
      queue_distinct(9, 2);
      wait_dirty_idle();
      u_memory.b_latency_min = 2;
      u_memory.b_latency_max = 6;
      pulse_reset(0, 1, 16);
      reg_read(REG_LOG_ISSUE, issue);
      reg_read(REG_LOG_TAIL, tail);
      if (issue != tail || issue != 8)
        fail($sformatf("after AXI reset LOG_ISSUE %0d and LOG_TAIL %0d, expected 8", issue, tail));
      adopt_axi_reset_losses(issue);
      flush_log();
      check_log();
      reg_write(REG_LOG_STATUS, 5);
      check_log_status();

      // The head is moved to just ahead of the reserve pointer while events
      // stream in. Whenever the head write takes effect, the events accepted
      // must be a prefix of the stream, and the reserve pointer either
      // passed the head or stopped short of it with every later event lost.
      begin_test("ring_head_ahead_of_reserve");
      for (int lead = 0; lead <= 12; lead++)
        head_trial(lead);
      setup_log(LOG_A, 10);
      check_log();
    endtask

    task automatic head_trial(int lead);
      cfg_request request;
      bit [63:0]  reserve;
      bit [63:0]  issue;
      bit [63:0]  tail;
      bit [63:0]  status;
      bit [31:0]  head;
      longint     accepted;
      longint     total;
      int         n = 0;

      setup_log(LOG_B, 10);
      reg_write(REG_LOG_STATUS, 7);
      trial_events.delete();
      trial_edges.delete();
      trial_written.delete();
      ring_trial = 1;
      queue_distinct(9, 48);
      while (trial_events.size() < 12 && n < 400) begin
        @(posedge clk);
        n++;
      end
      head    = 32'(trial_events.size() + lead);
      request = cfg_issue(OP_REG_WRITE, {44'h0, REG_LOG_HEAD}, {32'h0, head});
      cfg_wait(request);
      wait_dirty_idle();
      wait_cycles(8);
      command(OP_LOG_FLUSH, 0);
      wait_cycles(40);
      n = 0;
      while (log_writes_open() && n < 400) begin
        @(posedge clk);
        n++;
      end
      reg_read(REG_LOG_RESERVE, reserve);
      reg_read(REG_LOG_ISSUE, issue);
      reg_read(REG_LOG_TAIL, tail);
      reg_read(REG_LOG_STATUS, status);
      ring_trial      = 0;
      log_model_loose = 1;

      accepted = longint'(reserve[31:0]);
      total    = trial_events.size();
      if (total != 48)
        fail($sformatf("head lead %0d: %0d of 48 events accepted at the port", lead, total));
      if (issue[31:0] != reserve[31:0] || tail[31:0] != reserve[31:0])
        fail($sformatf("head lead %0d: LOG_RESERVE %0d, LOG_ISSUE %0d, LOG_TAIL %0d", lead, reserve[31:0], issue[31:0],
                       tail[31:0]));
      if (longint'(trial_written.size()) != accepted)
        fail($sformatf("head lead %0d: %0d entries written for a reserve pointer of %0d", lead, trial_written.size(),
                       accepted));
      foreach (trial_written[i]) begin
        longint pointer = longint'(trial_written[i][63:48]);
        if (pointer >= accepted || pointer >= total)
          fail($sformatf("head lead %0d: entry %0d written beyond the reserve pointer", lead, pointer));
        else if (trial_written[i][47:0] != trial_events[pointer])
          fail($sformatf("head lead %0d: entry %0d holds %h, event %0d of the stream is %h", lead, pointer,
                         trial_written[i][47:0], pointer, trial_events[pointer]));
      end
      if (status[63:32] != 32'(total - accepted) || status[0] != (accepted < total))
        fail($sformatf("head lead %0d: LOG_STATUS %h after %0d of %0d events were taken", lead, status, accepted, total));

      // a loss means the head stayed ahead of the reserve pointer
      if (accepted < total && 32'(reserve[31:0] - head) < 32'(ring.ring_entries()))
        fail($sformatf("head lead %0d: events lost with the reserve pointer %0d and the head %0d", lead, accepted, head));
      if (accepted == total && 32'(reserve[31:0] - head) >= 32'(ring.ring_entries()))
        fail($sformatf("head lead %0d: every event taken with the head %0d ahead of the reserve pointer", lead, head));
      if (accepted < total && trial_edges[accepted] + 2 < request.header_edge)
        fail($sformatf("head lead %0d: event %0d lost before the head write was accepted", lead, accepted));
      for (longint k = 0; k < accepted; k++)
        if (trial_edges[k] > request.done_edge + 3 && 32'(32'(k) - head) >= 32'(ring.ring_entries()))
          fail($sformatf("head lead %0d: event %0d taken after the head write with the head at %0d", lead, k, head));
      note($sformatf("head lead %0d: %0d of %0d events taken, head %0d", lead, accepted, total, head));
      reg_write(REG_LOG_STATUS, 7);
    endtask

    event_t replay_events [$];

    function automatic event_t dirty_queue_replay(int i);
      return replay_events[4 + i];
    endfunction

    task automatic wait_log_beats(longint count);
      longint start = log_beats;
      int     n     = 0;
      while (log_beats < start + count && n < 1000) begin
        @(posedge clk);
        n++;
      end
      if (n >= 1000)
        fail("log lines were not written");
    endtask

    // Entries below the issue pointer that were never seen written went out
    // with the bursts lost to the AXI reset.
    task automatic adopt_axi_reset_losses(bit [63:0] issue);
      foreach (ring.entries[p])
        if (p < longint'(issue) && !ring.written.exists(p) && !ring.lost.exists(p)) begin
          ring.lost[p] = 1;
          unwritten_lost++;
        end
    endtask

    // ========================================================================
    // Run: filter
    // ========================================================================

    task automatic run_filter();
      bit [39:0] pages [6];
      int        sets [$];
      bit [63:0] value;
      event_t    set_pages [$];
      int        stride = 1;
      cfg_request request;

      setup_log(LOG_A, 10);
      enable_guest(5);

      begin_test("filter_same_set_back_to_back");
      foreach (pages[i])
        pages[i] = page_in_set(5, 40);
      queue_event(5, pages[0]);
      queue_event(5, pages[0]);
      for (int i = 1; i < 6; i++)
        queue_event(5, pages[i]);
      queue_event(5, pages[0]);
      queue_event(5, pages[1]);
      for (int i = 2; i < 6; i++)
        queue_event(5, pages[i]);
      for (int i = 0; i < 6; i++) begin
        queue_event(5, pages[i]);
        queue_event(5, page_in_set(5, 41));
      end
      wait_dirty_idle();
      flush_log();
      check_log();
      if (outcomes[EVENT_HIT] == 0 || outcomes[EVENT_LOGGED] < 8)
        fail("same-set sequence gave no hits or too few misses");

      begin_test("filter_repeated_sets");
      sets = '{3, 4};
      make_repeat_pool(5, sets, 6);
      dirty_mode    = DIRTY_REPEAT;
      dirty_stalls  = 0;
      dirty_measure = 1;
      wait_cycles(600);
      dirty_measure = 0;
      stop_traffic();
      if (dirty_stalls != 0)
        fail($sformatf("dirty_ready low for %0d cycles on repeated sets", dirty_stalls));
      flush_log();
      check_log();

      begin_test("filter_guest_enable");
      enable_guest(200);
      for (int i = 0; i < 40; i++)
        queue_event(8'(i % 2 == 0 ? 5 + 195 * (i % 4 == 0) : 6 + 195 * (i % 3 == 0)), page_in_set(5, 60 + i % 3));
      wait_dirty_idle();
      flush_log();
      check_log();
      enable_guest(5, 0);
      enable_guest(6);
      for (int i = 0; i < 20; i++)
        queue_event(8'(5 + i % 2), page_in_set(5, 70));
      wait_dirty_idle();
      flush_log();
      check_log();
      enable_guest(5);
      enable_guest(6, 0);

      begin_test("filter_clear_during_events");
      make_repeat_pool(5, sets, 6);
      dirty_mode = DIRTY_REPEAT;
      wait_cycles(100);
      request = cfg_issue(OP_FILTER_CLEAR, 0, 0, ST_MODEL);
      void'(cfg_issue(OP_FILTER_CLEAR, 0, 0, ST_MODEL));
      reg_read(REG_STATUS, value);
      if (!value[12])
        fail("STATUS shows no filter clear running");
      wait_cycles(300);
      reg_read(REG_STATUS, value);
      if (value[12])
        fail("STATUS shows a filter clear running after 300 cycles");
      wait_cycles(100);
      stop_traffic();
      flush_log();
      check_log();

      begin_test("review8_rst_during_filter_clear");
      for (int s = 0; s < 128; s++) begin
        event_t item;
        item.guest = 5;
        item.page  = page_in_set(5, s);
        set_pages.push_back(item);
      end
      dirty_queue = set_pages;
      wait_dirty_idle();
      for (int k = 0; k < 132; k += stride) begin
        wait_cycles(4);
        request = cfg_issue(OP_FILTER_CLEAR, 0, 0, ST_MODEL);
        cfg_wait(request);
        wait_cycles(k);
        pulse_reset(1, 0, 16);
        wait_up(1000);
        setup_log(LOG_A, 10);
        enable_guest(5);
        dirty_queue = set_pages;
        wait_dirty_idle();
        wait_cycles(8);
        if (ring.reserve != 128)
          fail($sformatf("model logged %0d of 128 pages", ring.reserve));
        check_log_pointers(0);
      end
      flush_log();
      check_log();
    endtask

    // ========================================================================
    // Run: quiesce
    // ========================================================================

    task automatic run_quiesce();
      int        n;
      int        sent;
      int        sets [$];
      bit [39:0] pages [6];
      int  orders [6][3] = '{'{1, 2, 3}, '{1, 3, 2}, '{2, 1, 3}, '{2, 3, 1}, '{3, 1, 2}, '{3, 2, 1}};
      int  state;
      bit  saw_draining;
      bit [63:0] value;

      setup_log(LOG_A, 10);
      reg_write(REG_QUIESCE_TIMEOUT, 3000);
      quiesce_timeout = 3000;

      begin_test("quiesce_condition_orders");
      u_iommu.ready_pct = 50;
      for (int i = 0; i < 6; i++) begin
        u_iommu.next_order = '{orders[i][0], orders[i][1], orders[i][2]};
        quiesce_guest(8'(10 + i));
        reg_read(REG_STATUS, value);
        if (value[11:8] != QS_DONE)
          fail($sformatf("STATUS %h after quiesce done", value));
        resume_guest(8'(10 + i));
      end
      u_iommu.ready_pct = 100;

      begin_test("quiesce_timeout_late_messages");
      reg_write(REG_QUIESCE_TIMEOUT, 300);
      u_iommu.auto_respond = 0;
      command(OP_QUIESCE, 20, ST_MODEL);
      wait_cycles(150);
      quiesce_poll(state);
      if (state != QS_STOPPING)
        fail($sformatf("quiesce state %0d half way to its timeout", state));
      u_iommu.send(QMSG_FETCH, 20, 1);
      wait_quiesce(QS_TIMEOUT, 1000);
      u_iommu.send(QMSG_INVALIDATE, 20, 1);
      u_iommu.send(QMSG_EVENTS, 20, 4);
      wait_cycles(30);
      quiesce_poll(state);
      u_iommu.auto_respond = 1;
      resume_guest(20);
      reg_write(REG_QUIESCE_TIMEOUT, 3000);

      begin_test("quiesce_unexpected_messages");
      u_iommu.send(QMSG_RESUMED, 20, 1);
      wait_cycles(10);
      quiesce_poll(state);
      check_status_register();
      reg_write(REG_QUIESCE_RESULT, 64'h10);
      quiesce_poll(state);
      u_iommu.auto_respond = 0;
      command(OP_QUIESCE, 21, ST_MODEL);
      wait_cycles(10);
      u_iommu.send(QMSG_FETCH, 22, 1);
      u_iommu.send(QMSG_FETCH, 21, 4);
      u_iommu.send(QMSG_FETCH, 21, 4);
      wait_cycles(20);
      quiesce_poll(state);
      reg_write(REG_QUIESCE_RESULT, 64'h10);
      u_iommu.send(QMSG_INVALIDATE, 21, 1);
      u_iommu.send(QMSG_EVENTS, 21, 4);
      wait_quiesce(QS_DONE);
      u_iommu.send(QMSG_EVENTS, 21, 1);
      wait_cycles(10);
      quiesce_poll(state);
      reg_write(REG_QUIESCE_RESULT, 64'h10);
      u_iommu.auto_respond = 1;
      resume_guest(21);

      begin_test("second4_resume");
      u_iommu.delay_min = 80;
      u_iommu.delay_max = 100;
      command(OP_QUIESCE, 30, ST_MODEL);
      command(OP_RESUME, 30, ST_MODEL);
      wait_quiesce(QS_DONE);
      command(OP_RESUME, 30, ST_MODEL);
      command(OP_QUIESCE, 30, ST_MODEL);
      command(OP_RESUME, 30, ST_MODEL);
      wait_quiesce(QS_RESUMED);
      u_iommu.delay_min = 1;
      u_iommu.delay_max = 12;
      quiesce_guest(30);
      resume_guest(30);
      resume_guest(31);

      begin_test("quiesce_condition_while_resuming");
      u_iommu.answer_resumes = 0;
      command(OP_RESUME, 32, ST_MODEL);
      wait_cycles(30);
      for (int code = QMSG_FETCH; code <= QMSG_EVENTS; code++) begin
        u_iommu.send(code, 32, 1);
        wait_cycles(10);
        quiesce_poll(state);
        if (state != QS_RESUMING)
          fail($sformatf("condition %0d during a resume left state %0d", code, state));
        reg_write(REG_QUIESCE_RESULT, 64'h10);
      end
      u_iommu.send(QMSG_RESUMED, 32, 1);
      u_iommu.answer_resumes = 1;
      wait_quiesce(QS_RESUMED);

      begin_test("model_two_stops_time_out");
      reg_write(REG_QUIESCE_TIMEOUT, 200);
      u_iommu.auto_respond = 0;
      command(OP_QUIESCE, 50, ST_MODEL);
      wait_quiesce(QS_TIMEOUT, 1000);
      sent = u_iommu.requests.size();
      command(OP_QUIESCE, 51, ST_MODEL);
      wait_cycles(60);
      quiesce_poll(state);
      if (u_iommu.requests.size() != sent)
        fail("stop sent while the timed-out stop still owes messages");
      u_iommu.send(QMSG_FETCH, 50, 1);
      u_iommu.send(QMSG_INVALIDATE, 50, 4);
      u_iommu.send(QMSG_EVENTS, 50, 4);
      wait_quiesce(QS_TIMEOUT, 1000);
      if (u_iommu.requests.size() != sent + 1)
        fail("stop of the second guest was not sent after the late messages");
      u_iommu.send(QMSG_FETCH, 51, 1);
      u_iommu.send(QMSG_INVALIDATE, 51, 4);
      u_iommu.send(QMSG_EVENTS, 51, 4);
      wait_cycles(30);
      quiesce_poll(state);

      begin_test("model_resume_after_timeout");
      command(OP_QUIESCE, 52, ST_MODEL);
      wait_quiesce(QS_TIMEOUT, 1000);
      sent = u_iommu.requests.size();
      command(OP_RESUME, 52, ST_MODEL);
      wait_cycles(60);
      quiesce_poll(state);
      if (u_iommu.requests.size() != sent)
        fail("resume sent while the timed-out stop still owes messages");
      u_iommu.send(QMSG_FETCH, 52, 1);
      u_iommu.send(QMSG_INVALIDATE, 52, 4);
      u_iommu.send(QMSG_EVENTS, 52, 4);
      wait_quiesce(QS_RESUMED);
      u_iommu.auto_respond = 1;

      begin_test("quiesce_drain_timeout");
      enable_guest(62);
      u_memory.b_latency_min = 500;
      u_memory.b_latency_max = 500;
      queue_distinct(62, 6);
      wait_dirty_idle();
      command(OP_QUIESCE, 62, ST_MODEL);
      wait_quiesce(QS_TIMEOUT, 2000);
      u_memory.b_latency_min = 2;
      u_memory.b_latency_max = 6;
      wait_log_settled(1500);
      check_log();
      resume_guest(62);
      reg_write(REG_QUIESCE_TIMEOUT, 3000);

      begin_test("model_reserve_sample_pipeline");
      enable_guest(60);
      sets.delete();
      for (int i = 0; i < 16; i++)
        sets.push_back(8 * i);
      make_repeat_pool(60, sets, 8);
      dirty_mode = DIRTY_REPEAT;
      wait_cycles(50);
      quiesce_guest(60);
      stop_traffic();
      flush_log();
      check_log();
      resume_guest(60);

      begin_test("model_forwarding_three_events");
      enable_guest(61);
      for (int i = 0; i < 6; i++)
        pages[i] = page_in_set(61, 9);
      for (int i = 0; i < 3; i++)
        queue_event(61, pages[0]);
      for (int i = 0; i < 5; i++)
        queue_event(61, pages[i % 2]);
      for (int i = 2; i < 6; i++)
        queue_event(61, pages[i]);
      for (int i = 0; i < 3; i++)
        queue_event(61, pages[0]);
      wait_dirty_idle();
      flush_log();
      check_log();

      begin_test("second1_quiesce_waits_tail");
      enable_guest(40);
      u_memory.b_latency_min = 300;
      u_memory.b_latency_max = 300;
      queue_distinct(40, 6);
      wait_dirty_idle();
      command(OP_QUIESCE, 40, ST_MODEL);
      saw_draining = 0;
      n            = 0;
      do begin
        quiesce_poll(state);
        saw_draining |= state == QS_DRAINING;
        wait_cycles(10);
        n++;
      end while (n < 100 && state != QS_DONE);
      if (state != QS_DONE || !saw_draining)
        fail($sformatf("quiesce with a stalled log ended in state %0d, draining seen %0d", state, saw_draining));
      u_memory.b_latency_min = 2;
      u_memory.b_latency_max = 6;
      check_log();
      resume_guest(40);

      begin_test("quiesce_withdrawn_stop_resume_first");
      withdrawn_stop(70, 0);

      begin_test("quiesce_withdrawn_stop_resume_last");
      withdrawn_stop(90, 1);

      begin_test("quiesce_conditions_before_transfer");
      conditions_before_transfer(110);

      begin_test("quiesce_resumed_before_transfer");
      resumed_before_transfer(111);

      begin_test("quiesce_message_at_transfer_edge");
      message_at_transfer_edge(112, 113);

      begin_test("quiesce_late_message_before_transfer");
      late_before_transfer(114);

      begin_test("quiesce_late_message_at_transfer_edge");
      late_at_transfer_edge(115);

      begin_test("quiesce_timeout_zero");
      timeout_zero(116);

      begin_test("quiesce_held_stop_taken_near_next_command");
      for (int offset = -1; offset <= 4; offset++)
        held_stop_near_command(117, 118, offset);

      begin_test("quiesce_stop_taken_near_its_timeout");
      for (int offset = 18; offset <= 28; offset++)
        stop_near_timeout(119, offset);
    endtask

    // ========================================================================
    // Quiesce link order
    // ========================================================================

    // Cycles from the event that frees the link to the offer of the request
    // that waited for it
    localparam int OFFER_BOUND = 4;

    task automatic expect_quiesce(int state_wanted, bit error_wanted, string when);
      int state;
      quiesce_poll(state);
      if (state != state_wanted || quiesce_result[4] != error_wanted)
        fail($sformatf("%s: QUIESCE_RESULT state %0d protocol error %0d, expected state %0d protocol error %0d",
                       when, state, quiesce_result[4], state_wanted, error_wanted));
    endtask

    task automatic clear_protocol_error();
      reg_write(REG_QUIESCE_RESULT, 64'h10);
    endtask

    task automatic wait_offer(int offers, int bound, string what);
      int n = 0;
      while (qctl_offers == offers && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (qctl_offers == offers)
        fail($sformatf("%s not offered within %0d cycles", what, bound));
    endtask

    task automatic wait_paid(int bound);
      int n = 0;
      while (quiesce.owes() && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (quiesce.owes())
        fail($sformatf("late messages of guest %0d not in after %0d cycles", quiesce.owed_guest, bound));
    endtask

    // A stop that times out after its transfer owes its invalidations. A
    // second QUIESCE waits behind it and times out before its stop is
    // offered, so that stop is withdrawn and owes nothing. A RESUME of the
    // second guest then goes out once the late message is in.
    task automatic withdrawn_stop(bit [7:0] first, bit resume_last);
      bit [7:0]   second = first + 9;
      int         offers;
      longint     free_edge;
      cfg_request resume;

      reg_write(REG_QUIESCE_TIMEOUT, 50);
      u_iommu.delay_min   = 30;
      u_iommu.delay_max   = 30;
      u_iommu.next_order  = '{QMSG_FETCH, QMSG_EVENTS, QMSG_INVALIDATE};
      u_iommu.next_delays = '{5, 7, 600};
      command(OP_QUIESCE, first, ST_MODEL);
      wait_cycles(50);
      expect_quiesce(QS_TIMEOUT, 0, $sformatf("stop of guest %0d past its timeout", first));
      if (!quiesce.owes())
        fail($sformatf("stop of guest %0d timed out owing nothing", first));

      offers = qctl_offers;
      command(OP_QUIESCE, second, ST_MODEL);
      expect_quiesce(QS_STOPPING, 0, $sformatf("QUIESCE of guest %0d behind the owed message", second));
      wait_cycles(50);
      expect_quiesce(QS_TIMEOUT, 0, $sformatf("waiting stop of guest %0d past its timeout", second));
      if (qctl_offers != offers)
        fail($sformatf("stop of guest %0d offered while guest %0d owes its invalidations", second, first));

      reg_write(REG_QUIESCE_TIMEOUT, 24'hFF_FFFF);
      if (resume_last) begin
        wait_paid(1000);
        wait_cycles(10);
        expect_quiesce(QS_TIMEOUT, 0, $sformatf("late message of guest %0d in", first));
      end
      offers = qctl_offers;
      resume = cfg_issue(OP_RESUME, {44'h0, second}, 0, ST_MODEL);
      cfg_wait(resume);
      expect_quiesce(QS_RESUMING, 0, $sformatf("RESUME of guest %0d", second));
      if (!resume_last) begin
        wait_paid(1000);
        expect_quiesce(QS_RESUMING, 0, $sformatf("late message of guest %0d in", first));
      end

      // resume offered once the link is free
      free_edge = resume_last ? resume.header_edge : owed_paid_edge;
      wait_offer(offers, 50, $sformatf("resume of guest %0d", second));
      if (qctl_offers > offers + 1)
        fail($sformatf("%0d requests offered for one RESUME", qctl_offers - offers));
      else if (qctl_offers == offers + 1 && (qctl_offer_edge < free_edge || qctl_offer_edge > free_edge + OFFER_BOUND))
        fail($sformatf("resume of guest %0d offered %0d cycles after the %s", second, qctl_offer_edge - free_edge,
                       resume_last ? "RESUME" : "late message"));
      wait_quiesce(QS_RESUMED, 1000);
      expect_quiesce(QS_RESUMED, 0, $sformatf("resume of guest %0d answered", second));

      u_iommu.delay_min = 1;
      u_iommu.delay_max = 12;
      quiesce_guest(first);
      resume_guest(first);
      quiesce_guest(second);
      resume_guest(second);
    endtask

    // The IOMMU sends all three conditions while it holds the stop back
    task automatic conditions_before_transfer(bit [7:0] guest);
      int offers = qctl_offers;

      u_iommu.hold_ready = 1;
      for (int code = QMSG_FETCH; code <= QMSG_EVENTS; code++)
        u_iommu.send_on_offer(code, guest);
      command(OP_QUIESCE, guest, ST_MODEL);
      wait_offer(offers, 100, $sformatf("stop of guest %0d", guest));
      wait_cycles(30);
      expect_quiesce(QS_STOPPING, 1, "conditions sent before the stop was taken");
      clear_protocol_error();
      u_iommu.hold_ready = 0;
      wait_quiesce(QS_DONE);
      expect_quiesce(QS_DONE, 0, "conditions sent after the stop was taken");
      resume_guest(guest);
    endtask

    // The IOMMU answers the resume while it holds it back
    task automatic resumed_before_transfer(bit [7:0] guest);
      int offers;

      quiesce_guest(guest);
      offers = qctl_offers;
      u_iommu.hold_ready = 1;
      u_iommu.send_on_offer(QMSG_RESUMED, guest);
      command(OP_RESUME, guest, ST_MODEL);
      wait_offer(offers, 100, $sformatf("resume of guest %0d", guest));
      wait_cycles(30);
      expect_quiesce(QS_RESUMING, 1, "resumed sent before the resume was taken");
      clear_protocol_error();
      u_iommu.hold_ready = 0;
      wait_quiesce(QS_RESUMED);
      expect_quiesce(QS_RESUMED, 0, "resumed sent after the resume was taken");
    endtask

    // The fetch condition is taken at the very edge that transfers the stop,
    // which is the first edge of the offer. The edge is learnt from a stop
    // of another guest.
    task automatic message_at_transfer_edge(bit [7:0] first, bit [7:0] guest);
      cfg_request request;
      longint     latency;
      int         n = 0;

      request = cfg_issue(OP_QUIESCE, {44'h0, first}, 0, ST_MODEL);
      cfg_wait(request);
      wait_quiesce(QS_DONE);
      latency = qctl_transfer_edge - request.header_edge;
      if (qctl_offer_edge != qctl_transfer_edge)
        fail($sformatf("stop of guest %0d offered at %0d and taken at %0d with qctl_req_ready high", first,
                       qctl_offer_edge, qctl_transfer_edge));
      resume_guest(first);

      u_iommu.auto_respond = 0;
      request = cfg_issue(OP_QUIESCE, {44'h0, guest}, 0, ST_MODEL);
      while (request.header_edge < 0 && n < 100) begin
        @(posedge clk);
        n++;
      end
      u_iommu.send_at(QMSG_FETCH, guest, request.header_edge + latency);
      cfg_wait(request);
      wait_cycles(20);
      if (qctl_offer_edge != request.header_edge + latency || qctl_transfer_edge != qctl_offer_edge ||
          qctl_message_edge != qctl_transfer_edge)
        fail($sformatf("stop offered %0d, taken %0d and fetch condition taken %0d cycles after QUIESCE, planned all at %0d",
                       qctl_offer_edge - request.header_edge, qctl_transfer_edge - request.header_edge,
                       qctl_message_edge - request.header_edge, latency));
      u_iommu.send(QMSG_INVALIDATE, guest, 1);
      u_iommu.send(QMSG_EVENTS, guest, 1);
      wait_cycles(20);
      expect_quiesce(QS_STOPPING, 1, "fetch condition taken at the edge of the transfer");
      clear_protocol_error();
      u_iommu.send(QMSG_FETCH, guest, 1);
      wait_quiesce(QS_DONE);
      expect_quiesce(QS_DONE, 0, "fetch condition sent after the transfer");
      u_iommu.auto_respond = 1;
      resume_guest(guest);
    endtask

    // A stop offered and held back times out owing all three conditions. A
    // condition sent before the stop is taken is no late message.
    task automatic late_before_transfer(bit [7:0] guest);
      int offers = qctl_offers;

      reg_write(REG_QUIESCE_TIMEOUT, 50);
      u_iommu.hold_ready = 1;
      command(OP_QUIESCE, guest, ST_MODEL);
      wait_offer(offers, 100, $sformatf("stop of guest %0d", guest));
      wait_cycles(50);
      expect_quiesce(QS_TIMEOUT, 0, $sformatf("held stop of guest %0d past its timeout", guest));
      u_iommu.send(QMSG_FETCH, guest, 1);
      wait_cycles(20);
      expect_quiesce(QS_TIMEOUT, 1, "condition of the timed-out stop sent before it was taken");
      clear_protocol_error();

      reg_write(REG_QUIESCE_TIMEOUT, 24'hFF_FFFF);
      offers = qctl_offers;
      command(OP_RESUME, guest, ST_MODEL);
      wait_cycles(20);
      expect_quiesce(QS_RESUMING, 0, $sformatf("RESUME of guest %0d behind its held stop", guest));
      if (qctl_offers != offers)
        fail($sformatf("resume of guest %0d offered while its stop was still held", guest));
      u_iommu.hold_ready = 0;
      wait_paid(200);
      wait_offer(offers, 200, $sformatf("resume of guest %0d", guest));
      if (qctl_offer_edge > owed_paid_edge + OFFER_BOUND)
        fail($sformatf("resume of guest %0d offered %0d cycles after the late messages", guest,
                       qctl_offer_edge - owed_paid_edge));
      wait_quiesce(QS_RESUMED);
      expect_quiesce(QS_RESUMED, 0, "late messages sent after the stop was taken");
    endtask

    // The held stop is taken at the same edge as one of its late conditions
    task automatic late_at_transfer_edge(bit [7:0] guest);
      int     offers = qctl_offers;
      longint release_at;

      reg_write(REG_QUIESCE_TIMEOUT, 50);
      u_iommu.hold_ready   = 1;
      u_iommu.auto_respond = 0;
      command(OP_QUIESCE, guest, ST_MODEL);
      wait_offer(offers, 100, $sformatf("stop of guest %0d", guest));
      wait_cycles(50);
      expect_quiesce(QS_TIMEOUT, 0, $sformatf("held stop of guest %0d past its timeout", guest));
      reg_write(REG_QUIESCE_TIMEOUT, 24'hFF_FFFF);

      release_at         = cycle + 20;
      u_iommu.ready_from = release_at;
      u_iommu.hold_ready = 0;
      u_iommu.send_at(QMSG_EVENTS, guest, release_at);
      wait_cycles(30);
      if (qctl_transfer_edge != release_at || qctl_message_edge != release_at)
        fail($sformatf("held stop taken at %0d and its condition at %0d, planned both at %0d", qctl_transfer_edge,
                       qctl_message_edge, release_at));
      u_iommu.send(QMSG_FETCH, guest, 1);
      u_iommu.send(QMSG_INVALIDATE, guest, 1);
      wait_cycles(20);
      expect_quiesce(QS_TIMEOUT, 1, "late condition taken at the edge of the transfer");
      if (!quiesce.owes())
        fail("model owes nothing after a late condition at the edge of the transfer");
      clear_protocol_error();
      u_iommu.send(QMSG_EVENTS, guest, 1);
      wait_paid(100);
      u_iommu.auto_respond = 1;
      resume_guest(guest);
      expect_quiesce(QS_RESUMED, 0, "late condition sent after the transfer");
    endtask

    // With no time allowed the stop times out as it is offered, so it is
    // still sent and its conditions all come late
    task automatic timeout_zero(bit [7:0] guest);
      int offers = qctl_offers;

      reg_write(REG_QUIESCE_TIMEOUT, 0);
      command(OP_QUIESCE, guest, ST_MODEL);
      expect_quiesce(QS_TIMEOUT, 0, "QUIESCE with a timeout of 0");
      wait_cycles(40);
      expect_quiesce(QS_TIMEOUT, 0, $sformatf("conditions of guest %0d after a timeout of 0", guest));
      if (qctl_offers != offers + 1)
        fail($sformatf("%0d stops of guest %0d offered with a timeout of 0", qctl_offers - offers, guest));
      reg_write(REG_QUIESCE_TIMEOUT, 24'hFF_FFFF);
      resume_guest(guest);
    endtask

    // A held stop that timed out is taken at an edge near the one that
    // accepts the next QUIESCE, whose stop still waits behind the late
    // messages: a condition for it is unexpected whatever the order.
    task automatic held_stop_near_command(bit [7:0] held, bit [7:0] guest, int offset);
      cfg_request request;
      longint     release_at;
      int         offers = qctl_offers;

      reg_write(REG_QUIESCE_TIMEOUT, 30);
      u_iommu.hold_ready   = 1;
      u_iommu.auto_respond = 0;
      command(OP_QUIESCE, held, ST_MODEL);
      wait_offer(offers, 100, $sformatf("stop of guest %0d", held));
      wait_cycles(30);
      expect_quiesce(QS_TIMEOUT, 0, $sformatf("held stop of guest %0d past its timeout", held));
      reg_write(REG_QUIESCE_TIMEOUT, 24'hFF_FFFF);

      // QUIESCE accepted at a planned edge, the held stop taken at an offset
      request            = cfg_issue(OP_QUIESCE, {44'h0, guest}, 0, ST_MODEL);
      request.not_before = cycle + 10;
      release_at         = request.not_before + 1 + offset;
      u_iommu.ready_from = release_at;
      u_iommu.hold_ready = 0;
      cfg_wait(request);
      wait_cycles(20);
      if (qctl_transfer_edge - request.header_edge != offset)
        fail($sformatf("held stop taken %0d edges after the QUIESCE, planned %0d",
                       qctl_transfer_edge - request.header_edge, offset));

      u_iommu.send(QMSG_FETCH, guest, 1);
      wait_cycles(10);
      expect_quiesce(QS_STOPPING, 1, $sformatf("condition of guest %0d before its stop, held stop taken %0d edges after",
                                               guest, offset));
      clear_protocol_error();
      u_iommu.auto_respond = 1;
      for (int code = QMSG_FETCH; code <= QMSG_EVENTS; code++)
        u_iommu.send(code, held, 1);
      wait_quiesce(QS_DONE);
      expect_quiesce(QS_DONE, 0, $sformatf("stop of guest %0d answered after the late messages", guest));
      resume_guest(guest);
    endtask

    // A stop held back and taken at an edge near its timeout owes its three
    // conditions either way, and they come late without effect
    task automatic stop_near_timeout(bit [7:0] guest, int offset);
      cfg_request request;
      int         n = 0;

      reg_write(REG_QUIESCE_TIMEOUT, 20);
      u_iommu.auto_respond = 0;
      request            = cfg_issue(OP_QUIESCE, {44'h0, guest}, 0, ST_MODEL);
      request.not_before = cycle + 10;
      u_iommu.ready_from = request.not_before + 1 + offset;
      cfg_wait(request);
      while (qctl_transfer_edge < request.header_edge && n < 100) begin
        @(posedge clk);
        n++;
      end
      wait_cycles(10);
      if (qctl_transfer_edge - request.header_edge != offset)
        fail($sformatf("stop taken %0d edges after the QUIESCE, planned %0d", qctl_transfer_edge - request.header_edge,
                       offset));
      expect_quiesce(QS_TIMEOUT, 0, $sformatf("stop taken %0d edges after the QUIESCE past its timeout", offset));

      for (int code = QMSG_FETCH; code <= QMSG_EVENTS; code++)
        u_iommu.send(code, guest, 1);
      wait_cycles(20);
      expect_quiesce(QS_TIMEOUT, 0, $sformatf("late conditions of a stop taken %0d edges after the QUIESCE", offset));
      reg_write(REG_QUIESCE_TIMEOUT, 24'hFF_FFFF);
      u_iommu.auto_respond = 1;
      resume_guest(guest);
    endtask

    // ========================================================================
    // Request streams
    // ========================================================================

    localparam int STOP_FINAL  = 0;
    localparam int STOP_TAKEN  = 1;
    localparam int STOP_TAIL   = 2;
    localparam int STOP_EVENTS = 3;

    cfg_request stream [$];
    longint     stream_tail = 0;

    function automatic bit stream_done(int stop);
      foreach (stream[i])
        if (stream[i].done)
          case (stop)
            STOP_FINAL:  if (stream[i].status == ST_OK && stream[i].rdata[3:0] >= RST_DONE) return 1;
            STOP_TAKEN:  if (stream[i].status == ST_OK) return 1;
            STOP_TAIL:   if (stream[i].status == ST_OK && stream[i].rdata == 64'(stream_tail)) return 1;
            default: ;
          endcase
      return stop == STOP_EVENTS && dirty_idle();
    endfunction

    // Keeps four requests queued behind the first, which waits for its
    // release cycle and holds its data word back by gap cycles, so that the
    // link decides one in every cycle it allows, until the stop test holds.
    // Registers are taken in turn.
    task automatic run_stream(bit [3:0] opcode, bit [7:0] addresses [$], bit [63:0] value, longint release_at,
                              int stop, int gap = 0, int bound = 3000);
      int n    = 0;
      int turn = 0;
      stream.delete();
      while (!stream_done(stop) && n < bound) begin
        while (cfg_outbox.size() < 4) begin
          cfg_request request = cfg_issue(opcode, {44'h0, addresses[turn % addresses.size()]}, value, ST_ANY);
          if (stream.size() == 0) begin
            request.not_before = release_at;
            request.data_gap   = gap;
          end
          stream.push_back(request);
          turn++;
        end
        @(posedge clk);
        n++;
      end
      if (n >= bound)
        fail("request stream did not reach its stop");
      foreach (stream[i])
        cfg_wait(stream[i]);
    endtask

    // A stream request is pinned when its response shows that it was
    // decided in the cycle that accepted its last word.
    function automatic bit pinned(cfg_request request);
      return request.decided_low() == request.decided_high();
    endfunction

    // The link leaves a cycle between two two-word requests, so a stream
    // decides a write every third cycle. Holding the first data word back
    // by none, one or two cycles starts the stream in each phase.
    int data_gaps [3] = '{0, 1, 2};

    // Outcome of each pinned write by register and cycle after the anchor
    int outcome [bit [7:0]][longint];

    function automatic void record_writes(bit [7:0] address, longint anchor);
      foreach (stream[i])
        if (!pinned(stream[i]))
          fail($sformatf("write %0d of register %h decided in cycles %0d to %0d", i, address,
                         stream[i].decided_low() - anchor, stream[i].decided_high() - anchor));
        else
          outcome[address][stream[i].decided_low() - anchor] = stream[i].status;
    endfunction

    // The first cycle whose write was taken. Every write before it must
    // have been refused and every later one taken, and every cycle from
    // the first decision on must hold a write of each register.
    function automatic longint window_close(longint first, string anchor_name);
      longint close_at = -1;
      foreach (outcome[address, at])
        if (outcome[address][at] == ST_OK && (close_at < 0 || at < close_at))
          close_at = at;
      if (close_at < 0) begin
        fail($sformatf("no write was taken after the %s", anchor_name));
        return 0;
      end
      foreach (outcome[address]) begin
        foreach (outcome[address][at])
          if (outcome[address][at] != (at < close_at ? ST_BUSY : ST_OK))
            fail($sformatf("register %h written %0d cycles after the %s: status %0d, the window closes at %0d",
                           address, at, anchor_name, outcome[address][at], close_at));
        for (longint at = first; at <= close_at; at++)
          if (!outcome[address].exists(at))
            fail($sformatf("no write of register %h decided %0d cycles after the %s", address, at, anchor_name));
      end
      return close_at;
    endfunction

    // ========================================================================
    // Run: restore_window
    // ========================================================================

    int        window_lines;
    int        window_ids [$];

    // One restore of guest 12's image. Behind the RESTORE goes a stream of
    // writes, or else one read of RESTORE_RESULT accepted read_at cycles
    // after the RESTORE.
    task automatic window_restore(bit write_error, bit [3:0] opcode, bit [7:0] address, bit [63:0] value,
                                  int gap, longint read_at, output longint anchor, output int status);
      cfg_request restore;
      cfg_request read;
      bit [7:0]   addresses [$];
      bit [63:0]  result;
      longint     error_line = (longint'(SAVE_A) >> 5) + window_lines / 2;

      guarded_write(REG_RESTORE_BASE, {16'h0, SAVE_A});
      guarded_write(REG_RESTORE_LINES, window_lines);
      if (write_error) begin
        u_memory.read_error_on[error_line]   = 2;
        u_memory.read_error_resp[error_line] = 2'b10;
      end
      prepare_restore(12, SAVE_A, window_lines, 0, write_error);
      wait_cycles(2);
      restore = cfg_issue(OP_RESTORE, {44'h0, 8'd12});
      restore.not_before = cycle + 4;
      if (opcode == OP_REG_READ) begin
        read = cfg_issue(OP_REG_READ, {44'h0, address});
        read.not_before = restore.not_before + read_at;
        cfg_wait(read);
        stream = '{read};
        if (!pinned(read) || read.header_edge != restore.header_edge + read_at)
          fail($sformatf("read planned %0d cycles after the RESTORE accepted %0d after it, decided by %0d", read_at,
                         read.header_edge - restore.header_edge, read.decided_high() - restore.header_edge));
      end else begin
        addresses.push_back(address);
        run_stream(opcode, addresses, value, 0, STOP_TAKEN, gap);
      end
      anchor = restore.header_edge;
      if (!pinned(restore))
        fail($sformatf("RESTORE accepted at %0d answered at %0d", restore.header_edge, restore.rsp_edge));
      finish_restore(restore_expect.status);
      u_memory.read_error_on.delete();
      reg_read(REG_RESTORE_RESULT, result);
      status = int'(result[3:0]);
    endtask

    task automatic window_tables();
      sweep(window_ids);
      check_ctx(12);
      check_ctx(13);
    endtask

    task automatic run_restore_window();
      lmse_image  image;
      lmse_image  corrupt;
      longint     anchor;
      longint     close_at;
      int         status;
      int         statuses [$];
      int         plain [2];
      bit [7:0]   registers [2] = '{REG_RESTORE_LINES, REG_RESTORE_BASE};
      bit [63:0]  value;
      cfg_request restore;
      cfg_request write;

      // guest 12's image at SAVE_A, the same with a bad CRC at IMAGE_C
      fill_guest(12, 3, 8, 70);
      fill_guest(13, 2, 4, 70);
      image = build_image(tables, 12);
      write_image(image, SAVE_A);
      window_lines = image.size();
      corrupt = copy_image(image);
      corrupt.lines[window_lines - 1][224] = ~corrupt.lines[window_lines - 1][224];
      write_image(corrupt, IMAGE_C);
      window_ids = hot_ids;
      note($sformatf("guest 12 image of %0d lines", window_lines));
      u_memory.set_speed(100, 3, 3);

      // The link decides a write at most every third cycle, so three
      // streams, each in another phase, cover every cycle.
      for (int scenario = 0; scenario < 2; scenario++) begin
        begin_test(scenario == 0 ? "restore_window_passes" : "restore_window_invalidation");
        outcome.delete();
        statuses.delete();
        foreach (registers[r])
          foreach (data_gaps[g]) begin
            bit [63:0] written = registers[r] == REG_RESTORE_LINES ? 64'(window_lines + 1) : {16'h0, IMAGE_C};
            // the invalidation's length depends on the entries it finds
            if (scenario == 1) begin
              start_restore(12, SAVE_A, window_lines);
              finish_restore('{RST_DONE});
            end
            window_restore(scenario, OP_REG_WRITE, registers[r], written, data_gaps[g], 0, anchor, status);
            statuses.push_back(status);
            record_writes(registers[r], anchor);
            window_tables();

            // the value taken after the window rules the next restore, tried
            // once for each register
            reg_read(registers[r], value);
            if (value != written)
              fail($sformatf("register %h reads %h after the window, written %h", registers[r], value, written));
            if (scenario == 0 && g == 0) begin
              prepare_restore(12, restore_base, restore_lines);
              command(OP_RESTORE, {44'h0, 8'd12});
              finish_restore(restore_expect.status);
              if (registers[r] == REG_RESTORE_LINES && line_reads((longint'(SAVE_A) >> 5) + window_lines) != 1)
                fail($sformatf("restore of %0d lines did not read line %0d", window_lines + 1, window_lines));
              if (registers[r] == REG_RESTORE_BASE && line_reads(longint'(IMAGE_C) >> 5) != 1)
                fail("restore did not read from the new RESTORE_BASE");
            end
          end
        close_at = window_close(2, "RESTORE");

        // the same restore without writes, read in the last cycle inside
        // the window and in the first after it; its tables are those of the
        // restores with writes, checked above
        for (int k = 0; k < 2; k++) begin
          if (scenario == 1) begin
            start_restore(12, SAVE_A, window_lines);
            finish_restore('{RST_DONE});
          end
          window_restore(scenario, OP_REG_READ, REG_RESTORE_RESULT, 0, 0, close_at - 1 + k, anchor, plain[k]);
          if ((stream[0].rdata[3:0] >= RST_DONE) != (k == 1))
            fail($sformatf("RESTORE_RESULT %0d in cycle %0d after the RESTORE, the window closes at %0d",
                           stream[0].rdata[3:0], close_at - 1 + k, close_at));
        end
        note($sformatf("window closes %0d cycles after the RESTORE with status %0d", close_at, plain[1]));
        if (plain[0] != plain[1] || stream[0].rdata[3:0] != plain[1])
          fail($sformatf("restores without writes ended %0d and %0d", plain[0], plain[1]));
        foreach (statuses[i])
          if (statuses[i] != plain[1])
            fail($sformatf("restore %0d with writes ended %0d, without writes %0d", i, statuses[i], plain[1]));
      end

      // A RESTORE of a length out of range has a window of one cycle, which
      // no REG_WRITE behind it can be decided in.
      begin_test("restore_window_one_cycle");
      guarded_write(REG_RESTORE_BASE, {16'h0, SAVE_A});
      guarded_write(REG_RESTORE_LINES, 3);
      prepare_restore(12, SAVE_A, 3);
      restore = cfg_issue(OP_RESTORE, {44'h0, 8'd12});
      write   = cfg_issue(OP_REG_WRITE, {44'h0, REG_RESTORE_LINES}, window_lines, ST_OK);
      cfg_wait(write);
      if (write.decided_low() != restore.header_edge + 2 || !pinned(write))
        fail($sformatf("write behind RESTORE decided in cycles %0d to %0d after it", write.decided_low() - restore.header_edge,
                       write.decided_high() - restore.header_edge));
      finish_restore('{RST_FORMAT});
      reg_read(REG_RESTORE_LINES, value);
      if (value != 64'(window_lines))
        fail($sformatf("RESTORE_LINES reads %0d", value));
      start_restore(12, SAVE_A, window_lines);
      finish_restore('{RST_DONE});
      u_memory.set_speed(100, 2, 8);
      window_tables();
    endtask

    // ========================================================================
    // Run: log_window
    // ========================================================================

    event_t line_events [$];

    // Four events of guest 5 fill one line, released so that the first is
    // accepted at the anchor, with a stream of writes from the next cycle
    // on, or else one read of LOG_TAIL accepted read_at cycles after the
    // anchor.
    task automatic window_line(bit [3:0] opcode, bit [7:0] address, bit [63:0] value, int gap, longint read_at,
                               output longint anchor);
      longint     release_at;
      bit [7:0]   addresses [$];
      cfg_request request;

      setup_log(LOG_A, 6);
      wait_cycles(4);
      queue_distinct(5, 4);
      line_events      = dirty_queue;
      release_at       = cycle + 8;
      dirty_not_before = release_at;
      anchor           = release_at + 1;
      if (opcode == OP_REG_READ) begin
        request = cfg_issue(OP_REG_READ, {44'h0, address});
        request.not_before = release_at + read_at;
        cfg_wait(request);
        stream = '{request};
        if (!pinned(request) || request.header_edge != anchor + read_at)
          fail($sformatf("read planned %0d cycles after the first event accepted %0d after it, decided by %0d", read_at,
                         request.header_edge - anchor, request.decided_high() - anchor));
      end else begin
        addresses.push_back(address);
        run_stream(opcode, addresses, value, release_at, STOP_TAKEN, gap);
      end
      wait_dirty_idle();
      if (last_dirty_accept != anchor + 3)
        fail($sformatf("fourth event accepted %0d cycles after the first, planned 3", last_dirty_accept - anchor));
    endtask

    // The queued events of guest 5 released after a pause, the last one
    // accepted at last, with LOG_SIZE writes of value decided from the
    // release on until one is taken
    task automatic pending_stream(int gap, bit [63:0] value, output longint last);
      bit [7:0]  one [$] = '{REG_LOG_SIZE};
      bit [63:0] read;
      dirty_not_before = cycle + 8;
      last = dirty_not_before + dirty_queue.size();
      run_stream(OP_REG_WRITE, one, value, dirty_not_before, STOP_TAKEN, gap);
      if (last_dirty_accept != last)
        fail($sformatf("last event accepted at %0d, planned %0d", last_dirty_accept, last));
      reg_read(REG_LOG_SIZE, read);
      if (read != value)
        fail($sformatf("LOG_SIZE reads %0d, written %0d", read, value));
    endtask

    // Writes decided up to busy_through refused and from taken_from on
    // taken; between the two either outcome
    function automatic void check_pending(string kind, longint last, longint busy_through, longint taken_from);
      foreach (stream[i]) begin
        longint at = stream[i].decided_low();
        if (!pinned(stream[i]))
          fail($sformatf("write %0d decided in cycles %0d to %0d", i, at - last, stream[i].decided_high() - last));
        else if (at <= busy_through && stream[i].status != ST_BUSY ||
                 at >= taken_from && stream[i].status != ST_OK)
          fail($sformatf("write decided %0d cycles after the last %s answered %0d", at - last, kind, stream[i].status));
        if (pinned(stream[i]) && at >= last + 1 && (at <= last + 3 || at >= busy_through - 2 && at <= taken_from + 2))
          note($sformatf("write decided %0d cycles after the last %s answered %0d", at - last, kind, stream[i].status));
      end
    endfunction

    task automatic run_log_window();
      longint    anchor;
      longint    close_at;
      longint    phases [3];
      bit [7:0]  registers [2] = '{REG_LOG_BASE, REG_LOG_SIZE};
      bit [7:0]  one [$];
      bit [7:0]  both [$];
      bit [63:0] value;
      event_t    pages [$];
      longint    last;
      longint    drops;

      enable_guest(5);

      begin_test("log_window_line_phases");
      u_memory.aw_stall      = 6;
      u_memory.w_stall       = 6;
      u_memory.b_latency_min = 12;
      u_memory.b_latency_max = 12;

      // each register written in every cycle of the line's phases
      outcome.delete();
      foreach (registers[r])
        foreach (data_gaps[g]) begin
          bit [63:0] written = registers[r] == REG_LOG_BASE ? {16'h0, LOG_B} : 64'd4;
          window_line(OP_REG_WRITE, registers[r], written, data_gaps[g], 0, anchor);
          record_writes(registers[r], anchor);
          phases = '{last_aw_edge - anchor, last_w_edge - anchor, last_log_ack - anchor};
          check_log_status();
          if (ring.reserve != (registers[r] == REG_LOG_BASE ? 0 : 4))
            fail($sformatf("reserve pointer %0d after the write of register %h", ring.reserve, registers[r]));
          for (int slot = 0; slot < 4; slot++)
            if (u_memory.peek(longint'(LOG_A) >> 5)[64*slot +: 64] != written_entry(slot))
              fail($sformatf("old ring slot %0d holds %h", slot, u_memory.peek(longint'(LOG_A) >> 5)[64*slot +: 64]));
          reg_read(registers[r], value);
          if (value != written)
            fail($sformatf("register %h reads %h after the window, written %h", registers[r], value, written));

          // the new value rules the next entries: a new ring from slot 0,
          // or 16 slots of which 12 are free
          queue_distinct(5, 16);
          wait_dirty_idle();
          flush_log();
          check_log();
          if (registers[r] == REG_LOG_SIZE && ring.drop_count != 4)
            fail($sformatf("ring of 16 entries with 4 held dropped %0d of 16 events", ring.drop_count));
          reg_write(REG_LOG_STATUS, 7);
          check_log_status();
        end
      close_at = window_close(1, "first event");
      note($sformatf("line address %0d, data %0d, response %0d, window closes %0d cycles after the first event",
                     phases[0], phases[1], phases[2], close_at));
      if (phases[0] < 1 || phases[2] >= close_at)
        fail("the line's phases are not all inside the window");

      // LOG_TAIL in the last cycle inside the window and the first after it
      for (int k = 0; k < 2; k++) begin
        window_line(OP_REG_READ, REG_LOG_TAIL, 0, 0, close_at - 1 + k, anchor);
        if ((stream[0].rdata == 4) != (k == 1))
          fail($sformatf("LOG_TAIL %0d in cycle %0d after the first event, the window closes at %0d", stream[0].rdata,
                         close_at - 1 + k, close_at));
        check_log();
      end
      u_memory.aw_stall = 0;
      u_memory.w_stall  = 0;
      u_memory.set_speed(100, 2, 6);

      // Writes during a steady stream of logged events are all refused,
      // with every entry kept or counted as lost
      begin_test("log_window_sustained_events");
      both = '{REG_LOG_BASE, REG_LOG_SIZE};
      for (int trial = 0; trial < 2; trial++) begin
        setup_log(trial == 0 ? LOG_A : LOG_B, trial == 0 ? 10 : 4);
        wait_cycles(4);
        queue_distinct(5, trial == 0 ? 120 : 40);
        dirty_not_before = cycle + 8;
        // LOG_BASE ignores the low five bits that LOG_SIZE takes
        run_stream(OP_REG_WRITE, both, {16'h0, LOG_B} | 64'd9, dirty_not_before, STOP_EVENTS);
        foreach (stream[i])
          if (stream[i].decided_high() <= last_dirty_accept + 2 && stream[i].decided_low() > dirty_not_before + 1 &&
              stream[i].status != ST_BUSY)
            fail($sformatf("write %0d of register %h during logged events answered %0d", i, stream[i].operand[7:0],
                           stream[i].status));
        flush_log();
        check_log();
        if (trial == 1 && ring.drop_count != 24)
          fail($sformatf("ring of 16 entries dropped %0d of 40 events", ring.drop_count));
        reg_read(REG_LOG_SIZE, value);
        if (value != 64'(ring.size_field))
          fail($sformatf("LOG_SIZE reads %0d after the stream, model %0d", value, ring.size_field));
        reg_read(REG_LOG_BASE, value);
        if (value != {16'h0, ring.base})
          fail($sformatf("LOG_BASE reads %h after the stream, model %h", value, ring.base));
        reg_write(REG_LOG_STATUS, 7);
      end

      // An event of a logged guest holds the window in the first cycle
      // after it, and in the second only if it reserves an entry: a hit
      // and a drop do not. Events of an unlogged guest hold nothing.
      begin_test("log_window_pending_events");
      setup_log(LOG_A, 10);
      for (int i = 0; i < 4; i++) begin
        event_t item;
        item.guest = 5;
        item.page  = page_in_set(5, 90 + i);
        pages.push_back(item);
      end
      dirty_queue = pages;
      wait_dirty_idle();
      flush_log();

      // hits alone
      foreach (data_gaps[g]) begin
        for (int k = 0; k < 24; k++)
          dirty_queue.push_back(pages[k % 4]);
        pending_stream(data_gaps[g], 11 + g, last);
        check_pending("hit", last, last + 1, last + 2);
      end
      if (ring.reserve != 4)
        fail($sformatf("hits reserved entries: reserve pointer %0d", ring.reserve));

      // hits, then one miss whose entry waits in the line buffer until the
      // idle line is written; the tail may count the line's write response
      // one or two edges after it
      foreach (data_gaps[g]) begin
        event_t item;
        item.guest = 5;
        item.page  = page_in_set(5, 20 + g);
        for (int k = 0; k < 23; k++)
          dirty_queue.push_back(pages[k % 4]);
        dirty_queue.push_back(item);
        pending_stream(data_gaps[g], 14 + g, last);
        if (last_log_ack > last + 2) begin
          check_pending("miss", last, last_log_ack - 1, last_log_ack + 2);
        end else begin
          fail("a write was taken before the line of the miss was answered");
          check_pending("miss", last, last + 2, cycle);
        end
      end
      if (ring.reserve != 7)
        fail($sformatf("three misses, reserve pointer %0d", ring.reserve));
      check_log();

      // misses dropped by a full ring of four entries; LOG_SIZE values
      // below 2 act as 2
      setup_log(LOG_B, 2);
      for (int i = 0; i < 4; i++)
        queue_event(5, page_in_set(5, 30 + i));
      wait_dirty_idle();
      check_log();
      drops = ring.drop_count;
      foreach (data_gaps[g]) begin
        for (int k = 0; k < 24; k++)
          queue_event(5, page_in_set(5, 40 + k));
        pending_stream(data_gaps[g], (4 - g) % 3, last);
        check_pending("drop", last, last + 1, last + 2);
      end
      if (ring.reserve != 4 || ring.drop_count - drops != 72)
        fail($sformatf("full ring: reserve pointer %0d, %0d of 72 dropped", ring.reserve, ring.drop_count - drops));
      check_log();
      reg_write(REG_LOG_STATUS, 7);
      check_log_status();

      // events of an unlogged guest
      for (int k = 0; k < 30; k++)
        queue_event(6, {random32(), random32()});
      dirty_not_before = cycle + 4;
      one = '{REG_LOG_SIZE};
      run_stream(OP_REG_WRITE, one, 64'd10, dirty_not_before, STOP_EVENTS);
      foreach (stream[i])
        if (stream[i].status != ST_OK)
          fail($sformatf("write %0d during unlogged events answered %0d", i, stream[i].status));
      flush_log();
      check_log();
    endtask

    function automatic bit [63:0] written_entry(int slot);
      return {16'(slot), line_events[slot].guest, line_events[slot].page};
    endfunction

    // ========================================================================
    // Run: reset_block
    // ========================================================================

    lmse_image image_r;

    task automatic fill_full_rows(bit [7:0] guest, int count);
      for (int row = 0; row < count; row++)
        for (int bank = 0; bank < 8; bank++)
          put_entry(8*(2*row + 1) + bank, make_entry(guest));
      fill_ctx(guest);
      wait_puts();
    endtask

    task automatic wait_flag(ref bit flag, input int bound, input string what);
      int n = 0;
      while (!flag && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (!flag)
        fail($sformatf("%s did not happen", what));
    endtask

    task automatic wait_count(ref longint counter, input longint target, input int bound, input string what);
      int n = 0;
      while (counter < target && n < bound) begin
        @(posedge clk);
        n++;
      end
      if (counter < target)
        fail($sformatf("%s did not happen", what));
    endtask

    task automatic run_reset_block();
      bit [63:0] value;
      longint    start;
      longint    last_edge;
      int        n;
      cfg_request requests [$];

      begin_test("review7_rst_in_write_burst");
      for (int k = 0; k < 16; k++) begin
        fill_full_rows(9, 18);
        set_save_base(SAVE_B);
        u_memory.set_speed(50, 2, 8);
        start_save(9);
        if (k == 0)
          wait_count(aw_count, aw_count + 1, 2000, "save burst");
        else
          wait_count(save_beats, save_beats + k, 2000, "save beats");
        pulse_reset(1, 0, 16);
        wait_up(2000);
        reg_read(REG_SAVE_RESULT, value);
        if (value != 0)
          fail($sformatf("SAVE_RESULT %h after reset", value));
      end
      u_memory.set_speed(100, 2, 8);

      begin_test("review7_rst_in_read_burst");
      fill_full_rows(9, 18);
      save_guest(9, SAVE_A);
      image_r = save_image;
      u_memory.r_valid_pct = 50;
      for (int k = 0; k < 16; k++) begin
        u_memory.read_count.delete();
        start_restore(9, SAVE_A, image_r.size());
        if (k == 0)
          wait_count(read_bursts, read_bursts + 1, 2000, "restore read burst");
        else
          wait_count(restore_beats, restore_beats + k, 2000, "restore beats");
        pulse_reset(1, 0, 16);
        wait_up(2000);
        reg_read(REG_RESTORE_RESULT, value);
        if (value != 0)
          fail($sformatf("RESTORE_RESULT %h after reset", value));
      end
      u_memory.r_valid_pct = 100;
      sweep_hot();

      begin_test("review7_rst_with_bresp_outstanding");
      fill_full_rows(9, 2);
      set_save_base(SAVE_B);
      u_memory.b_latency_min = 400;
      u_memory.b_latency_max = 400;
      start_save(9);
      wait_count(save_beats, save_beats + save_image.size(), 2000, "save lines");
      pulse_reset(1, 0, 16);
      wait_up(2000);
      if (up_edge < last_b_edge)
        fail("readies rose before the outstanding write response was taken");
      u_memory.b_latency_min = 2;
      u_memory.b_latency_max = 6;
      u_memory.r_latency_min = 400;
      u_memory.r_latency_max = 400;
      start_restore(9, SAVE_A, image_r.size());
      wait_count(read_bursts, read_bursts + 1, 2000, "restore read burst");
      pulse_reset(1, 0, 16);
      wait_up(2000);
      if (up_edge < last_r_edge)
        fail("readies rose before the outstanding read data was taken");
      u_memory.r_latency_min = 2;
      u_memory.r_latency_max = 8;

      begin_test("review7_rst_mid_traffic");
      for (int round = 0; round < 2; round++) begin
        int sets [$] = '{7, 8};
        fill_guest(9, 8, 30, 80);
        setup_log(LOG_A, 10);
        enable_guest(9);
        enable_guest(12);
        lookup_mode = LOOKUP_RANDOM;
        make_repeat_pool(9, sets, 6);
        dirty_mode = DIRTY_REPEAT;
        u_iommu.delay_min = 100;
        u_iommu.delay_max = 150;
        command(OP_QUIESCE, 12, ST_MODEL);
        if (round == 0) begin
          set_save_base(SAVE_B);
          start_save(9);
        end else begin
          start_restore(9, SAVE_A, image_r.size());
        end
        for (int i = 0; i < 6; i++)
          void'(cfg_issue(OP_TABLE_READ, id_operand(hot_ids[i])));
        wait_cycles(random_range(20, 200));
        pulse_reset(1, 0, 16);
        wait_up(2000);
        u_iommu.delay_min = 1;
        u_iommu.delay_max = 12;
        stop_traffic();
        check_after_block_reset(9);
      end

      begin_test("review7_first_access_after_reset");
      lookup_mode = LOOKUP_RANDOM;
      @(posedge clk);
      rst_n_drive = 0;
      wait_cycles(4);
      queue_event(9, 40'h12_3456_789A);
      requests.push_back(cfg_issue(OP_REG_WRITE, {44'h0, REG_LOG_BASE}, {16'h0, LOG_A}));
      requests.push_back(cfg_issue(OP_REG_WRITE, {44'h0, REG_LOG_ENABLE0}, 64'h200));
      requests.push_back(cfg_issue(OP_REG_WRITE, {44'h0, REG_RESTORE_BASE}, {16'h0, SAVE_A}));
      requests.push_back(cfg_issue(OP_REG_WRITE, {44'h0, REG_RESTORE_LINES}, image_r.size()));
      wait_cycles(12);
      rst_n_drive = 1;
      start = lookup_count;
      wait_up(1000);
      wait_cycles(2);
      if (lookup_count == start || last_dirty_accept < up_edge - 1 || last_dirty_accept > up_edge + 2)
        fail("lookup or event not accepted in the first ready cycle");
      foreach (requests[i])
        cfg_wait(requests[i]);
      if (requests[0].header_edge > up_edge + 2)
        fail("first configuration word not accepted in the first ready cycle");
      lookup_mode = LOOKUP_OFF;
      prepare_restore(9, SAVE_A, image_r.size());
      command(OP_RESTORE, 9);
      finish_restore('{RST_DONE});
      queue_event(9, 40'h12_3456_789A);
      wait_dirty_idle();
      flush_log();
      check_log();
      sweep_hot();
    endtask

    // ========================================================================
    // Run: reset_axi
    // ========================================================================

    task automatic run_reset_axi();
      int        sets [$];
      lmse_image image;
      bit [63:0] issue;
      bit [63:0] tail;

      fill_guest(9, 10, 40, 80);
      setup_log(LOG_A, 10);
      enable_guest(9);

      begin_test("review7_axi_reset_during_save");
      lookup_mode      = LOOKUP_SPARSE;
      watch_readies    = 1;
      u_memory.set_speed(50, 4, 10);
      set_save_base(SAVE_B);
      start_save(9);
      wait_count(save_beats, save_beats + 6, 2000, "save lines");
      pulse_reset(0, 1, 16);
      finish_save(SAVE_AXI_RESET);
      u_memory.set_speed(100, 2, 8);
      start_save(9);
      finish_save(SAVE_DONE);
      image = save_image;

      begin_test("review7_axi_reset_during_restore");
      u_memory.set_speed(100, 40, 60);
      start_restore(30, SAVE_B, image.size(), 1, 0);
      wait_restore_state(RST_VERIFY);
      pulse_reset(0, 1, 16);
      finish_restore('{RST_ABORTED});
      start_restore(30, SAVE_B, image.size(), 0, 1);
      wait_restore_state(RST_WRITE);
      pulse_reset(0, 1, 16);
      finish_restore('{RST_WRITE_ERROR});
      u_memory.set_speed(100, 2, 8);
      start_restore(30, SAVE_B, image.size());
      finish_restore('{RST_DONE});
      lookup_mode = LOOKUP_OFF;
      sweep_hot();

      begin_test("review7_axi_reset_log_writes");
      lookup_mode = LOOKUP_SPARSE;
      sets = '{20, 21, 22};
      make_repeat_pool(9, sets, 8);
      dirty_mode = DIRTY_REPEAT;
      set_save_base(SAVE_B);
      start_save(9);
      wait_cycles(60);
      pulse_reset(0, 1, 16);
      finish_save(SAVE_AXI_RESET, 6000, SAVE_DONE);
      wait_cycles(100);
      stop_traffic();
      watch_readies = 0;
      wait_cycles(8);
      reg_read(REG_LOG_ISSUE, issue);
      reg_read(REG_LOG_TAIL, tail);
      adopt_axi_reset_losses(issue);
      flush_log();
      check_log();
      reg_write(REG_LOG_STATUS, 7);
      check_log_status();
      sweep_hot();
    endtask

    // ========================================================================
    // Run: reset_both
    // ========================================================================

    task automatic run_reset_both();
      string     names [3] = '{"review7_both_resets_minimum", "review7_block_reset_minimum", "review7_axi_reset_minimum"};
      bit [63:0] issue;
      bit [63:0] value;

      for (int round = 0; round < 3; round++) begin
        int sets [$] = '{random_range(0, 127), random_range(0, 127)};
        begin_test(names[round]);
        fill_guest(9, random_range(2, 10), random_range(4, 30), 80);
        setup_log(LOG_A, 10);
        enable_guest(9);
        make_repeat_pool(9, sets, 6);
        lookup_mode = LOOKUP_RANDOM;
        dirty_mode  = DIRTY_REPEAT;
        set_save_base(SAVE_B);
        start_save(9);
        wait_cycles(random_range(50, 600));
        pulse_reset(round != 2, round != 1, 16);
        if (round != 2) begin
          wait_up(2000);
          stop_traffic();
          check_after_block_reset(9);
        end else begin
          finish_save(SAVE_AXI_RESET, 6000, SAVE_DONE);
          stop_traffic();
          wait_cycles(8);
          reg_read(REG_LOG_ISSUE, issue);
          adopt_axi_reset_losses(issue);
          flush_log();
          check_log();
          sweep_hot();
        end
      end
    endtask

  endclass

  bench_steps steps = new();

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("scan_width=%d", scan_width));
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    seed_random(seed);
    if (!crc32c_self_test())
      fail("CRC-32C check value of 123456789 is not E3069283");
    $display("run %s seed %0d period %0.3f ns scan width %0d", run_name, seed, period_ns, scan_width);
    if (!(scan_width inside {1, 2, 4, 8}))
      fail($sformatf("scan width %0d does not divide the eight device banks", scan_width));

    steps.power_on();
    case (run_name)
      "workload":     steps.run_workload();
      "config":       steps.run_config();
      "save_restore": steps.run_save_restore();
      "arbitration":  steps.run_arbitration();
      "dirty_log":    steps.run_dirty_log();
      "filter":       steps.run_filter();
      "quiesce":      steps.run_quiesce();
      "reset_block":  steps.run_reset_block();
      "reset_axi":    steps.run_reset_axi();
      "reset_both":   steps.run_reset_both();
      "restore_window": steps.run_restore_window();
      "log_window":   steps.run_log_window();
      "scan_load":    steps.run_scan_load();
      default:        fail($sformatf("no run named %s", run_name));
    endcase

    steps.stop_traffic();
    steps.wait_cycles(20);
    if (lookups.size() != 0 || cfg_inflight.size() != 0)
      fail("requests left without a response at the end of the run");
    $display("run %s: %0d cycles, %0d lookups, %0d events, %0d errors", run_name, cycle, lookup_count, dirty_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
