// ============================================================================
// dambulla_lmse.sv : IOMMU live-migration snapshot engine, top level
// ============================================================================

module dambulla_lmse #(
  parameter int SCAN_WIDTH = 8,
  localparam int SCAN_COUNT_BITS = $clog2(9 * 2048 / SCAN_WIDTH + 1)
) (
  input  logic         clk,
  input  logic         rst_n,

  // lookup port
  input  logic         lkup_req_valid,
  output logic         lkup_req_ready,
  input  logic         lkup_req_map,
  input  logic [10:0]  lkup_req_index,
  output logic         lkup_rsp_valid,
  output logic [31:0]  lkup_rsp_data,
  output logic         lkup_rsp_hit,

  // dirty events
  input  logic         dirty_valid,
  output logic         dirty_ready,
  input  logic [7:0]   dirty_guest,
  input  logic [39:0]  dirty_page,

  // configuration link
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic [63:0]  cfg_req_data,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [63:0]  cfg_rsp_data,

  // queue-control link
  output logic         qctl_req_valid,
  input  logic         qctl_req_ready,
  output logic [1:0]   qctl_req_op,
  output logic [7:0]   qctl_req_guest,
  input  logic         qctl_rsp_valid,
  output logic         qctl_rsp_ready,
  input  logic [1:0]   qctl_rsp_code,
  input  logic [7:0]   qctl_rsp_guest,

  // scan
  input  logic         dft_scan_en,
  input  logic [7:0]   dft_scan_in,
  output logic [7:0]   dft_scan_out,

  // AXI4 manager
  input  logic         axi_aresetn,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------

  // The pin stage and one regional stage, so the internal reset lags rst_n
  // by two cycles. Ready outputs sample rst_n at the pin instead.
  logic rst_pin_q;
  logic rst;
  logic axi_rst_pin_q;
  logic axi_rst;

  always_ff @(posedge clk) begin
    rst_pin_q     <= ~rst_n;
    rst           <= rst_pin_q;
    axi_rst_pin_q <= ~axi_aresetn;
    axi_rst       <= axi_rst_pin_q;
  end

  // Ports open once the tables are swept and the AXI drain is over
  logic table_init_done;
  logic filter_init_done;
  logic axi_drained;
  logic run;

  always_ff @(posedge clk) begin
    if (rst)
      run <= 1'b0;
    else
      run <= table_init_done & filter_init_done & axi_drained;
  end

  // Scan chains are stitched after placement
  assign dft_scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Configuration registers and commands
  // --------------------------------------------------------------------------

  logic [47:5]        save_base;
  logic [47:5]        restore_base;
  logic [8:0]         restore_lines;
  logic [23:0]        quiesce_timeout;
  logic [255:0]       log_enable;
  logic [47:5]        log_base;
  logic [4:0]         log_size;
  logic [31:0]        log_head;
  logic               log_base_write;
  logic [2:0]         log_status_clear;
  logic               quiesce_error_clear;

  logic               cmd_save;
  logic               cmd_restore;
  logic               cmd_quiesce;
  logic               cmd_resume;
  logic               cmd_flush;
  logic               cmd_filter_clear;
  logic               cmd_abort;
  logic [7:0]         cmd_guest;

  logic               save_busy;
  logic               restore_busy;
  logic               quiesce_busy;
  logic               filter_clear_busy;

  logic [63:0]        save_result;
  logic [SCAN_COUNT_BITS-1:0] save_scan_cycles;
  logic [63:0]        restore_result;
  logic [63:0]        quiesce_result;
  logic [31:0]        log_reserve;
  logic [31:0]        log_issue;
  logic [31:0]        log_tail;
  logic [63:0]        log_status;

  // configuration table access
  logic               cf_req;
  logic               cf_write;
  logic [1:0]         cf_table;
  logic [10:0]        cf_index;
  logic [13:0]        cf_read_sel;
  logic [63:0]        cf_wdata;
  logic               cf_ack;
  logic [63:0]        cf_rdata;

  // --------------------------------------------------------------------------
  // Table store interfaces
  // --------------------------------------------------------------------------

  // lookup pipeline to banks
  logic               lk_valid;
  logic               lk_map;
  logic [10:0]        lk_index;
  logic [7:0][31:0]   lk_dev_rdata;
  logic [1:0][31:0]   lk_dom_rdata;
  logic               lk_hold;

  // scan reads, banks 0 to 7 device, 8 and 9 domain
  logic [9:0]         scan_rd_req;
  logic [9:0][7:0]    scan_rd_row;
  logic [9:0]         scan_rd_gnt;
  logic [9:0]         scan_rd_valid;
  logic [9:0][31:0]   scan_rd_data;
  logic               scan_ctx_req;
  logic [7:0]         scan_ctx_guest;
  logic               scan_ctx_gnt;
  logic               scan_ctx_valid;
  logic [255:0]       scan_ctx_data;

  // restore writes
  logic [9:0]         rs_wr_req;
  logic [9:0][7:0]    rs_wr_row;
  logic [9:0][31:0]   rs_wr_data;
  logic [9:0]         rs_wr_gnt;
  logic               rs_ctx_req;
  logic [7:0]         rs_ctx_guest;
  logic [255:0]       rs_ctx_data;
  logic               rs_ctx_gnt;
  logic               inv_start;
  logic [7:0]         inv_guest;
  logic               inv_busy;

  // --------------------------------------------------------------------------
  // Save and restore lines between engines and staging buffer
  // --------------------------------------------------------------------------

  logic               save_line_valid;
  logic               save_line_ready;
  logic [255:0]       save_line_data;
  logic               save_line_last;
  logic               save_scan_done;

  logic               rs_fetch_start;
  logic [8:0]         rs_fetch_lines;
  logic               rs_line_valid;
  logic               rs_line_ready;
  logic [255:0]       rs_line_data;
  logic               rs_line_error;
  logic               rs_fetch_busy;

  // --------------------------------------------------------------------------
  // AXI requesters
  // --------------------------------------------------------------------------

  logic               sv_aw_valid;
  logic               sv_aw_ready;
  logic [47:0]        sv_aw_addr;
  logic [3:0]         sv_aw_len;
  logic               sv_w_valid;
  logic               sv_w_ready;
  logic [255:0]       sv_w_data;
  logic [31:0]        sv_w_strb;
  logic               sv_w_last;
  logic               sv_b_valid;
  logic [1:0]         sv_b_resp;

  logic               lg_aw_valid;
  logic               lg_aw_ready;
  logic [47:0]        lg_aw_addr;
  logic [3:0]         lg_aw_len;
  logic               lg_w_valid;
  logic               lg_w_ready;
  logic [255:0]       lg_w_data;
  logic [31:0]        lg_w_strb;
  logic               lg_w_last;
  logic               lg_b_valid;
  logic [1:0]         lg_b_resp;

  logic               rd_ar_valid;
  logic               rd_ar_ready;
  logic [47:0]        rd_ar_addr;
  logic [3:0]         rd_ar_len;
  logic               rd_r_valid;
  logic [255:0]       rd_r_data;
  logic [1:0]         rd_r_resp;
  logic               rd_r_last;

  logic               axi_lost;

  // --------------------------------------------------------------------------
  // Dirty logger and quiesce
  // --------------------------------------------------------------------------

  logic               log_accept;
  logic [47:0]        log_accept_tag;
  logic               log_room;
  logic               log_stall;
  logic               log_drop;
  logic               drain_req;
  logic               drain_done;
  logic               filter_compare_valid;
  logic               filter_compare_enabled;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  lmse_cfg #(
    .SCAN_COUNT_BITS (SCAN_COUNT_BITS)
  ) u_cfg (
    .clk                 (clk),
    .rst                 (rst),
    .rst_n               (rst_n),
    .run                 (run),
    .scan_en             (dft_scan_en),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_ready       (cfg_req_ready),
    .cfg_req_data        (cfg_req_data),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_ready       (cfg_rsp_ready),
    .cfg_rsp_data        (cfg_rsp_data),
    .save_base           (save_base),
    .restore_base        (restore_base),
    .restore_lines       (restore_lines),
    .quiesce_timeout     (quiesce_timeout),
    .log_enable          (log_enable),
    .log_base            (log_base),
    .log_size            (log_size),
    .log_head            (log_head),
    .log_base_write      (log_base_write),
    .log_status_clear    (log_status_clear),
    .quiesce_error_clear (quiesce_error_clear),
    .cmd_save            (cmd_save),
    .cmd_restore         (cmd_restore),
    .cmd_quiesce         (cmd_quiesce),
    .cmd_resume          (cmd_resume),
    .cmd_flush           (cmd_flush),
    .cmd_filter_clear    (cmd_filter_clear),
    .cmd_abort           (cmd_abort),
    .cmd_guest           (cmd_guest),
    .save_busy           (save_busy),
    .restore_busy        (restore_busy),
    .quiesce_busy        (quiesce_busy),
    .filter_clear_busy   (filter_clear_busy),
    .save_result         (save_result),
    .save_scan_cycles    (save_scan_cycles),
    .restore_result      (restore_result),
    .quiesce_result      (quiesce_result),
    .log_reserve         (log_reserve),
    .log_issue           (log_issue),
    .log_tail            (log_tail),
    .log_status          (log_status),
    .filter_compare_valid   (filter_compare_valid),
    .filter_compare_enabled (filter_compare_enabled),
    .filter_accept       (log_accept),
    .cf_req              (cf_req),
    .cf_write            (cf_write),
    .cf_table            (cf_table),
    .cf_index            (cf_index),
    .cf_read_sel         (cf_read_sel),
    .cf_wdata            (cf_wdata),
    .cf_ack              (cf_ack),
    .cf_rdata            (cf_rdata)
  );

  lmse_lookup u_lookup (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .run            (run),
    .scan_en        (dft_scan_en),
    .lkup_req_valid (lkup_req_valid),
    .lkup_req_ready (lkup_req_ready),
    .lkup_req_map   (lkup_req_map),
    .lkup_req_index (lkup_req_index),
    .lkup_rsp_valid (lkup_rsp_valid),
    .lkup_rsp_data  (lkup_rsp_data),
    .lkup_rsp_hit   (lkup_rsp_hit),
    .lk_valid       (lk_valid),
    .lk_map         (lk_map),
    .lk_index       (lk_index),
    .lk_dev_rdata   (lk_dev_rdata),
    .lk_dom_rdata   (lk_dom_rdata),
    .lk_hold        (lk_hold)
  );

  lmse_table u_table (
    .clk            (clk),
    .rst            (rst),
    .init_done      (table_init_done),
    .save_active    (save_busy),
    .lk_valid       (lk_valid),
    .lk_map         (lk_map),
    .lk_index       (lk_index),
    .lk_dev_rdata   (lk_dev_rdata),
    .lk_dom_rdata   (lk_dom_rdata),
    .lk_hold        (lk_hold),
    .scan_rd_req    (scan_rd_req),
    .scan_rd_row    (scan_rd_row),
    .scan_rd_gnt    (scan_rd_gnt),
    .scan_rd_valid  (scan_rd_valid),
    .scan_rd_data   (scan_rd_data),
    .scan_ctx_req   (scan_ctx_req),
    .scan_ctx_guest (scan_ctx_guest),
    .scan_ctx_gnt   (scan_ctx_gnt),
    .scan_ctx_valid (scan_ctx_valid),
    .scan_ctx_data  (scan_ctx_data),
    .rs_wr_req      (rs_wr_req),
    .rs_wr_row      (rs_wr_row),
    .rs_wr_data     (rs_wr_data),
    .rs_wr_gnt      (rs_wr_gnt),
    .rs_ctx_req     (rs_ctx_req),
    .rs_ctx_guest   (rs_ctx_guest),
    .rs_ctx_data    (rs_ctx_data),
    .rs_ctx_gnt     (rs_ctx_gnt),
    .inv_start      (inv_start),
    .inv_guest      (inv_guest),
    .inv_busy       (inv_busy),
    .cf_req         (cf_req),
    .cf_write       (cf_write),
    .cf_table       (cf_table),
    .cf_index       (cf_index),
    .cf_read_sel    (cf_read_sel),
    .cf_wdata       (cf_wdata),
    .cf_ack         (cf_ack),
    .cf_rdata       (cf_rdata)
  );

  lmse_scan #(
    .SCAN_WIDTH (SCAN_WIDTH)
  ) u_scan (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (dft_scan_en),
    .start            (cmd_save),
    .guest            (cmd_guest),
    .abort            (cmd_abort),
    .scan_rd_req      (scan_rd_req),
    .scan_rd_row      (scan_rd_row),
    .scan_rd_gnt      (scan_rd_gnt),
    .scan_rd_valid    (scan_rd_valid),
    .scan_rd_data     (scan_rd_data),
    .scan_ctx_req     (scan_ctx_req),
    .scan_ctx_guest   (scan_ctx_guest),
    .scan_ctx_gnt     (scan_ctx_gnt),
    .scan_ctx_valid   (scan_ctx_valid),
    .scan_ctx_data    (scan_ctx_data),
    .line_valid       (save_line_valid),
    .line_ready       (save_line_ready),
    .line_data        (save_line_data),
    .line_last        (save_line_last),
    .scan_done        (save_scan_done),
    .save_scan_cycles (save_scan_cycles)
  );

  lmse_stage u_stage (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (dft_scan_en),
    .save_start      (cmd_save),
    .save_guest      (cmd_guest),
    .save_base       (save_base),
    .abort           (cmd_abort),
    .save_line_valid (save_line_valid),
    .save_line_ready (save_line_ready),
    .save_line_data  (save_line_data),
    .save_line_last  (save_line_last),
    .save_scan_done  (save_scan_done),
    .save_busy       (save_busy),
    .save_result     (save_result),
    .restore_base    (restore_base),
    .fetch_start     (rs_fetch_start),
    .fetch_lines     (rs_fetch_lines),
    .rs_line_valid   (rs_line_valid),
    .rs_line_ready   (rs_line_ready),
    .rs_line_data    (rs_line_data),
    .rs_line_error   (rs_line_error),
    .fetch_busy      (rs_fetch_busy),
    .aw_valid        (sv_aw_valid),
    .aw_ready        (sv_aw_ready),
    .aw_addr         (sv_aw_addr),
    .aw_len          (sv_aw_len),
    .w_valid         (sv_w_valid),
    .w_ready         (sv_w_ready),
    .w_data          (sv_w_data),
    .w_strb          (sv_w_strb),
    .w_last          (sv_w_last),
    .b_valid         (sv_b_valid),
    .b_resp          (sv_b_resp),
    .ar_valid        (rd_ar_valid),
    .ar_ready        (rd_ar_ready),
    .ar_addr         (rd_ar_addr),
    .ar_len          (rd_ar_len),
    .r_valid         (rd_r_valid),
    .r_data          (rd_r_data),
    .r_resp          (rd_r_resp),
    .r_last          (rd_r_last),
    .axi_lost        (axi_lost)
  );

  lmse_restore u_restore (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (dft_scan_en),
    .start          (cmd_restore),
    .guest          (cmd_guest),
    .abort          (cmd_abort),
    .restore_lines  (restore_lines),
    .busy           (restore_busy),
    .restore_result (restore_result),
    .fetch_start    (rs_fetch_start),
    .fetch_lines    (rs_fetch_lines),
    .line_valid     (rs_line_valid),
    .line_ready     (rs_line_ready),
    .line_data      (rs_line_data),
    .line_error     (rs_line_error),
    .fetch_busy     (rs_fetch_busy),
    .axi_lost       (axi_lost),
    .rs_wr_req      (rs_wr_req),
    .rs_wr_row      (rs_wr_row),
    .rs_wr_data     (rs_wr_data),
    .rs_wr_gnt      (rs_wr_gnt),
    .rs_ctx_req     (rs_ctx_req),
    .rs_ctx_guest   (rs_ctx_guest),
    .rs_ctx_data    (rs_ctx_data),
    .rs_ctx_gnt     (rs_ctx_gnt),
    .inv_start      (inv_start),
    .inv_guest      (inv_guest),
    .inv_busy       (inv_busy)
  );

  lmse_dirty_filter u_dirty_filter (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .run               (run),
    .scan_en           (dft_scan_en),
    .init_done         (filter_init_done),
    .dirty_valid       (dirty_valid),
    .dirty_ready       (dirty_ready),
    .dirty_guest       (dirty_guest),
    .dirty_page        (dirty_page),
    .log_enable        (log_enable),
    .clear             (cmd_filter_clear),
    .clear_busy        (filter_clear_busy),
    .log_room          (log_room),
    .log_stall         (log_stall),
    .log_accept        (log_accept),
    .log_accept_tag    (log_accept_tag),
    .compare_valid     (filter_compare_valid),
    .compare_enabled   (filter_compare_enabled),
    .log_drop          (log_drop)
  );

  lmse_dirty_log u_dirty_log (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (dft_scan_en),
    .log_base         (log_base),
    .log_size         (log_size),
    .log_head         (log_head),
    .log_base_write   (log_base_write),
    .log_status_clear (log_status_clear),
    .flush            (cmd_flush),
    .log_room         (log_room),
    .log_stall        (log_stall),
    .log_accept       (log_accept),
    .log_accept_tag   (log_accept_tag),
    .log_drop         (log_drop),
    .drain_req        (drain_req),
    .drain_done       (drain_done),
    .log_reserve      (log_reserve),
    .log_issue        (log_issue),
    .log_tail         (log_tail),
    .log_status       (log_status),
    .aw_valid         (lg_aw_valid),
    .aw_ready         (lg_aw_ready),
    .aw_addr          (lg_aw_addr),
    .aw_len           (lg_aw_len),
    .w_valid          (lg_w_valid),
    .w_ready          (lg_w_ready),
    .w_data           (lg_w_data),
    .w_strb           (lg_w_strb),
    .w_last           (lg_w_last),
    .b_valid          (lg_b_valid),
    .b_resp           (lg_b_resp),
    .axi_lost         (axi_lost)
  );

  lmse_quiesce u_quiesce (
    .clk                 (clk),
    .rst                 (rst),
    .rst_n               (rst_n),
    .run                 (run),
    .start               (cmd_quiesce),
    .resume              (cmd_resume),
    .guest               (cmd_guest),
    .timeout             (quiesce_timeout),
    .error_clear         (quiesce_error_clear),
    .busy                (quiesce_busy),
    .quiesce_result      (quiesce_result),
    .drain_req           (drain_req),
    .drain_done          (drain_done),
    .qctl_req_valid      (qctl_req_valid),
    .qctl_req_ready      (qctl_req_ready),
    .qctl_req_op         (qctl_req_op),
    .qctl_req_guest      (qctl_req_guest),
    .qctl_rsp_valid      (qctl_rsp_valid),
    .qctl_rsp_ready      (qctl_rsp_ready),
    .qctl_rsp_code       (qctl_rsp_code),
    .qctl_rsp_guest      (qctl_rsp_guest)
  );

  lmse_axi u_axi (
    .clk          (clk),
    .rst          (rst),
    .axi_rst      (axi_rst),
    .axi_aresetn  (axi_aresetn),
    .scan_en      (dft_scan_en),
    .drained      (axi_drained),
    .lost         (axi_lost),
    .sv_aw_valid  (sv_aw_valid),
    .sv_aw_ready  (sv_aw_ready),
    .sv_aw_addr   (sv_aw_addr),
    .sv_aw_len    (sv_aw_len),
    .sv_w_valid   (sv_w_valid),
    .sv_w_ready   (sv_w_ready),
    .sv_w_data    (sv_w_data),
    .sv_w_strb    (sv_w_strb),
    .sv_w_last    (sv_w_last),
    .sv_b_valid   (sv_b_valid),
    .sv_b_resp    (sv_b_resp),
    .lg_aw_valid  (lg_aw_valid),
    .lg_aw_ready  (lg_aw_ready),
    .lg_aw_addr   (lg_aw_addr),
    .lg_aw_len    (lg_aw_len),
    .lg_w_valid   (lg_w_valid),
    .lg_w_ready   (lg_w_ready),
    .lg_w_data    (lg_w_data),
    .lg_w_strb    (lg_w_strb),
    .lg_w_last    (lg_w_last),
    .lg_b_valid   (lg_b_valid),
    .lg_b_resp    (lg_b_resp),
    .rd_ar_valid  (rd_ar_valid),
    .rd_ar_ready  (rd_ar_ready),
    .rd_ar_addr   (rd_ar_addr),
    .rd_ar_len    (rd_ar_len),
    .rd_r_valid   (rd_r_valid),
    .rd_r_data    (rd_r_data),
    .rd_r_resp    (rd_r_resp),
    .rd_r_last    (rd_r_last),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

endmodule
