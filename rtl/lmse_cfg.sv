// ============================================================================
// lmse_cfg.sv : configuration packet decode and control registers
// ============================================================================

module lmse_cfg #(
  parameter int SCAN_COUNT_BITS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         run,
  input  logic         scan_en,

  // configuration link
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic [63:0]  cfg_req_data,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [63:0]  cfg_rsp_data,

  // register values
  output logic [47:5]  save_base,
  output logic [47:5]  restore_base,
  output logic [8:0]   restore_lines,
  output logic [23:0]  quiesce_timeout,
  output logic [255:0] log_enable,
  output logic [47:5]  log_base,
  output logic [4:0]   log_size,
  output logic [31:0]  log_head,
  output logic         log_base_write,
  output logic [2:0]   log_status_clear,
  output logic         quiesce_error_clear,

  // commands
  output logic         cmd_save,
  output logic         cmd_restore,
  output logic         cmd_quiesce,
  output logic         cmd_resume,
  output logic         cmd_flush,
  output logic         cmd_filter_clear,
  output logic         cmd_abort,
  output logic [7:0]   cmd_guest,
  input  logic         save_busy,
  input  logic         restore_busy,
  input  logic         quiesce_busy,
  input  logic         filter_clear_busy,

  // result images
  input  logic [63:0]  save_result,
  input  logic [SCAN_COUNT_BITS-1:0] save_scan_cycles,
  input  logic [63:0]  restore_result,
  input  logic [63:0]  quiesce_result,
  input  logic [31:0]  log_reserve,
  input  logic [31:0]  log_issue,
  input  logic [31:0]  log_tail,
  input  logic [63:0]  log_status,
  input  logic         filter_compare_valid,
  input  logic         filter_compare_enabled,
  input  logic         filter_accept,

  // table access
  output logic         cf_req,
  output logic         cf_write,
  output logic [1:0]   cf_table,
  output logic [10:0]  cf_index,
  output logic [13:0]  cf_read_sel,
  output logic [63:0]  cf_wdata,
  input  logic         cf_ack,
  input  logic [63:0]  cf_rdata
);

  // --------------------------------------------------------------------------
  // Opcodes, addresses and statuses
  // --------------------------------------------------------------------------

  localparam logic [3:0] OP_REG_WRITE    = 4'h1;
  localparam logic [3:0] OP_REG_READ     = 4'h2;
  localparam logic [3:0] OP_TABLE_WRITE  = 4'h3;
  localparam logic [3:0] OP_TABLE_READ   = 4'h4;
  localparam logic [3:0] OP_SAVE         = 4'h5;
  localparam logic [3:0] OP_RESTORE      = 4'h6;
  localparam logic [3:0] OP_QUIESCE      = 4'h7;
  localparam logic [3:0] OP_RESUME       = 4'h8;
  localparam logic [3:0] OP_LOG_FLUSH    = 4'h9;
  localparam logic [3:0] OP_FILTER_CLEAR = 4'hA;
  localparam logic [3:0] OP_ABORT        = 4'hB;

  localparam logic [7:0] ADDR_STATUS           = 8'h00;
  localparam logic [7:0] ADDR_SAVE_BASE        = 8'h01;
  localparam logic [7:0] ADDR_SAVE_RESULT      = 8'h02;
  localparam logic [7:0] ADDR_RESTORE_BASE     = 8'h03;
  localparam logic [7:0] ADDR_RESTORE_LINES    = 8'h04;
  localparam logic [7:0] ADDR_RESTORE_RESULT   = 8'h05;
  localparam logic [7:0] ADDR_QUIESCE_TIMEOUT  = 8'h06;
  localparam logic [7:0] ADDR_QUIESCE_RESULT   = 8'h07;
  localparam logic [7:0] ADDR_LOG_ENABLE0      = 8'h08;
  localparam logic [7:0] ADDR_LOG_ENABLE1      = 8'h09;
  localparam logic [7:0] ADDR_LOG_ENABLE2      = 8'h0A;
  localparam logic [7:0] ADDR_LOG_ENABLE3      = 8'h0B;
  localparam logic [7:0] ADDR_LOG_BASE         = 8'h0C;
  localparam logic [7:0] ADDR_LOG_SIZE         = 8'h0D;
  localparam logic [7:0] ADDR_LOG_HEAD         = 8'h0E;
  localparam logic [7:0] ADDR_LOG_RESERVE      = 8'h0F;
  localparam logic [7:0] ADDR_LOG_ISSUE        = 8'h10;
  localparam logic [7:0] ADDR_LOG_TAIL         = 8'h11;
  localparam logic [7:0] ADDR_LOG_STATUS       = 8'h12;
  localparam logic [7:0] ADDR_SAVE_SCAN_CYCLES = 8'h13;

  localparam logic [3:0] STATUS_OK    = 4'd0;
  localparam logic [3:0] STATUS_BUSY  = 4'd1;
  localparam logic [3:0] STATUS_ERROR = 4'd2;

  // --------------------------------------------------------------------------
  // Request buffer
  // --------------------------------------------------------------------------

  // Both words of a two-word request fit, so the data word sits opposite
  // the header
  logic [1:0][63:0] request_word;
  logic [1:0]       request_count;
  logic [1:0]       request_count_next;
  logic             wr_ptr;
  logic             rd_ptr;
  logic             request_push;
  logic [1:0]       request_pop;

  for (genvar i = 0; i < 2; i++) begin : g_request_word
    logic        word_clk;
    logic [63:0] word;

    lmse_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (cfg_req_ready & (wr_ptr == 1'(i))),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= cfg_req_data;
    end

    assign request_word[i] = word;
  end

  assign request_push       = cfg_req_valid & cfg_req_ready;
  assign request_count_next = request_count + {1'b0, request_push} - request_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count <= 2'd0;
      wr_ptr        <= 1'b0;
      rd_ptr        <= 1'b0;
    end else begin
      request_count <= request_count_next;
      wr_ptr        <= wr_ptr ^ request_push;
      rd_ptr        <= rd_ptr ^ request_pop[0];
    end
  end

  always_ff @(posedge clk) begin
    cfg_req_ready <= rst_n & run & (request_count_next != 2'd2);
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  // Operand bits 51:14 and 11 are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] header_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] data_word;
  logic [3:0]  opcode;
  logic [7:0]  tag;
  logic [7:0]  reg_addr;
  logic [1:0]  table_select;
  logic [10:0] table_index;

  assign header_word = rd_ptr ? request_word[1] : request_word[0];
  assign data_word   = rd_ptr ? request_word[0] : request_word[1];

  assign {opcode, tag} = header_word[63:52];
  assign table_select  = header_word[13:12];
  assign table_index   = header_word[10:0];
  assign reg_addr      = header_word[7:0];

  logic       has_data_word;
  logic       has_read_data;
  logic       is_table;
  logic       is_command;
  logic       write_allowed;
  logic       read_allowed;
  logic [3:0] status;
  logic [3:0] status_decoded;
  logic       status_busy_guarded;

  assign has_data_word = (opcode == OP_REG_WRITE) | (opcode == OP_TABLE_WRITE);
  assign has_read_data = (opcode == OP_REG_READ) | (opcode == OP_TABLE_READ);
  assign is_table      = (opcode == OP_TABLE_WRITE) | (opcode == OP_TABLE_READ);
  assign is_command    = (opcode >= OP_SAVE) & (opcode <= OP_ABORT);
  assign read_allowed  = reg_addr <= ADDR_SAVE_SCAN_CYCLES;

  always_comb begin
    unique case (reg_addr)
      ADDR_SAVE_BASE,
      ADDR_RESTORE_BASE,
      ADDR_RESTORE_LINES,
      ADDR_QUIESCE_TIMEOUT,
      ADDR_QUIESCE_RESULT,
      ADDR_LOG_ENABLE0,
      ADDR_LOG_ENABLE1,
      ADDR_LOG_ENABLE2,
      ADDR_LOG_ENABLE3,
      ADDR_LOG_BASE,
      ADDR_LOG_SIZE,
      ADDR_LOG_HEAD,
      ADDR_LOG_STATUS: write_allowed = 1'b1;
      default:         write_allowed = 1'b0;
    endcase
  end

  always_comb begin
    unique case (opcode)
      OP_REG_WRITE:    status_decoded = write_allowed ? STATUS_OK : STATUS_ERROR;
      OP_REG_READ:     status_decoded = read_allowed ? STATUS_OK : STATUS_ERROR;
      OP_TABLE_WRITE,
      OP_TABLE_READ:   status_decoded = (table_select != 2'd3) ? STATUS_OK : STATUS_ERROR;
      OP_SAVE,
      OP_RESTORE:      status_decoded = (save_busy | restore_busy) ? STATUS_BUSY : STATUS_OK;
      OP_QUIESCE,
      OP_RESUME:       status_decoded = quiesce_busy ? STATUS_BUSY : STATUS_OK;
      OP_FILTER_CLEAR: status_decoded = filter_clear_busy ? STATUS_BUSY : STATUS_OK;
      OP_LOG_FLUSH,
      OP_ABORT:        status_decoded = STATUS_OK;
      default:         status_decoded = STATUS_ERROR;
    endcase
  end

  // A write of a register that a running restore or the log reads again is
  // refused with BUSY and changes nothing
  lmse_write_guard u_write_guard (
    .word0_opcode           (request_word[0][63:60]),
    .word0_address          (request_word[0][7:0]),
    .word1_opcode           (request_word[1][63:60]),
    .word1_address          (request_word[1][7:0]),
    .read_pointer           (rd_ptr),
    .status_busy            (status_decoded[0]),
    .restore_start          (cmd_restore),
    .restore_busy           (restore_busy),
    .filter_compare_valid   (filter_compare_valid),
    .filter_compare_enabled (filter_compare_enabled),
    .filter_accept          (filter_accept),
    .log_reserve            (log_reserve),
    .log_tail               (log_tail),
    .status_busy_guarded    (status_busy_guarded)
  );

  assign status = {status_decoded[3:1], status_busy_guarded};

  // --------------------------------------------------------------------------
  // Execute
  // --------------------------------------------------------------------------

  logic rsp_spare_valid;
  logic command_pending;
  logic words_present;
  logic response_room;
  logic execute;
  logic execute_ok;
  logic reg_write;
  logic table_start;
  logic command_start;

  // A unit raises its busy one cycle after the start pulse, so no command is
  // decided while a pulse is out
  assign command_pending = cmd_save | cmd_restore | cmd_quiesce | cmd_resume |
                           cmd_flush | cmd_filter_clear | cmd_abort;

  // A table access reserves its response words before it starts
  assign words_present = has_data_word ? request_count[1] : (request_count != 2'd0);
  assign response_room = has_read_data ? ~(cfg_rsp_valid | rsp_spare_valid) : ~rsp_spare_valid;
  assign execute       = ~cf_req & words_present & response_room & ~(is_command & command_pending);
  assign execute_ok    = execute & (status == STATUS_OK);
  assign reg_write     = execute_ok & (opcode == OP_REG_WRITE);
  assign table_start   = execute_ok & is_table;
  assign command_start = execute_ok & is_command;
  assign request_pop   = ~execute ? 2'd0 : has_data_word ? 2'd2 : 2'd1;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      save_base       <= '0;
      restore_base    <= '0;
      restore_lines   <= '0;
      quiesce_timeout <= 24'hFF_FFFF;
      log_enable      <= '0;
      log_base        <= '0;
      log_size        <= 5'd10;
      log_head        <= '0;
    end else if (reg_write) begin
      unique case (reg_addr)
        ADDR_SAVE_BASE:       save_base           <= data_word[47:5];
        ADDR_RESTORE_BASE:    restore_base        <= data_word[47:5];
        ADDR_RESTORE_LINES:   restore_lines       <= data_word[8:0];
        ADDR_QUIESCE_TIMEOUT: quiesce_timeout     <= data_word[23:0];
        ADDR_LOG_ENABLE0:     log_enable[63:0]    <= data_word;
        ADDR_LOG_ENABLE1:     log_enable[127:64]  <= data_word;
        ADDR_LOG_ENABLE2:     log_enable[191:128] <= data_word;
        ADDR_LOG_ENABLE3:     log_enable[255:192] <= data_word;
        ADDR_LOG_SIZE:        log_size            <= data_word[4:0];
        ADDR_LOG_HEAD:        log_head            <= data_word[31:0];
        ADDR_LOG_BASE: begin
          log_base <= data_word[47:5];
          log_head <= '0;
        end
        default: ;
      endcase
    end
  end

  // Clear strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      log_base_write      <= 1'b0;
      log_status_clear    <= '0;
      quiesce_error_clear <= 1'b0;
    end else begin
      log_base_write      <= reg_write & (reg_addr == ADDR_LOG_BASE);
      log_status_clear    <= (reg_write & (reg_addr == ADDR_LOG_STATUS)) ? data_word[2:0] : 3'd0;
      quiesce_error_clear <= reg_write & (reg_addr == ADDR_QUIESCE_RESULT) & data_word[4];
    end
  end

  // Read mux
  logic [63:0] read_value;

  always_comb begin
    read_value = '0;
    unique case (reg_addr)
      ADDR_STATUS: begin
        read_value[3:0]  = save_result[3:0];
        read_value[7:4]  = restore_result[3:0];
        read_value[11:8] = quiesce_result[3:0];
        read_value[12]   = filter_clear_busy;
        read_value[13]   = log_status[0];
        read_value[14]   = quiesce_result[4];
      end
      ADDR_SAVE_BASE:        read_value[47:5]  = save_base;
      ADDR_SAVE_RESULT:      read_value        = save_result;
      ADDR_RESTORE_BASE:     read_value[47:5]  = restore_base;
      ADDR_RESTORE_LINES:    read_value[8:0]   = restore_lines;
      ADDR_RESTORE_RESULT:   read_value        = restore_result;
      ADDR_QUIESCE_TIMEOUT:  read_value[23:0]  = quiesce_timeout;
      ADDR_QUIESCE_RESULT:   read_value        = quiesce_result;
      ADDR_LOG_ENABLE0:      read_value        = log_enable[63:0];
      ADDR_LOG_ENABLE1:      read_value        = log_enable[127:64];
      ADDR_LOG_ENABLE2:      read_value        = log_enable[191:128];
      ADDR_LOG_ENABLE3:      read_value        = log_enable[255:192];
      ADDR_LOG_BASE:         read_value[47:5]  = log_base;
      ADDR_LOG_SIZE:         read_value[4:0]   = log_size;
      ADDR_LOG_HEAD:         read_value[31:0]  = log_head;
      ADDR_LOG_RESERVE:      read_value[31:0]  = log_reserve;
      ADDR_LOG_ISSUE:        read_value[31:0]  = log_issue;
      ADDR_LOG_TAIL:         read_value[31:0]  = log_tail;
      ADDR_LOG_STATUS:       read_value        = log_status;
      ADDR_SAVE_SCAN_CYCLES: read_value[SCAN_COUNT_BITS-1:0] = save_scan_cycles;
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_save         <= 1'b0;
      cmd_restore      <= 1'b0;
      cmd_quiesce      <= 1'b0;
      cmd_resume       <= 1'b0;
      cmd_flush        <= 1'b0;
      cmd_filter_clear <= 1'b0;
      cmd_abort        <= 1'b0;
      cmd_guest        <= '0;
    end else begin
      cmd_save         <= command_start & (opcode == OP_SAVE);
      cmd_restore      <= command_start & (opcode == OP_RESTORE);
      cmd_quiesce      <= command_start & (opcode == OP_QUIESCE);
      cmd_resume       <= command_start & (opcode == OP_RESUME);
      cmd_flush        <= command_start & (opcode == OP_LOG_FLUSH);
      cmd_filter_clear <= command_start & (opcode == OP_FILTER_CLEAR);
      cmd_abort        <= command_start & (opcode == OP_ABORT);
      if (command_start & (opcode <= OP_RESUME))
        cmd_guest <= reg_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  logic [7:0]  table_tag;
  logic        table_done;
  logic        wdata_clk;
  logic [13:0] read_select;

  assign table_done = cf_req & cf_ack;

  // The read data's source, one-hot, loaded with cf_index: bits 0 to 7 are
  // the device-ID banks, 8 and 9 the domain-ID banks, and 10 to 13 the
  // context macros' 64-bit words (macro, then word). cf_index also drives
  // every bank's address and request decode, so the read mux gets its own
  // select register.
  always_comb begin
    read_select = '0;
    if (table_select[1])
      read_select[10 + 2 * table_index[9] + table_index[8]] = 1'b1;
    else if (table_select[0])
      read_select[8 + table_index[0]] = 1'b1;
    else
      read_select[table_index[2:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cf_req      <= 1'b0;
      cf_write    <= 1'b0;
      cf_table    <= '0;
      cf_index    <= '0;
      cf_read_sel <= 14'd1;
      table_tag   <= '0;
    end else if (table_start) begin
      cf_req      <= 1'b1;
      cf_write    <= (opcode == OP_TABLE_WRITE);
      cf_table    <= table_select;
      cf_index    <= table_index;
      cf_read_sel <= read_select;
      table_tag   <= tag;
    end else if (cf_ack) begin
      cf_req    <= 1'b0;
    end
  end

  lmse_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cf_wdata <= data_word;
  end

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------

  // The output register and one spare word. A response is pushed only when
  // all of its words fit, judged from registered state alone, so
  // cfg_rsp_ready reaches nothing but the two load enables.
  logic        push_header;
  logic        push_data;
  logic [63:0] response_header;
  logic [63:0] response_data;
  logic        output_free;
  logic        rsp_valid_next;
  logic        rsp_spare_next;
  logic [63:0] rsp_spare_data;
  logic        output_clk;
  logic        spare_clk;

  assign push_header = (execute & ~table_start) | table_done;
  assign push_data   = (execute & ~table_start & has_read_data) | (table_done & ~cf_write);

  always_comb begin
    if (cf_req) begin
      response_header = {cf_write ? OP_TABLE_WRITE : OP_TABLE_READ, table_tag, STATUS_OK, 48'd0};
      response_data   = cf_rdata;
    end else begin
      response_header = {opcode, tag, status, 48'd0};
      response_data   = (opcode == OP_REG_READ) ? read_value : 64'd0;
    end
  end

  assign output_free    = ~cfg_rsp_valid | cfg_rsp_ready;
  assign rsp_valid_next = rsp_spare_valid | ~output_free | push_header;
  assign rsp_spare_next = push_data | (~output_free & (rsp_spare_valid | push_header));

  always_ff @(posedge clk) begin
    cfg_rsp_valid <= rst_n & run & rsp_valid_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rsp_spare_valid <= 1'b0;
    else
      rsp_spare_valid <= rsp_spare_next;
  end

  lmse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free & (rsp_spare_valid | push_header)),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cfg_rsp_data <= rsp_spare_valid ? rsp_spare_data : response_header;
  end

  // The spare is always empty when a response is pushed, so it takes a copy
  // even when the header goes straight to the output
  lmse_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (push_header),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    rsp_spare_data <= push_data ? response_data : response_header;
  end

endmodule
