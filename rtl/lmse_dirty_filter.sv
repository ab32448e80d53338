// ============================================================================
// lmse_dirty_filter.sv : four-way filter of page-write events
// ============================================================================

module lmse_dirty_filter (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         run,
  input  logic         scan_en,
  output logic         init_done,

  input  logic         dirty_valid,
  output logic         dirty_ready,
  input  logic [7:0]   dirty_guest,
  input  logic [39:0]  dirty_page,

  input  logic [255:0] log_enable,
  input  logic         clear,
  output logic         clear_busy,

  input  logic         log_room,
  input  logic         log_stall,
  output logic         log_accept,
  output logic [47:0]  log_accept_tag,
  output logic         log_drop,
  output logic         compare_valid,
  output logic         compare_enabled
);

  localparam int SETS = 128;
  localparam int WAYS = 4;

  // ==========================================================================
  // Clear and initialization sweep
  // ==========================================================================

  // The sweep waits until every accepted event has written its way, because
  // a way write landing after the sweep would leave a stale tag behind.
  logic       e1_valid;
  logic       e2_valid;
  logic       w_valid;
  logic       sweeping;
  logic [6:0] sweep_set;
  logic       clear_wait;
  logic       sweep_start;
  logic       sweep_end;

  assign sweep_start = clear_wait & ~e1_valid & ~e2_valid & ~w_valid;
  assign sweep_end   = sweeping & (sweep_set == 7'(SETS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping   <= 1'b1;
      sweep_set  <= '0;
      clear_wait <= 1'b0;
      clear_busy <= 1'b0;
      init_done  <= 1'b0;
    end else begin
      if (sweep_start)
        sweeping <= 1'b1;
      else if (sweep_end)
        sweeping <= 1'b0;

      if (sweeping)
        sweep_set <= sweep_set + 7'd1;

      if (clear & ~clear_busy)
        clear_wait <= 1'b1;
      else if (sweep_start)
        clear_wait <= 1'b0;

      if (clear)
        clear_busy <= 1'b1;
      else if (sweep_end)
        clear_busy <= 1'b0;

      if (sweep_end)
        init_done <= 1'b1;
    end
  end

  // Falls the cycle after a clear request so that no event enters behind it
  always_ff @(posedge clk) begin
    dirty_ready <= rst_n & run & ~clear & ~clear_busy & ~log_stall;
  end

  // ==========================================================================
  // Stage 1: event at the pin
  // ==========================================================================

  logic        e1_clk;
  logic        take;
  logic [7:0]  e1_guest;
  logic [39:0] e1_page;
  logic [47:0] e1_tag;
  logic [6:0]  e1_set;

  assign take = dirty_valid & dirty_ready;

  always_ff @(posedge clk) begin
    if (rst)
      e1_valid <= 1'b0;
    else
      e1_valid <= take;
  end

  lmse_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_guest <= dirty_guest;
    e1_page  <= dirty_page;
  end

  assign e1_tag = {e1_guest, e1_page};
  assign e1_set = e1_guest[6:0] ^ e1_page[6:0] ^ e1_page[13:7];

  // ==========================================================================
  // Way memories
  // ==========================================================================

  // Entry layout: bit 48 valid, bits 47:0 guest and page
  logic [WAYS-1:0][63:0] way_rdata;
  logic [WAYS-1:0]       way_wen;
  logic [6:0]            way_waddr;
  logic [63:0]           way_wdata;
  logic [6:0]            w_set;
  logic [1:0]            w_way;
  logic [47:0]           w_tag;

  for (genvar i = 0; i < WAYS; i++) begin : g_way_write
    assign way_wen[i] = sweeping | (w_valid & (w_way == 2'(i)));
  end

  assign way_waddr = sweeping ? sweep_set : w_set;
  assign way_wdata = sweeping ? 64'd0 : {15'd0, 1'b1, w_tag};

  lmse_rf_1r1w #(
    .WORDS (SETS),
    .BITS  (64)
  ) u_filter_way [WAYS-1:0] (
    .clk   (clk),
    .ren   (e1_valid),
    .raddr (e1_set),
    .rdata (way_rdata),
    .wen   (way_wen),
    .waddr (way_waddr),
    .wdata (way_wdata)
  );

  // ==========================================================================
  // Stage 2: compare and way update
  // ==========================================================================

  // Set and tag matches with the two updates ahead are found here, a cycle
  // early, so the loop from the read data holds only the tag compare.
  logic        e2_clk;
  logic [47:0] e2_tag;
  logic [6:0]  e2_set;
  logic        e2_enabled;
  logic        e2_near_set;
  logic        e2_near_tag;
  logic        e2_far_set;
  logic        e2_far_tag;

  always_ff @(posedge clk) begin
    if (rst)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid;
  end

  lmse_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gclk        (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_tag      <= e1_tag;
    e2_set      <= e1_set;
    e2_enabled  <= log_enable[e1_guest];
    e2_near_set <= e1_set == e2_set;
    e2_near_tag <= e1_tag == e2_tag;
    e2_far_set  <= e1_set == w_set;
    e2_far_tag  <= e1_tag == w_tag;
  end

  // Per-way hit, with the last two updates in place of the read data. The
  // two updates always name different ways, because the set's pointer moves
  // between them, so the selects need no priority.
  logic             w2_valid;
  logic [1:0]       w2_way;
  logic [WAYS-1:0]  way_hit;
  logic [WAYS-1:0]  from_near;
  logic [WAYS-1:0]  from_far;
  logic             hit;
  logic             miss;

  for (genvar i = 0; i < WAYS; i++) begin : g_compare
    assign from_near[i] = w_valid & e2_near_set & (w_way == 2'(i));
    assign from_far[i]  = w2_valid & e2_far_set & (w2_way == 2'(i));
    assign way_hit[i]   = from_near[i] ? e2_near_tag :
                          from_far[i]  ? e2_far_tag  :
                          way_rdata[i][48] & (way_rdata[i][47:0] == e2_tag);
  end

  assign hit  = |way_hit;
  assign miss = e2_valid & e2_enabled & ~hit;

  // Round-robin pointers. The pointer update is written from the way write
  // register a cycle late, so the read data path ends at a few flops, and
  // the update still in flight is forwarded to the next event of its set.
  logic [SETS-1:0][1:0] next_way;
  logic [1:0]           victim;

  assign victim = (w_valid & e2_near_set) ? w_way + 2'd1 : next_way[e2_set];

  always_ff @(posedge clk) begin
    if (rst | sweep_start)
      next_way <= '0;
    else if (w_valid)
      next_way[w_set] <= w_way + 2'd1;
  end

  // ==========================================================================
  // Way write register
  // ==========================================================================

  // The way write register is also the log's accept pulse, and the previous
  // update is kept one more cycle for the forwarding.
  logic w_clk;
  logic w2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid  <= 1'b0;
      w2_valid <= 1'b0;
      log_drop <= 1'b0;
    end else begin
      w_valid  <= miss & log_room;
      w2_valid <= w_valid;
      log_drop <= miss & ~log_room;
    end
  end

  lmse_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (e2_valid),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_set <= e2_set;
    w_way <= victim;
    w_tag <= e2_tag;
  end

  lmse_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_en),
    .gclk        (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_way <= w_way;
  end

  assign log_accept     = w_valid;
  assign log_accept_tag = w_tag;

  // Compare stage, for the configuration unit's write guard
  assign compare_valid   = e2_valid;
  assign compare_enabled = e2_enabled;

endmodule
