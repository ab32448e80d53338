// ============================================================================
// lmse_axi_memory.sv : AXI4 subordinate memory for the testbench
// ============================================================================

module lmse_axi_memory
  import lmse_model_pkg::*;
(
  input  logic         clk,
  input  logic         aresetn,

  input  logic         awvalid,
  output logic         awready,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int     aw_ready_pct  = 100;
  int     w_ready_pct   = 100;
  int     ar_ready_pct  = 100;
  int     r_valid_pct   = 100;
  int     b_latency_min = 2;
  int     b_latency_max = 6;
  int     r_latency_min = 2;
  int     r_latency_max = 8;

  // cycles that each write address and each write beat waits for ready
  int     aw_stall      = 0;
  int     w_stall       = 0;

  // one-shot write error for the burst holding a line, and read error on
  // the given read of a line (1 is the first read)
  bit [1:0] write_error [longint];
  int       read_error_on [longint];
  bit [1:0] read_error_resp [longint];

  // bit flipped in a line right after its given read
  longint flip_line  = -1;
  int     flip_bit   = 0;
  int     flip_after = 1;

  // ==========================================================================
  // Storage
  // ==========================================================================

  bit [255:0] lines      [longint];
  int         read_count [longint];
  longint     now = 0;

  function automatic bit [255:0] peek(longint line);
    return lines.exists(line) ? lines[line] : '0;
  endfunction

  function automatic void poke(longint line, bit [255:0] value);
    lines[line] = value;
  endfunction

  function automatic void set_speed(int ready_pct, int latency_min, int latency_max);
    aw_ready_pct  = ready_pct;
    w_ready_pct   = ready_pct;
    ar_ready_pct  = ready_pct;
    r_valid_pct   = ready_pct;
    b_latency_min = latency_min;
    b_latency_max = latency_max;
    r_latency_min = latency_min;
    r_latency_max = latency_max;
  endfunction

  // ==========================================================================
  // Channel state
  // ==========================================================================

  typedef struct {
    longint line;
    int     beats;
    int     done;
    bit [1:0] resp;
    longint due;
  } burst_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strb;
  } beat_t;

  burst_t write_bursts [$];
  beat_t  write_beats  [$];
  burst_t responses    [$];
  burst_t read_bursts  [$];
  int     aw_waited = 0;
  int     w_waited  = 0;

  logic awready_q, wready_q, arready_q;

  assign awready = awready_q & aresetn;
  assign wready  = wready_q & aresetn;
  assign arready = arready_q & aresetn;

  initial begin
    awready_q = 0;
    wready_q  = 0;
    arready_q = 0;
    bvalid    = 0;
    bresp     = 0;
    rvalid    = 0;
    rdata     = 0;
    rresp     = 0;
    rlast     = 0;
  end

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    now++;

    if (!aresetn) begin
      write_bursts.delete();
      write_beats.delete();
      responses.delete();
      read_bursts.delete();
      awready_q <= 0;
      wready_q  <= 0;
      arready_q <= 0;
      bvalid    <= 0;
      rvalid    <= 0;
      rlast     <= 0;
    end else begin

      // write address and data
      if (awvalid && awready) begin
        burst_t burst;
        burst.line  = longint'(awaddr) >> 5;
        burst.beats = int'(awlen) + 1;
        burst.done  = 0;
        burst.resp  = 0;
        write_bursts.push_back(burst);
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        write_beats.push_back(beat);
      end

      // store beats of the oldest burst
      while (write_bursts.size() != 0 && write_beats.size() != 0) begin
        automatic longint     line  = write_bursts[0].line + write_bursts[0].done;
        automatic bit [255:0] value = peek(line);
        for (int i = 0; i < 32; i++)
          if (write_beats[0].strb[i])
            value[8*i +: 8] = write_beats[0].data[8*i +: 8];
        lines[line] = value;
        if (write_error.exists(line)) begin
          write_bursts[0].resp = write_error[line];
          write_error.delete(line);
        end
        void'(write_beats.pop_front());
        write_bursts[0].done++;
        if (write_bursts[0].done == write_bursts[0].beats) begin
          automatic burst_t burst = write_bursts.pop_front();
          burst.due = now + random_range(b_latency_min, b_latency_max);
          responses.push_back(burst);
        end
      end

      // write response
      if (bvalid && bready)
        void'(responses.pop_front());
      if (!bvalid || bready) begin
        if (responses.size() != 0 && responses[0].due <= now) begin
          bvalid <= 1;
          bresp  <= responses[0].resp;
        end else begin
          bvalid <= 0;
        end
      end

      // read address
      if (arvalid && arready) begin
        burst_t burst;
        burst.line  = longint'(araddr) >> 5;
        burst.beats = int'(arlen) + 1;
        burst.done  = 0;
        burst.due   = now + random_range(r_latency_min, r_latency_max);
        read_bursts.push_back(burst);
      end

      // read data
      if (rvalid && rready) begin
        automatic longint line = read_bursts[0].line + read_bursts[0].done;
        read_count[line] = read_count.exists(line) ? read_count[line] + 1 : 1;
        if (line == flip_line && read_count[line] == flip_after) begin
          automatic bit [255:0] value = peek(line);
          value[flip_bit] = ~value[flip_bit];
          lines[line] = value;
        end
        read_bursts[0].done++;
        if (read_bursts[0].done == read_bursts[0].beats)
          void'(read_bursts.pop_front());
      end
      if (!rvalid || rready) begin
        if (read_bursts.size() != 0 && read_bursts[0].due <= now && chance(r_valid_pct)) begin
          automatic longint line = read_bursts[0].line + read_bursts[0].done;
          automatic int     next = read_count.exists(line) ? read_count[line] + 1 : 1;
          rvalid <= 1;
          rdata  <= peek(line);
          rlast  <= read_bursts[0].done + 1 == read_bursts[0].beats;
          rresp  <= read_error_on.exists(line) && read_error_on[line] == next ? read_error_resp[line] : 2'b00;
        end else begin
          rvalid <= 0;
          rlast  <= 0;
        end
      end

      // stalls count from the cycle in which valid is first seen
      aw_waited = awvalid && !awready ? aw_waited + 1 : 0;
      w_waited  = wvalid && !wready ? w_waited + 1 : 0;
      awready_q <= chance(aw_ready_pct) && aw_waited >= aw_stall;
      wready_q  <= chance(w_ready_pct) && w_waited >= w_stall;
      arready_q <= chance(ar_ready_pct);
    end
  end

endmodule
