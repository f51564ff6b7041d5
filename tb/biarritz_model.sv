// Reference model of the delivery rules, with the packet and message records it works on
package biarritz_model_pkg;

  // Own generator, so that runs repeat even where the simulator reseeds $urandom
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function byte unsigned octet();
      bit [31:0] value;
      value = next();
      return value[7:0];
    endfunction
  endclass

  typedef byte unsigned byte_queue_t[$];
  typedef int int_queue_t[$];

  // DATA chunk flags
  localparam bit [7:0] FLAG_E = 8'h01;
  localparam bit [7:0] FLAG_B = 8'h02;
  localparam bit [7:0] FLAG_U = 8'h04;

  localparam bit [7:0] CHUNK_DATA = 8'd0;
  localparam bit [7:0] CHUNK_INIT = 8'd1;
  localparam bit [7:0] CHUNK_INIT_ACK = 8'd2;
  localparam bit [7:0] CHUNK_SACK = 8'd3;
  localparam bit [7:0] CHUNK_HEARTBEAT = 8'd4;
  localparam bit [7:0] CHUNK_SHUTDOWN = 8'd7;

  function automatic byte_queue_t random_bytes(tb_random rng, int length);
    byte_queue_t data;
    for (int i = 0; i < length; i++)
      data.push_back(rng.octet());
    return data;
  endfunction

  // A DATA chunk waiting to be bundled
  class chunk_t;
    bit [31:0] tsn;
    bit [15:0] sid;
    bit [15:0] ssn;
    bit [31:0] ppid;
    bit [7:0] flags;
    byte unsigned data[$];

    function int wire_bytes();
      return (16 + data.size() + 3) / 4 * 4;
    endfunction
  endclass

  // One SCTP packet on one context, as bytes on the wire
  class packet_t;
    int ctx;
    byte unsigned bytes[$];
    int data_chunks;
    int gap_after;

    function new(int ctx, tb_random rng);
      this.ctx = ctx;
      data_chunks = 0;
      gap_after = 0;
      for (int i = 0; i < 12; i++)
        bytes.push_back(rng.octet());
    endfunction

    function void put8(bit [7:0] value);
      bytes.push_back(value);
    endfunction

    function void put16(bit [15:0] value);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function void put32(bit [31:0] value);
      put16(value[31:16]);
      put16(value[15:0]);
    endfunction

    function void align();
      while (bytes.size() % 4 != 0)
        bytes.push_back(8'h00);
    endfunction

    // declared_length of -1 means the length of what is sent
    function void add_data(bit [31:0] tsn, bit [15:0] sid, bit [15:0] ssn, bit [31:0] ppid,
                           bit [7:0] flags, byte_queue_t user, int declared_length = -1);
      align();
      put8(CHUNK_DATA);
      put8(flags);
      put16(declared_length < 0 ? 16'(16 + user.size()) : 16'(declared_length));
      put32(tsn);
      put16(sid);
      put16(ssn);
      put32(ppid);
      foreach (user[i])
        bytes.push_back(user[i]);
      data_chunks++;
    endfunction

    function void add_chunk(chunk_t chunk);
      add_data(chunk.tsn, chunk.sid, chunk.ssn, chunk.ppid, chunk.flags, chunk.data);
    endfunction

    function void add_sack(bit [31:0] cumulative_ack);
      align();
      put8(CHUNK_SACK);
      put8(8'h00);
      put16(16'd16);
      put32(cumulative_ack);
      put32(32'h0001_0000);
      put16(16'd0);
      put16(16'd0);
    endfunction

    // extra_bytes adds a parameter after the fixed part, as a real INIT carries
    function void add_init(bit [31:0] initial_tsn, bit ack = 1'b0, int extra_bytes = 0);
      align();
      put8(ack ? CHUNK_INIT_ACK : CHUNK_INIT);
      put8(8'h00);
      put16(16'(20 + extra_bytes));
      put32(32'h1234_5678);
      put32(32'h0001_0000);
      put16(16'd8);
      put16(16'd8);
      put32(initial_tsn);
      for (int i = 0; i < extra_bytes; i++)
        put8(8'(i + 1));
    endfunction

    // any chunk given by its header, with filler after the four header bytes
    function void add_raw(bit [7:0] kind, bit [7:0] flags, bit [15:0] length, int body_bytes);
      align();
      put8(kind);
      put8(flags);
      put16(length);
      for (int i = 0; i < body_bytes; i++)
        put8(8'(8'hA0 + i));
    endfunction

    function void cut(int length);
      while (bytes.size() > length)
        void'(bytes.pop_back());
    endfunction

    function int beats();
      return (bytes.size() + 7) / 8;
    endfunction
  endclass

  // One beat for the ingress driver
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        first;
    logic        last;
    logic [5:0]  ctx;
    bit          idle;
    bit          measure;
    bit          latency;
    int          packet_id;
  } beat_t;

  // Builds traffic of every association and turns packets into beats
  class traffic;
    tb_random rng;
    beat_t beats[$];
    packet_t packet_table[int];
    int next_packet_id;
    int default_gap;
    bit [31:0] next_tsn [64];
    bit [15:0] next_ssn [64][8];
    chunk_t backlog [64][$];

    function new(tb_random rng);
      this.rng = rng;
      next_packet_id = 0;
      default_gap = 0;
      for (int c = 0; c < 64; c++)
        start_association(c, 32'h0);
    endfunction

    function void queue_idle(int cycles);
      beat_t beat;
      beat = '{default: '0};
      beat.idle = 1'b1;
      for (int i = 0; i < cycles; i++)
        beats.push_back(beat);
    endfunction

    // Lanes past the end and in_ctx after the first beat carry filler, which the block
    // must ignore.
    // open leaves in_last clear, so the next in_first ends the packet
    function void send(packet_t p, int gap = -1, bit measure = 1'b0, bit latency = 1'b0,
                       bit open = 1'b0);
      int total;
      int count;
      int id;
      beat_t beat;
      id = next_packet_id;
      next_packet_id++;
      packet_table[id] = p;
      p.gap_after = gap < 0 ? default_gap : gap;
      total = p.bytes.size();
      count = p.beats();
      for (int k = 0; k < count; k++) begin
        beat = '{default: '0};
        for (int lane = 0; lane < 8; lane++) begin
          if (8 * k + lane < total) begin
            beat.data[8 * lane +: 8] = p.bytes[8 * k + lane];
            beat.keep[lane] = 1'b1;
          end else begin
            beat.data[8 * lane +: 8] = 8'hE5;
          end
        end
        beat.first = k == 0;
        beat.last = k == count - 1 && !open;
        beat.ctx = k == 0 ? 6'(p.ctx) : 6'(p.ctx + 5 * k);
        beat.measure = measure;
        beat.latency = latency && k == count - 1;
        beat.packet_id = id;
        beats.push_back(beat);
      end
      queue_idle(gap < 0 ? default_gap : gap);
    endfunction

    // a beat with no in_first between packets
    function void send_stray_beat(logic [5:0] ctx);
      beat_t beat;
      beat = '{default: '0};
      beat.data = 64'h0000_0010_0300_0000;
      beat.keep = 8'hFF;
      beat.ctx = ctx;
      beat.packet_id = -1;
      beats.push_back(beat);
    endfunction

    // the same TSN always carries the same bytes, so a retransmission is identical
    function byte_queue_t payload(int ctx, bit [31:0] tsn, int length);
      tb_random local_rng;
      local_rng = new({16'(length), 16'(ctx), tsn});
      return random_bytes(local_rng, length);
    endfunction

    function bit [31:0] ppid_of(int ctx, bit [31:0] tsn);
      return {8'(ctx), 8'h5A, tsn[15:0]};
    endfunction

    function packet_t data_packet(int ctx, bit [31:0] tsn, int sid, int ssn, int length,
                                  bit [7:0] flags = FLAG_B | FLAG_E);
      packet_t p;
      p = new(ctx, rng);
      p.add_data(tsn, 16'(sid), 16'(ssn), ppid_of(ctx, tsn), flags, payload(ctx, tsn, length));
      return p;
    endfunction

    function void send_data(int ctx, bit [31:0] tsn, int sid, int ssn, int length,
                            bit [7:0] flags = FLAG_B | FLAG_E, int gap = -1);
      send(data_packet(ctx, tsn, sid, ssn, length, flags), gap);
    endfunction

    function void send_truncated(int ctx, bit [31:0] tsn, int sid, int ssn, int declared,
                                 int sent, int gap = -1);
      packet_t p;
      p = data_packet(ctx, tsn, sid, ssn, declared);
      p.cut(12 + 16 + sent);
      send(p, gap);
    endfunction

    function void send_init(int ctx, bit [31:0] initial_tsn, int gap = -1);
      packet_t p;
      p = new(ctx, rng);
      p.add_init(initial_tsn);
      send(p, gap);
    endfunction

    // a SACK travels on ctx and retires ctx ^ 1
    function void send_sack(int ctx, bit [31:0] ack, int gap = -1);
      packet_t p;
      p = new(ctx, rng);
      p.add_sack(ack);
      send(p, gap);
    endfunction

    function void start_association(int ctx, bit [31:0] initial_tsn);
      next_tsn[ctx] = initial_tsn;
      for (int sid = 0; sid < 8; sid++)
        next_ssn[ctx][sid] = 0;
      backlog[ctx].delete();
    endfunction

    function void send_inits(int first_ctx, int contexts, int gap = -1);
      for (int c = first_ctx; c < first_ctx + contexts; c++) begin
        start_association(c, rng.next());
        send_init(c, next_tsn[c], gap);
      end
    endfunction

    // one user message, split into fragments of at most fragment bytes, the last one
    // no shorter than last_minimum
    function void add_message(int ctx, int sid, int length, int fragment, bit unordered,
                              int last_minimum = 1);
      byte_queue_t data;
      int position;
      bit [15:0] ssn;
      bit [31:0] ppid;
      data = random_bytes(rng, length);
      ssn = unordered ? 16'(rng.next()) : next_ssn[ctx][sid];
      if (!unordered)
        next_ssn[ctx][sid]++;
      ppid = rng.next();
      position = 0;
      while (position < length) begin
        chunk_t chunk;
        int size;
        size = length - position > fragment ? fragment : length - position;
        if (length - position - size > 0 && length - position - size < last_minimum)
          size = length - position - last_minimum;
        chunk = new();
        chunk.tsn = next_tsn[ctx];
        next_tsn[ctx]++;
        chunk.sid = 16'(sid);
        chunk.ssn = ssn;
        chunk.ppid = ppid;
        chunk.flags = {5'b0, unordered, position == 0, position + size == length};
        for (int i = 0; i < size; i++)
          chunk.data.push_back(data[position + i]);
        backlog[ctx].push_back(chunk);
        position += size;
      end
    endfunction

    // one message with the given fragment sizes
    function void add_fragments(int ctx, int sid, bit [15:0] ssn, int_queue_t sizes);
      int total;
      int position;
      byte_queue_t data;
      bit [31:0] ppid;
      total = 0;
      foreach (sizes[i])
        total += sizes[i];
      data = random_bytes(rng, total);
      ppid = rng.next();
      position = 0;
      foreach (sizes[i]) begin
        chunk_t chunk;
        chunk = new();
        chunk.tsn = next_tsn[ctx];
        next_tsn[ctx]++;
        chunk.sid = 16'(sid);
        chunk.ssn = ssn;
        chunk.ppid = ppid;
        chunk.flags = {6'b0, i == 0, i == sizes.size() - 1};
        for (int k = 0; k < sizes[i]; k++)
          chunk.data.push_back(data[position + k]);
        position += sizes[i];
        backlog[ctx].push_back(chunk);
      end
    endfunction

    // many messages on a range of contexts, each in order on its stream
    function void plan_traffic(int first_ctx, int contexts, int messages, int min_length,
                               int max_length, int unordered_percent);
      for (int m = 0; m < messages; m++) begin
        int ctx;
        ctx = first_ctx + rng.range(0, contexts - 1);
        add_message(ctx, rng.range(0, 7), rng.range(min_length, max_length), 1452,
                    rng.chance(unordered_percent), 24);
      end
    endfunction

    // chunks of one backlog in one packet of at most 1,468 bytes of chunks
    function packet_t bundle(int ctx, int max_chunks, bit [31:0] sack_ack, bit with_sack);
      packet_t p;
      int used;
      p = new(ctx, rng);
      used = 0;
      if (with_sack) begin
        p.add_sack(sack_ack);
        used = 16;
      end
      while (backlog[ctx].size() > 0 && p.data_chunks < max_chunks
             && (p.data_chunks == 0 || used + backlog[ctx][0].wire_bytes() <= 1468)) begin
        used += backlog[ctx][0].wire_bytes();
        p.add_chunk(backlog[ctx].pop_front());
      end
      return p;
    endfunction

    function bit continues_message(int ctx);
      if (ctx < 0)
        return 1'b0;
      if (backlog[ctx].size() == 0)
        return 1'b0;
      return !backlog[ctx][0].flags[1];
    endfunction

    // Every backlog of a range of contexts, interleaved, with SACKs that acknowledge only
    // what was sent, so they retire nothing. Some neighbours are swapped.
    function void send_backlogs(int first_ctx, int contexts, bit measure,
                                int swap_percent = 0);
      bit [31:0] sent [64];
      int last_ctx;
      last_ctx = -1;
      for (int c = 0; c < 64; c++)
        sent[c] = next_tsn[c] - 1;
      for (int c = first_ctx; c < first_ctx + contexts; c++)
        if (backlog[c].size() > 0)
          sent[c] = backlog[c][0].tsn - 1;
      forever begin
        int ctx;
        int tries;
        packet_t p;
        bit any;
        any = 1'b0;
        for (int c = first_ctx; c < first_ctx + contexts; c++)
          if (backlog[c].size() > 0)
            any = 1'b1;
        if (!any)
          break;
        // a sender's fragments follow each other
        tries = 0;
        if (continues_message(last_ctx))
          ctx = last_ctx;
        else
          do begin
            last_ctx = first_ctx + rng.range(0, contexts - 1);
            tries++;
          end while (backlog[last_ctx].size() == 0 && tries < 200);
        ctx = last_ctx;
        if (backlog[ctx].size() == 0)
          continue;
        if (swap_percent > 0 && backlog[ctx].size() > 1 && rng.chance(swap_percent)) begin
          chunk_t second;
          second = backlog[ctx][1];
          backlog[ctx].delete(1);
          backlog[ctx].push_front(second);
        end
        if (rng.chance(5)) begin
          p = new(ctx ^ 1, rng);
          p.add_sack(sent[ctx]);
          send(p, 0, measure);
        end
        p = bundle(ctx, rng.range(1, 12), sent[ctx ^ 1], rng.chance(30));
        for (int position = 12; position < p.bytes.size(); ) begin
          int length;
          length = int'({p.bytes[position + 2], p.bytes[position + 3]});
          if (p.bytes[position] == CHUNK_DATA) begin
            bit [31:0] tsn;
            tsn = {p.bytes[position + 4], p.bytes[position + 5], p.bytes[position + 6],
                   p.bytes[position + 7]};
            if (tsn - sent[ctx] < 32'h8000_0000)
              sent[ctx] = tsn;
          end
          position += (length + 3) / 4 * 4;
        end
        send(p, 0, measure);
      end
    endfunction
  endclass

  // A message as the egress delivers it
  class message_t;
    int ctx;
    int sid;
    bit [15:0] ssn;
    bit [31:0] ppid;
    bit unordered;
    byte unsigned data[$];
    int cells;
    bit [31:0] first_tsn;
    bit maybe;

    function string describe();
      return $sformatf("ctx %0d sid %0d ssn %0d ppid %h%s, %0d bytes", ctx, sid, ssn, ppid,
                       unordered ? string'(" unordered") : string'(""), data.size());
    endfunction

    // empty when equal, else the first difference
    function string compare(message_t other);
      if (ctx != other.ctx || sid != other.sid)
        return $sformatf("stream ctx %0d sid %0d, expected ctx %0d sid %0d",
                         other.ctx, other.sid, ctx, sid);
      if (ssn != other.ssn)
        return $sformatf("ssn %0d, expected %0d", other.ssn, ssn);
      if (ppid != other.ppid)
        return $sformatf("ppid %h, expected %h", other.ppid, ppid);
      if (unordered != other.unordered)
        return $sformatf("U flag %0d, expected %0d", other.unordered, unordered);
      if (data.size() != other.data.size())
        return $sformatf("length %0d, expected %0d", other.data.size(), data.size());
      foreach (data[i])
        if (data[i] != other.data[i])
          return $sformatf("byte %0d is %h, expected %h", i, other.data[i], data[i]);
      return "";
    endfunction
  endclass


  localparam int NUM_COUNTERS = 21;

  localparam int CNT_PACKETS = 0;
  localparam int CNT_DATA_CHUNKS = 1;
  localparam int CNT_SACK_CHUNKS = 2;
  localparam int CNT_INIT_CHUNKS = 3;
  localparam int CNT_OTHER_CHUNKS = 4;
  localparam int CNT_MALFORMED = 5;
  localparam int CNT_BAD_CONTEXT = 6;
  localparam int CNT_NO_STORE = 7;
  localparam int CNT_TRUNCATED = 8;
  localparam int CNT_DUPLICATES = 9;
  localparam int CNT_SLIDES = 10;
  localparam int CNT_PARKED = 11;
  localparam int CNT_BUFFER_FULL = 12;
  localparam int CNT_PARK_DROPS = 13;
  localparam int CNT_WALK_DROPS = 14;
  localparam int CNT_BROKEN = 15;
  localparam int CNT_ARM_DISCARDS = 16;
  localparam int CNT_GAP_TIMEOUTS = 17;
  localparam int CNT_MESSAGES = 18;
  localparam int CNT_MISSING_MESSAGES = 19;
  localparam int CNT_ARMS = 20;

  localparam int NUM_CELLS = 512;

  function automatic string counter_name(int index);
    case (index)
      CNT_PACKETS:          return "PACKETS";
      CNT_DATA_CHUNKS:      return "DATA_CHUNKS";
      CNT_SACK_CHUNKS:      return "SACK_CHUNKS";
      CNT_INIT_CHUNKS:      return "INIT_CHUNKS";
      CNT_OTHER_CHUNKS:     return "OTHER_CHUNKS";
      CNT_MALFORMED:        return "MALFORMED";
      CNT_BAD_CONTEXT:      return "BAD_CONTEXT";
      CNT_NO_STORE:         return "NO_STORE";
      CNT_TRUNCATED:        return "TRUNCATED";
      CNT_DUPLICATES:       return "DUPLICATES";
      CNT_SLIDES:           return "SLIDES";
      CNT_PARKED:           return "PARKED";
      CNT_BUFFER_FULL:      return "BUFFER_FULL";
      CNT_PARK_DROPS:       return "PARK_DROPS";
      CNT_WALK_DROPS:       return "WALK_DROPS";
      CNT_BROKEN:           return "BROKEN";
      CNT_ARM_DISCARDS:     return "ARM_DISCARDS";
      CNT_GAP_TIMEOUTS:     return "GAP_TIMEOUTS";
      CNT_MESSAGES:         return "MESSAGES";
      CNT_MISSING_MESSAGES: return "MISSING_MESSAGES";
      CNT_ARMS:             return "ARMS";
      default:              return "?";
    endcase
  endfunction

  // Counters that follow from how many cells were free. They are only predicted while
  // every storage decision since the last clear was certain.
  function automatic bit storage_counter(int index);
    return index inside {CNT_PARKED, CNT_BUFFER_FULL, CNT_PARK_DROPS, CNT_WALK_DROPS, CNT_BROKEN,
                         CNT_ARM_DISCARDS, CNT_GAP_TIMEOUTS, CNT_MESSAGES, CNT_MISSING_MESSAGES};
  endfunction

  // A DATA chunk that the window has seen
  class chunk_entry;
    bit [31:0] tsn;
    bit stored;
    int cells;
    bit unordered;
    bit first_frag;
    bit last_frag;
    int sid;
    bit [15:0] ssn;
    bit [31:0] ppid;
    byte unsigned data[$];
  endclass

  class context_state;
    bit armed;
    bit [31:0] cum;
    chunk_entry seen[bit [31:0]];
    chunk_entry parked[$];
    bit last_parked_valid;
    bit [31:0] last_parked;
    int parked_cells;
    bit open_valid;
    message_t open;
    bit pending_gap;

    // A context is loose once one of its storage decisions could have gone either way.
    // Its messages are then only possible ones, until the next arm.
    bit loose;

    function new();
      armed = 1'b0;
      cum = '0;
      loose = 1'b0;
      clear();
    endfunction

    function void clear();
      seen.delete();
      parked.delete();
      last_parked_valid = 1'b0;
      last_parked = '0;
      parked_cells = 0;
      open_valid = 1'b0;
      open = null;
      pending_gap = 1'b0;
    endfunction
  endclass

  class stream_state;
    bit expected_valid;
    bit [15:0] expected;
    message_t queue[$];

    function new();
      expected_valid = 1'b0;
      expected = '0;
    endfunction
  endclass

  class biarritz_model;
    int num_ctx;

    // configuration as last written
    int park_limit;
    int reserve;
    int walk_limit;

    // Cells that chunks arriving right behind a chunk may already hold at its verdict.
    // When nothing follows within 16 idle cycles, the verdict comes before any of them.
    int cell_slack;
    int current_slack;

    bit [31:0] count [NUM_COUNTERS];
    bit [31:0] slack [NUM_COUNTERS];
    bit counters_exact;
    bit [3:0] irq_status;
    bit [3:0] irq_unknown;

    context_state contexts [64];
    stream_state streams [512];
    int queued_cells;

    int uncertain;
    string notes[$];

    function new(int num_ctx);
      this.num_ctx = num_ctx;
      for (int c = 0; c < 64; c++)
        contexts[c] = new();
      for (int s = 0; s < 512; s++)
        streams[s] = new();
      uncertain = 0;
      reset();
    endfunction

    // core reset
    function void reset();
      park_limit = 128;
      reserve = 47;
      walk_limit = 16;
      cell_slack = 4;
      current_slack = 4;
      for (int c = 0; c < 64; c++) begin
        contexts[c].clear();
        contexts[c].armed = 1'b0;
        contexts[c].cum = '0;
        contexts[c].loose = 1'b0;
      end
      for (int s = 0; s < 512; s++) begin
        streams[s].queue.delete();
        streams[s].expected_valid = 1'b0;
      end
      queued_cells = 0;
      irq_status = '0;
      irq_unknown = '0;
      clear_counters();
    endfunction

    function void clear_counters();
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        count[i] = '0;
        slack[i] = '0;
      end
      counters_exact = !any_loose();
    endfunction

    function void note(string text);
      if (notes.size() < 50)
        notes.push_back(text);
    endfunction

    function void bump(int index, int amount = 1);
      count[index] += 32'(amount);
      if (amount == 0)
        return;
      case (index)
        CNT_BROKEN:           irq_status[0] = 1'b1;
        CNT_BUFFER_FULL:      irq_status[1] = 1'b1;
        CNT_MALFORMED:        irq_status[2] = 1'b1;
        CNT_MISSING_MESSAGES: irq_status[3] = 1'b1;
        default: ;
      endcase
    endfunction

    // the rule leaves the count open by this much
    function void allow(int index, int amount = 1);
      slack[index] += 32'(amount);
      case (index)
        CNT_BROKEN:      irq_unknown[0] = 1'b1;
        CNT_BUFFER_FULL: irq_unknown[1] = 1'b1;
        default: ;
      endcase
    endfunction

    function bit any_loose();
      for (int c = 0; c < 64; c++)
        if (contexts[c].loose)
          return 1'b1;
      return 1'b0;
    endfunction

    function void make_loose(int ctx, string reason);
      if (!contexts[ctx].loose)
        note($sformatf("ctx %0d: %s", ctx, reason));
      contexts[ctx].loose = 1'b1;
      counters_exact = 1'b0;
      irq_unknown[0] = 1'b1;
      irq_unknown[1] = 1'b1;
      irq_unknown[3] = 1'b1;
      uncertain++;
    endfunction

    // cell accounting
    function int held_cells();
      int total;
      total = 0;
      for (int c = 0; c < 64; c++) begin
        total += contexts[c].parked_cells;
        if (contexts[c].open_valid)
          total += contexts[c].open.cells;
      end
      return total;
    endfunction

    // Free cells when every queued message has left, or -1 when some context is loose
    function int expected_free();
      if (any_loose())
        return -1;
      return NUM_CELLS - held_cells();
    endfunction

    // Most and fewest free cells as STATUS counts them. Queued messages may already have
    // left. The link table keeps its last free cell, so a chunk of n cells needs n + 1.
    virtual function int free_high();
      if (any_loose())
        return 1000000;
      return NUM_CELLS - held_cells();
    endfunction

    virtual function int free_low();
      if (any_loose())
        return -1000000;
      return NUM_CELLS - held_cells() - queued_cells - current_slack;
    endfunction

    function automatic bit [31:0] get32(ref byte unsigned bytes[$], input int position);
      return {bytes[position], bytes[position + 1], bytes[position + 2], bytes[position + 3]};
    endfunction

    function automatic bit [15:0] get16(ref byte unsigned bytes[$], input int position);
      return {bytes[position], bytes[position + 1]};
    endfunction

    // A packet as the block received it, in arrival order
    function void packet(packet_t p);
      int total;
      int position;
      bump(CNT_PACKETS);
      if (p.ctx >= num_ctx) begin
        bump(CNT_BAD_CONTEXT);
        return;
      end
      total = p.bytes.size();
      if (total < 12) begin
        bump(CNT_MALFORMED);
        return;
      end
      position = 12;
      while (total - position >= 4) begin
        bit [7:0] kind;
        bit [7:0] flags;
        int length;
        int minimum;
        kind = p.bytes[position];
        flags = p.bytes[position + 1];
        length = int'(get16(p.bytes, position + 2));
        case (kind)
          CHUNK_DATA, CHUNK_SACK:     minimum = 16;
          CHUNK_INIT, CHUNK_INIT_ACK: minimum = 20;
          default:                    minimum = 4;
        endcase
        if (length < minimum) begin
          bump(CNT_MALFORMED);
          return;
        end
        if (position + length > total) begin
          if (kind == CHUNK_DATA)
            bump(CNT_TRUNCATED);
          bump(CNT_MALFORMED);
          return;
        end
        if (total - (position + (length + 3) / 4 * 4) >= 4 || p.gap_after < 16)
          current_slack = cell_slack;
        else
          current_slack = 0;
        case (kind)
          CHUNK_DATA: data_chunk(p, position, length, flags);
          CHUNK_INIT, CHUNK_INIT_ACK: begin
            bump(CNT_INIT_CHUNKS);
            arm(p.ctx, get32(p.bytes, position + 16));
          end
          CHUNK_SACK: begin
            bump(CNT_SACK_CHUNKS);
            sack(p.ctx ^ 1, get32(p.bytes, position + 4));
          end
          default: bump(CNT_OTHER_CHUNKS);
        endcase
        position += (length + 3) / 4 * 4;
      end
    endfunction

    function void data_chunk(packet_t p, int position, int length, bit [7:0] flags);
      int ctx;
      int user_length;
      bit [31:0] tsn;
      bit [15:0] sid;
      bit no_store;
      bit fits;
      bit [31:0] ahead;
      bit in_order;
      chunk_entry entry;
      context_state c;

      ctx = p.ctx;
      c = contexts[ctx];
      bump(CNT_DATA_CHUNKS);
      user_length = length - 16;
      tsn = get32(p.bytes, position + 4);
      sid = get16(p.bytes, position + 8);
      no_store = user_length == 0 || sid >= 8 || user_length > 2047;
      if (no_store)
        bump(CNT_NO_STORE);

      entry = new();
      entry.tsn = tsn;
      entry.unordered = flags[2];
      entry.first_frag = flags[1];
      entry.last_frag = flags[0];
      entry.sid = int'(sid[2:0]);
      entry.ssn = get16(p.bytes, position + 10);
      entry.ppid = get32(p.bytes, position + 12);
      entry.cells = no_store ? 0 : (user_length + (flags[1] ? 8 : 0) + 31) / 32;
      for (int i = 0; i < user_length; i++)
        entry.data.push_back(p.bytes[position + 16 + i]);

      // cells are taken as the payload arrives, before the verdict
      fits = 1'b1;
      if (!no_store) begin
        if (free_high() - 1 < entry.cells) begin
          fits = 1'b0;
          bump(CNT_BUFFER_FULL);
        end else if (free_low() - 1 < entry.cells) begin
          make_loose(ctx, $sformatf("TSN %0d may not find %0d cells (%0d held, %0d queued)", tsn,
                                    entry.cells, held_cells(), queued_cells));
          allow(CNT_BUFFER_FULL);
        end
      end

      if (!c.armed)
        arm(ctx, tsn);
      ahead = tsn - c.cum;
      if (ahead == 0 || ahead > 32'hFFFF_0000) begin
        bump(CNT_DUPLICATES);
        return;
      end
      if (ahead <= 256) begin
        if (c.seen.exists(tsn)) begin
          bump(CNT_DUPLICATES);
          return;
        end
      end else if (ahead < 32'h8000_0000) begin
        bump(CNT_SLIDES);
        advance_to(ctx, tsn - 256);
      end else begin
        arm(ctx, tsn);
      end

      in_order = tsn == c.cum + 1;
      entry.stored = !no_store && fits && (in_order || may_park(ctx, entry));
      c.seen[tsn] = entry;
      if (in_order)
        advance_to(ctx, tsn);
      else if (entry.stored)
        insert_parked(ctx, entry);
    endfunction

    // Limits on a chunk that arrives ahead of a hole. Counts the outcome.
    function bit may_park(int ctx, chunk_entry entry);
      context_state c;
      int distance_low;
      int distance_high;
      c = contexts[ctx];

      if (c.loose) begin
        bump(CNT_PARKED);
        allow(CNT_PARK_DROPS);
        allow(CNT_WALK_DROPS);
        return 1'b1;
      end
      if (c.parked_cells + entry.cells > park_limit) begin
        bump(CNT_PARK_DROPS);
        return 1'b0;
      end
      if (free_high() - entry.cells < reserve) begin
        bump(CNT_PARK_DROPS);
        return 1'b0;
      end
      if (free_low() - entry.cells < reserve)
        make_loose(ctx, $sformatf("TSN %0d near the reserve", entry.tsn));

      // The rule can be read as counting the start entry or not, so only clear cases are fixed.
      distance_low = walk_distance(c, entry.tsn);
      distance_high = distance_low + 1;
      if (distance_low > walk_limit + 1) begin
        bump(CNT_WALK_DROPS);
        allow(CNT_PARKED);
        return 1'b0;
      end
      if (distance_high >= walk_limit)
        make_loose(ctx, $sformatf("TSN %0d walks %0d entries", entry.tsn, distance_low));
      bump(CNT_PARKED);
      return 1'b1;
    endfunction

    // entries passed by the search between its start and the new chunk's place
    function int walk_distance(context_state c, bit [31:0] tsn);
      int below;
      int below_last;
      bit [31:0] offset;
      offset = tsn - c.cum;
      if (c.parked.size() == 0)
        return 0;
      if (offset > c.parked[$].tsn - c.cum)
        return 0;
      below = 0;
      below_last = 0;
      foreach (c.parked[i]) begin
        if (c.parked[i].tsn - c.cum < offset)
          below++;
        if (c.last_parked_valid && c.parked[i].tsn - c.cum < c.last_parked - c.cum)
          below_last++;
      end
      if (c.last_parked_valid && offset > c.last_parked - c.cum)
        return below - below_last - 1;
      return below;
    endfunction

    function void insert_parked(int ctx, chunk_entry entry);
      context_state c;
      int index;
      c = contexts[ctx];
      index = 0;
      while (index < c.parked.size() && c.parked[index].tsn - c.cum < entry.tsn - c.cum)
        index++;
      c.parked.insert(index, entry);
      c.parked_cells += entry.cells;
      c.last_parked_valid = 1'b1;
      c.last_parked = entry.tsn;
    endfunction

    // Retire up to target, then pass every TSN already seen above it, committing in order
    function void advance_to(int ctx, bit [31:0] target);
      context_state c;
      bit [31:0] start;
      bit [31:0] top;
      bit [31:0] previous;
      bit [31:0] distance;
      int steps;
      c = contexts[ctx];
      start = c.cum;
      top = target;
      while (c.seen.exists(top + 1))
        top++;
      distance = top - start;
      steps = distance > 256 ? 256 : int'(distance);
      previous = start;
      for (int k = 1; k <= steps; k++) begin
        bit [31:0] tsn;
        tsn = start + 32'(k);
        if (c.seen.exists(tsn)) begin
          if (c.seen[tsn].stored) begin
            commit(ctx, c.seen[tsn], c.pending_gap || tsn != previous + 1);
            c.pending_gap = 1'b0;
            previous = tsn;
          end
          c.seen.delete(tsn);
        end
      end
      if (top != previous)
        c.pending_gap = 1'b1;
      c.cum = top;
      while (c.parked.size() > 0 && c.parked[0].tsn - start <= distance) begin
        c.parked_cells -= c.parked[0].cells;
        void'(c.parked.pop_front());
      end
      if (c.last_parked_valid && c.last_parked - start <= distance)
        c.last_parked_valid = 1'b0;
    endfunction

    function void commit(int ctx, chunk_entry entry, bit after_gap);
      context_state c;
      c = contexts[ctx];
      if (entry.first_frag) begin
        if (c.open_valid)
          bump(CNT_BROKEN);
        c.open = new();
        c.open.ctx = ctx;
        c.open.sid = entry.sid;
        c.open.ssn = entry.ssn;
        c.open.ppid = entry.ppid;
        c.open.unordered = entry.unordered;
        c.open.data = entry.data;
        c.open.cells = entry.cells;
        c.open.first_tsn = entry.tsn;
        c.open_valid = 1'b1;
        if (entry.last_frag)
          complete(ctx);
      end else if (!c.open_valid) begin
        bump(CNT_BROKEN);
      end else if (after_gap) begin
        // Counting the fragment on its own as well is a possible reading.
        bump(CNT_BROKEN);
        allow(CNT_BROKEN);
        c.open_valid = 1'b0;
      end else begin
        foreach (entry.data[i])
          c.open.data.push_back(entry.data[i]);
        c.open.cells += entry.cells;
        if (entry.last_frag)
          complete(ctx);
      end
    endfunction

    // The bench gives every fragment of a message the same SID, SSN and U flag, so the
    // E fragment that queues the message and the B fragment in its header agree.
    function void complete(int ctx);
      context_state c;
      stream_state s;
      message_t m;
      c = contexts[ctx];
      m = c.open;
      c.open_valid = 1'b0;
      m.maybe = c.loose;
      s = streams[ctx * 8 + m.sid];
      bump(CNT_MESSAGES);
      if (!m.unordered) begin
        if (s.expected_valid) begin
          bit [15:0] skipped;
          skipped = m.ssn - s.expected;
          if (skipped >= 1 && skipped <= 32767)
            bump(CNT_MISSING_MESSAGES, int'(skipped));
        end
        s.expected = m.ssn + 1;
        s.expected_valid = 1'b1;
      end
      s.queue.push_back(m);
      queued_cells += m.cells;
    endfunction

    function void arm(int ctx, bit [31:0] initial_tsn);
      context_state c;
      c = contexts[ctx];
      bump(CNT_ARMS);
      bump(CNT_ARM_DISCARDS, c.parked.size() + (c.open_valid ? 1 : 0));
      c.clear();
      c.armed = 1'b1;
      c.cum = initial_tsn - 1;
      c.loose = 1'b0;
      for (int sid = 0; sid < 8; sid++)
        streams[ctx * 8 + sid].expected_valid = 1'b0;
    endfunction

    function void sack(int ctx, bit [31:0] ack);
      context_state c;
      bit [31:0] ahead;
      c = contexts[ctx];
      if (!c.armed)
        return;
      ahead = ack - c.cum;
      if (ahead >= 1 && ahead <= 32'h7FFF_FFFF)
        advance_to(ctx, ack);
    endfunction

    // State after the sweeper has visited every context often enough with nothing arriving
    function void sweep_all();
      for (int ctx = 0; ctx < num_ctx; ctx++) begin
        context_state c;
        c = contexts[ctx];
        if (!c.armed)
          continue;
        while (c.parked.size() > 0) begin
          if (c.open_valid)
            make_loose(ctx, "sweeper meets parked chunks and an open message together");
          bump(CNT_GAP_TIMEOUTS);
          advance_to(ctx, c.parked[0].tsn - 1);
        end
        if (c.open_valid) begin
          bump(CNT_GAP_TIMEOUTS);
          c.open_valid = 1'b0;
        end
      end
    endfunction

    // A message left the egress. Empty when it was due, else what is wrong. A wrong one is
    // consumed, so that one fault gives one complaint.
    function string deliver(message_t got);
      stream_state s;
      int index;
      int skipped;
      string report;
      if (got.ctx >= num_ctx || got.sid > 7)
        return $sformatf("message on a stream that does not exist: %s", got.describe());
      s = streams[got.ctx * 8 + got.sid];
      index = -1;
      foreach (s.queue[i])
        if (index < 0 && s.queue[i].compare(got) == "")
          index = i;
      if (index < 0) begin
        if (s.queue.size() == 0)
          return $sformatf("%s: nothing queued on this stream", got.describe());
        report = $sformatf("%s: %s", got.describe(), s.queue[0].compare(got));
        if (s.queue[0].ssn == got.ssn) begin
          queued_cells -= s.queue[0].cells;
          void'(s.queue.pop_front());
        end
        return report;
      end
      skipped = 0;
      report = "";
      for (int i = 0; i < index; i++)
        if (!s.queue[i].maybe) begin
          if (skipped == 0)
            report = s.queue[i].describe();
          skipped++;
        end
      for (int i = 0; i <= index; i++) begin
        queued_cells -= s.queue[0].cells;
        void'(s.queue.pop_front());
      end
      if (skipped > 0)
        return $sformatf("%s left ahead of %0d due messages, the first %s", got.describe(),
                         skipped, report);
      return "";
    endfunction

    // After a drain, messages that were only possible are dropped. Returns how many
    // certain messages were never delivered.
    function int drained(ref string first_missing);
      int missing;
      missing = 0;
      first_missing = "";
      for (int i = 0; i < 512; i++) begin
        message_t kept[$];
        foreach (streams[i].queue[j]) begin
          if (!streams[i].queue[j].maybe) begin
            if (missing == 0)
              first_missing = streams[i].queue[j].describe();
            missing++;
            kept.push_back(streams[i].queue[j]);
          end
        end
        streams[i].queue = kept;
      end
      queued_cells = 0;
      for (int i = 0; i < 512; i++)
        foreach (streams[i].queue[j])
          queued_cells += streams[i].queue[j].cells;
      return missing;
    endfunction

    function int queued_certain();
      int total;
      total = 0;
      for (int i = 0; i < 512; i++)
        foreach (streams[i].queue[j])
          if (!streams[i].queue[j].maybe)
            total++;
      return total;
    endfunction

    // empty when the counter value is one the rules allow
    function string check_counter(int index, bit [31:0] actual);
      if (storage_counter(index) && !counters_exact)
        return "";
      if (actual - count[index] <= slack[index])
        return "";
      if (slack[index] == 0)
        return $sformatf("%s is %0d, expected %0d", counter_name(index), actual, count[index]);
      return $sformatf("%s is %0d, expected %0d to %0d", counter_name(index), actual,
                       count[index], count[index] + slack[index]);
    endfunction
  endclass

endpackage
