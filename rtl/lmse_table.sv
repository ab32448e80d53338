// ============================================================================
// lmse_table.sv : map banks, queue context and bank arbiters
// ============================================================================

module lmse_table (
  input  logic              clk,
  input  logic              rst,
  output logic              init_done,
  input  logic              save_active,

  // lookup pipeline
  input  logic              lk_valid,
  input  logic              lk_map,
  input  logic [10:0]       lk_index,
  output logic [7:0][31:0]  lk_dev_rdata,
  output logic [1:0][31:0]  lk_dom_rdata,
  // Raised in the seventh cycle in a row that an access loses to a lookup.
  // Ready is low in the next cycle, so the cycle after has no lookup
  output logic              lk_hold,

  // scan reads
  input  logic [9:0]        scan_rd_req,
  input  logic [9:0][7:0]   scan_rd_row,
  output logic [9:0]        scan_rd_gnt,
  output logic [9:0]        scan_rd_valid,
  output logic [9:0][31:0]  scan_rd_data,
  input  logic              scan_ctx_req,
  input  logic [7:0]        scan_ctx_guest,
  output logic              scan_ctx_gnt,
  output logic              scan_ctx_valid,
  output logic [255:0]      scan_ctx_data,

  // restore writes and invalidation
  input  logic [9:0]        rs_wr_req,
  input  logic [9:0][7:0]   rs_wr_row,
  input  logic [9:0][31:0]  rs_wr_data,
  output logic [9:0]        rs_wr_gnt,
  input  logic              rs_ctx_req,
  input  logic [7:0]        rs_ctx_guest,
  input  logic [255:0]      rs_ctx_data,
  output logic              rs_ctx_gnt,
  input  logic              inv_start,
  input  logic [7:0]        inv_guest,
  output logic              inv_busy,

  // configuration access
  input  logic              cf_req,
  input  logic              cf_write,
  input  logic [1:0]        cf_table,
  input  logic [10:0]       cf_index,
  input  logic [13:0]       cf_read_sel,
  input  logic [63:0]       cf_wdata,
  output logic              cf_ack,
  output logic [63:0]       cf_rdata
);

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Banks 0 to 7 hold the device-ID map and banks 8 and 9 the domain-ID map
  logic [9:0]         bank_ce;
  logic [9:0]         bank_we;
  logic [9:0][7:0]    bank_addr;
  logic [9:0][31:0]   bank_wdata;
  logic [9:0][31:0]   bank_rdata;

  logic [1:0]         ctx_ce;
  logic [1:0]         ctx_we;
  logic [7:0]         ctx_addr;
  logic [1:0][127:0]  ctx_wdata;
  logic [1:0][127:0]  ctx_rdata;

  lmse_sram_1rw #(
    .WORDS (256),
    .BITS  (32)
  ) u_dev_bank [7:0] (
    .clk   (clk),
    .ce    (bank_ce[7:0]),
    .we    (bank_we[7:0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[7:0]),
    .rdata (bank_rdata[7:0])
  );

  lmse_sram_1rw #(
    .WORDS (256),
    .BITS  (32)
  ) u_dom_bank [1:0] (
    .clk   (clk),
    .ce    (bank_ce[9:8]),
    .we    (bank_we[9:8]),
    .addr  (bank_addr[9:8]),
    .wdata (bank_wdata[9:8]),
    .rdata (bank_rdata[9:8])
  );

  // Words 0 and 1 of a guest's context in u_qctx[0], words 2 and 3 in u_qctx[1]
  lmse_sram_1rw #(
    .WORDS (256),
    .BITS  (128)
  ) u_qctx [1:0] (
    .clk   (clk),
    .ce    (ctx_ce),
    .we    (ctx_we),
    .addr  ({2{ctx_addr}}),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  assign lk_dev_rdata  = bank_rdata[7:0];
  assign lk_dom_rdata  = bank_rdata[9:8];
  assign scan_rd_data  = bank_rdata;
  assign scan_ctx_data = ctx_rdata;

  // --------------------------------------------------------------------------
  // Shared state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    INV_READ  = 2'd0,
    INV_CHECK = 2'd1,
    INV_WRITE = 2'd2,
    INV_DONE  = 2'd3
  } inv_state_t;

  logic              save_q;
  logic              cf_live;
  logic              rmw;
  logic [7:0]        sweep_row;
  logic [7:0]        inv_guest_q;
  logic              inv_row_done;
  logic              sweep_last;

  logic [9:0]        lk_hit;
  logic [9:0]        cf_bank_req;
  logic [9:0][7:0]   cf_row;
  logic [9:0]        inv_finish;
  logic [9:0]        sel_sweep_wr;
  logic [9:0]        sel_rs;
  logic [9:0]        sel_scan;
  logic [9:0]        sel_cf;
  logic [9:0]        bank_hold;

  // save_active comes from across the die and is registered here. A save
  // never starts with a configuration access in flight, so the lag is free
  always_ff @(posedge clk) begin
    if (rst)
      save_q <= 1'b0;
    else
      save_q <= save_active;
  end

  // A held request is masked in its acknowledge cycle and during the RMW
  assign cf_live = cf_req & ~cf_ack & ~rmw;

  // --------------------------------------------------------------------------
  // Initialization and invalidation sweeps
  // --------------------------------------------------------------------------

  assign inv_row_done = inv_busy & (&inv_finish);
  assign sweep_last = sweep_row == 8'hFF;

  // Both sweeps share the row counter, since the invalidation sweep can only
  // start after initialization
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      sweep_row <= 8'd0;
    end
    else if (!init_done) begin
      init_done <= sweep_last;
      sweep_row <= sweep_row + 8'd1;
    end
    else if (inv_start) begin
      sweep_row <= 8'd0;
    end
    else if (inv_row_done) begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      inv_busy <= 1'b0;
    else if (inv_start)
      inv_busy <= 1'b1;
    else if (inv_row_done && sweep_last)
      inv_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (inv_start)
      inv_guest_q <= inv_guest;
  end

  // --------------------------------------------------------------------------
  // Map bank arbiters
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 10; b++) begin : g_bank

    logic [7:0]  lk_row;
    inv_state_t  inv_state;
    logic        inv_match;
    logic        req_sweep_wr;
    logic        req_sweep_rd;
    logic        sweep_claim;
    logic        sel_sweep_rd;
    logic        open;
    logic        pending;
    logic        lost;
    logic [2:0]  lost_count;

    // Request decode
    if (b < 8) begin : g_dev
      assign lk_hit[b]      = lk_valid & ~lk_map & (lk_index[2:0] == 3'(b));
      assign lk_row         = lk_index[10:3];
      assign cf_bank_req[b] = cf_live & (cf_table == 2'd0) & (cf_index[2:0] == 3'(b));
      assign cf_row[b]      = cf_index[10:3];
    end
    else begin : g_dom
      assign lk_hit[b]      = lk_valid & lk_map & (lk_index[0] == 1'(b - 8));
      assign lk_row         = lk_index[8:1];
      assign cf_bank_req[b] = cf_live & (cf_table == 2'd1) & (cf_index[0] == 1'(b - 8));
      assign cf_row[b]      = cf_index[8:1];
    end

    // Sweep steps
    assign inv_match     = bank_rdata[b][31] & (bank_rdata[b][30:23] == inv_guest_q);
    assign req_sweep_wr  = ~init_done | (inv_state == INV_WRITE);
    assign req_sweep_rd  = inv_state == INV_READ;
    assign inv_finish[b] = (inv_state == INV_DONE)
                         | ((inv_state == INV_CHECK) & ~inv_match)
                         | sel_sweep_wr[b];

    // The bank stays claimed from the read until the zero is written, so no
    // lower-priority write can land between the check and the clear
    assign sweep_claim = ~init_done | (inv_state != INV_DONE);

    always_ff @(posedge clk) begin
      if (rst)
        inv_state <= INV_DONE;
      else if (inv_start)
        inv_state <= INV_READ;
      else if (inv_row_done && sweep_last)
        inv_state <= INV_DONE;
      else if (inv_row_done)
        inv_state <= INV_READ;
      else begin
        case (inv_state)
          INV_READ:
            if (sel_sweep_rd)
              inv_state <= INV_CHECK;
          INV_CHECK:
            if (inv_match)
              inv_state <= INV_WRITE;
            else
              inv_state <= INV_DONE;
          INV_WRITE:
            if (sel_sweep_wr[b])
              inv_state <= INV_DONE;
          default:
            inv_state <= INV_DONE;
        endcase
      end
    end

    // Lookup, sweep, restore, then scan and configuration in either order
    assign sel_sweep_wr[b] = ~lk_hit[b] & req_sweep_wr;
    assign sel_sweep_rd    = ~lk_hit[b] & req_sweep_rd;
    assign open            = ~lk_hit[b] & ~sweep_claim;
    assign sel_rs[b]       = open & rs_wr_req[b];
    assign sel_scan[b]     = open & ~rs_wr_req[b] & scan_rd_req[b]
                           & (save_q | ~cf_bank_req[b]);
    assign sel_cf[b]       = open & ~rs_wr_req[b] & cf_bank_req[b]
                           & ~(save_q & scan_rd_req[b]);

    // Macro inputs
    assign bank_ce[b]    = lk_hit[b] | sel_sweep_wr[b] | sel_sweep_rd
                         | sel_rs[b] | sel_scan[b] | sel_cf[b];
    assign bank_we[b]    = sel_sweep_wr[b] | sel_rs[b] | (sel_cf[b] & cf_write);
    assign bank_addr[b]  = (lk_row         & {8{lk_hit[b]}})
                         | (sweep_row      & {8{sel_sweep_wr[b] | sel_sweep_rd}})
                         | (rs_wr_row[b]   & {8{sel_rs[b]}})
                         | (scan_rd_row[b] & {8{sel_scan[b]}})
                         | (cf_row[b]      & {8{sel_cf[b]}});
    assign bank_wdata[b] = (rs_wr_data[b]  & {32{sel_rs[b]}})
                         | (cf_wdata[31:0] & {32{sel_cf[b]}});

    // Starvation count, cycles in a row that a waiting access lost to a lookup
    assign pending = req_sweep_wr | req_sweep_rd | rs_wr_req[b]
                   | scan_rd_req[b] | cf_bank_req[b];
    assign lost    = lk_hit[b] & pending;

    always_ff @(posedge clk) begin
      if (rst || !lost)
        lost_count <= 3'd0;
      else
        lost_count <= lost_count + 3'd1;
    end

    assign bank_hold[b] = lost & (lost_count == 3'd6);

  end

  assign scan_rd_gnt = sel_scan;
  assign rs_wr_gnt   = sel_rs;

  always_ff @(posedge clk) begin
    if (rst)
      scan_rd_valid <= '0;
    else
      scan_rd_valid <= sel_scan;
  end

  assign lk_hold = |bank_hold;

  // --------------------------------------------------------------------------
  // Context arbiter
  // --------------------------------------------------------------------------

  logic ctx_cf_req;
  logic ctx_open;
  logic sel_ctx_rs;
  logic sel_ctx_scan;
  logic sel_ctx_cf;
  logic ctx_half;

  assign ctx_cf_req   = cf_live & cf_table[1];
  assign ctx_half     = cf_index[9];
  assign ctx_open     = init_done & ~rmw;
  assign sel_ctx_rs   = ctx_open & rs_ctx_req;
  assign sel_ctx_scan = ctx_open & ~rs_ctx_req & scan_ctx_req
                      & (save_q | ~ctx_cf_req);
  assign sel_ctx_cf   = ctx_open & ~rs_ctx_req & ctx_cf_req
                      & ~(save_q & scan_ctx_req);

  assign ctx_addr = (sweep_row      & {8{~init_done}})
                  | (cf_index[7:0]  & {8{sel_ctx_cf | rmw}})
                  | (rs_ctx_guest   & {8{sel_ctx_rs}})
                  | (scan_ctx_guest & {8{sel_ctx_scan}});

  // The merged row goes from the read data straight to the write data of the
  // same macro, one mux on a macro-to-macro path, so no RMW register is kept
  for (genvar m = 0; m < 2; m++) begin : g_ctx

    logic         own;
    logic [127:0] merged;

    assign own    = ctx_half == 1'(m);
    assign merged = cf_index[8] ? {cf_wdata, ctx_rdata[m][63:0]}
                                : {ctx_rdata[m][127:64], cf_wdata};

    assign ctx_ce[m]    = ~init_done | sel_ctx_rs | sel_ctx_scan | ((sel_ctx_cf | rmw) & own);
    assign ctx_we[m]    = ~init_done | sel_ctx_rs | (rmw & own);
    assign ctx_wdata[m] = (rs_ctx_data[128*m +: 128] & {128{sel_ctx_rs}})
                        | (merged                    & {128{rmw}});

  end

  assign scan_ctx_gnt = sel_ctx_scan;
  assign rs_ctx_gnt   = sel_ctx_rs;

  always_ff @(posedge clk) begin
    if (rst)
      scan_ctx_valid <= 1'b0;
    else
      scan_ctx_valid <= sel_ctx_scan;
  end

  // --------------------------------------------------------------------------
  // Configuration acknowledge and read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw    <= 1'b0;
      cf_ack <= 1'b0;
    end
    else begin
      rmw    <= sel_ctx_cf & cf_write;
      cf_ack <= (|sel_cf) | (sel_ctx_cf & ~cf_write) | rmw;
    end
  end

  // An AND-OR of the sources under the one-hot select that the
  // configuration unit loads with cf_index
  always_comb begin
    cf_rdata = '0;
    for (int b = 0; b < 10; b++)
      cf_rdata[31:0] |= bank_rdata[b] & {32{cf_read_sel[b]}};
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 2; w++)
        cf_rdata |= ctx_rdata[m][64 * w +: 64] & {64{cf_read_sel[10 + 2 * m + w]}};
  end

endmodule
