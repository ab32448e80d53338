// ============================================================================
// lmse_qctl_iommu.sv : IOMMU queue logic on the queue-control link
// ============================================================================

module lmse_qctl_iommu
  import lmse_model_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       req_valid,
  output logic       req_ready,
  input  logic [1:0] req_op,
  input  logic [7:0] req_guest,

  output logic       rsp_valid,
  input  logic       rsp_ready,
  output logic [1:0] rsp_code,
  output logic [7:0] rsp_guest
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  bit     auto_respond   = 1;
  bit     answer_resumes = 1;
  bit     hold_ready     = 0;
  longint ready_from     = 0;
  int     ready_pct      = 100;
  int     delay_min      = 1;
  int     delay_max      = 12;

  // conditions and their delays for the next stop, empty for a random
  // order of all three
  int next_order  [$];
  int next_delays [$];

  // ==========================================================================
  // Messages and requests
  // ==========================================================================

  typedef struct {
    int       code;
    bit [7:0] guest;
    longint   due;
  } message_t;

  typedef struct {
    int       op;
    bit [7:0] guest;
    longint   accepted;
  } request_t;

  message_t messages [$];
  request_t requests [$];
  longint   now     = 0;
  bit       wait_q  = 0;
  bit [1:0] op_q    = 0;
  bit [7:0] guest_q = 0;

  function automatic void send(int code, bit [7:0] guest, int delay);
    message_t message;
    longint   last = messages.size() != 0 ? messages[$].due : now;
    message.code  = code;
    message.guest = guest;
    message.due   = (now + delay > last) ? now + delay : last;
    messages.push_back(message);
  endfunction

  function automatic void answer_stop(bit [7:0] guest);
    int order [$];
    int delays [$];
    if (next_order.size() != 0) begin
      order  = next_order;
      delays = next_delays;
      next_order.delete();
      next_delays.delete();
    end else begin
      order = '{QMSG_FETCH, QMSG_INVALIDATE, QMSG_EVENTS};
      for (int i = 2; i > 0; i--) begin
        int j    = random_range(0, i);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    foreach (order[i])
      send(order[i], guest, i < delays.size() ? delays[i] : random_range(delay_min, delay_max));
  endfunction

  // ==========================================================================
  // Messages tied to an offer
  // ==========================================================================

  // Messages queued at the edge that first sees a new offer, so they are
  // taken one a cycle from the next edge on
  message_t on_offer [$];
  bit       valid_q = 0;

  function automatic void send_on_offer(int code, bit [7:0] guest);
    message_t message;
    message.code  = code;
    message.guest = guest;
    message.due   = 0;
    on_offer.push_back(message);
  endfunction

  // Edges as the bench counts them, one behind now. A message due at edge
  // n is taken at edge n when nothing is queued before it, and ready_from
  // = n lets a held request transfer at edge n.
  function automatic void send_at(int code, bit [7:0] guest, longint taken_at);
    message_t message;
    message.code  = code;
    message.guest = guest;
    message.due   = taken_at;
    messages.push_back(message);
  endfunction

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_code  = 0;
    rsp_guest = 0;
    wait_q    = 0;
  end

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    message_t offered;
    now++;

    // The request outputs are judged only out of reset, since they hold
    // their power-on values until the block's reset has acted
    if (rst_n && wait_q && (!req_valid || req_op != op_q || req_guest != guest_q))
      fail("qctl request changed or dropped before qctl_req_ready");

    if (rst_n && req_valid && !valid_q)
      while (on_offer.size() != 0) begin
        offered = on_offer.pop_front();
        send(offered.code, offered.guest, 0);
      end

    if (rst_n && req_valid && req_ready) begin
      request_t request;
      request.op       = int'(req_op);
      request.guest    = req_guest;
      request.accepted = now;
      requests.push_back(request);
      if (req_op != QOP_STOP && req_op != QOP_RESUME)
        fail($sformatf("qctl request with op %0d", req_op));
      else if (auto_respond && req_op == QOP_STOP)
        answer_stop(req_guest);
      else if (req_op == QOP_RESUME && answer_resumes)
        send(QMSG_RESUMED, req_guest, random_range(delay_min, delay_max));
    end
    wait_q  = rst_n && req_valid && !req_ready;
    op_q    = req_op;
    guest_q = req_guest;
    valid_q = rst_n && req_valid;

    if (rsp_valid && rsp_ready)
      void'(messages.pop_front());
    if (!rst_n) begin
      messages.delete();
      rsp_valid <= 0;
    end else if (!rsp_valid || rsp_ready) begin
      if (messages.size() != 0 && messages[0].due <= now) begin
        rsp_valid <= 1;
        rsp_code  <= 2'(messages[0].code);
        rsp_guest <= messages[0].guest;
      end else begin
        rsp_valid <= 0;
      end
    end

    // drawn every cycle, so holding ready does not shift the random stream
    req_ready <= chance(ready_pct) && !hold_ready && now >= ready_from;
  end

endmodule
