// Unit test of egress_engine with behavioural link table, descriptor memory, chunk buffer and stream source
module tb_egress_engine;
  import biarritz_pkg::*;

  localparam int NUM_STREAMS = 16;
  localparam int NUM_CELLS = 512;
  localparam int CYCLE_LIMIT = 200000;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        core_ready;
  logic        deq_valid;
  logic        deq_ready;
  logic [5:0]  deq_ctx;
  logic [2:0]  deq_sid;
  logic [8:0]  deq_first;
  logic        deq_only;
  logic        head_valid;
  logic        head_ready;
  logic [5:0]  head_ctx;
  logic [2:0]  head_sid;
  logic [8:0]  head_first;
  logic        desc_rd_valid;
  logic        desc_rd_ready;
  logic [8:0]  desc_rd_cell;
  logic [63:0] desc_rd_data;
  logic        desc_rd_data_valid;
  logic        walk_valid;
  logic [8:0]  walk_cell;
  logic [8:0]  walk_next;
  logic        walk_next_valid;
  logic        rd_valid;
  logic [8:0]  rd_cell;
  logic [1:0]  rd_word;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        egress_free_valid;
  logic        egress_free_ready;
  logic [8:0]  egress_free_first;
  logic [8:0]  egress_free_last;
  logic [9:0]  egress_free_cells;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_first;
  logic        out_last;
  logic        ev_message_out;

  egress_engine dut (.*);

  class Message;
    int           id;
    logic [8:0]   first;
    logic [8:0]   last;
    int           cells;
    logic [8:0]   cell_list[$];
    byte unsigned bytes[$];
  endclass

  // memories of the stand-ins
  logic [8:0]  link [NUM_CELLS];
  logic [63:0] descriptors [NUM_CELLS];
  logic [63:0] buffer [NUM_CELLS][4];

  // bookkeeping per cell
  int cell_owner [NUM_CELLS];
  int cell_words [NUM_CELLS];
  bit cell_leaving [NUM_CELLS];
  bit cell_starts [NUM_CELLS];
  int cell_walks [NUM_CELLS];
  bit word_read [NUM_CELLS][4];
  int outstanding [NUM_CELLS];
  int free_cells[$];

  // streams and messages in flight
  Message stream_queue [NUM_STREAMS][$];
  bit     stream_waiting [NUM_STREAMS];
  int     presented;
  Message out_expect[$];
  Message free_expect[$];
  int     head_stream[$];
  int     head_cell[$];

  int errors;
  int cycle;
  int next_id;
  int created;
  int delivered;
  int message_events;
  int freed;
  int out_position;
  int first_beat_cycle;
  int last_beat_cycle;
  int delivered_at_start;
  bit corrupt;
  bit corrupted;

  // readiness in percent, per phase
  int ready_percent;
  int head_percent;
  int free_percent;
  int desc_percent;

  logic [8:0]  walk_pipe [2];
  logic [1:0]  walk_pipe_valid;
  logic [63:0] desc_pipe [2];
  logic [1:0]  desc_pipe_valid;
  logic [63:0] read_pipe [5];
  logic [4:0]  read_pipe_valid;
  logic [8:0]  read_cell_pipe [5];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $fatal(1, "FAIL: stopped after %0d errors", errors);
    end
  endfunction

  function automatic int stream_ctx(int stream);
    return (stream * 5) % 48;
  endfunction

  function automatic int stream_sid(int stream);
    return stream % 8;
  endfunction

  function automatic int cells_of(int header, int length);
    return (header + length + 31) / 32;
  endfunction

  // builds a message of up to three fragments and queues it on its stream
  function automatic bit make_message(int stream, int fragments, int length0, int length1, int length2);
    Message       message;
    int           lengths [3];
    int           total;
    int           previous_last;
    byte unsigned image[$];
    lengths[0] = length0;
    lengths[1] = length1;
    lengths[2] = length2;
    total = 0;
    for (int fragment = 0; fragment < fragments; fragment++) begin
      total += cells_of(fragment == 0 ? 8 : 0, lengths[fragment]);
    end
    if (free_cells.size() < total) begin
      return 1'b0;
    end

    message = new;
    message.id = next_id;
    next_id++;
    message.cells = total;
    previous_last = -1;
    for (int lane = 0; lane < 8; lane++) begin
      message.bytes.push_back(8'($urandom));
    end

    for (int fragment = 0; fragment < fragments; fragment++) begin
      int          header;
      int          count;
      int          words;
      logic [8:0]  cells [$];
      descriptor_t descriptor;
      header = (fragment == 0) ? 8 : 0;
      count = cells_of(header, lengths[fragment]);
      words = (header + lengths[fragment] + 7) / 8;
      for (int index = 0; index < count; index++) begin
        int pick;
        pick = $urandom_range(free_cells.size() - 1);
        cells.push_back(9'(free_cells[pick]));
        free_cells.delete(pick);
      end
      for (int index = 0; index + 1 < count; index++) begin
        link[cells[index]] = cells[index + 1];
      end
      if (previous_last >= 0) begin
        link[previous_last] = cells[0];
      end

      descriptor = '0;
      descriptor.tsn_low = 12'($urandom);
      descriptor.ssn = 16'($urandom);
      descriptor.sid = 3'(stream_sid(stream));
      descriptor.unordered = 1'($urandom);
      descriptor.first_frag = fragment == 0;
      descriptor.last_frag = fragment == fragments - 1;
      descriptor.length = 11'(lengths[fragment]);
      descriptor.last_cell = cells[count - 1];
      descriptors[cells[0]] = descriptor;

      // fragment image, padded with junk past its length
      image.delete();
      if (header != 0) begin
        for (int lane = 0; lane < 8; lane++) begin
          image.push_back(message.bytes[lane]);
        end
      end
      for (int index = 0; index < lengths[fragment]; index++) begin
        byte unsigned value;
        value = 8'($urandom);
        image.push_back(value);
        message.bytes.push_back(value);
      end
      while (image.size() < count * 32) begin
        image.push_back(8'($urandom));
      end
      for (int index = 0; index < count; index++) begin
        for (int word = 0; word < 4; word++) begin
          logic [63:0] value;
          for (int lane = 0; lane < 8; lane++) begin
            value[8*lane +: 8] = image[32*index + 8*word + lane];
          end
          buffer[cells[index]][word] = value;
        end
        cell_owner[cells[index]] = message.id;
        cell_words[cells[index]] = (words - 4 * index > 4) ? 4 : words - 4 * index;
        cell_leaving[cells[index]] = 1'b0;
        cell_starts[cells[index]] = index == 0;
        cell_walks[cells[index]] = 0;
        outstanding[cells[index]] = 0;
        for (int word = 0; word < 4; word++) begin
          word_read[cells[index]][word] = 1'b0;
        end
        message.cell_list.push_back(cells[index]);
      end
      if (fragment == 0) begin
        message.first = cells[0];
      end
      previous_last = cells[count - 1];
    end
    message.last = 9'(previous_last);

    // a link that nobody should use until another message is queued behind this one
    link[message.last] = 9'($urandom);
    if (stream_queue[stream].size() > 0) begin
      link[stream_queue[stream][$].last] = message.first;
    end
    stream_queue[stream].push_back(message);
    created++;
    return 1'b1;
  endfunction

  // a corrupted buffer word must make the run fail
  function automatic void corrupt_message(Message message);
    logic [8:0] address;
    address = message.cell_list[0];
    buffer[address][1] = buffer[address][1] ^ 64'h0000_0000_0000_0001;
  endfunction

  function automatic bit stream_free(int stream);
    return (stream_queue[stream].size() > 0) && !stream_waiting[stream];
  endfunction

  // stand-ins, stream source and checks
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // link table walks
      if (walk_valid) begin
        if (cell_owner[walk_cell] < 0 || !cell_leaving[walk_cell]) begin
          fail($sformatf("walk of cell %0d that is not in a dequeued message", walk_cell));
        end
        cell_walks[walk_cell]++;
        if (cell_walks[walk_cell] > 1) begin
          fail($sformatf("link of cell %0d read twice", walk_cell));
        end
      end
      walk_pipe[0] <= link[walk_cell];
      walk_pipe[1] <= walk_pipe[0];
      walk_pipe_valid <= {walk_pipe_valid[0], walk_valid};

      // descriptor reads
      if (desc_rd_valid && desc_rd_ready) begin
        if (!cell_starts[desc_rd_cell] || !cell_leaving[desc_rd_cell]) begin
          fail($sformatf("descriptor read of cell %0d that starts no dequeued fragment", desc_rd_cell));
        end
      end
      desc_pipe[0] <= descriptors[desc_rd_cell];
      desc_pipe[1] <= desc_pipe[0];
      desc_pipe_valid <= {desc_pipe_valid[0], desc_rd_valid & desc_rd_ready};

      // buffer reads
      if (rd_valid) begin
        if (cell_owner[rd_cell] < 0 || !cell_leaving[rd_cell]) begin
          fail($sformatf("read of cell %0d that is not in a dequeued message", rd_cell));
        end else if (int'(rd_word) >= cell_words[rd_cell]) begin
          fail($sformatf("read of word %0d of cell %0d that holds no data", rd_word, rd_cell));
        end else if (word_read[rd_cell][rd_word]) begin
          fail($sformatf("word %0d of cell %0d read twice", rd_word, rd_cell));
        end
        word_read[rd_cell][rd_word] = 1'b1;
        outstanding[rd_cell]++;
      end
      read_pipe[0] <= buffer[rd_cell][rd_word];
      for (int stage = 1; stage < 5; stage++) begin
        read_pipe[stage] <= read_pipe[stage - 1];
      end
      read_pipe_valid <= {read_pipe_valid[3:0], rd_valid};
      read_cell_pipe[0] <= rd_cell;
      for (int stage = 1; stage < 5; stage++) begin
        read_cell_pipe[stage] <= read_cell_pipe[stage - 1];
      end
      if (read_pipe_valid[4]) begin
        outstanding[read_cell_pipe[4]]--;
      end

      // dequeue handshake and the next offer
      if (deq_valid && deq_ready) begin
        Message message;
        message = stream_queue[presented].pop_front();
        if (message.first != deq_first) begin
          fail("dequeue source out of step");
        end
        foreach (message.cell_list[index]) begin
          cell_leaving[message.cell_list[index]] = 1'b1;
        end
        if (!deq_only) begin
          stream_waiting[presented] = 1'b1;
          head_stream.push_back(presented);
          head_cell.push_back(stream_queue[presented][0].first);
        end
        out_expect.push_back(message);
        free_expect.push_back(message);
        presented = -1;
      end
      if (presented < 0 || !deq_valid) begin
        int start;
        start = $urandom_range(NUM_STREAMS - 1);
        presented = -1;
        for (int step = 0; step < NUM_STREAMS; step++) begin
          if (presented < 0 && stream_free((start + step) % NUM_STREAMS)) begin
            presented = (start + step) % NUM_STREAMS;
          end
        end
        if (presented >= 0) begin
          deq_valid <= 1'b1;
          deq_ctx <= 6'(stream_ctx(presented));
          deq_sid <= 3'(stream_sid(presented));
          deq_first <= stream_queue[presented][0].first;
          deq_only <= stream_queue[presented].size() == 1;
        end else begin
          deq_valid <= 1'b0;
        end
      end

      // heads
      if (head_valid && head_ready) begin
        if (head_stream.size() == 0) begin
          fail("head without a message that needs one");
        end else begin
          int stream;
          stream = head_stream.pop_front();
          if (head_ctx != 6'(stream_ctx(stream)) || head_sid != 3'(stream_sid(stream))) begin
            fail($sformatf("head for the wrong stream (ctx %0d sid %0d)", head_ctx, head_sid));
          end
          if (head_first != 9'(head_cell.pop_front())) begin
            fail($sformatf("head cell %0d is not the next message", head_first));
          end
          stream_waiting[stream] = 1'b0;
        end
      end

      // frees, only once every word of the chain is back
      if (egress_free_valid && egress_free_ready) begin
        if (free_expect.size() == 0) begin
          fail("free without a message");
        end else begin
          Message message;
          message = free_expect.pop_front();
          if (egress_free_first != message.first || egress_free_last != message.last || int'(egress_free_cells) != message.cells) begin
            fail($sformatf("free %0d..%0d (%0d cells), expected %0d..%0d (%0d cells)", egress_free_first, egress_free_last, egress_free_cells, message.first, message.last, message.cells));
          end
          foreach (message.cell_list[index]) begin
            logic [8:0] address;
            address = message.cell_list[index];
            if (outstanding[address] != 0) begin
              fail($sformatf("cell %0d freed with a read in flight", address));
            end
            for (int word = 0; word < cell_words[address]; word++) begin
              if (!word_read[address][word]) begin
                fail($sformatf("cell %0d freed before word %0d was read", address, word));
              end
            end
            cell_owner[address] = -1;
            cell_leaving[address] = 1'b0;
            free_cells.push_back(int'(address));
          end
          freed++;
        end
      end

      // output beats
      if (out_valid && out_ready) begin
        if (out_expect.size() == 0) begin
          fail("beat without a message");
        end else begin
          Message message;
          int     remaining;
          int     count;
          message = out_expect[0];
          remaining = message.bytes.size() - out_position;
          count = (remaining > 8) ? 8 : remaining;
          if (out_first != (out_position == 0)) begin
            fail($sformatf("message %0d: out_first wrong at byte %0d", message.id, out_position));
          end
          if (out_last != (remaining <= 8)) begin
            fail($sformatf("message %0d: out_last wrong at byte %0d", message.id, out_position));
          end
          if (out_keep != 8'((9'd1 << count) - 9'd1)) begin
            fail($sformatf("message %0d: keep %02h at byte %0d", message.id, out_keep, out_position));
          end
          for (int lane = 0; lane < count; lane++) begin
            if (out_data[8*lane +: 8] != message.bytes[out_position + lane]) begin
              fail($sformatf("message %0d: byte %0d is %02h, expected %02h", message.id, out_position + lane, out_data[8*lane +: 8], message.bytes[out_position + lane]));
            end
          end
          if (first_beat_cycle < 0) begin
            first_beat_cycle = cycle;
          end
          last_beat_cycle = cycle;
          out_position += 8;
          if (remaining <= 8) begin
            void'(out_expect.pop_front());
            out_position = 0;
            delivered++;
          end
        end
      end

      if (ev_message_out) begin
        message_events++;
      end

      // stand-in readies
      out_ready <= $urandom_range(99) < ready_percent;
      head_ready <= $urandom_range(99) < head_percent;
      egress_free_ready <= $urandom_range(99) < free_percent;
      desc_rd_ready <= $urandom_range(99) < desc_percent;
    end
  end

  assign walk_next = walk_pipe[1];
  assign walk_next_valid = walk_pipe_valid[1];
  assign desc_rd_data = desc_pipe[1];
  assign desc_rd_data_valid = desc_pipe_valid[1];
  assign rd_data = read_pipe[4];
  assign rd_data_valid = read_pipe_valid[4];

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "FAIL: stuck with %0d of %0d messages delivered", delivered, created);
    end
  end

  task automatic wait_idle();
    while (delivered < created || freed < created || head_stream.size() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic set_readies(int percent);
    ready_percent = percent;
    head_percent = percent;
    free_percent = percent;
    desc_percent = percent;
  endtask

  initial begin
    int   lengths [6];
    int   span;
    int   beats;
    int   words;
    int   target;
    real  per_message;

    lengths = '{1, 7, 8, 9, 1452, 548};
    corrupt = $test$plusargs("corrupt");
    corrupted = 1'b0;
    errors = 0;
    cycle = 0;
    next_id = 0;
    created = 0;
    delivered = 0;
    message_events = 0;
    freed = 0;
    out_position = 0;
    presented = -1;
    for (int address = 0; address < NUM_CELLS; address++) begin
      cell_owner[address] = -1;
      cell_leaving[address] = 1'b0;
      outstanding[address] = 0;
      free_cells.push_back(address);
      link[address] = 9'(address + 1);
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      stream_waiting[stream] = 1'b0;
    end
    walk_pipe_valid = '0;
    desc_pipe_valid = '0;
    read_pipe_valid = '0;
    test_mode = 1'b0;
    core_ready = 1'b0;
    deq_valid = 1'b0;
    set_readies(100);
    out_ready = 1'b1;
    head_ready = 1'b1;
    egress_free_ready = 1'b1;
    desc_rd_ready = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    core_ready <= 1'b1;

    // Messages are made on the falling edge, so the stand-ins on the rising edge never race them.
    @(negedge clk);

    // one long message at full rate
    void'(make_message(0, 2, 1452, 548, 0));
    first_beat_cycle = -1;
    wait_idle();
    span = last_beat_cycle - first_beat_cycle + 1;
    beats = 1 + (1452 + 548 + 7) / 8;
    words = (8 + 1452 + 7) / 8 + (548 + 7) / 8;
    $display("long message: %0d beats from %0d words in %0d cycles", beats, words, span);
    if (span > words) begin
      fail($sformatf("long message took %0d cycles for %0d words", span, words));
    end

    // 40-byte chunks, one message each, at full rate
    first_beat_cycle = -1;
    delivered_at_start = delivered;
    target = created + 200;
    while (created < target) begin
      int stream;
      stream = $urandom_range(NUM_STREAMS - 1);
      if (stream_queue[stream].size() < 2) begin
        void'(make_message(stream, 1, 24, 0, 0));
      end
      @(negedge clk);
    end
    wait_idle();
    per_message = real'(last_beat_cycle - first_beat_cycle + 1) / real'(delivered - delivered_at_start);
    $display("40-byte chunks: %0d messages, %0.2f cycles each", delivered - delivered_at_start, per_message);
    if (per_message > 5.0) begin
      fail($sformatf("40-byte chunks take %0.2f cycles each", per_message));
    end

    // mixed fragments under random back-pressure
    set_readies(70);
    head_percent = 40;
    free_percent = 50;
    target = created + 400;
    while (created < target) begin
      int stream;
      int fragments;
      int picks [3];
      stream = $urandom_range(NUM_STREAMS - 1);
      fragments = $urandom_range(1, 3);
      for (int fragment = 0; fragment < 3; fragment++) begin
        if ($urandom_range(3) == 0) begin
          picks[fragment] = $urandom_range(1, 2047);
        end else begin
          picks[fragment] = lengths[$urandom_range(5)];
        end
      end
      if (stream_queue[stream].size() < 3 && make_message(stream, fragments, picks[0], picks[1], picks[2])) begin
        if (corrupt && !corrupted && created > target - 300) begin
          corrupt_message(stream_queue[stream][$]);
          corrupted = 1'b1;
        end
      end
      @(negedge clk);
    end
    wait_idle();
    repeat (20) @(posedge clk);
    if (out_valid || egress_free_valid || head_valid) begin
      fail("egress not idle at the end");
    end
    if (message_events != delivered) begin
      fail($sformatf("%0d message events for %0d messages", message_events, delivered));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors over %0d messages", errors, delivered);
    end
    $display("PASS: %0d messages, %0d cycles", delivered, cycle);
    $finish;
  end

endmodule
