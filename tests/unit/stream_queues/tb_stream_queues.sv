// Unit test of stream_queues against a model of each stream's message list and expected SSN
module tb_stream_queues;

  localparam int NUM_CTX = 48;
  localparam int NUM_STREAMS = NUM_CTX * 8;
  localparam int CYCLE_LIMIT = 200000;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        init_done;
  logic        enq_valid;
  logic        enq_ready;
  logic [5:0]  enq_ctx;
  logic [2:0]  enq_sid;
  logic [15:0] enq_ssn;
  logic        enq_unordered;
  logic [8:0]  enq_first;
  logic [8:0]  enq_last;
  logic        arm_valid;
  logic        arm_ready;
  logic [5:0]  arm_ctx;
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
  logic        queue_link_wr_valid;
  logic        queue_link_wr_ready;
  logic [8:0]  queue_link_wr_cell;
  logic [8:0]  queue_link_wr_next;
  logic        ev_missing;
  logic [15:0] missing_add;

  stream_queues #(.NUM_CTX(NUM_CTX)) dut (.*);

  class Message;
    int         id;
    logic [8:0] first;
    logic [8:0] last;
    Message     previous;
    bit         linked;
    int         link_cycle;
    bit         only;
  endclass

  // The lists are an associative array, because Verilator 5.046 loses pushes made inside a function to an unpacked array of more than 256 queues.
  Message     pending [int][$];
  Message     newest [NUM_STREAMS];
  Message     by_first [512];
  bit         known [NUM_STREAMS];
  logic [15:0] expected [NUM_STREAMS];
  int         missing_expect[$];
  int         missing_seen[$];
  int         order_expect[$];
  int         free_cells[$];

  // pending stimulus
  int          offer_stream;
  logic [15:0] offer_ssn;
  bit          offer_unordered;

  // heads returned by the egress stand-in
  int          head_stream[$];
  logic [8:0]  head_cell[$];
  int          head_due[$];
  Message      head_message[$];

  int  errors;
  int  cycle;
  int  next_id;
  int  enqueued;
  int  dequeued;
  int  deq_percent;
  int  link_percent;
  int  head_delay;
  int  init_cycles;
  bit  corrupt;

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

  // model of an accepted enqueue
  function automatic void model_enqueue(int stream, logic [15:0] ssn, bit unordered, logic [8:0] first, logic [8:0] last);
    Message message;
    logic [15:0] gap;
    message = new;
    message.id = next_id;
    next_id++;
    message.first = first;
    message.last = last;
    message.previous = newest[stream];
    message.linked = 1'b0;
    message.only = 1'b0;
    newest[stream] = message;
    pending[stream].push_back(message);
    by_first[first] = message;
    if (!unordered) begin
      gap = ssn - expected[stream];
      if (known[stream] && gap != 16'd0 && !gap[15]) begin
        missing_expect.push_back(int'(gap));
      end
      expected[stream] = ssn + 16'd1;
      known[stream] = 1'b1;
    end
    enqueued++;
  endfunction

  function automatic void release_cells(Message message);
    free_cells.push_back(int'(message.first));
    if (message.last != message.first) begin
      free_cells.push_back(int'(message.last));
    end
    by_first[message.first] = null;
  endfunction

  // Stimulus changes on the falling edge, so the stand-ins on the rising edge never race it.
  task automatic offer(int stream, logic [15:0] ssn, bit unordered);
    logic [8:0] first;
    logic [8:0] last;
    @(negedge clk);
    while (enq_valid || arm_valid || free_cells.size() < 2) begin
      @(negedge clk);
    end
    offer_stream = stream;
    offer_ssn = ssn;
    offer_unordered = unordered;
    enq_valid <= 1'b1;
    enq_ctx <= 6'(stream / 8);
    enq_sid <= 3'(stream % 8);
    enq_ssn <= ssn;
    enq_unordered <= unordered;
    first = 9'(free_cells.pop_front());
    last = first;
    if ($urandom_range(1) == 0) begin
      last = 9'(free_cells.pop_front());
    end
    enq_first <= first;
    enq_last <= last;
  endtask

  task automatic offer_arming(int ctx);
    @(negedge clk);
    while (enq_valid || arm_valid) begin
      @(negedge clk);
    end
    arm_valid <= 1'b1;
    arm_ctx <= 6'(ctx);
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet++;
      if (enq_valid || arm_valid || deq_valid || head_valid || head_stream.size() != 0 || queue_link_wr_valid) begin
        quiet = 0;
      end
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (pending[stream].size() != 0) begin
        fail($sformatf("stream %0d still holds %0d messages", stream, pending[stream].size()));
      end
    end
  endtask

  // stand-ins and checks
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        $fatal(1, "FAIL: stuck after %0d enqueues and %0d dequeues", enqueued, dequeued);
      end
      if (!init_done) begin
        init_cycles++;
        if (enq_ready || arm_ready || head_ready || deq_valid) begin
          fail("handshake open before the memory is cleared");
        end
      end

      // enqueue and arm handshakes, in the order they are taken
      if (enq_valid && enq_ready) begin
        model_enqueue(offer_stream, offer_ssn, offer_unordered, enq_first, enq_last);
        enq_valid <= 1'b0;
      end
      if (arm_valid && arm_ready) begin
        for (int sid = 0; sid < 8; sid++) begin
          known[8 * int'(arm_ctx) + sid] = 1'b0;
        end
        arm_valid <= 1'b0;
      end

      // link writes: exactly the tail of a stream that still holds messages
      if (queue_link_wr_valid && queue_link_wr_ready) begin
        Message message;
        message = by_first[queue_link_wr_next];
        if (message == null || message.previous == null) begin
          fail($sformatf("link %0d -> %0d names no queued message", queue_link_wr_cell, queue_link_wr_next));
        end else if (message.previous.only) begin
          fail($sformatf("message %0d linked behind message %0d, which left as the only one", message.id, message.previous.id));
        end else if (message.previous.last != queue_link_wr_cell) begin
          fail($sformatf("message %0d linked behind cell %0d, its predecessor ends at %0d", message.id, queue_link_wr_cell, message.previous.last));
        end else if (message.previous.linked) begin
          fail($sformatf("message %0d linked twice", message.previous.id));
        end else begin
          message.previous.linked = 1'b1;
          message.previous.link_cycle = cycle;
        end
      end
      queue_link_wr_ready <= $urandom_range(99) < link_percent;

      // dequeues
      if (deq_valid && deq_ready) begin
        int     stream;
        Message message;
        stream = 8 * int'(deq_ctx) + int'(deq_sid);
        dequeued++;
        if (order_expect.size() != 0) begin
          int want;
          want = order_expect.pop_front();
          if (want != stream) begin
            fail($sformatf("round-robin gave stream %0d, expected %0d", stream, want));
          end
        end
        if (pending[stream].size() == 0) begin
          fail($sformatf("dequeue from stream %0d, which holds nothing", stream));
        end else begin
          message = pending[stream].pop_front();
          if (deq_first != message.first) begin
            fail($sformatf("stream %0d gave cell %0d, expected message %0d at %0d", stream, deq_first, message.id, message.first));
          end
          if (deq_only) begin
            message.only = 1'b1;
            if (message.linked) begin
              fail($sformatf("message %0d left as the only one but has a successor linked", message.id));
            end
            if (pending[stream].size() != 0) begin
              pending[stream][0].previous = null;
            end
            release_cells(message);
          end else begin
            if (!message.linked) begin
              fail($sformatf("message %0d left with successors but no link was written", message.id));
            end else if (cycle - message.link_cycle < 2) begin
              fail($sformatf("message %0d offered %0d cycles after its link was taken", message.id, cycle - message.link_cycle));
            end
            if (pending[stream].size() == 0) begin
              fail($sformatf("message %0d left with successors that do not exist", message.id));
            end else begin
              head_stream.push_back(stream);
              head_cell.push_back(corrupt ? pending[stream][0].first ^ 9'd1 : pending[stream][0].first);
              head_due.push_back(cycle + $urandom_range(head_delay));
              head_message.push_back(message);
            end
          end
        end
      end
      deq_ready <= $urandom_range(99) < deq_percent;

      // heads go back in order, after a random delay
      if (head_valid && head_ready) begin
        void'(head_stream.pop_front());
        void'(head_cell.pop_front());
        void'(head_due.pop_front());
        release_cells(head_message.pop_front());
        head_valid <= 1'b0;
      end else if (!head_valid && head_stream.size() != 0 && cycle >= head_due[0]) begin
        head_valid <= 1'b1;
        head_ctx <= 6'(head_stream[0] / 8);
        head_sid <= 3'(head_stream[0] % 8);
        head_first <= head_cell[0];
      end

      // missing-SSN events in enqueue order
      if (ev_missing) begin
        missing_seen.push_back(int'(missing_add));
        if (missing_expect.size() == 0) begin
          fail($sformatf("missing event of %0d not expected", missing_add));
        end else if (int'(missing_add) != missing_expect[0]) begin
          fail($sformatf("missing event of %0d, expected %0d", missing_add, missing_expect[0]));
          void'(missing_expect.pop_front());
        end else begin
          void'(missing_expect.pop_front());
        end
      end
    end
  end

  initial begin
    int  streams [12];
    int  missing_want[$];
    int  start;
    real rate;

    corrupt = $test$plusargs("corrupt");
    errors = 0;
    cycle = 0;
    init_cycles = 0;
    next_id = 0;
    enqueued = 0;
    dequeued = 0;
    deq_percent = 100;
    link_percent = 100;
    head_delay = 0;
    for (int index = 0; index < 512; index++) begin
      free_cells.push_back(index);
      by_first[index] = null;
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      pending[stream] = {};
      known[stream] = 1'b0;
      expected[stream] = '0;
      newest[stream] = null;
    end
    test_mode = 1'b0;
    enq_valid = 1'b0;
    arm_valid = 1'b0;
    head_valid = 1'b0;
    deq_ready = 1'b1;
    queue_link_wr_ready = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (init_done);
    @(posedge clk);
    if (init_cycles != 512) begin
      fail($sformatf("memory cleared in %0d cycles, expected 512", init_cycles));
    end

    // round-robin from the pointer: the first stream is taken into the dequeue register at once
    deq_percent = 0;
    @(posedge clk);
    offer(200, 16'd0, 1'b1);
    offer(5, 16'd0, 1'b1);
    offer(383, 16'd0, 1'b1);
    offer(64, 16'd0, 1'b1);
    offer(0, 16'd0, 1'b1);
    offer(17, 16'd0, 1'b1);
    repeat (20) @(posedge clk);
    order_expect = '{200, 383, 0, 5, 17, 64};
    deq_percent = 100;
    drain();

    // upper SIDs of the pointer's context, the next context, then the lower SIDs
    deq_percent = 0;
    @(posedge clk);
    offer(21, 16'd0, 1'b1);
    offer(19, 16'd0, 1'b1);
    offer(30, 16'd0, 1'b1);
    offer(22, 16'd0, 1'b1);
    offer(16, 16'd0, 1'b1);
    repeat (20) @(posedge clk);
    order_expect = '{21, 22, 30, 16, 19};
    deq_percent = 100;
    drain();
    if (order_expect.size() != 0) begin
      fail("round-robin order not completed");
    end

    // SSN counts, wrap, unordered and arm
    offer(9, 16'd5, 1'b0);
    offer(9, 16'd6, 1'b0);
    offer(9, 16'd9, 1'b0);
    offer(9, 16'd8, 1'b0);
    offer(9, 16'd9, 1'b0);
    offer(9, 16'd40, 1'b1);
    offer(9, 16'd10, 1'b0);
    offer(9, 16'd65535, 1'b0);
    offer(9, 16'd1, 1'b0);
    offer(9, 16'd32769, 1'b0);
    offer(9, 16'd32770, 1'b0);
    offer(9, 16'd3, 1'b0);
    offer_arming(1);
    offer(9, 16'd100, 1'b0);
    offer(9, 16'd102, 1'b0);
    offer(15, 16'd7, 1'b0);
    offer_arming(1);
    offer_arming(2);
    offer(15, 16'd9, 1'b0);
    offer(16, 16'd3, 1'b0);
    drain();
    missing_want = '{2, 1, 32767, 1};
    if (missing_seen.size() != missing_want.size()) begin
      fail($sformatf("%0d missing events, expected %0d", missing_seen.size(), missing_want.size()));
    end else begin
      foreach (missing_want[index]) begin
        if (missing_seen[index] != missing_want[index]) begin
          fail($sformatf("missing event %0d is %0d, expected %0d", index, missing_seen[index], missing_want[index]));
        end
      end
    end

    // one stream back to back, then only-message dequeues with an enqueue right behind
    head_delay = 3;
    for (int index = 0; index < 40; index++) begin
      offer(300, 16'(index), 1'b0);
    end
    drain();
    for (int index = 0; index < 30; index++) begin
      offer(301, 16'(index), 1'b0);
      while (!(deq_valid && deq_ready)) begin
        @(posedge clk);
      end
      offer(301, 16'(index + 100), 1'b0);
      drain();
    end
    for (int index = 0; index < 60; index++) begin
      offer(302, 16'(index), 1'b0);
      repeat ($urandom_range(10)) @(posedge clk);
      offer(302, 16'(index + 1), 1'b0);
      drain();
    end

    // random traffic on few streams, with back-pressure everywhere
    streams = '{0, 1, 7, 8, 15, 200, 201, 202, 376, 377, 382, 383};
    deq_percent = 60;
    link_percent = 70;
    head_delay = 8;
    for (int index = 0; index < 3000; index++) begin
      int stream;
      stream = streams[$urandom_range(11)];
      if ($urandom_range(99) == 0) begin
        offer_arming(stream / 8);
      end else begin
        offer(stream, expected[stream] + 16'($urandom_range(2)) - 16'd1 + (($urandom_range(30) == 0) ? 16'd100 : 16'd0), $urandom_range(9) == 0);
      end
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(6)) @(posedge clk);
      end
    end
    drain();

    // sustained rate, one message per stream
    deq_percent = 100;
    link_percent = 100;
    head_delay = 0;
    start = cycle;
    for (int index = 0; index < 200; index++) begin
      offer(index, 16'd0, 1'b1);
    end
    drain();
    rate = real'(cycle - start - 40) / 200.0;
    $display("sustained: %0.2f cycles per message", rate);
    if (rate > 4.2) begin
      fail($sformatf("%0.2f cycles per message, expected 4", rate));
    end

    if (missing_expect.size() != 0) begin
      fail($sformatf("%0d missing events never came", missing_expect.size()));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors after %0d messages", errors, dequeued);
    end
    $display("PASS: %0d messages, %0d cycles", dequeued, cycle);
    $finish;
  end

endmodule
