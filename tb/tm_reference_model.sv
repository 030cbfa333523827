// Chapala-TM reference model

`timescale 1ns / 1ps

package tm_reference_model;

  localparam int NUM_QUEUES = 256;
  localparam int NUM_TCONTS = 32;
  localparam int NUM_ENTRIES = 128;
  localparam int NUM_DESCRIPTORS = 1024;
  localparam int QUANTUM_FLOOR = 16392;
  localparam int GPON_MAX_PAYLOAD = 4095;
  localparam int THRESHOLD_RESET = 2047;
  localparam logic [11:0] HEC_POLYNOMIAL = 12'h539;

  typedef enum int {
    OUTCOME_QUEUED,
    OUTCOME_MISS,
    OUTCOME_LENGTH,
    OUTCOME_PORT,
    OUTCOME_TAIL,
    OUTCOME_FULL
  } outcome_t;

  typedef enum int {
    STATE_PENDING,
    STATE_SENDING,
    STATE_SENT,
    STATE_DROPPED
  } descriptor_state_t;

  typedef struct {
    logic [17:0] handle;
    int          length;
    int          port;
    int          sent;
  } entry_t;

  // One accepted descriptor as the scoreboard sees it
  typedef struct {
    logic [17:0]       handle;
    int                length;
    int                port;
    int                queue;
    outcome_t          outcome;
    descriptor_state_t state;
    int                sent;
    bit                exact;
    bit                must_drop;
    bit                maybe_lost;
    bit                lost;
    bit                should_be_gone;
    int                gone_by;
    realtime           accept_time;
  } record_t;

  // Field access of a fragment command
  function automatic int cmd_payload(logic [127:0] c);
    return int'(c[31:18]);
  endfunction

  function automatic int cmd_offset(logic [127:0] c);
    return int'(c[45:32]);
  endfunction

  function automatic int cmd_pad(logic [127:0] c);
    return int'(c[17:15]);
  endfunction

  function automatic int cmd_tcont(logic [127:0] c);
    return int'(c[14:10]);
  endfunction

  function automatic int cmd_queue(logic [127:0] c);
    return int'(c[9:2]);
  endfunction

  function automatic logic [17:0] cmd_handle(logic [127:0] c);
    return c[63:46];
  endfunction

  // HEC over the top bits of a header, MSB first
  function automatic logic [12:0] hec(logic [63:0] bits, int count);
    logic [11:0] remainder;
    logic        feedback;
    logic        parity;
    remainder = '0;
    parity = 1'b0;
    for (int i = 63; i > 63 - count; i--) begin
      feedback = bits[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) remainder = remainder ^ HEC_POLYNOMIAL;
      parity = parity ^ bits[i];
    end
    parity = parity ^ (^remainder);
    return {remainder, parity};
  endfunction

  function automatic logic [63:0] xgem_header(int payload, int port, bit last_fragment);
    logic [63:0] header;
    header = '0;
    header[63:50] = payload[13:0];
    header[47:32] = port[15:0];
    header[13] = last_fragment;
    header[12:0] = hec(header, 51);
    return header;
  endfunction

  function automatic logic [63:0] gem_header(int payload, int port, bit last_fragment);
    logic [63:0] header;
    header = '0;
    header[63:52] = payload[11:0];
    header[51:40] = port[11:0];
    header[39:37] = last_fragment ? 3'b001 : 3'b000;
    header[36:24] = hec(header, 27);
    return header;
  endfunction

  function automatic int round_up4(int bytes);
    return (bytes + 3) / 4 * 4;
  endfunction

  function automatic int frame_bytes(bit xgs, int remaining);
    if (xgs) return 8 + ((round_up4(remaining) > 8) ? round_up4(remaining) : 8);
    return 5 + ((remaining < GPON_MAX_PAYLOAD) ? remaining : GPON_MAX_PAYLOAD);
  endfunction

  function automatic int smallest_frame(bit xgs);
    return xgs ? 16 : 9;
  endfunction

  function automatic logic [127:0] make_command(bit xgs, logic [17:0] handle, int offset, int payload, int pad,
                                                int tcont, int queue, int port, bit last_fragment,
                                                bit last_command);
    logic [127:0] c;
    c[127:64] = xgs ? xgem_header(payload, port, last_fragment) : gem_header(payload, port, last_fragment);
    c[63:46] = handle;
    c[45:32] = offset[13:0];
    c[31:18] = payload[13:0];
    c[17:15] = pad[2:0];
    c[14:10] = tcont[4:0];
    c[9:2] = queue[7:0];
    c[1] = last_fragment;
    c[0] = last_command;
    return c;
  endfunction

  function automatic logic [127:0] empty_command(int tcont);
    logic [127:0] c;
    c = '0;
    c[14:10] = tcont[4:0];
    c[0] = 1'b1;
    return c;
  endfunction

  // Fields that the specification fixes for an empty allocation
  function automatic logic [127:0] empty_command_mask();
    logic [127:0] m;
    m = '0;
    m[127:64] = '1;
    m[63:46] = '1;
    m[31:18] = '1;
    m[14:10] = '1;
    m[0] = 1'b1;
    return m;
  endfunction

  function automatic string outcome_name(outcome_t o);
    case (o)
      OUTCOME_QUEUED: return "queued";
      OUTCOME_MISS: return "miss";
      OUTCOME_LENGTH: return "length";
      OUTCOME_PORT: return "port";
      OUTCOME_TAIL: return "tail";
      default: return "full";
    endcase
  endfunction

  class tm_model;

    int errors;
    int error_limit;
    bit error_kinds[string];
    bit mode_xgs;

    // register map
    bit       entry_valid[NUM_ENTRIES];
    int       entry_queue[NUM_ENTRIES];
    int       entry_port[NUM_ENTRIES];
    int       threshold[NUM_QUEUES];
    int       queue_class[NUM_QUEUES];
    int       quantum[NUM_QUEUES];

    // exact queue state of the T-CONTs marked exact
    bit       exact[NUM_TCONTS];
    entry_t   fifo[NUM_QUEUES][$];
    longint   deficit[NUM_QUEUES];
    int       used;

    // statistics from the outcomes seen at the ports
    longint   tx_packets[NUM_QUEUES];
    longint   tx_bytes[NUM_QUEUES];
    longint   dropped[NUM_QUEUES];
    int       dropped_unseen[NUM_QUEUES];
    int       unseen_miss;
    int       unseen_length;
    int       unseen_port;
    longint   drop_miss;
    longint   drop_length;
    longint   drop_port;
    longint   alloc_errors;
    bit       stats_uncertain;

    // scoreboard of accepted descriptors
    record_t  records[$];
    int       by_handle[logic [17:0]];
    int       queue_order[NUM_QUEUES][$];
    logic [17:0] expected_drops[$];

    // allocation in progress
    logic [127:0] expected[$];
    int       expected_drops_alloc[$];
    int       occupancy_prefix[$];
    int       rounds_before[$];

    int       commands_seen;
    int       drops_seen;
    int       accepted;

    function new();
      error_limit = 20;
      mode_xgs = 1'b1;
      reset_all();
    endfunction

    // Print the first errors, then the first of each kind
    function void fail(string message);
      string kind;
      kind = "";
      for (int i = 0; i < message.len() && kind.len() < 40; i++)
        if (message[i] < "0" || message[i] > "9") kind = {kind, string'(message[i])};
      errors++;
      if (errors <= error_limit || !error_kinds.exists(kind)) $display("ERROR %0t ns: %s", $realtime, message);
      error_kinds[kind] = 1'b1;
    endfunction

    // Core reset: every register, queue and statistic returns to reset
    function void reset_all();
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        entry_valid[i] = 1'b0;
        entry_queue[i] = 0;
        entry_port[i] = 0;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        threshold[q] = THRESHOLD_RESET;
        queue_class[q] = 0;
        quantum[q] = 0;
        fifo[q].delete();
        deficit[q] = 0;
        tx_packets[q] = 0;
        tx_bytes[q] = 0;
        dropped[q] = 0;
        dropped_unseen[q] = 0;
        queue_order[q].delete();
      end
      for (int t = 0; t < NUM_TCONTS; t++) exact[t] = 1'b1;
      used = 0;
      drop_miss = 0;
      drop_length = 0;
      drop_port = 0;
      alloc_errors = 0;
      unseen_miss = 0;
      unseen_length = 0;
      unseen_port = 0;
      stats_uncertain = 1'b0;
      expected_drops.delete();
      expected.delete();
      // descriptors held at a core reset are lost and never come back
      foreach (records[i]) begin
        if (records[i].state == STATE_PENDING || records[i].state == STATE_SENDING) records[i].lost = 1'b1;
      end
    endfunction

    // Switch reset: descriptors in the FIFO and handles in the drop return may vanish
    function void switch_reset();
      foreach (records[i]) begin
        if (records[i].state == STATE_PENDING && !records[i].lost) begin
          records[i].maybe_lost = 1'b1;
          stats_uncertain = 1'b1;
        end
      end
    endfunction

    // Register writes as the model keeps them
    function void write_register(int address, logic [31:0] data);
      int index;
      if (address >= 'h1000 && address < 'h1000 + 4 * NUM_ENTRIES) begin
        index = (address - 'h1000) / 4;
        entry_valid[index] = data[31];
        entry_queue[index] = int'(data[23:16]);
        entry_port[index] = int'(data[15:0]);
      end else if (address >= 'h2000 && address < 'h2000 + 4 * NUM_QUEUES) begin
        index = (address - 'h2000) / 4;
        threshold[index] = int'(data[10:0]);
        queue_class[index] = int'(data[17:16]);
      end else if (address >= 'h3000 && address < 'h3000 + 4 * NUM_QUEUES) begin
        index = (address - 'h3000) / 4;
        quantum[index] = int'(data[16:0]);
      end
    endfunction

    function logic [31:0] register_value(int address);
      int index;
      logic [31:0] value;
      value = '0;
      if (address == 'h0000) value = 32'h43544D01;
      else if (address == 'h0010) value = drop_miss[31:0];
      else if (address == 'h0014) value = drop_length[31:0];
      else if (address == 'h0018) value = drop_port[31:0];
      else if (address == 'h001C) value = alloc_errors[31:0];
      else if (address >= 'h1000 && address < 'h1000 + 4 * NUM_ENTRIES) begin
        index = (address - 'h1000) / 4;
        value[31] = entry_valid[index];
        value[23:16] = entry_queue[index][7:0];
        value[15:0] = entry_port[index][15:0];
      end else if (address >= 'h2000 && address < 'h2000 + 4 * NUM_QUEUES) begin
        index = (address - 'h2000) / 4;
        value[10:0] = threshold[index][10:0];
        value[17:16] = queue_class[index][1:0];
      end else if (address >= 'h3000 && address < 'h3000 + 4 * NUM_QUEUES) begin
        index = (address - 'h3000) / 4;
        value[16:0] = quantum[index][16:0];
      end else if (address >= 'h4000 && address < 'h4000 + 16 * NUM_QUEUES) begin
        index = (address - 'h4000) / 16;
        case (address % 16)
          0: value[19:0] = tx_packets[index][19:0];
          4: value[27:0] = tx_bytes[index][27:0];
          8: value[15:0] = dropped[index][15:0];
          default: value = '0;
        endcase
      end else if (address >= 'h5000 && address < 'h5000 + 4 * NUM_TCONTS) begin
        index = (address - 'h5000) / 4;
        value[23:0] = occupancy(index);
      end
      return value;
    endfunction

    // Classification: lowest matching valid entry
    function outcome_t classify(int length, int port, output int queue);
      queue = -1;
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        if (entry_valid[i] && entry_port[i] == port) begin
          queue = entry_queue[i];
          break;
        end
      end
      if (queue < 0) return OUTCOME_MISS;
      if (length == 0) return OUTCOME_LENGTH;
      if (!mode_xgs && port > GPON_MAX_PAYLOAD) return OUTCOME_PORT;
      return OUTCOME_QUEUED;
    endfunction

    // Descriptor taken at the switch port
    function void accept(logic [17:0] handle, int length, int port, realtime now);
      record_t r;
      int queue;
      int tcont;
      r.handle = handle;
      r.length = length;
      r.port = port;
      r.outcome = classify(length, port, queue);
      r.queue = queue;
      r.state = STATE_PENDING;
      r.sent = 0;
      r.exact = 1'b0;
      r.must_drop = 1'b0;
      r.maybe_lost = 1'b0;
      r.lost = 1'b0;
      r.should_be_gone = 1'b0;
      r.gone_by = -1;
      r.accept_time = now;
      accepted++;
      if (by_handle.exists(handle) && !records[by_handle[handle]].lost &&
          (records[by_handle[handle]].state == STATE_PENDING || records[by_handle[handle]].state == STATE_SENDING))
        fail($sformatf("bench reused handle %05h while it is outstanding", handle));
      if (r.outcome == OUTCOME_QUEUED) begin
        tcont = queue / 8;
        if (exact[tcont]) begin
          r.exact = 1'b1;
          if (fifo[queue].size() >= threshold[queue]) r.outcome = OUTCOME_TAIL;
          else if (used >= NUM_DESCRIPTORS) r.outcome = OUTCOME_FULL;
          else begin
            fifo[queue].push_back('{handle: handle, length: length, port: port, sent: 0});
            used++;
          end
        end
      end
      if (r.outcome != OUTCOME_QUEUED) r.must_drop = 1'b1;
      records.push_back(r);
      by_handle[handle] = records.size() - 1;
      if (queue >= 0 && r.outcome != OUTCOME_MISS && r.outcome != OUTCOME_LENGTH && r.outcome != OUTCOME_PORT)
        queue_order[queue].push_back(records.size() - 1);
    endfunction

    function int occupancy(int tcont);
      int total;
      total = 0;
      for (int q = tcont * 8; q < tcont * 8 + 8; q++)
        for (int i = 0; i < fifo[q].size(); i++) total += fifo[q][i].length - fifo[q][i].sent;
      return total;
    endfunction

    function int queued_descriptors();
      return used;
    endfunction

    // Bytes that any outstanding descriptor of the T-CONT may still hold
    function int occupancy_bound(int tcont);
      int total;
      total = 0;
      foreach (records[i]) begin
        if (records[i].lost || records[i].queue < 0 || records[i].queue / 8 != tcont) continue;
        if (records[i].state == STATE_PENDING || records[i].state == STATE_SENDING)
          total += records[i].length - records[i].sent;
      end
      return total;
    endfunction

    function bit tcont_backlogged(int tcont);
      for (int q = tcont * 8; q < tcont * 8 + 8; q++) if (fifo[q].size() > 0) return 1'b1;
      return 1'b0;
    endfunction

    function longint quantum_in_use(int queue);
      return (quantum[queue] > QUANTUM_FLOOR) ? quantum[queue] : QUANTUM_FLOOR;
    endfunction

    function bit eligible(int queue);
      if (fifo[queue].size() == 0) return 1'b0;
      return deficit[queue] >= frame_bytes(mode_xgs, fifo[queue][0].length - fifo[queue][0].sent);
    endfunction

    // Scheduler of one allocation of an exact T-CONT; fills expected[]
    function void schedule(int tcont, int grant);
      int left;
      int pointer[4];
      int chosen;
      int top_class;
      int candidate;
      int remaining;
      int frame;
      int payload;
      int pad;
      int rounds;
      bit last_fragment;
      entry_t head;
      left = grant;
      rounds = 0;
      expected.delete();
      occupancy_prefix.delete();
      rounds_before.delete();
      occupancy_prefix.push_back(occupancy(tcont));
      for (int c = 0; c < 4; c++) pointer[c] = tcont * 8;
      forever begin
        if (!tcont_backlogged(tcont)) break;
        if (left < smallest_frame(mode_xgs)) break;
        top_class = 4;
        for (int q = tcont * 8; q < tcont * 8 + 8; q++)
          if (fifo[q].size() > 0 && queue_class[q] < top_class) top_class = queue_class[q];
        chosen = -1;
        if (queue_class[pointer[top_class]] == top_class && eligible(pointer[top_class])) chosen = pointer[top_class];
        else begin
          for (int i = 1; i < 8; i++) begin
            candidate = tcont * 8 + (pointer[top_class] - tcont * 8 + i) % 8;
            if (queue_class[candidate] == top_class && eligible(candidate)) begin
              chosen = candidate;
              break;
            end
          end
        end
        if (chosen < 0) begin
          for (int q = tcont * 8; q < tcont * 8 + 8; q++)
            if (queue_class[q] == top_class && fifo[q].size() > 0) deficit[q] += quantum_in_use(q);
          rounds++;
          continue;
        end
        pointer[top_class] = chosen;
        head = fifo[chosen][0];

        // GPON pick drop of a port that only XGS can carry
        if (!mode_xgs && head.port > GPON_MAX_PAYLOAD) begin
          expected_drops.push_back(head.handle);
          void'(fifo[chosen].pop_front());
          used--;
          if (fifo[chosen].size() == 0) deficit[chosen] = 0;
          rounds++;
          continue;
        end

        remaining = head.length - head.sent;
        frame = frame_bytes(mode_xgs, remaining);
        pad = 0;
        if (frame <= left) begin
          payload = mode_xgs ? remaining : ((remaining < GPON_MAX_PAYLOAD) ? remaining : GPON_MAX_PAYLOAD);
          if (mode_xgs) pad = frame - 8 - remaining;
          else frame = 5 + payload;
        end else begin
          payload = mode_xgs ? ((left - 8) / 4 * 4) : (left - 5);
          frame = (mode_xgs ? 8 : 5) + payload;
        end
        last_fragment = (payload == remaining);
        expected.push_back(make_command(mode_xgs, head.handle, head.sent, payload, pad, tcont, chosen, head.port,
                                        last_fragment, 1'b0));
        rounds_before.push_back(rounds);
        rounds = 0;
        left -= frame;
        deficit[chosen] -= frame;
        fifo[chosen][0].sent += payload;
        if (last_fragment) begin
          void'(fifo[chosen].pop_front());
          used--;
          if (fifo[chosen].size() == 0) deficit[chosen] = 0;
        end
        occupancy_prefix.push_back(occupancy(tcont));
      end
      if (expected.size() == 0) expected.push_back(empty_command(tcont));
      else expected[expected.size() - 1][0] = 1'b1;
    endfunction

    // Checks on one taken command that hold in every run
    function void check_command(logic [127:0] c, int tcont, bit xgs, realtime now, output int frame);
      int payload;
      int offset;
      int pad;
      int index;
      int queue;
      logic [17:0] handle;
      logic [63:0] header;
      record_t r;
      payload = cmd_payload(c);
      offset = cmd_offset(c);
      pad = cmd_pad(c);
      handle = cmd_handle(c);
      queue = cmd_queue(c);
      frame = 0;
      commands_seen++;
      if (cmd_tcont(c) != tcont)
        fail($sformatf("command T-CONT %0d, allocation is for T-CONT %0d (cmd %032h)", cmd_tcont(c), tcont, c));
      if (payload == 0) begin
        if ((c & empty_command_mask()) != empty_command(tcont))
          fail($sformatf("empty command has fields set: %032h", c));
        return;
      end
      frame = (xgs ? 8 + payload + pad : 5 + payload);
      if (queue / 8 != tcont)
        fail($sformatf("command queue %0d is not in T-CONT %0d", queue, tcont));
      if (!by_handle.exists(handle)) begin
        fail($sformatf("command for unknown handle %05h (cmd %032h)", handle, c));
        return;
      end
      index = by_handle[handle];
      r = records[index];
      if (r.lost) fail($sformatf("handle %05h sent after a core reset cleared it", handle));
      if (r.state == STATE_SENT || r.state == STATE_DROPPED)
        fail($sformatf("handle %05h sent again after it ended (%s)", handle,
                       r.state == STATE_SENT ? "sent" : "dropped"));
      if (r.must_drop)
        fail($sformatf("handle %05h sent, expected a drop (%s)", handle, outcome_name(r.outcome)));
      if (r.should_be_gone)
        fail($sformatf("handle %05h (queue %0d) sent after allocation %0d of T-CONT %0d ended with grant left", handle,
                       queue, r.gone_by, tcont));
      if (r.queue != queue)
        fail($sformatf("handle %05h sent from queue %0d, classified to queue %0d", handle, queue, r.queue));
      if (offset != r.sent)
        fail($sformatf("handle %05h fragment offset %0d, expected %0d", handle, offset, r.sent));
      if (r.sent + payload > r.length)
        fail($sformatf("handle %05h overrun: offset %0d payload %0d length %0d", handle, offset, payload, r.length));
      if (c[1] != (r.sent + payload == r.length))
        fail($sformatf("handle %05h last-fragment bit %0b at offset %0d payload %0d length %0d", handle, c[1], offset,
                       payload, r.length));

      // fragment shape and padding
      if (xgs) begin
        if (c[1]) begin
          if (pad != frame_bytes(1'b1, payload) - 8 - payload)
            fail($sformatf("handle %05h pad %0d for payload %0d", handle, pad, payload));
        end else if (pad != 0 || payload % 4 != 0 || payload < 8)
          fail($sformatf("handle %05h XGS fragment payload %0d pad %0d", handle, payload, pad));
      end else begin
        if (pad != 0) fail($sformatf("handle %05h GPON command with pad %0d", handle, pad));
        if (payload > GPON_MAX_PAYLOAD) fail($sformatf("handle %05h GPON payload %0d", handle, payload));
        if (!c[1] && payload < 4) fail($sformatf("handle %05h GPON fragment payload %0d", handle, payload));
        if (r.port > GPON_MAX_PAYLOAD) fail($sformatf("handle %05h port %0d sent in GPON mode", handle, r.port));
      end

      // header and HEC
      header = xgs ? xgem_header(payload, r.port, c[1]) : gem_header(payload, r.port, c[1]);
      if (c[127:64] != header)
        fail($sformatf("handle %05h header %016h, expected %016h", handle, c[127:64], header));

      // order within the queue: every earlier descriptor has ended or was dropped
      for (int i = 0; i < queue_order[queue].size(); i++) begin
        int k;
        k = queue_order[queue][i];
        if (k == index) break;
        if (records[k].lost || records[k].maybe_lost) continue;
        if (records[k].state == STATE_SENDING)
          fail($sformatf("handle %05h sent while earlier handle %05h of queue %0d is part sent", handle,
                         records[k].handle, queue));
        else if (records[k].state == STATE_PENDING) records[k].must_drop = 1'b1;
      end

      records[index].sent += payload;
      records[index].state = (records[index].sent == r.length) ? STATE_SENT : STATE_SENDING;
      tx_bytes[queue] += payload;
      if (records[index].state == STATE_SENT) tx_packets[queue]++;
    endfunction

    // Handle returned on the drop port
    function void check_drop(logic [17:0] handle);
      int index;
      record_t r;
      drops_seen++;
      if (!by_handle.exists(handle)) begin
        fail($sformatf("drop of unknown handle %05h", handle));
        return;
      end
      index = by_handle[handle];
      r = records[index];
      if (r.lost) fail($sformatf("handle %05h returned after a core reset cleared it", handle));
      if (r.state != STATE_PENDING) begin
        fail($sformatf("handle %05h dropped in state %s", handle,
                       r.state == STATE_SENDING ? "part sent" : (r.state == STATE_SENT ? "sent" : "dropped")));
        return;
      end
      if (r.exact && r.outcome == OUTCOME_QUEUED) begin
        int position;
        position = -1;
        foreach (expected_drops[i]) if (expected_drops[i] == handle) position = i;
        if (position < 0) fail($sformatf("handle %05h (queue %0d) dropped, model queued it", handle, r.queue));
        else expected_drops.delete(position);
      end
      records[index].state = STATE_DROPPED;
      case (r.outcome)
        OUTCOME_MISS: drop_miss++;
        OUTCOME_LENGTH: drop_length++;
        OUTCOME_PORT: drop_port++;
        default: dropped[r.queue]++;
      endcase
    endfunction

    // Descriptors of a T-CONT that an allocation ending with grant left says are gone
    function int mark_gone(int tcont, realtime cutoff, int allocation);
      int count;
      count = 0;
      foreach (records[i]) begin
        if (records[i].queue < 0 || records[i].queue / 8 != tcont) continue;
        if (records[i].lost || records[i].maybe_lost || records[i].must_drop) continue;
        if (records[i].state != STATE_PENDING && records[i].state != STATE_SENDING) continue;
        if (records[i].accept_time >= cutoff) continue;
        if (records[i].state == STATE_SENDING)
          fail($sformatf("allocation of T-CONT %0d ended with grant left while handle %05h is part sent", tcont,
                         records[i].handle));
        records[i].should_be_gone = 1'b1;
        records[i].gone_by = allocation;
        count++;
      end
      return count;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (records[i])
        if (!records[i].lost && !records[i].maybe_lost &&
            (records[i].state == STATE_PENDING || records[i].state == STATE_SENDING)) count++;
      return count;
    endfunction

    function int outstanding_in_tcont(int tcont);
      int count;
      count = 0;
      foreach (records[i])
        if (!records[i].lost && !records[i].maybe_lost && records[i].queue >= 0 && records[i].queue / 8 == tcont &&
            !records[i].must_drop && (records[i].state == STATE_PENDING || records[i].state == STATE_SENDING))
          count++;
      return count;
    endfunction

    // Hand a T-CONT to the invariant checks while traffic is in flight
    function void set_traffic(int tcont);
      for (int q = tcont * 8; q < tcont * 8 + 8; q++) begin
        used -= fifo[q].size();
        fifo[q].delete();
        deficit[q] = 0;
      end
      foreach (records[i])
        if (records[i].queue >= 0 && records[i].queue / 8 == tcont) records[i].exact = 1'b0;
      exact[tcont] = 1'b0;
    endfunction

    // The exact model of a T-CONT starts again once it is empty, since empty queues have no deficit
    function void set_exact(int tcont);
      for (int q = tcont * 8; q < tcont * 8 + 8; q++) begin
        if (!exact[tcont]) begin
          fifo[q].delete();
          deficit[q] = 0;
        end
      end
      exact[tcont] = 1'b1;
    endfunction

    // Every accepted descriptor ended exactly once
    function void check_final();
      int unresolved;
      unresolved = 0;
      foreach (records[i]) begin
        if (records[i].lost) continue;
        if (records[i].state == STATE_PENDING && records[i].maybe_lost) begin
          case (records[i].outcome)
            OUTCOME_MISS: unseen_miss++;
            OUTCOME_LENGTH: unseen_length++;
            OUTCOME_PORT: unseen_port++;
            default: dropped_unseen[records[i].queue]++;
          endcase
          continue;
        end
        if (records[i].state == STATE_PENDING || records[i].state == STATE_SENDING) begin
          unresolved++;
          if (unresolved <= 5)
            fail($sformatf("handle %05h (queue %0d, %0d of %0d bytes sent) never ended", records[i].handle,
                           records[i].queue, records[i].sent, records[i].length));
        end
      end
      if (unresolved > 5) fail($sformatf("%0d descriptors never ended", unresolved));
      if (expected_drops.size() > 0)
        fail($sformatf("%0d predicted drops not returned, first handle %05h", expected_drops.size(),
                       expected_drops[0]));
    endfunction

  endclass

endpackage
