// Unit test of frag_assembler with behavioural window, link table, chunk buffer, stream queues and egress reads
module tb_frag_assembler;
  import biarritz_pkg::*;

  localparam int NUM_CTX = 8;
  localparam int NUM_CELLS = 512;
  localparam int CYCLE_LIMIT = 400000;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        core_ready;
  logic        item_valid;
  logic        item_ready;
  logic        item_beat;
  logic        item_end;
  logic [63:0] item_data;
  record_t     item_record;
  logic        op_valid;
  logic        op_ready;
  op_kind_t    op_kind;
  logic [5:0]  op_ctx;
  logic [31:0] op_tsn;
  chunk_info_t op_info;
  logic        op_sweep;
  logic [1:0]  op_epoch;
  logic        res_valid;
  logic        res_ready;
  res_kind_t   res_kind;
  logic [5:0]  res_ctx;
  verdict_t    res_verdict;
  logic [31:0] res_tsn;
  logic        res_jump;
  logic        res_far;
  logic        res_slide;
  chunk_info_t res_info;
  logic [1:0]  res_epoch;
  logic        pop_valid;
  logic        pop_ready;
  logic [8:0]  pop_cell;
  logic [9:0]  free_count;
  logic        link_wr_valid;
  logic        link_wr_ready;
  logic [8:0]  link_wr_cell;
  logic [8:0]  link_wr_next;
  logic        free_valid;
  logic        free_ready;
  logic [8:0]  free_first;
  logic [8:0]  free_last;
  logic [9:0]  free_cells;
  logic        wr_valid;
  logic        wr_ready;
  logic [8:0]  wr_cell;
  logic [1:0]  wr_word;
  logic [63:0] wr_data;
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
  logic        desc_rd_valid;
  logic        desc_rd_ready;
  logic [8:0]  desc_rd_cell;
  logic [63:0] desc_rd_data;
  logic        desc_rd_data_valid;
  logic [23:0] gap_timeout;
  logic [9:0]  park_limit;
  logic [9:0]  reserve;
  logic [7:0]  walk_limit;
  logic        ev_parked;
  logic        ev_buffer_full;
  logic        ev_park_drop;
  logic        ev_walk_drop;
  logic        ev_broken;
  logic        ev_arm_discard;
  logic        ev_gap_timeout;
  logic        ev_message;

  frag_assembler #(
    .NUM_CTX (NUM_CTX)
  ) dut (.*);

  typedef struct {
    bit          beat;
    bit          last;
    logic [63:0] data;
    record_t     record;
    int          hold;
  } item_t;

  typedef struct {
    res_kind_t   kind;
    logic [5:0]  ctx;
    verdict_t    verdict;
    logic [31:0] tsn;
    bit          jump;
    bit          far;
    chunk_info_t info;
    logic [1:0]  epoch;
  } result_t;

  typedef struct {
    int          ctx;
    int          sid;
    int          ssn;
  } message_t;

  typedef struct {
    logic [5:0]  ctx;
    logic [2:0]  sid;
    logic [15:0] ssn;
    logic        unordered;
    logic [8:0]  first;
    logic [8:0]  last;
  } enqueue_t;

  typedef struct {
    logic [5:0]  ctx;
    logic [31:0] tsn;
    logic [1:0]  epoch;
  } sweep_t;

  // run options
  bit fault_corrupt;
  bit fault_leak;
  int errors;
  int cycle;

  // clock and reset

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "ERROR: cycle limit reached");
    end
  end

  task automatic error(input string text);
    errors++;
    $display("ERROR: %0d: %s", cycle, text);
  endtask

  // items from the parser

  item_t items[$];
  int    stall_cycles;

  always @(posedge clk) begin
    if (item_valid && item_ready) begin
      void'(items.pop_front());
    end else if (item_valid) begin
      stall_cycles <= stall_cycles + 1;
    end else if ((items.size() != 0) && (items[0].hold > 0)) begin
      items[0].hold--;
    end
    item_valid <= rst_n && (items.size() != 0) && (items[0].hold == 0);
    if (items.size() != 0) begin
      item_beat <= items[0].beat;
      item_end <= items[0].last;
      item_data <= items[0].data;
      item_record <= items[0].record;
    end
  end

  function automatic logic [63:0] pattern(input int ctx, input logic [11:0] tsn, input int beat);
    return {8'(ctx), 4'h5, tsn, 8'(beat), 32'h9E3779B9 ^ {tsn, 20'(beat * 7919)}};
  endfunction

  // sent chunks by context and TSN low bits, for the descriptor check
  record_t sent [int][int];

  task automatic send_data(input int ctx, input logic [31:0] tsn, input int sid, input int ssn,
                           input bit b, input bit e, input int length, input bit u = 1'b0,
                           input bit truncate = 1'b0, input bit no_store = 1'b0, input int hold = 0);
    record_t record;
    int beats;
    item_t item;
    record = '0;
    record.kind = REC_DATA;
    record.ctx = 6'(ctx);
    record.tsn = tsn;
    record.sid = 3'(sid);
    record.ssn = 16'(ssn);
    record.unordered = u;
    record.first_frag = b;
    record.last_frag = e;
    record.length = 11'(length);
    record.no_store = no_store;
    record.truncated = truncate;
    if (!truncate && !no_store) begin
      sent[ctx][int'(tsn[11:0])] = record;
    end
    beats = no_store ? 0 : (b ? 1 : 0) + (length + 7) / 8;
    if (truncate) begin
      beats = beats / 2;
    end
    if (beats == 0) begin
      item = '{beat: 1'b0, last: 1'b1, data: '0, record: record, hold: hold};
      items.push_back(item);
    end
    for (int beat = 0; beat < beats; beat++) begin
      item = '{beat: 1'b1, last: beat == beats - 1, data: pattern(ctx, tsn[11:0], beat), record: record,
               hold: (beat == 0) ? hold : 0};
      items.push_back(item);
    end
  endtask

  task automatic send_record(input rec_kind_t kind, input int ctx, input logic [31:0] tsn);
    record_t record;
    item_t item;
    record = '0;
    record.kind = kind;
    record.ctx = 6'(ctx);
    record.tsn = tsn;
    item = '{beat: 1'b0, last: 1'b1, data: '0, record: record, hold: 0};
    items.push_back(item);
  endtask

  // window stand-in: duplicate test, cumulative TSN, arming and epochs, as the delivery rules give them

  result_t     results[$];
  logic [31:0] cum [NUM_CTX];
  bit          armed [NUM_CTX];
  logic [1:0]  epoch [NUM_CTX];
  bit          seen [longint];
  int          duplicates;
  int          data_ops;
  int          stored_ops;
  int          sweep_dropped;
  sweep_t      sweeps[$];
  bit          random_ready;

  function automatic longint seen_key(input int ctx, input logic [31:0] tsn);
    return (longint'(ctx) << 32) | longint'(tsn);
  endfunction

  function automatic void push_result(input res_kind_t kind, input int ctx, input verdict_t verdict,
                                      input logic [31:0] tsn, input bit jump, input chunk_info_t info,
                                      input bit far = 1'b0);
    result_t result;
    result = '{kind: kind, ctx: 6'(ctx), verdict: verdict, tsn: tsn, jump: jump, far: far, info: info,
               epoch: epoch[ctx]};
    results.push_back(result);
  endfunction

  function automatic void arm(input int ctx, input logic [31:0] tsn);
    for (int step = 1; step <= 256; step++) begin
      seen.delete(seen_key(ctx, cum[ctx] + step));
    end
    armed[ctx] = 1'b1;
    cum[ctx] = tsn - 1;
    epoch[ctx] = epoch[ctx] + 2'd1;
    push_result(RES_ARMED, ctx, VERDICT_DUPLICATE, cum[ctx], 1'b0, '0);
  endfunction

  function automatic void move_cum(input int ctx, input logic [31:0] target);
    logic [31:0] old;
    old = cum[ctx];
    for (int step = 1; step <= 256; step++) begin
      if (32'(step) <= target - old) begin
        seen.delete(seen_key(ctx, old + step));
      end
    end
    cum[ctx] = target;
    while (seen.exists(seen_key(ctx, cum[ctx] + 1))) begin
      seen.delete(seen_key(ctx, cum[ctx] + 1));
      cum[ctx] = cum[ctx] + 1;
    end
    push_result(RES_ADVANCE, ctx, VERDICT_DUPLICATE, cum[ctx], (cum[ctx] - old) >= 256, '0,
                target - old != 32'd256);
  endfunction

  function automatic void window_op(input op_kind_t kind, input int ctx, input logic [31:0] tsn_in,
                                    input chunk_info_t info, input bit sweep, input logic [1:0] op_epoch_in);
    logic [31:0] ahead;
    logic [31:0] tsn;
    tsn = tsn_in;
    // sweeper retires give 12 bits, extended from the cumulative TSN
    if (sweep) begin
      tsn = cum[ctx] + 32'(tsn_in[11:0] - cum[ctx][11:0]);
    end
    case (kind)
      OP_ARM: begin
        arm(ctx, tsn);
      end
      OP_RETIRE: begin
        if (!armed[ctx] || (sweep && (op_epoch_in != epoch[ctx]))) begin
          sweep_dropped += sweep;
        end else if (((tsn - cum[ctx]) != 0) && ((tsn - cum[ctx]) < 32'h80000000)) begin
          move_cum(ctx, tsn);
        end
      end
      default: begin
        data_ops++;
        stored_ops += info.stored;
        if (!armed[ctx]) begin
          arm(ctx, tsn);
        end
        ahead = tsn - cum[ctx];
        if ((ahead > 32'd256) && (ahead < 32'h80000000)) begin
          move_cum(ctx, tsn - 256);
          ahead = tsn - cum[ctx];
        end else if ((ahead >= 32'h80000000) && (ahead <= 32'hFFFF0000)) begin
          arm(ctx, tsn);
          ahead = 1;
        end
        if ((ahead == 0) || (ahead > 32'hFFFF0000) || seen.exists(seen_key(ctx, tsn))) begin
          duplicates++;
          push_result(RES_VERDICT, ctx, VERDICT_DUPLICATE, tsn, 1'b0, info);
        end else if (ahead == 1) begin
          push_result(RES_VERDICT, ctx, VERDICT_IN_ORDER, tsn, 1'b0, info);
          move_cum(ctx, tsn);
        end else begin
          seen[seen_key(ctx, tsn)] = 1'b1;
          push_result(RES_VERDICT, ctx, VERDICT_OUT_OF_ORDER, tsn, 1'b0, info);
        end
      end
    endcase
  endfunction

  bit trace;

  always @(posedge clk) begin
    if (trace && op_valid && op_ready) begin
      $display("%0d: op %s ctx %0d tsn %0d sweep %0d", cycle, op_kind.name(), op_ctx, op_tsn, op_sweep);
    end
    if (trace && res_valid && res_ready) begin
      $display("%0d: result %s %s ctx %0d tsn %0d", cycle, res_kind.name(), res_verdict.name(), res_ctx, res_tsn);
    end
    if (op_valid && op_ready) begin
      if (op_sweep) begin
        sweeps.push_back('{ctx: op_ctx, tsn: op_tsn, epoch: op_epoch});
        if (op_tsn[31:12] != 20'd0) begin
          error("sweeper retire with TSN bits above 11 set");
        end
      end else if (op_epoch != 2'd0) begin
        error("op_epoch set on an operation that is not a sweeper retire");
      end
      window_op(op_kind, int'(op_ctx), op_tsn, op_info, op_sweep, op_epoch);
    end
    if (res_valid && res_ready) begin
      void'(results.pop_front());
    end
    op_ready <= !random_ready || ($urandom_range(0, 9) != 0);
    res_valid <= (results.size() != 0);
    res_slide <= 1'b0;
    if (results.size() != 0) begin
      res_kind <= results[0].kind;
      res_ctx <= results[0].ctx;
      res_verdict <= results[0].verdict;
      res_tsn <= results[0].tsn;
      res_jump <= results[0].jump;
      res_far <= results[0].far;
      res_info <= results[0].info;
      res_epoch <= results[0].epoch;
    end
  end

  // link table stand-in: a real free chain, and every cell_id owned by exactly one side

  logic [8:0]  link [NUM_CELLS];
  int          free_list[$];
  bit          cell_free [NUM_CELLS];
  int          stolen[$];
  bit          leak_done;

  task automatic return_chain(input logic [8:0] first, input logic [8:0] last, input int count,
                              input string who);
    int cell_id;
    int chain[$];
    cell_id = first;
    for (int index = 0; index < count; index++) begin
      if (cell_free[cell_id]) begin
        error($sformatf("%s returns cell_id %0d, which is already free", who, cell_id));
      end
      chain.push_back(cell_id);
      if (index != count - 1) begin
        cell_id = link[cell_id];
      end
    end
    if (cell_id != last) begin
      error($sformatf("%s returns a chain from %0d of %0d cells that ends at %0d, not %0d",
                      who, first, count, cell_id, last));
    end
    if (fault_leak && !leak_done) begin
      leak_done = 1'b1;
      return;
    end
    if (free_list.size() != 0) begin
      link[free_list[$]] = first;
    end
    foreach (chain[index]) begin
      cell_free[chain[index]] = 1'b1;
      free_list.push_back(chain[index]);
    end
  endtask

  always @(posedge clk) begin
    if (pop_valid && pop_ready) begin
      if (pop_cell != free_list[0]) begin
        error("popped cell_id is not the head of the free list");
      end
      cell_free[free_list[0]] = 1'b0;
      void'(free_list.pop_front());
    end
    if (link_wr_valid && link_wr_ready) begin
      if (cell_free[link_wr_cell]) begin
        error($sformatf("link write to free cell_id %0d", link_wr_cell));
      end
      link[link_wr_cell] = link_wr_next;
    end
    if (free_valid && free_ready) begin
      if (link_wr_valid) begin
        error("chain returned while a link write is pending");
      end
      return_chain(free_first, free_last, int'(free_cells), "assembler");
    end
    pop_valid <= rst_n && (free_list.size() > 1) && (!random_ready || ($urandom_range(0, 3) != 0));
    pop_cell <= 9'(free_list[0]);
    free_count <= 10'(free_list.size());
    link_wr_ready <= !random_ready || ($urandom_range(0, 2) != 0);
    free_ready <= !random_ready || ($urandom_range(0, 2) != 0);
  end

  // The assembler's own descriptor reads must only reach cells that hold a chunk.
  int own_reads;

  always @(posedge clk) begin
    if (dut.desc_fire && !dut.desc_req_write) begin
      own_reads <= own_reads + 1;
      if (cell_free[dut.desc_req_addr]) begin
        error($sformatf("descriptor read of free cell %0d", dut.desc_req_addr));
      end
    end
  end

  // The parked list counts as empty when its cell count is zero, so the count must reach zero exactly
  // when the last parked chunk is committed.
  always @(posedge clk) begin
    if ((dut.state.name() == "S_ADV_WAIT") && (dut.state_next.name() == "S_COMMIT")
        && ((dut.work_next.parked_cells == 10'd0) == dut.desc_data.park_next_valid)) begin
      error($sformatf("%0d parked cells left when the chunk at cell_id %0d is committed with park_next_valid %0d",
                      dut.work_next.parked_cells, dut.work.head, dut.desc_data.park_next_valid));
    end
  end

  task automatic steal_cells(input int keep);
    while (free_list.size() > keep) begin
      cell_free[free_list[0]] = 1'b0;
      stolen.push_back(free_list.pop_front());
    end
  endtask

  task automatic give_back;
    for (int index = 0; index + 1 < stolen.size(); index++) begin
      link[stolen[index]] = 9'(stolen[index + 1]);
    end
    if (stolen.size() != 0) begin
      return_chain(9'(stolen[0]), 9'(stolen[$]), stolen.size(), "bench");
    end
    stolen.delete();
  endtask

  // chunk buffer stand-in

  logic [63:0] buffer [NUM_CELLS][4];
  bit          corrupted;

  always @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      buffer[wr_cell][wr_word] <= wr_data ^ ((fault_corrupt && !corrupted) ? 64'h100 : 64'h0);
      corrupted <= corrupted | fault_corrupt;
    end
    wr_ready <= !random_ready || ($urandom_range(0, 4) != 0);
  end

  // stream queues and egress stand-in
  // Every enqueued message is walked through its descriptors, links and buffer words and then freed.

  enqueue_t   enqueues[$];
  message_t   delivered[$];
  int         arms_seen[$];
  bit         queue_busy;
  int         last_enqueue;

  always @(posedge clk) begin
    if (enq_valid && enq_ready) begin
      if (link_wr_valid) begin
        error("message enqueued while a link write is pending");
      end
      last_enqueue <= cycle;
      enqueues.push_back('{ctx: enq_ctx, sid: enq_sid, ssn: enq_ssn, unordered: enq_unordered,
                           first: enq_first, last: enq_last});
    end
    if (arm_valid && arm_ready) begin
      arms_seen.push_back(int'(arm_ctx));
    end
    if (enq_valid && arm_valid) begin
      error("enq and arm valid together");
    end
    enq_ready <= !random_ready || ($urandom_range(0, 3) == 0);
  end

  assign arm_ready = enq_ready && !enq_valid;

  task automatic read_descriptor(input logic [8:0] cell_id, output descriptor_t desc);
    @(negedge clk);
    desc_rd_valid = 1'b1;
    desc_rd_cell = cell_id;
    @(negedge clk);
    desc_rd_valid = 1'b0;
    while (!desc_rd_data_valid) begin
      @(negedge clk);
    end
    desc = descriptor_t'(desc_rd_data);
  endtask

  task automatic check_message(input enqueue_t message);
    descriptor_t desc;
    record_t     record;
    logic [8:0]  fragment;
    logic [8:0]  cell_id;
    int          cells;
    int          fragments;
    int          beats;
    bit          more;

    fragment = message.first;
    cells = 0;
    fragments = 0;
    more = 1'b1;
    while (more) begin
      read_descriptor(fragment, desc);
      if (!sent.exists(int'(message.ctx)) || !sent[int'(message.ctx)].exists(int'(desc.tsn_low))) begin
        error($sformatf("descriptor at cell_id %0d holds TSN %0d, which was not sent on context %0d",
                        fragment, desc.tsn_low, message.ctx));
        return;
      end
      record = sent[int'(message.ctx)][int'(desc.tsn_low)];
      if ((desc.ssn != record.ssn) || (desc.sid != record.sid) || (desc.length != record.length)
          || (desc.first_frag != record.first_frag) || (desc.last_frag != record.last_frag)
          || (desc.unordered != record.unordered)) begin
        error($sformatf("descriptor of TSN %0d differs from the record", desc.tsn_low));
      end
      if ((fragments == 0) != desc.first_frag) begin
        error($sformatf("fragment %0d of the message at cell_id %0d has B = %0d", fragments, message.first,
                        desc.first_frag));
      end
      if ((desc.sid != message.sid) || (desc.ssn != message.ssn)) begin
        error("enqueued SID or SSN differs from the fragment");
      end
      beats = (desc.first_frag ? 1 : 0) + (int'(desc.length) + 7) / 8;
      cell_id = fragment;
      for (int beat = 0; beat < beats; beat++) begin
        if ((beat != 0) && (beat % 4 == 0)) begin
          cell_id = link[cell_id];
        end
        if ((beat % 4 == 0) && cell_free[cell_id]) begin
          error($sformatf("message uses free cell_id %0d", cell_id));
        end
        if (buffer[cell_id][beat % 4] != pattern(int'(message.ctx), desc.tsn_low, beat)) begin
          error($sformatf("data of TSN %0d beat %0d differs (cell_id %0d)", desc.tsn_low, beat, cell_id));
        end
      end
      if (cell_id != desc.last_cell) begin
        error($sformatf("TSN %0d ends at cell_id %0d, its descriptor says %0d", desc.tsn_low, cell_id, desc.last_cell));
      end
      cells += (beats + 3) / 4;
      fragments++;
      more = !desc.last_frag;
      if (more) begin
        if (desc.last_cell == message.last) begin
          error("message ends before its E fragment");
          return;
        end
        fragment = link[desc.last_cell];
      end else if (desc.last_cell != message.last) begin
        error("E fragment does not end at the enqueued last cell_id");
      end
    end
    delivered.push_back('{ctx: int'(message.ctx), sid: int'(message.sid), ssn: int'(message.ssn)});
    return_chain(message.first, message.last, cells, "egress");
  endtask

  initial begin
    enqueue_t message;
    desc_rd_valid = 1'b0;
    desc_rd_cell = '0;
    forever begin
      @(negedge clk);
      if (enqueues.size() != 0) begin
        queue_busy = 1'b1;
        message = enqueues.pop_front();
        check_message(message);
        queue_busy = 1'b0;
      end
    end
  end

  // events

  int event_count [8];
  int event_mark [8];
  string event_name [8] = '{"PARKED", "BUFFER_FULL", "PARK_DROPS", "WALK_DROPS", "BROKEN", "ARM_DISCARDS",
                            "GAP_TIMEOUTS", "MESSAGES"};

  always @(posedge clk) begin
    event_count[0] <= event_count[0] + int'(ev_parked);
    event_count[1] <= event_count[1] + int'(ev_buffer_full);
    event_count[2] <= event_count[2] + int'(ev_park_drop);
    event_count[3] <= event_count[3] + int'(ev_walk_drop);
    event_count[4] <= event_count[4] + int'(ev_broken);
    event_count[5] <= event_count[5] + int'(ev_arm_discard);
    event_count[6] <= event_count[6] + int'(ev_gap_timeout);
    event_count[7] <= event_count[7] + int'(ev_message);
  end

  // checks

  message_t expected[$];
  int       delivered_mark;
  int       arms_mark;
  int       duplicates_mark;

  task automatic expect_message(input int ctx, input int sid, input int ssn);
    expected.push_back('{ctx: ctx, sid: sid, ssn: ssn});
  endtask

  task automatic settle(input int cycles = 300);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      if ((items.size() != 0) || (results.size() != 0) || (enqueues.size() != 0) || queue_busy
          || op_valid || free_valid || link_wr_valid || enq_valid || arm_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Compares deliveries per stream, since the order between streams is free.
  task automatic check_case(input string name, input int events[8], input int arms, input int dups);
    int errors_before;
    message_t got[$];
    errors_before = errors;
    settle();
    for (int index = delivered_mark; index < delivered.size(); index++) begin
      got.push_back(delivered[index]);
    end
    for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
      for (int sid = 0; sid < 8; sid++) begin
        int want[$];
        int have[$];
        foreach (expected[index]) begin
          if ((expected[index].ctx == ctx) && (expected[index].sid == sid)) want.push_back(expected[index].ssn);
        end
        foreach (got[index]) begin
          if ((got[index].ctx == ctx) && (got[index].sid == sid)) have.push_back(got[index].ssn);
        end
        if (want != have) begin
          error($sformatf("%s: context %0d SID %0d delivered %p, expected %p", name, ctx, sid, have, want));
        end
      end
    end
    for (int kind = 0; kind < 8; kind++) begin
      if ((events[kind] >= 0) && (event_count[kind] - event_mark[kind] != events[kind])) begin
        error($sformatf("%s: %s counted %0d, expected %0d", name, event_name[kind],
                        event_count[kind] - event_mark[kind], events[kind]));
      end
      event_mark[kind] = event_count[kind];
    end
    if ((arms >= 0) && (arms_seen.size() - arms_mark != arms)) begin
      error($sformatf("%s: %0d arms reached the stream queues, expected %0d", name, arms_seen.size() - arms_mark,
                      arms));
    end
    if ((dups >= 0) && (duplicates - duplicates_mark != dups)) begin
      error($sformatf("%s: %0d duplicates, expected %0d", name, duplicates - duplicates_mark, dups));
    end
    arms_mark = arms_seen.size();
    duplicates_mark = duplicates;
    delivered_mark = delivered.size();
    expected.delete();
    $display("%s: %s", name, (errors == errors_before) ? "ok" : "FAILED");
  endtask

  // cases

  initial begin
    int start;
    int chunks;
    int fragment_ssn;
    int reads_mark;
    int park_order[8] = '{10, 6, 20, 15, 17, 12, 1, 3};
    int park_ssns[10] = '{1, 3, 5, 6, 8, 10, 12, 15, 17, 20};

    fault_corrupt = $test$plusargs("corrupt");
    fault_leak = $test$plusargs("leak");
    trace = $test$plusargs("trace");
    random_ready = 1'b1;
    test_mode = 1'b0;
    core_ready = 1'b0;
    gap_timeout = '0;
    park_limit = 10'd128;
    reserve = 10'd47;
    walk_limit = 8'd16;
    for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
      cum[ctx] = '0;
      armed[ctx] = 1'b0;
      epoch[ctx] = '0;
    end
    for (int cell_id = 0; cell_id < NUM_CELLS; cell_id++) begin
      link[cell_id] = 9'(cell_id + 1);
      cell_free[cell_id] = 1'b1;
      free_list.push_back(cell_id);
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    core_ready = 1'b1;

    // single-chunk messages in order, lengths across cell_id boundaries
    send_record(REC_ARM, 0, 32'd100);
    send_data(0, 100, 0, 0, 1, 1, 4);
    send_data(0, 101, 0, 1, 1, 1, 16);
    send_data(0, 102, 0, 2, 1, 1, 24);
    send_data(0, 103, 0, 3, 1, 1, 100);
    send_data(0, 104, 0, 4, 1, 1, 2000);
    send_data(0, 105, 1, 0, 1, 1, 56, 1'b1);
    for (int ssn = 0; ssn < 5; ssn++) expect_message(0, 0, ssn);
    expect_message(0, 1, 0);
    check_case("in_order", '{0, 0, 0, 0, 0, 0, 0, 6}, 1, 0);

    // one message in three fragments, the last fragment ending mid cell_id
    send_record(REC_ARM, 1, 32'hFFFF_FFFE);
    send_data(1, 32'hFFFF_FFFE, 2, 7, 1, 0, 100);
    send_data(1, 32'hFFFF_FFFF, 2, 7, 0, 0, 64);
    send_data(1, 32'h0000_0000, 2, 7, 0, 1, 30);
    expect_message(1, 2, 7);
    check_case("fragments", '{0, 0, 0, 0, 0, 0, 0, 1}, 1, 0);

    // parking: tail appends, a search from the head, a head insertion and the fill of the hole
    send_record(REC_ARM, 2, 32'd50);
    send_data(2, 52, 0, 2, 1, 1, 40);
    send_data(2, 53, 0, 3, 1, 1, 40);
    send_data(2, 55, 0, 5, 1, 1, 40);
    send_data(2, 54, 0, 4, 1, 1, 40);
    send_data(2, 56, 0, 6, 1, 1, 40);
    send_data(2, 51, 0, 1, 1, 1, 40);
    send_data(2, 52, 0, 2, 1, 1, 40);
    send_data(2, 50, 0, 0, 1, 1, 40);
    send_data(2, 59, 0, 9, 1, 1, 40);
    send_data(2, 61, 0, 11, 1, 1, 40);
    send_data(2, 58, 0, 8, 1, 1, 40);
    send_data(2, 60, 0, 10, 1, 1, 40);
    send_data(2, 57, 0, 7, 1, 1, 40);
    send_data(2, 57, 0, 7, 1, 1, 40);
    for (int ssn = 0; ssn < 12; ssn++) expect_message(2, 0, ssn);
    check_case("parking", '{10, 0, 0, 0, 0, 0, 0, 12}, 1, 2);

    // parked fragments across a hole, committed by the in-order chunk's advance
    send_record(REC_ARM, 2, 32'd500);
    send_data(2, 501, 3, 40, 0, 0, 64);
    send_data(2, 502, 3, 40, 0, 1, 20);
    send_data(2, 500, 3, 40, 1, 0, 200);
    expect_message(2, 3, 40);
    check_case("parked_fragments", '{2, 0, 0, 0, 0, 0, 0, 1}, 1, 0);

    // broken messages: a parked E fragment behind a retired hole, and a B fragment on an open message
    send_record(REC_ARM, 3, 32'd200);
    send_data(3, 200, 1, 1, 1, 0, 48);
    send_data(3, 202, 1, 1, 0, 1, 48);
    send_record(REC_SACK, 3, 32'd201);
    send_data(3, 203, 1, 2, 1, 0, 48);
    send_data(3, 204, 1, 3, 1, 1, 48);
    send_data(3, 205, 1, 4, 0, 1, 16);
    expect_message(3, 1, 3);
    check_case("broken", '{1, 0, 0, 0, 4, 0, 0, 1}, 1, 0);

    // a no-store chunk is a gap at commit and a truncated chunk leaves no trace
    send_data(3, 206, 2, 5, 1, 0, 48);
    send_data(3, 207, 2, 5, 0, 0, 0, 1'b0, 1'b0, 1'b1);
    send_data(3, 208, 2, 5, 0, 1, 100, 1'b0, 1'b1);
    send_data(3, 208, 2, 6, 1, 1, 100);
    expect_message(3, 2, 6);
    check_case("no_store_truncated", '{0, 0, 0, 0, 1, 0, 0, 1}, 0, 0);

    // an arm discards two parked chunks and the open message
    send_record(REC_ARM, 4, 32'd300);
    send_data(4, 300, 0, 0, 1, 0, 300);
    send_data(4, 302, 0, 0, 0, 0, 300);
    send_data(4, 303, 0, 0, 0, 1, 300);
    send_record(REC_ARM, 4, 32'd700);
    send_data(4, 700, 0, 1, 1, 1, 10);
    expect_message(4, 0, 1);
    check_case("arm_discard", '{2, 0, 0, 0, 0, 3, 0, 1}, 2, 0);

    // limits: PARK_LIMIT, RESERVE and WALK_LIMIT
    park_limit = 10'd6;
    send_record(REC_ARM, 5, 32'd10);
    send_data(5, 12, 0, 2, 1, 1, 100);
    send_data(5, 13, 0, 3, 1, 1, 100);
    settle(50);
    park_limit = 10'd128;
    reserve = 10'd600;
    send_data(5, 14, 0, 4, 1, 1, 100);
    settle(50);
    reserve = 10'd47;
    walk_limit = 8'd2;
    send_data(5, 20, 0, 10, 1, 1, 8);
    send_data(5, 21, 0, 11, 1, 1, 8);
    send_data(5, 24, 0, 14, 1, 1, 8);
    send_data(5, 22, 0, 12, 1, 1, 8);
    send_data(5, 30, 0, 20, 1, 1, 8);
    send_data(5, 23, 0, 13, 1, 1, 8);
    settle(50);
    walk_limit = 8'd16;
    send_record(REC_SACK, 5, 32'd30);
    expect_message(5, 0, 2);
    expect_message(5, 0, 10);
    expect_message(5, 0, 11);
    expect_message(5, 0, 12);
    expect_message(5, 0, 14);
    expect_message(5, 0, 20);
    check_case("limits", '{6, 0, 2, 1, 0, 0, 0, 6}, 1, 0);

    // the last inserted chunk is committed and its cells come back before the next insertion
    send_data(5, 32, 1, 32, 1, 1, 8);
    send_data(5, 35, 1, 35, 1, 1, 8);
    send_data(5, 40, 1, 40, 1, 1, 8);
    send_data(5, 33, 1, 33, 1, 1, 8);
    send_record(REC_SACK, 5, 32'd33);
    settle(50);
    send_data(5, 37, 1, 37, 1, 1, 8);
    send_record(REC_SACK, 5, 32'd40);
    expect_message(5, 1, 32);
    expect_message(5, 1, 33);
    expect_message(5, 1, 35);
    expect_message(5, 1, 37);
    expect_message(5, 1, 40);
    check_case("last_inserted_committed", '{5, 0, 0, 0, 0, 0, 0, 5}, 0, 0);

    // every start of the parking search: a single entry, the tail, the last inserted chunk and the head,
    // then a last inserted chunk that is committed at the head
    send_record(REC_ARM, 2, 32'd3000);
    foreach (park_order[index]) begin
      send_data(2, 32'd3000 + 32'(park_order[index]), 0, park_order[index], 1, 1, 40);
    end
    send_record(REC_SACK, 2, 32'd3000);
    send_record(REC_SACK, 2, 32'd3002);
    send_data(2, 3005, 0, 5, 1, 1, 40);
    send_data(2, 3008, 0, 8, 1, 1, 40);
    send_record(REC_SACK, 2, 32'd3020);
    foreach (park_ssns[index]) expect_message(2, 0, park_ssns[index]);
    check_case("park_search", '{10, 0, 0, 0, 0, 0, 0, 10}, 1, 0);

    // a jump of exactly 256 ends on the last parked fragment, so the next fragment still joins
    park_limit = 10'd512;
    reserve = 10'd0;
    send_record(REC_ARM, 4, 32'd2000);
    send_data(4, 2001, 6, 9, 1, 0, 8);
    for (int tsn = 2002; tsn <= 2255; tsn++) begin
      send_data(4, 32'(tsn), 6, 9, 0, 0, 8);
    end
    send_record(REC_SACK, 4, 32'd2255);
    send_data(4, 2256, 6, 9, 0, 1, 8);
    expect_message(4, 6, 9);
    check_case("jump", '{255, 0, 0, 0, 0, 0, 0, 1}, 1, 0);
    park_limit = 10'd128;
    reserve = 10'd47;

    // a jump of 4,098 looks like a step of two in 12 bits, yet the fragment after it follows a gap
    send_data(4, 2258, 6, 10, 1, 0, 8);
    send_record(REC_SACK, 4, 32'd2258 + 32'd4096);
    send_data(4, 32'd2259 + 32'd4096, 6, 10, 0, 1, 8);
    check_case("far_jump", '{1, 0, 0, 0, 2, 0, 0, 0}, 0, 0);

    // a jump of 4,352 is 256 in 12 bits, and the missing 6,357 still makes the middle fragment a gap
    send_data(4, 6356, 6, 11, 1, 0, 8);
    send_data(4, 6358, 6, 11, 0, 0, 8);
    send_record(REC_SACK, 4, 32'd6356 + 32'd4352);
    send_data(4, 32'd6356 + 32'd4353, 6, 11, 0, 1, 8);
    check_case("jump_modulo", '{1, 0, 0, 0, 3, 0, 0, 0}, 0, 0);

    // buffer full: one cell_id can be popped, the chunk needs four
    steal_cells(2);
    send_data(6, 5000, 0, 0, 1, 1, 100);
    settle(50);
    give_back();
    send_data(6, 5001, 0, 1, 1, 1, 100);
    expect_message(6, 0, 1);
    check_case("buffer_full", '{0, 1, 0, 0, 0, 0, 0, 1}, 1, 0);

    // sweeper: the first hole is retired, then the open message is discarded
    gap_timeout = 24'd20;
    send_record(REC_ARM, 7, 32'd1000);
    send_data(7, 1002, 0, 5, 1, 1, 16);
    send_data(7, 1003, 0, 6, 1, 0, 16);
    settle(20 * NUM_CTX * 6);
    expect_message(7, 0, 5);
    check_case("sweeper", '{2, 0, 0, 0, 0, 0, 2, 1}, 1, 0);
    if ((sweeps.size() == 0) || (sweeps[0].ctx != 6'd7) || (sweeps[0].tsn != 32'd1001)) begin
      error("sweeper did not retire context 7 up to 1001");
    end else if (sweeps[0].epoch != epoch[7]) begin
      error("sweeper retire carries the wrong epoch");
    end

    // sweeper retire across a multiple of 4,096, which the window extends from its own cumulative TSN
    send_record(REC_ARM, 7, 32'h1234_5FFE);
    send_data(7, 32'h1234_5FFE, 1, 1, 1, 1, 16);
    send_data(7, 32'h1234_6000, 1, 3, 1, 1, 16);
    send_data(7, 32'h1234_6001, 1, 4, 1, 1, 16);
    settle(20 * NUM_CTX * 6);
    expect_message(7, 1, 1);
    expect_message(7, 1, 3);
    expect_message(7, 1, 4);
    check_case("sweeper_wrap", '{2, 0, 0, 0, 0, 0, 1, 3}, 1, 0);
    if ((sweeps.size() < 2) || (sweeps[$].ctx != 6'd7) || (sweeps[$].tsn != 32'h0000_0FFF)) begin
      error("sweeper did not retire context 7 up to 0xFFF in 12 bits");
    end else if (cum[7] != 32'h1234_6001) begin
      error($sformatf("window stand-in ended at cumulative TSN 0x%08x, expected 0x12346001", cum[7]));
    end

    // sweeper retire after a re-arm, from the model: the old association's retire must not land
    // Each context gets one retire here, so the re-arm is moved a cycle at a time until one run meets it.
    gap_timeout = 24'd1;
    for (int offset = 0; offset < 40; offset++) begin
      send_record(REC_ARM, 6, 32'd1000 + 32'(offset * 5000));
      send_data(6, 32'd1001 + 32'(offset * 5000), 0, 1, 1, 0, 16);
      wait (items.size() == 0);
      repeat (offset) @(posedge clk);
      send_record(REC_ARM, 6, 32'd500 + 32'(offset * 5000));
      send_data(6, 32'd500 + 32'(offset * 5000), 0, 0, 1, 1, 16);
      send_data(6, 32'd501 + 32'(offset * 5000), 0, 1, 1, 1, 16);
      send_data(6, 32'd502 + 32'(offset * 5000), 0, 2, 1, 1, 16);
      for (int ssn = 0; ssn < 3; ssn++) expect_message(6, 0, ssn);
      check_case($sformatf("sweep_after_arm_%0d", offset), '{1, 0, 0, 0, -1, -1, -1, 3}, 2, 0);
    end
    gap_timeout = 24'd0;
    if (sweep_dropped == 0) begin
      error("no sweeper retire of an old association reached the window after its re-arm");
    end
    $display("sweeper retires dropped for their epoch: %0d", sweep_dropped);

    // line rate: 40-byte chunks (24 bytes of user data) every five cycles, with every stand-in ready
    random_ready = 1'b0;
    settle(20);
    chunks = 60;
    send_record(REC_ARM, 1, 32'd9000);
    settle(20);
    start = cycle;
    stall_cycles = 0;
    reads_mark = own_reads;
    for (int index = 0; index < chunks; index++) begin
      send_data(1, 32'd9000 + 32'(index), 4, index, 1, 1, 24, 1'b0, 1'b0, 1'b0, 1);
      expect_message(1, 4, index);
    end
    wait (items.size() == 0);
    settle(50);
    if (stall_cycles != 0) begin
      error($sformatf("line rate: items were held for %0d cycles", stall_cycles));
    end
    if (own_reads != reads_mark) begin
      error($sformatf("line rate: in-order chunks caused %0d descriptor reads", own_reads - reads_mark));
    end
    $display("line rate: %0d chunks, last enqueue after %0d cycles", chunks, last_enqueue - start);
    if (last_enqueue - start > 5 * chunks + 40) begin
      error("line rate: the results fell behind five cycles per chunk");
    end
    check_case("line_rate", '{0, 0, 0, 0, 0, 0, 0, chunks}, 1, 0);
    random_ready = 1'b1;

    // fragmented traffic with loss, reordering and copies, checked for ownership at the end
    send_record(REC_ARM, 0, 32'd20000);
    fragment_ssn = 0;
    for (int index = 0; index < 40; index += 2) begin
      send_data(0, 32'd20001 + 32'(index), 5, index / 2, 0, 1, 8 + index * 13);
      send_data(0, 32'd20000 + 32'(index), 5, index / 2, 1, 0, 8 + index * 11);
      send_data(0, 32'd20001 + 32'(index), 5, index / 2, 0, 1, 8 + index * 13);
      expect_message(0, 5, index / 2);
    end
    check_case("reordered_fragments", '{20, 0, 0, 0, 0, 0, 0, 20}, 1, 20);

    settle();
    if (free_list.size() != NUM_CELLS) begin
      error($sformatf("%0d cells free at the end, expected %0d", free_list.size(), NUM_CELLS));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL (%0d errors)", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
