// ============================================================================
// lmse_quiesce.sv : quiesce and resume on the queue-control link
// ============================================================================

module lmse_quiesce (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        run,

  input  logic        start,
  input  logic        resume,
  input  logic [7:0]  guest,
  input  logic [23:0] timeout,
  input  logic        error_clear,
  output logic        busy,
  output logic [63:0] quiesce_result,

  output logic        drain_req,
  input  logic        drain_done,

  output logic        qctl_req_valid,
  input  logic        qctl_req_ready,
  output logic [1:0]  qctl_req_op,
  output logic [7:0]  qctl_req_guest,
  input  logic        qctl_rsp_valid,
  output logic        qctl_rsp_ready,
  input  logic [1:0]  qctl_rsp_code,
  input  logic [7:0]  qctl_rsp_guest
);

  localparam logic [3:0] IDLE     = 4'd0;
  localparam logic [3:0] STOPPING = 4'd1;
  localparam logic [3:0] DRAINING = 4'd2;
  localparam logic [3:0] DONE     = 4'd3;
  localparam logic [3:0] TIMEOUT  = 4'd4;
  localparam logic [3:0] RESUMING = 4'd5;
  localparam logic [3:0] RESUMED  = 4'd6;

  localparam logic [1:0] OP_STOP   = 2'd1;
  localparam logic [1:0] OP_RESUME = 2'd2;

  localparam logic [1:0] RESUMED_MSG = 2'd0;

  // ==========================================================================
  // Messages at the pin
  // ==========================================================================

  logic       message;
  logic [1:0] code;
  logic [7:0] from;

  always_ff @(posedge clk) begin
    qctl_rsp_ready <= rst_n & run;
  end

  always_ff @(posedge clk) begin
    if (rst)
      message <= 1'b0;
    else
      message <= qctl_rsp_valid & qctl_rsp_ready;
  end

  always_ff @(posedge clk) begin
    code <= qctl_rsp_code;
    from <= qctl_rsp_guest;
  end

  // ==========================================================================
  // Message decode
  // ==========================================================================

  // Conditions of a stop that timed out may still arrive. They are tracked
  // against that stop until all three are in, and no new request goes out
  // before then, so the IOMMU never holds two requests and a late condition
  // cannot be taken for part of a newer stop.
  //
  // A message answers a request only if it is taken after the edge that
  // transfers the request. The message register is one cycle behind the
  // pins, so the transfer is delayed by one register as well: 'sent' and
  // 'late_sent' rise one cycle after the transfer's own pipeline pulse and
  // are high for a message exactly when the transfer came first.
  logic [3:0] state;
  logic [7:0] owner;
  logic [3:1] seen;
  logic       offered;
  logic       sent;
  logic       xfer_current;
  logic       xfer_late;
  logic       late;
  logic       late_sent;
  logic [7:0] late_guest;
  logic [3:1] late_seen;

  logic [3:1] code_bit;
  logic       is_late;
  logic       is_condition;
  logic       is_resumed;
  logic [3:1] seen_next;
  logic       all_seen;
  logic       timed_out;
  logic       protocol_error;
  logic [23:0] count;

  assign code_bit     = 3'(1) << (code - 2'd1);
  assign is_late      = message & late & late_sent & (from == late_guest)
                        & (code != RESUMED_MSG) & ~|(late_seen & code_bit);
  assign is_condition = message & ~is_late & (state == STOPPING) & sent
                        & (from == owner) & (code != RESUMED_MSG)
                        & ~|(seen & code_bit);
  assign is_resumed   = message & ~is_late & (state == RESUMING) & sent
                        & (from == owner) & (code == RESUMED_MSG);

  assign seen_next = is_condition ? seen | code_bit : seen;
  assign all_seen  = &seen_next;
  assign timed_out = count >= timeout;

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic send;
  logic present;
  logic accept;
  logic stop_owes;

  assign busy    = (state == STOPPING) | (state == DRAINING) | (state == RESUMING);
  assign present = send & ~late & ~qctl_req_valid;
  assign accept  = ~busy & (start | resume);

  // Only a stop that has been offered on the link owes its conditions when
  // it times out. One still waiting to go out is withdrawn and owes nothing.
  assign stop_owes = (state == STOPPING) & ~all_seen & timed_out & (offered | present);

  // Transfers, one cycle late like the messages. While a stop owes late
  // messages no request is offered, so a transfer then is that stop's.
  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_current <= 1'b0;
      xfer_late    <= 1'b0;
    end else begin
      xfer_current <= qctl_req_valid & qctl_req_ready & offered & ~accept;
      xfer_late    <= qctl_req_valid & qctl_req_ready & late;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      owner     <= '0;
      seen      <= '0;
      send      <= 1'b0;
      offered   <= 1'b0;
      sent      <= 1'b0;
      late      <= 1'b0;
      late_sent <= 1'b0;
      drain_req <= 1'b0;
      count     <= '0;
    end else begin
      drain_req <= 1'b0;

      if (present) begin
        send    <= 1'b0;
        offered <= 1'b1;
      end

      if (xfer_current)
        sent <= 1'b1;

      if (late & (xfer_current | xfer_late))
        late_sent <= 1'b1;

      if (is_late & (&(late_seen | code_bit)))
        late <= 1'b0;

      if (busy)
        count <= count + 24'd1;

      case (state)
        STOPPING: begin
          seen <= seen_next;
          if (all_seen) begin
            state     <= DRAINING;
            drain_req <= 1'b1;
          end else if (timed_out) begin
            // A stop still waiting to go out is withdrawn. One already
            // offered leaves its missing conditions to arrive late, and
            // they answer it only once it has been transferred.
            state <= TIMEOUT;
            send  <= 1'b0;
            if (stop_owes) begin
              late      <= 1'b1;
              late_sent <= sent | xfer_current;
            end
          end
        end

        DRAINING: begin
          if (drain_done & ~drain_req)
            state <= DONE;
          else if (timed_out)
            state <= TIMEOUT;
        end

        RESUMING: begin
          if (is_resumed)
            state <= RESUMED;
        end

        default: begin
          if (accept) begin
            state   <= start ? STOPPING : RESUMING;
            owner   <= guest;
            seen    <= '0;
            send    <= 1'b1;
            offered <= 1'b0;
            sent    <= 1'b0;
            count   <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stop_owes) begin
      late_guest <= owner;
      late_seen  <= seen_next;
    end else if (is_late) begin
      late_seen <= late_seen | code_bit;
    end
  end

  // Every message that no state expects is flagged
  always_ff @(posedge clk) begin
    if (rst)
      protocol_error <= 1'b0;
    else if (message & ~is_late & ~is_condition & ~is_resumed)
      protocol_error <= 1'b1;
    else if (error_clear)
      protocol_error <= 1'b0;
  end

  // ==========================================================================
  // Request to the IOMMU
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      qctl_req_valid <= 1'b0;
    else
      qctl_req_valid <= rst_n & (present | (qctl_req_valid & ~qctl_req_ready));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qctl_req_op    <= '0;
      qctl_req_guest <= '0;
    end else if (present) begin
      qctl_req_op    <= (state == RESUMING) ? OP_RESUME : OP_STOP;
      qctl_req_guest <= owner;
    end
  end

  assign quiesce_result = {48'd0, owner, 3'd0, protocol_error, state};

endmodule
