// ============================================================================
// lmse_scan.sv : save engine, map scan and record packer
// ============================================================================

module lmse_scan #(
  parameter int SCAN_WIDTH = 8,
  // The device-ID scan lasts at most 9 x 2,048 / SCAN_WIDTH cycles under
  // lookups (block specification, section 11): 13 bits at width 4, 12 at 8
  localparam int SCAN_COUNT_BITS = $clog2(9 * 2048 / SCAN_WIDTH + 1)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  input  logic [7:0]        guest,
  input  logic              abort,

  // table reads, banks 0 to 7 device, 8 and 9 domain
  output logic [9:0]        scan_rd_req,
  output logic [9:0][7:0]   scan_rd_row,
  input  logic [9:0]        scan_rd_gnt,
  input  logic [9:0]        scan_rd_valid,
  input  logic [9:0][31:0]  scan_rd_data,
  output logic              scan_ctx_req,
  output logic [7:0]        scan_ctx_guest,
  input  logic              scan_ctx_gnt,
  input  logic              scan_ctx_valid,
  input  logic [255:0]      scan_ctx_data,

  // image lines
  output logic              line_valid,
  input  logic              line_ready,
  output logic [255:0]      line_data,
  output logic              line_last,
  output logic              scan_done,
  output logic [SCAN_COUNT_BITS-1:0] save_scan_cycles
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // A step is one domain row, or one device row read SCAN_WIDTH banks at a
  // time. Only widths that divide eight are supported.
  localparam int LANES      = SCAN_WIDTH;
  localparam int HALVES     = 8 / SCAN_WIDTH;
  localparam int DEPTH      = 2 * HALVES;
  localparam int SLOT_BITS  = $clog2(DEPTH);
  localparam int CREDIT_MAX = DEPTH;
  localparam int DEV_FIRST  = 256;
  localparam int STEPS      = DEV_FIRST + 256 * HALVES;
  localparam int CHUNK_BITS = 16 + 24 * LANES;

  localparam logic [31:0] HEADER_MAGIC  = 32'h4C4D_5345;
  localparam logic [31:0] TRAILER_MAGIC = 32'h4C4D_5354;
  localparam logic [7:0]  VERSION       = 8'd1;

  typedef enum logic [2:0] {
    S_IDLE     = 3'd0,
    S_CTX      = 3'd1,
    S_CTX_WAIT = 3'd2,
    S_STREAM   = 3'd3,
    S_DRAIN    = 3'd4,
    S_TRAILER  = 3'd5
  } state_t;

  state_t state;
  logic   active;
  logic   advance;
  logic   ending;
  logic   trailer_sent;

  assign active  = state != S_IDLE;
  assign advance = ~line_valid | line_ready;
  assign ending  = abort & active;

  logic [7:0] guest_q;

  always_ff @(posedge clk) begin
    if (start && !active)
      guest_q <= guest;
  end

  assign scan_ctx_guest = guest_q;

  // --------------------------------------------------------------------------
  // Row pointers and bank requests
  // --------------------------------------------------------------------------

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  logic [LANES-1:0][9:0]             issue;
  logic [LANES-1:0][CREDIT_BITS-1:0] credit;
  logic [LANES-1:0][SLOT_BITS-1:0]   write_slot;
  logic [LANES-1:0]                  arrive;
  logic [LANES-1:0]                  lane_req;
  logic [LANES-1:0]                  lane_gnt;
  logic [LANES-1:0]                  lane_give;
  logic [LANES-1:0]                  lane_last;
  logic [LANES-1:0]                  lane_device;
  logic [LANES-1:0]                  lane_half;
  logic [LANES-1:0][7:0]             lane_row;
  logic                              device_go;

  // Every lane starts the device map in the same cycle, once both domain
  // lanes have issued their last domain row, so the device scan has no
  // start-up skew between lanes.
  assign device_go = issue[0][9:8] != 2'd0 && issue[1][9:8] != 2'd0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [8:0] device_step;
      device_step    = issue[l][8:0] - 9'(DEV_FIRST);
      lane_device[l] = issue[l][9:8] != 2'd0;
      lane_last[l]   = issue[l] == 10'(STEPS - 1);
      if (!lane_device[l]) begin
        lane_half[l] = 1'b0;
        lane_row[l]  = issue[l][7:0];
      end
      else if (HALVES == 2) begin
        lane_half[l] = device_step[0];
        lane_row[l]  = device_step[8:1];
      end
      else begin
        lane_half[l] = 1'b0;
        lane_row[l]  = device_step[7:0];
      end
      lane_req[l] = active & ~abort & (issue[l] != 10'(STEPS))
                  & ((credit[l] != '0) | lane_give[l])
                  & (~lane_device[l] | device_go);
    end
  end

  // Lane to bank mapping
  always_comb begin
    scan_rd_req = '0;
    scan_rd_row = '0;
    lane_gnt    = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < HALVES; h++) begin
        scan_rd_req[l + h*LANES] = lane_req[l] & lane_device[l] & (lane_half[l] == 1'(h));
        scan_rd_row[l + h*LANES] = lane_row[l];
        lane_gnt[l]              = lane_gnt[l] | scan_rd_gnt[l + h*LANES];
      end
      if (l < 2) begin
        scan_rd_req[8 + l] = lane_req[l] & ~lane_device[l];
        scan_rd_row[8 + l] = lane_row[l];
        lane_gnt[l]        = lane_gnt[l] | scan_rd_gnt[8 + l];
      end
    end
  end

  // A credit is one free slot of the lane's realignment buffer. It returns
  // in the cycle its step is taken, which lets two slots carry one read a
  // cycle.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        issue[l]      <= '0;
        credit[l]     <= '0;
        write_slot[l] <= '0;
      end
      else if (start && !active) begin
        issue[l]      <= (l < 2) ? 10'd0 : 10'(DEV_FIRST);
        credit[l]     <= CREDIT_BITS'(CREDIT_MAX);
        write_slot[l] <= '0;
      end
      else begin
        if (lane_gnt[l])
          issue[l] <= issue[l] + 10'd1;
        credit[l] <= credit[l] + CREDIT_BITS'(lane_give[l])
                               - CREDIT_BITS'(lane_gnt[l]);
        if (arrive[l])
          write_slot[l] <= write_slot[l] + SLOT_BITS'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Realignment buffer
  // --------------------------------------------------------------------------

  logic [LANES-1:0][31:0]             arrive_data;
  logic [LANES-1:0][DEPTH-1:0]        slot_valid;
  logic [LANES-1:0][DEPTH-1:0]        slot_take;
  logic [LANES-1:0][DEPTH-1:0]        slot_keep;
  logic [LANES-1:0][DEPTH-1:0][22:0]  slot_payload;

  // Arrival from the banks
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arrive[l]      = 1'b0;
      arrive_data[l] = '0;
      for (int h = 0; h < HALVES; h++) begin
        arrive[l]      = arrive[l] | scan_rd_valid[l + h*LANES];
        arrive_data[l] = arrive_data[l] | ({32{scan_rd_valid[l + h*LANES]}} & scan_rd_data[l + h*LANES]);
      end
      if (l < 2) begin
        arrive[l]      = arrive[l] | scan_rd_valid[8 + l];
        arrive_data[l] = arrive_data[l] | ({32{scan_rd_valid[8 + l]}} & scan_rd_data[8 + l]);
      end
    end
  end

  // Slot valid bits
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (rst || (start && !active))
          slot_valid[l][s] <= 1'b0;
        else if (arrive[l] && write_slot[l] == SLOT_BITS'(s))
          slot_valid[l][s] <= 1'b1;
        else if (slot_take[l][s])
          slot_valid[l][s] <= 1'b0;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      logic        slot_clk;
      logic        keep_q;
      logic [22:0] payload_q;

      lmse_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (arrive[l] && write_slot[l] == SLOT_BITS'(s)),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      // Keep decided on arrival
      always_ff @(posedge slot_clk) begin
        keep_q    <= arrive_data[l][31] & (arrive_data[l][30:23] == guest_q);
        payload_q <= arrive_data[l][22:0];
      end

      assign slot_keep[l][s]    = keep_q;
      assign slot_payload[l][s] = payload_q;
    end
  end

  // --------------------------------------------------------------------------
  // Step take
  // --------------------------------------------------------------------------

  logic [9:0]                  take_ptr;
  logic [SLOT_BITS-1:0]        take_slot;
  logic [SLOT_BITS-1:0]        pair_slot;
  logic                        take_domain;
  logic                        take_first;
  logic                        present;
  logic                        take;
  logic                        flush_token;
  logic                        flush_sent;
  logic                        skid_valid;

  logic [LANES-1:0]            new_keep;
  logic [LANES-1:0][22:0]      new_payload;
  logic [7:0]                  new_mask;
  logic [7:0]                  new_row;
  logic                        new_header;
  logic                        new_end;
  logic                        new_domain;

  assign take_slot   = take_ptr[SLOT_BITS-1:0];
  assign pair_slot   = take_slot + SLOT_BITS'(1);
  assign take_domain = take_ptr < 10'(DEV_FIRST);
  assign take_first  = (HALVES == 1) | take_domain | ~take_ptr[0];

  // The first half of a row waits for the second half too, because the
  // group header carries the keep bits of both.
  always_comb begin
    present = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (l < 2 || !take_domain)
        present = present & slot_valid[l][take_slot];
      if (HALVES == 2 && !take_domain && !take_ptr[0])
        present = present & slot_valid[l][pair_slot];
    end
  end

  assign take        = (state == S_STREAM) & ~abort & ~skid_valid & present
                     & (take_ptr != 10'(STEPS));
  assign flush_token = (state == S_STREAM) & ~abort & ~skid_valid & ~flush_sent
                     & (take_ptr == 10'(STEPS));

  // Credit return and slot release
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_give[l] = take & ((l < 2) | ~take_domain);
      for (int s = 0; s < DEPTH; s++)
        slot_take[l][s] = lane_give[l] & (take_slot == SLOT_BITS'(s));
    end
  end

  // Step contents
  always_comb begin
    logic [8:0] device_step;
    device_step = take_ptr[8:0] - 9'(DEV_FIRST);
    new_mask    = '0;
    for (int l = 0; l < LANES; l++) begin
      new_keep[l]    = slot_keep[l][take_slot] & ((l < 2) | ~take_domain);
      new_payload[l] = slot_payload[l][take_slot];
    end
    if (take_domain) begin
      new_mask[1:0] = new_keep[1:0];
      new_row       = take_ptr[7:0];
    end
    else if (HALVES == 2) begin
      for (int l = 0; l < LANES; l++) begin
        new_mask[l]         = slot_keep[l][take_slot];
        new_mask[l + LANES] = slot_keep[l][pair_slot];
      end
      new_row = device_step[8:1];
    end
    else begin
      new_mask = 8'(new_keep);
      new_row  = device_step[7:0];
    end
    new_header = take_first & (new_mask != 8'd0);
    new_end    = (take_ptr == 10'(DEV_FIRST - 1)) | (take_ptr == 10'(STEPS - 1));
    new_domain = take_domain;
  end

  always_ff @(posedge clk) begin
    if (rst || (start && !active)) begin
      take_ptr   <= '0;
      flush_sent <= 1'b0;
    end
    else begin
      if (take)
        take_ptr <= take_ptr + 10'd1;
      if (flush_token)
        flush_sent <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Step register and skid
  // --------------------------------------------------------------------------

  // The take decision uses only local flops and the skid state, never
  // line_ready, so the stall from the staging buffer stays off the bank
  // request path.
  typedef struct packed {
    logic [LANES-1:0]       keep;
    logic [LANES-1:0][22:0] payload;
    logic [7:0]             mask;
    logic [7:0]             row;
    logic                   header;
    logic                   last;
    logic                   domain;
    logic                   flush;
  } step_t;

  step_t new_step;
  step_t step_q;
  step_t skid_q;
  logic  step_valid;
  logic  step_free;
  logic  step_load;
  logic  step_clk;
  logic  skid_clk;

  always_comb begin
    new_step.keep    = new_keep;
    new_step.payload = new_payload;
    new_step.mask    = new_mask;
    new_step.row     = new_row;
    new_step.header  = new_header;
    new_step.last    = new_end;
    new_step.domain  = new_domain;
    new_step.flush   = flush_token;
  end

  assign step_free = ~step_valid | advance;
  assign step_load = take | flush_token;

  always_ff @(posedge clk) begin
    if (rst || ending) begin
      step_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (step_free) begin
      step_valid <= skid_valid | step_load;
      skid_valid <= 1'b0;
    end
    else begin
      skid_valid <= skid_valid | step_load;
    end
  end

  lmse_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_free & (skid_valid | step_load)),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  lmse_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~step_free & step_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge step_clk) begin
    step_q <= skid_valid ? skid_q : new_step;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= new_step;
  end

  // --------------------------------------------------------------------------
  // Compaction
  // --------------------------------------------------------------------------

  logic [LANES-1:0][22:0]     packed_entry;
  logic [$clog2(LANES+1)-1:0] kept;
  logic [4:0]                 chunk_length;
  logic [CHUNK_BITS-1:0]      chunk_next;

  always_comb begin
    logic [$clog2(LANES+1)-1:0] prefix [LANES];
    kept = '0;
    for (int j = 0; j < LANES; j++) begin
      prefix[j] = kept;
      kept      = kept + $bits(kept)'(step_q.keep[j]);
    end
    for (int k = 0; k < LANES; k++) begin
      packed_entry[k] = '0;
      for (int j = k; j < LANES; j++)
        packed_entry[k] = packed_entry[k]
                        | ({23{step_q.keep[j] && prefix[j] == $bits(kept)'(k)}} & step_q.payload[j]);
    end
  end

  // End header adds two zero bytes
  always_comb begin
    logic [LANES*24-1:0] entries;
    for (int k = 0; k < LANES; k++)
      entries[24*k +: 24] = {1'b0, packed_entry[k]};
    if (HALVES == 1 || step_q.header)
      chunk_next = {entries, step_q.header ? {step_q.row, step_q.mask} : 16'd0};
    else
      chunk_next = CHUNK_BITS'(entries);
    chunk_length = 5'({step_q.header, 1'b0}) + 5'(kept) + 5'({kept, 1'b0})
                 + 5'({step_q.last, 1'b0});
  end

  logic [CHUNK_BITS-1:0] chunk;
  logic [4:0]            chunk_bytes;
  logic                  chunk_valid;
  logic                  chunk_flush;
  logic                  chunk_clk;
  logic [9:0]            domain_count;
  logic [11:0]           device_count;

  always_ff @(posedge clk) begin
    if (rst || ending)
      chunk_valid <= 1'b0;
    else if (advance)
      chunk_valid <= step_valid;
  end

  lmse_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (advance & step_valid),
    .test_enable (scan_en),
    .gclk        (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk       <= chunk_next;
    chunk_bytes <= step_q.flush ? 5'd0 : chunk_length;
    chunk_flush <= step_q.flush;
  end

  // Entry counts
  always_ff @(posedge clk) begin
    if (rst || (start && !active)) begin
      domain_count <= '0;
      device_count <= '0;
    end
    else if (advance && step_valid && !step_q.flush) begin
      if (step_q.domain)
        domain_count <= domain_count + 10'(kept);
      else
        device_count <= device_count + 12'(kept);
    end
  end

  // --------------------------------------------------------------------------
  // Byte rotation
  // --------------------------------------------------------------------------

  // Every field is a whole number of bytes, and the chunk is rotated to the
  // line's fill point in five byte-wide steps.
  logic [5:0][255:0] rotation;
  logic [4:0]        fill;
  logic [5:0]        fill_sum;

  assign rotation[0] = 256'(chunk);

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    localparam int SHIFT = 8 << k;
    assign rotation[k+1] = fill[k] ? {rotation[k][255-SHIFT:0], rotation[k][255:256-SHIFT]}
                                   : rotation[k];
  end

  assign fill_sum = {1'b0, fill} + {1'b0, chunk_bytes};

  logic [255:0] rotated;
  logic [4:0]   rotated_fill;
  logic         rotated_wrap;
  logic         rotated_flush;
  logic         rotated_pending;
  logic         rotated_valid;
  logic         rotated_clk;

  always_ff @(posedge clk) begin
    if (rst || (start && !active))
      fill <= '0;
    else if (advance && chunk_valid)
      fill <= fill_sum[4:0];
  end

  always_ff @(posedge clk) begin
    if (rst || ending)
      rotated_valid <= 1'b0;
    else if (advance)
      rotated_valid <= chunk_valid;
  end

  lmse_clock_gate u_rotated_gate (
    .clk         (clk),
    .enable      (advance & chunk_valid),
    .test_enable (scan_en),
    .gclk        (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated         <= rotation[5];
    rotated_fill    <= fill;
    rotated_wrap    <= fill_sum[5];
    rotated_flush   <= chunk_flush;
    rotated_pending <= fill != 5'd0;
  end

  // --------------------------------------------------------------------------
  // Line assembly
  // --------------------------------------------------------------------------

  logic [255:0] partial;
  logic [255:0] upper_mask;
  logic [255:0] assembled;
  logic         emit;
  logic         partial_clk;

  always_comb begin
    for (int i = 0; i < 32; i++)
      upper_mask[8*i +: 8] = {8{5'(i) >= rotated_fill}};
  end

  assign assembled = rotated_flush ? partial : (partial | (rotated & upper_mask));
  assign emit      = advance & rotated_valid & (rotated_flush ? rotated_pending : rotated_wrap);

  lmse_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((advance & rotated_valid) | (start & ~active)),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (!active || rotated_flush)
      partial <= '0;
    else if (rotated_wrap)
      partial <= rotated & ~upper_mask;
    else
      partial <= partial | rotated;
  end

  // --------------------------------------------------------------------------
  // Line register and CRC
  // --------------------------------------------------------------------------

  logic         header_load;
  logic         context_load;
  logic         trailer_load;
  logic         line_load;
  logic         line_take;
  logic         flushed;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic [8:0]   lines_sent;
  logic [255:0] trailer;
  logic [255:0] line_next;
  logic         line_clk;

  assign header_load  = start & ~active;
  assign context_load = (state == S_CTX_WAIT) & scan_ctx_valid & ~abort;
  assign trailer_load = (state == S_DRAIN) & flushed & ~line_valid & ~abort;
  assign line_load    = header_load | context_load | trailer_load | emit;
  assign line_take    = line_valid & line_ready;

  // Trailer fields
  always_comb begin
    trailer          = '0;
    trailer[31:0]    = TRAILER_MAGIC;
    trailer[47:32]   = 16'(lines_sent + 9'd1);
    trailer[63:48]   = 16'(domain_count);
    trailer[79:64]   = 16'(device_count);
    trailer[255:224] = ~crc;
  end

  always_comb begin
    if (header_load)
      line_next = {208'd0, guest, VERSION, HEADER_MAGIC};
    else if (context_load)
      line_next = scan_ctx_data;
    else if (trailer_load)
      line_next = trailer;
    else
      line_next = assembled;
  end

  lmse_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= line_next;
  end

  always_ff @(posedge clk) begin
    if (rst || ending) begin
      line_valid <= 1'b0;
      line_last  <= 1'b0;
    end
    else if (line_load) begin
      line_valid <= 1'b1;
      line_last  <= trailer_load;
    end
    else if (line_take) begin
      line_valid <= 1'b0;
      line_last  <= 1'b0;
    end
  end

  lmse_crc32c u_crc (
    .crc_in  (crc),
    .line    (line_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst || header_load) begin
      crc        <= '1;
      lines_sent <= '0;
    end
    else if (line_take && !line_last) begin
      crc        <= crc_next;
      lines_sent <= lines_sent + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign trailer_sent = (state == S_TRAILER) & line_take;
  assign scan_ctx_req = (state == S_CTX) & ~line_valid & ~abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= S_IDLE;
      flushed   <= 1'b0;
      scan_done <= 1'b0;
    end
    else begin
      scan_done <= ending | trailer_sent;
      if (ending || trailer_sent) begin
        state <= S_IDLE;
      end
      else begin
        case (state)
          S_IDLE:     if (start) state <= S_CTX;
          S_CTX:      if (scan_ctx_gnt) state <= S_CTX_WAIT;
          S_CTX_WAIT: if (scan_ctx_valid) state <= S_STREAM;
          S_STREAM:   if (flush_token) state <= S_DRAIN;
          S_DRAIN:    if (trailer_load) state <= S_TRAILER;
          default:    state <= state;
        endcase
      end
      if (header_load)
        flushed <= 1'b0;
      else if (advance && rotated_valid && rotated_flush)
        flushed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Device scan length
  // --------------------------------------------------------------------------

  logic device_read;
  logic device_started;
  logic device_finished;
  logic device_final;

  always_comb begin
    device_read  = 1'b0;
    device_final = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      device_read  = device_read | (lane_gnt[l] & (issue[l] >= 10'(DEV_FIRST)));
      device_final = device_final & ((issue[l] == 10'(STEPS)) | (lane_gnt[l] & lane_last[l]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (start && !active)) begin
      device_started   <= 1'b0;
      device_finished  <= 1'b0;
      save_scan_cycles <= '0;
    end
    else if ((device_started || device_read) && !device_finished && active) begin
      device_started  <= 1'b1;
      device_finished <= device_final;
      if (~&save_scan_cycles)
        save_scan_cycles <= save_scan_cycles + 1'b1;
    end
  end

endmodule
