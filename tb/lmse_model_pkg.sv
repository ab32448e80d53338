// ============================================================================
// lmse_model_pkg.sv : reference model of the snapshot engine
// ============================================================================

package lmse_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam bit [31:0] IMAGE_MAGIC   = 32'h4C4D5345;
  localparam bit [31:0] TRAILER_MAGIC = 32'h4C4D5354;
  localparam int        MIN_LINES     = 4;
  localparam int        MAX_LINES     = 276;

  // opcodes
  localparam bit [3:0] OP_REG_WRITE    = 4'h1;
  localparam bit [3:0] OP_REG_READ     = 4'h2;
  localparam bit [3:0] OP_TABLE_WRITE  = 4'h3;
  localparam bit [3:0] OP_TABLE_READ   = 4'h4;
  localparam bit [3:0] OP_SAVE         = 4'h5;
  localparam bit [3:0] OP_RESTORE      = 4'h6;
  localparam bit [3:0] OP_QUIESCE      = 4'h7;
  localparam bit [3:0] OP_RESUME       = 4'h8;
  localparam bit [3:0] OP_LOG_FLUSH    = 4'h9;
  localparam bit [3:0] OP_FILTER_CLEAR = 4'hA;
  localparam bit [3:0] OP_ABORT        = 4'hB;

  // response status
  localparam int ST_OK        = 0;
  localparam int ST_BUSY      = 1;
  localparam int ST_ERROR     = 2;
  localparam int ST_ANY       = -1;
  localparam int ST_DISCARDED = 99;

  // tables
  localparam int TBL_DEV = 0;
  localparam int TBL_DOM = 1;
  localparam int TBL_CTX = 2;

  // registers
  localparam bit [7:0] REG_STATUS           = 8'h00;
  localparam bit [7:0] REG_SAVE_BASE        = 8'h01;
  localparam bit [7:0] REG_SAVE_RESULT      = 8'h02;
  localparam bit [7:0] REG_RESTORE_BASE     = 8'h03;
  localparam bit [7:0] REG_RESTORE_LINES    = 8'h04;
  localparam bit [7:0] REG_RESTORE_RESULT   = 8'h05;
  localparam bit [7:0] REG_QUIESCE_TIMEOUT  = 8'h06;
  localparam bit [7:0] REG_QUIESCE_RESULT   = 8'h07;
  localparam bit [7:0] REG_LOG_ENABLE0      = 8'h08;
  localparam bit [7:0] REG_LOG_BASE         = 8'h0C;
  localparam bit [7:0] REG_LOG_SIZE         = 8'h0D;
  localparam bit [7:0] REG_LOG_HEAD         = 8'h0E;
  localparam bit [7:0] REG_LOG_RESERVE      = 8'h0F;
  localparam bit [7:0] REG_LOG_ISSUE        = 8'h10;
  localparam bit [7:0] REG_LOG_TAIL         = 8'h11;
  localparam bit [7:0] REG_LOG_STATUS       = 8'h12;
  localparam bit [7:0] REG_SAVE_SCAN_CYCLES = 8'h13;
  localparam int       REG_COUNT            = 20;

  // save status
  localparam int SAVE_NONE        = 0;
  localparam int SAVE_RUNNING     = 1;
  localparam int SAVE_DONE        = 2;
  localparam int SAVE_WRITE_ERROR = 3;
  localparam int SAVE_ABORTED     = 4;
  localparam int SAVE_AXI_RESET   = 5;

  // restore status
  localparam int RST_NONE         = 0;
  localparam int RST_VERIFY       = 1;
  localparam int RST_WRITE        = 2;
  localparam int RST_DONE         = 3;
  localparam int RST_CRC          = 4;
  localparam int RST_FORMAT       = 5;
  localparam int RST_READ_ERROR   = 6;
  localparam int RST_ABORTED      = 7;
  localparam int RST_WRITE_ERROR  = 8;

  // quiesce state and link codes
  localparam int QS_IDLE     = 0;
  localparam int QS_STOPPING = 1;
  localparam int QS_DRAINING = 2;
  localparam int QS_DONE     = 3;
  localparam int QS_TIMEOUT  = 4;
  localparam int QS_RESUMING = 5;
  localparam int QS_RESUMED  = 6;

  localparam int QOP_STOP   = 1;
  localparam int QOP_RESUME = 2;

  localparam int QMSG_RESUMED    = 0;
  localparam int QMSG_FETCH      = 1;
  localparam int QMSG_INVALIDATE = 2;
  localparam int QMSG_EVENTS     = 3;

  typedef bit [255:0] line_t;
  typedef line_t      image_t [$];

  // ==========================================================================
  // Error reporting and random numbers
  // ==========================================================================

  longint cycle       = 0;
  string  test_name   = "none";
  int     errors      = 0;
  int     error_limit = 20;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d test %s: %s", cycle, test_name, message);
  endfunction

  // Repeated faults of one kind are counted once, so the run goes on.
  bit reported [string];

  function automatic void fail_once(string kind, string message);
    if (reported.exists(kind))
      return;
    reported[kind] = 1;
    fail({message, " (reported once)"});
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d test %s: %s", cycle, test_name, message);
  endfunction

  // xorshift state is set explicitly, so random starts of the simulator do not move it
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(random32());
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ==========================================================================
  // CRC-32C
  // ==========================================================================

  function automatic bit [31:0] crc32c_byte(bit [31:0] crc, bit [7:0] data);
    crc ^= {24'h0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32c_line(bit [31:0] crc, line_t line);
    for (int i = 0; i < 32; i++)
      crc = crc32c_byte(crc, line[8*i +: 8]);
    return crc;
  endfunction

  function automatic bit [31:0] crc32c_lines(image_t lines, int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      crc = crc32c_line(crc, lines[i]);
    return ~crc;
  endfunction

  function automatic bit crc32c_self_test();
    string     text = "123456789";
    bit [31:0] crc  = 32'hFFFF_FFFF;
    foreach (text[i])
      crc = crc32c_byte(crc, text[i]);
    return ~crc == 32'hE306_9283;
  endfunction

  // ==========================================================================
  // Table store
  // ==========================================================================

  // Entry ids: device ID d is id d, domain ID d is id 2048 + d.
  function automatic int entry_id(bit map, bit [10:0] index);
    return map ? 2048 + int'(index[8:0]) : int'(index);
  endfunction

  function automatic bit kept(bit [31:0] entry, bit [7:0] guest);
    return entry[31] && entry[30:23] == guest;
  endfunction

  class lmse_tables;
    bit [31:0] entry [2560];
    bit [63:0] ctx   [256][4];

    // values a lookup may also return while a write is in flight
    bit [31:0] alternate [int][$];

    function void clear();
      foreach (entry[i])
        entry[i] = 0;
      foreach (ctx[g, w])
        ctx[g][w] = 0;
      alternate.delete();
    endfunction

    function new();
      clear();
    endfunction

    function void add_alternate(int id, bit [31:0] value);
      alternate[id].push_back(value);
    endfunction

    function void settle(int id);
      if (alternate.exists(id))
        alternate.delete(id);
    endfunction

    function void allowed(int id, ref bit [31:0] values [$]);
      values.push_back(entry[id]);
      if (alternate.exists(id))
        foreach (alternate[id][i])
          values.push_back(alternate[id][i]);
    endfunction

    function lmse_tables copy();
      lmse_tables other = new();
      other.entry = entry;
      other.ctx   = ctx;
      return other;
    endfunction

    function int count_guest(bit [7:0] guest);
      int n = 0;
      foreach (entry[i])
        if (kept(entry[i], guest))
          n++;
      return n;
    endfunction
  endclass

  // ==========================================================================
  // Save image
  // ==========================================================================

  class lmse_bit_stream;
    bit bits [$];

    function void put(bit [31:0] value, int width);
      for (int i = 0; i < width; i++)
        bits.push_back(value[i]);
    endfunction

    function int lines();
      return (bits.size() + 255) / 256;
    endfunction

    function line_t line(int n);
      line_t result = '0;
      for (int i = 0; i < 256; i++)
        if (256*n + i < bits.size())
          result[i] = bits[256*n + i];
      return result;
    endfunction
  endclass

  class lmse_image;
    image_t    lines;
    int        dom_count;
    int        dev_count;
    bit [7:0]  guest;

    // stream bit position of each kept entry's payload, by entry id
    int        payload_bit [int];

    function int size();
      return lines.size();
    endfunction

    function bit [63:0] result_fields();
      return {4'h0, 12'(dev_count), 6'h0, 10'(dom_count), 7'h0, 9'(lines.size()), guest, 8'h0};
    endfunction
  endclass

  function automatic lmse_image build_image(lmse_tables tables, bit [7:0] guest);
    lmse_image      image  = new();
    lmse_bit_stream stream = new();
    line_t          line;
    int             n;

    image.guest = guest;

    // domain map groups
    for (int row = 0; row < 256; row++) begin
      bit [7:0] mask = 0;
      for (int bank = 0; bank < 2; bank++)
        mask[bank] = kept(tables.entry[2048 + 2*row + bank], guest);
      if (mask != 0) begin
        stream.put({16'h0, 8'(row), mask}, 16);
        for (int bank = 0; bank < 2; bank++)
          if (mask[bank]) begin
            image.payload_bit[2048 + 2*row + bank] = stream.bits.size();
            stream.put({9'h0, tables.entry[2048 + 2*row + bank][22:0]}, 24);
            image.dom_count++;
          end
      end
    end
    stream.put(0, 16);

    // device map groups
    for (int row = 0; row < 256; row++) begin
      bit [7:0] mask = 0;
      for (int bank = 0; bank < 8; bank++)
        mask[bank] = kept(tables.entry[8*row + bank], guest);
      if (mask != 0) begin
        stream.put({16'h0, 8'(row), mask}, 16);
        for (int bank = 0; bank < 8; bank++)
          if (mask[bank]) begin
            image.payload_bit[8*row + bank] = stream.bits.size();
            stream.put({9'h0, tables.entry[8*row + bank][22:0]}, 24);
            image.dev_count++;
          end
      end
    end
    stream.put(0, 16);

    // header and context
    line = '0;
    line[31:0]  = IMAGE_MAGIC;
    line[39:32] = 8'd1;
    line[47:40] = guest;
    image.lines.push_back(line);
    for (int w = 0; w < 4; w++)
      line[64*w +: 64] = tables.ctx[guest][w];
    image.lines.push_back(line);

    // record stream
    for (int i = 0; i < stream.lines(); i++)
      image.lines.push_back(stream.line(i));

    // trailer
    n = image.lines.size() + 1;
    line = '0;
    line[31:0]    = TRAILER_MAGIC;
    line[47:32]   = 16'(n);
    line[63:48]   = 16'(image.dom_count);
    line[79:64]   = 16'(image.dev_count);
    line[255:224] = crc32c_lines(image.lines, n - 1);
    image.lines.push_back(line);
    return image;
  endfunction

  // Recompute the trailer after a test has edited an image.
  function automatic void reseal_image(lmse_image image, int dom_count, int dev_count);
    int n = image.lines.size();
    image.lines[n-1][47:32]   = 16'(n);
    image.lines[n-1][63:48]   = 16'(dom_count);
    image.lines[n-1][79:64]   = 16'(dev_count);
    image.lines[n-1][255:224] = crc32c_lines(image.lines, n - 1);
  endfunction

  // ==========================================================================
  // Restore
  // ==========================================================================

  typedef struct {
    int        id;
    bit [22:0] payload;
  } record_t;

  class lmse_parse;
    bit        crc_bad;
    bit        format_bad;
    record_t   records [$];
    bit [63:0] ctx [4];
  endclass

  function automatic bit [31:0] stream_field(image_t lines, int n, int position, int width, ref bit overrun);
    bit [31:0] value = 0;
    for (int i = 0; i < width; i++) begin
      int k = position + i;
      if (k >= 256 * (n - 3)) begin
        overrun = 1;
        return value;
      end
      value[i] = lines[2 + k / 256][k % 256];
    end
    return value;
  endfunction

  function automatic bit [22:0] stream_payload(image_t lines, int position);
    bit [22:0] value = 0;
    for (int i = 0; i < 23; i++)
      value[i] = lines[2 + (position + i) / 256][(position + i) % 256];
    return value;
  endfunction

  // Checks of the verify pass.
  function automatic lmse_parse parse_image(image_t lines, int n);
    lmse_parse result = new();
    int        position = 0;
    int        counts [2] = '{0, 0};
    bit        overrun = 0;

    if (n < MIN_LINES || n > MAX_LINES || lines.size() < n) begin
      result.format_bad = 1;
      return result;
    end

    if (lines[0][31:0] != IMAGE_MAGIC || lines[0][39:32] != 8'd1)
      result.format_bad = 1;
    if (lines[n-1][31:0] != TRAILER_MAGIC || lines[n-1][47:32] != 16'(n))
      result.format_bad = 1;
    if (lines[n-1][255:224] != crc32c_lines(lines, n - 1))
      result.crc_bad = 1;
    for (int w = 0; w < 4; w++)
      result.ctx[w] = lines[1][64*w +: 64];

    // two map phases, each closed by an end header
    for (int phase = 0; phase < 2 && !overrun; phase++) begin
      forever begin
        bit [15:0] header = 16'(stream_field(lines, n, position, 16, overrun));
        if (overrun)
          break;
        position += 16;
        if (header[7:0] == 0) begin
          if (header[15:8] != 0)
            result.format_bad = 1;
          break;
        end
        if (phase == 0 && header[7:2] != 0)
          result.format_bad = 1;
        for (int bank = 0; bank < 8; bank++)
          if (header[bank]) begin
            record_t record;
            void'(stream_field(lines, n, position, 24, overrun));
            if (overrun)
              break;
            record.id      = phase == 0 ? 2048 + 2*header[15:8] + bank : 8*header[15:8] + bank;
            record.payload = stream_payload(lines, position);
            result.records.push_back(record);
            counts[phase]++;
            position += 24;
          end
        if (overrun)
          break;
      end
    end
    if (overrun)
      result.format_bad = 1;

    // nothing after the device end header
    for (int k = position; k < 256 * (n - 3); k++)
      if (lines[2 + k / 256][k % 256])
        result.format_bad = 1;

    if (lines[n-1][63:48] != 16'(counts[0]) || lines[n-1][79:64] != 16'(counts[1]))
      result.format_bad = 1;
    return result;
  endfunction

  // Expected tables after a restore. A write-pass error leaves each written
  // entry either unwritten or invalidated, and the context old or new.
  class lmse_restore_outcome;
    int         status [$];
    lmse_tables tables;
    bit [31:0]  alternate [int];
    bit [63:0]  ctx_new [4];
    bit         ctx_either;
  endclass

  function automatic lmse_restore_outcome restore_outcome(
      lmse_tables prior, image_t verify_lines, image_t write_lines, int n, bit [7:0] target,
      bit verify_failure, bit write_failure);
    lmse_restore_outcome outcome = new();
    lmse_parse           verify;
    lmse_parse           written;

    outcome.tables = prior.copy();
    if (n < MIN_LINES || n > MAX_LINES) begin
      outcome.status.push_back(RST_FORMAT);
      return outcome;
    end
    if (verify_failure)
      return outcome;

    verify = parse_image(verify_lines, n);
    if (verify.crc_bad)
      outcome.status.push_back(RST_CRC);
    if (verify.format_bad)
      outcome.status.push_back(RST_FORMAT);
    if (outcome.status.size() != 0)
      return outcome;

    written = parse_image(write_lines, n);
    if (!write_failure && !written.crc_bad && !written.format_bad) begin
      outcome.status.push_back(RST_DONE);
      foreach (written.records[i])
        outcome.tables.entry[written.records[i].id] = {1'b1, target, written.records[i].payload};
      outcome.tables.ctx[target] = written.ctx;
      return outcome;
    end

    // write-pass error: every entry of the target is zero at the end
    outcome.status.push_back(RST_WRITE_ERROR);
    foreach (outcome.tables.entry[i])
      if (kept(outcome.tables.entry[i], target))
        outcome.tables.entry[i] = 0;
    foreach (verify.records[i]) begin
      int id = verify.records[i].id;
      if (outcome.tables.entry[id] != 0)
        outcome.alternate[id] = 0;
    end
    outcome.ctx_new    = written.ctx;
    outcome.ctx_either = 1;
    return outcome;
  endfunction

  // ==========================================================================
  // Dirty filter and log ring
  // ==========================================================================

  localparam int EVENT_DISABLED = 0;
  localparam int EVENT_HIT      = 1;
  localparam int EVENT_LOGGED   = 2;
  localparam int EVENT_DROPPED  = 3;
  localparam int EVENT_UNKNOWN  = 4;  // outcome not modelled

  function automatic int filter_set(bit [7:0] guest, bit [39:0] page);
    return int'(guest[6:0] ^ page[6:0] ^ page[13:7]);
  endfunction

  class lmse_log;
    // filter
    bit        way_valid [128][4];
    bit [47:0] way_tag   [128][4];
    int        way_next  [128];

    // registers
    bit [63:0] enable [4];
    bit [47:0] base;
    int        size_field;
    longint    head;

    // ring
    longint    reserve;
    bit [63:0] entries   [longint];
    bit        written   [longint];
    bit        lost      [longint];
    longint    drop_count;
    bit        overflow;
    bit        write_error;
    bit        axi_reset;
    bit        drop_count_exact;

    function void clear_filter();
      foreach (way_valid[s, w])
        way_valid[s][w] = 0;
      foreach (way_next[s])
        way_next[s] = 0;
    endfunction

    function void reset_pointers();
      reserve = 0;
      head    = 0;
      entries.delete();
      written.delete();
      lost.delete();
    endfunction

    function void reset();
      clear_filter();
      foreach (enable[i])
        enable[i] = 0;
      base             = 0;
      size_field       = 10;
      drop_count       = 0;
      overflow         = 0;
      write_error      = 0;
      axi_reset        = 0;
      drop_count_exact = 1;
      reset_pointers();
    endfunction

    function new();
      reset();
    endfunction

    function longint ring_entries();
      int bits = size_field < 2 ? 2 : (size_field > 20 ? 20 : size_field);
      return longint'(1) << bits;
    endfunction

    function bit enabled(bit [7:0] guest);
      return enable[guest[7:6]][guest[5:0]];
    endfunction

    function int event_in(bit [7:0] guest, bit [39:0] page);
      int set = filter_set(guest, page);
      if (!enabled(guest))
        return EVENT_DISABLED;
      for (int w = 0; w < 4; w++)
        if (way_valid[set][w] && way_tag[set][w] == {guest, page})
          return EVENT_HIT;
      // pointers are 32-bit free-running counts
      if (longint'(32'(reserve - head)) >= ring_entries()) begin
        drop_count++;
        overflow = 1;
        return EVENT_DROPPED;
      end
      way_valid[set][way_next[set]] = 1;
      way_tag[set][way_next[set]]   = {guest, page};
      way_next[set]                 = (way_next[set] + 1) % 4;
      entries[reserve] = {reserve[15:0], guest, page};
      reserve++;
      return EVENT_LOGGED;
    endfunction

    function longint slot_address(longint pointer);
      return longint'(base) + 8 * (pointer % ring_entries());
    endfunction

    // Pointer of a written entry from its 16 low bits.
    function longint pointer_of(bit [15:0] low);
      longint pointer = (reserve & ~longint'(16'hFFFF)) | longint'(low);
      if (pointer >= reserve)
        pointer -= 65536;
      return pointer;
    endfunction
  endclass

  // ==========================================================================
  // Quiesce
  // ==========================================================================

  class lmse_quiesce;
    int       state;
    bit [7:0] guest;
    bit       seen [4];
    bit       protocol_error;

    // request of the last command: offered on the link, and taken
    bit       offered;
    bit       taken;

    // conditions still owed by a stop that timed out
    bit [7:0] owed_guest;
    bit       owed [4];
    bit       owed_taken;

    function void reset();
      state          = QS_IDLE;
      guest          = 0;
      owed_guest     = 0;
      protocol_error = 0;
      offered        = 0;
      taken          = 0;
      owed_taken     = 0;
      foreach (seen[i]) begin
        seen[i] = 0;
        owed[i] = 0;
      end
    endfunction

    function new();
      reset();
    endfunction

    function bit running();
      return state == QS_STOPPING || state == QS_DRAINING || state == QS_RESUMING;
    endfunction

    function bit owes();
      return owed[QMSG_FETCH] || owed[QMSG_INVALIDATE] || owed[QMSG_EVENTS];
    endfunction

    // A stop that owes messages but has not been taken is still on the link
    function bit owed_on_link();
      return owes() && !owed_taken;
    endfunction

    function int command(bit [3:0] opcode, bit [7:0] target);
      if (running())
        return ST_BUSY;
      guest   = target;
      offered = 0;
      taken   = 0;
      foreach (seen[i])
        seen[i] = 0;
      state = opcode == OP_QUIESCE ? QS_STOPPING : QS_RESUMING;
      return ST_OK;
    endfunction

    // A stop never offered is withdrawn and owes nothing. One offered owes
    // the conditions that had not arrived, and stays on the link until
    // taken.
    function void time_out();
      state = QS_TIMEOUT;
      if (!offered)
        return;
      owed_guest = guest;
      owed_taken = taken;
      for (int c = QMSG_FETCH; c <= QMSG_EVENTS; c++)
        owed[c] = !seen[c];
    endfunction

    // Transfer of a request, after the messages taken at the same edge
    function void transfer();
      if (owed_on_link())
        owed_taken = 1;
      else
        taken = 1;
    endfunction

    // Returns 1 when the three conditions are complete. A message answers
    // a request only once that request has been taken.
    function bit message(int code, bit [7:0] from);
      if (code != QMSG_RESUMED && from == owed_guest && owed[code]) begin
        if (owed_taken)
          owed[code] = 0;
        else
          protocol_error = 1;
        return 0;
      end
      if (from != guest || !taken) begin
        protocol_error = 1;
        return 0;
      end
      if (code == QMSG_RESUMED) begin
        if (state == QS_RESUMING)
          state = QS_RESUMED;
        else
          protocol_error = 1;
        return 0;
      end
      if (state != QS_STOPPING || seen[code]) begin
        protocol_error = 1;
        return 0;
      end
      seen[code] = 1;
      if (seen[QMSG_FETCH] && seen[QMSG_INVALIDATE] && seen[QMSG_EVENTS]) begin
        state = QS_DRAINING;
        return 1;
      end
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Register windows
  // ==========================================================================

  // A REG_WRITE of RESTORE_BASE or RESTORE_LINES decided in the restore
  // window, or of LOG_BASE or LOG_SIZE decided in the log window, is
  // answered BUSY and changes nothing.
  localparam int WINDOW_CLOSED = 0;
  localparam int WINDOW_OPEN   = 1;
  localparam int WINDOW_EITHER = 2;

  function automatic bit restore_register(bit [7:0] address);
    return address == REG_RESTORE_BASE || address == REG_RESTORE_LINES;
  endfunction

  function automatic bit log_register(bit [7:0] address);
    return address == REG_LOG_BASE || address == REG_LOG_SIZE;
  endfunction

  // Status of a write whose decision may fall in any cycle of states
  function automatic int window_status(int states [$]);
    bit open   = 1;
    bit closed = 1;
    foreach (states[i]) begin
      open   &= states[i] == WINDOW_OPEN;
      closed &= states[i] == WINDOW_CLOSED;
    end
    if (states.size() == 0)
      return ST_ANY;
    return open ? ST_BUSY : (closed ? ST_OK : ST_ANY);
  endfunction

  // Part of the log window that an event holds in the cycle that begins
  // one or two edges after the edge that accepted it. Only an event that
  // reserves an entry, one that missed with room in the ring, holds the
  // second.
  function automatic int event_window(int outcome, int edges);
    if (outcome == EVENT_UNKNOWN)
      return WINDOW_EITHER;
    if (outcome == EVENT_DISABLED)
      return WINDOW_CLOSED;
    if (edges == 1 || outcome == EVENT_LOGGED)
      return WINDOW_OPEN;
    return WINDOW_CLOSED;
  endfunction

  // Log window of one cycle: events accepted one and two edges before it,
  // and the reserve pointer against the tail as it may stand in that
  // cycle, counting write responses up to two edges before it or up to its
  // own edge
  function automatic int log_window_state(int pending [2], bit busy_strict, bit busy_loose);
    int busy = busy_strict && busy_loose ? WINDOW_OPEN : (!busy_strict && !busy_loose ? WINDOW_CLOSED : WINDOW_EITHER);
    if (pending[0] == WINDOW_OPEN || pending[1] == WINDOW_OPEN)
      return WINDOW_OPEN;
    if (pending[0] == WINDOW_EITHER || pending[1] == WINDOW_EITHER)
      return busy == WINDOW_OPEN ? WINDOW_OPEN : WINDOW_EITHER;
    return busy;
  endfunction

  // Restore window of one RESTORE answered OK. It opens after that RESTORE's
  // decision, so every later request in request order is inside until
  // RESTORE_RESULT takes the final status. Reads of RESTORE_RESULT bound the
  // closing cycle: one decided no earlier than running_low saw the restore
  // running, one decided no later than final_high saw its final status.
  class lmse_restore_window;
    bit     one_cycle    = 0;
    longint running_low  = -1;
    longint final_high   = -1;

    function void observe(int status, longint low, longint high);
      if (status == RST_VERIFY || status == RST_WRITE) begin
        if (low > running_low)
          running_low = low;
      end else if (status >= RST_DONE && status <= RST_WRITE_ERROR) begin
        if (final_high < 0 || high < final_high)
          final_high = high;
      end
    endfunction

    function bit closed();
      return one_cycle || final_high >= 0;
    endfunction

    // status of a write decided between low and high, ST_ANY if unknown
    function int status_of(longint low, longint high);
      if (one_cycle)
        return ST_OK;
      if (high <= running_low)
        return ST_BUSY;
      if (final_high >= 0 && low >= final_high)
        return ST_OK;
      return ST_ANY;
    endfunction
  endclass

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic bit [63:0] register_mask(bit [7:0] address);
    case (address)
      REG_SAVE_BASE, REG_RESTORE_BASE, REG_LOG_BASE: return 64'h0000_FFFF_FFFF_FFE0;
      REG_RESTORE_LINES:                             return 64'h1FF;
      REG_QUIESCE_TIMEOUT:                           return 64'hFF_FFFF;
      8'h08, 8'h09, 8'h0A, 8'h0B:                    return '1;
      REG_LOG_SIZE:                                  return 64'h1F;
      REG_LOG_HEAD:                                  return 64'hFFFF_FFFF;
      default:                                       return 0;
    endcase
  endfunction

  function automatic bit register_writable(bit [7:0] address);
    return register_mask(address) != 0 || address == REG_QUIESCE_RESULT || address == REG_LOG_STATUS;
  endfunction

  function automatic bit [63:0] register_reset(bit [7:0] address);
    case (address)
      REG_QUIESCE_TIMEOUT: return 64'hFF_FFFF;
      REG_LOG_SIZE:        return 64'd10;
      default:             return 0;
    endcase
  endfunction

endpackage
