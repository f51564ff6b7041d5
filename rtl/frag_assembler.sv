// The fragment assembler writes payload beats into cells as they arrive and sends each finished record to the window.
// Window results are applied one at a time in order: a context's record is read into a working register, and a short
// sequence then stores or parks the chunk, commits parked chunks on an advance and links fragments into messages.
// The working register is written back while the next result loads, and the sweeper's visits take the same path.
// The next job and its context are chosen a cycle ahead, so the record loads through a registered one-hot select.
// Parked chunks keep their TSNs only in their descriptors, and the steps that need one read it back.
module frag_assembler
  import biarritz_pkg::*;
#(
  parameter int NUM_CTX = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_ready,

  input  logic        item_valid,
  output logic        item_ready,
  input  logic        item_beat,
  input  logic        item_end,
  input  logic [63:0] item_data,
  input  record_t     item_record,

  output logic        op_valid,
  input  logic        op_ready,
  output op_kind_t    op_kind,
  output logic [5:0]  op_ctx,
  output logic [31:0] op_tsn,
  output chunk_info_t op_info,
  output logic        op_sweep,
  output logic [1:0]  op_epoch,

  input  logic        res_valid,
  output logic        res_ready,
  input  res_kind_t   res_kind,
  input  logic [5:0]  res_ctx,
  input  verdict_t    res_verdict,
  input  logic [31:0] res_tsn,
  input  logic        res_jump,
  input  logic        res_far,
  input  logic        res_slide,
  input  chunk_info_t res_info,
  input  logic [1:0]  res_epoch,

  input  logic        pop_valid,
  output logic        pop_ready,
  input  logic [8:0]  pop_cell,
  input  logic [9:0]  free_count,

  output logic        link_wr_valid,
  input  logic        link_wr_ready,
  output logic [8:0]  link_wr_cell,
  output logic [8:0]  link_wr_next,

  output logic        free_valid,
  input  logic        free_ready,
  output logic [8:0]  free_first,
  output logic [8:0]  free_last,
  output logic [9:0]  free_cells,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [8:0]  wr_cell,
  output logic [1:0]  wr_word,
  output logic [63:0] wr_data,

  output logic        enq_valid,
  input  logic        enq_ready,
  output logic [5:0]  enq_ctx,
  output logic [2:0]  enq_sid,
  output logic [15:0] enq_ssn,
  output logic        enq_unordered,
  output logic [8:0]  enq_first,
  output logic [8:0]  enq_last,

  output logic        arm_valid,
  input  logic        arm_ready,
  output logic [5:0]  arm_ctx,

  input  logic        desc_rd_valid,
  output logic        desc_rd_ready,
  input  logic [8:0]  desc_rd_cell,
  output logic [63:0] desc_rd_data,
  output logic        desc_rd_data_valid,

  input  logic [23:0] gap_timeout,
  input  logic [9:0]  park_limit,
  input  logic [9:0]  reserve,
  input  logic [7:0]  walk_limit,

  output logic        ev_parked,
  output logic        ev_buffer_full,
  output logic        ev_park_drop,
  output logic        ev_walk_drop,
  output logic        ev_broken,
  output logic        ev_arm_discard,
  output logic        ev_gap_timeout,
  output logic        ev_message
);

  localparam int FREE_DEPTH = 4;
  localparam int NUM_EVENTS = 8;

  localparam int EV_PARKED = 0;
  localparam int EV_BUFFER_FULL = 1;
  localparam int EV_PARK_DROP = 2;
  localparam int EV_WALK_DROP = 3;
  localparam int EV_BROKEN = 4;
  localparam int EV_ARM_DISCARD = 5;
  localparam int EV_GAP_TIMEOUT = 6;
  localparam int EV_MESSAGE = 7;

  // A list is parked while parked_cells is nonzero and a message is open while open_cells is nonzero.
  typedef struct packed {
    logic [1:0]  epoch;
    logic [11:0] next_tsn;
    logic        gap;
    logic [8:0]  head;
    logic [8:0]  tail;
    logic [8:0]  last_ins;
    logic [9:0]  parked_cells;
    logic [8:0]  open_first;
    logic [8:0]  open_last;
    logic [9:0]  open_cells;
    logic [1:0]  advance_quiet;
    logic [1:0]  commit_quiet;
  } context_t;

  typedef struct packed {
    logic [11:0] tsn;
    logic [15:0] ssn;
    logic [2:0]  sid;
    logic        unordered;
    logic        first_frag;
    logic        last_frag;
    logic [10:0] length;
    logic [8:0]  first_cell;
    logic [8:0]  last_cell;
    logic [9:0]  cells;
    logic        stored;
  } chunk_t;

  typedef struct packed {
    logic [8:0] first;
    logic [8:0] last;
    logic [9:0] cells;
  } chain_t;

  typedef enum logic [4:0] {
    S_IDLE,
    S_DISPATCH,
    S_PARK_READ,
    S_PARK_WAIT,
    S_APPEND,
    S_HEAD_INSERT,
    S_LINK_PRED,
    S_WALK_READ_NEXT,
    S_WALK_WAIT_NEXT,
    S_INSERT,
    S_WALK_DROP,
    S_ADV_READ,
    S_ADV_WAIT,
    S_COMMIT,
    S_ADV_END,
    S_ARM_READ,
    S_ARM_WAIT,
    S_ARM_END,
    S_SWEEP_READ,
    S_SWEEP_WAIT
  } state_t;

  typedef enum logic [1:0] {
    PARK_TAIL,
    PARK_LAST,
    PARK_HEAD
  } park_step_t;

  // a > b within 2,048 of each other
  function automatic logic tsn_after(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] distance;
    distance = a - b;
    return (distance != 12'd0) && !distance[11];
  endfunction

  function automatic logic [9:0] chunk_cells(input logic [10:0] length, input logic first_frag);
    logic [11:0] bytes;
    bytes = {1'b0, length} + (first_frag ? 12'd39 : 12'd31);
    return {3'd0, bytes[11:5]};
  endfunction

  function automatic chunk_t desc_chunk(input descriptor_t desc, input logic [8:0] first_cell);
    chunk_t chunk;
    chunk.tsn = desc.tsn_low;
    chunk.ssn = desc.ssn;
    chunk.sid = desc.sid;
    chunk.unordered = desc.unordered;
    chunk.first_frag = desc.first_frag;
    chunk.last_frag = desc.last_frag;
    chunk.length = desc.length;
    chunk.first_cell = first_cell;
    chunk.last_cell = desc.last_cell;
    chunk.cells = chunk_cells(desc.length, desc.first_frag);
    chunk.stored = 1'b1;
    return chunk;
  endfunction

  function automatic descriptor_t chunk_desc(input chunk_t chunk, input logic [8:0] park_next,
                                             input logic park_next_valid);
    descriptor_t desc;
    desc.tsn_low = chunk.tsn;
    desc.ssn = chunk.ssn;
    desc.sid = chunk.sid;
    desc.unordered = chunk.unordered;
    desc.first_frag = chunk.first_frag;
    desc.last_frag = chunk.last_frag;
    desc.length = chunk.length;
    desc.last_cell = chunk.last_cell;
    desc.park_next = park_next;
    desc.park_next_valid = park_next_valid;
    return desc;
  endfunction

  // local copies of core_ready
  // The input fans out to both halves of the block, so each half gets its own flop. They are kept apart
  // on purpose, and core_ready only rises once after reset, so the extra cycle costs nothing.
  logic        core_ready_writer;
  logic        core_ready_sequencer;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_writer <= 1'b0;
      core_ready_sequencer <= 1'b0;
    end else begin
      core_ready_writer <= core_ready;
      core_ready_sequencer <= core_ready;
    end
  end

  // writer

  logic        chunk_dropping;
  logic [8:0]  chunk_first;
  logic [8:0]  chunk_cell;
  logic [1:0]  chunk_word;
  logic [9:0]  chunk_taken;
  logic        chunk_clk;

  logic        need_cell;
  logic        cell_wait;
  logic        cell_none;
  logic        store_beat;
  logic        item_accept;
  logic        end_accept;
  logic        pop_now;
  logic [8:0]  cell_now;
  logic [8:0]  first_now;
  logic [9:0]  taken_now;
  logic        dropping_now;
  logic        end_data;
  logic        end_stored;
  logic        end_free;
  logic        end_op;
  logic        end_full;
  logic        write_clk;

  logic        writer_op_valid;
  op_kind_t    writer_op_kind;
  logic [5:0]  writer_op_ctx;
  logic [31:0] writer_op_tsn;
  chunk_info_t writer_op_info;
  logic        writer_op_clk;
  logic        writer_op_taken;

  logic        writer_free_valid;
  chain_t      writer_free;
  logic        writer_free_clk;

  logic        sweep_op_valid;
  logic [5:0]  sweep_op_ctx;
  logic [11:0] sweep_op_tsn;
  logic [1:0]  sweep_op_epoch;
  logic        sweep_op_clk;
  logic        sweep_op_load;

  assign need_cell = item_beat && !chunk_dropping && (chunk_word == 2'd0);
  assign cell_wait = need_cell && !pop_valid && (free_count > 10'd1);
  assign cell_none = need_cell && !pop_valid && (free_count <= 10'd1);
  assign store_beat = item_beat && !chunk_dropping && !cell_none;
  assign writer_op_taken = writer_op_valid && op_ready && !sweep_op_valid;

  // A record waits while the previous chunk's free is still pending, so every end needs both slots.
  assign item_ready = core_ready_writer
                   && !cell_wait
                   && (!store_beat || !wr_valid || wr_ready)
                   && (!item_end || ((!writer_op_valid || writer_op_taken) && !writer_free_valid));

  assign item_accept = item_valid && item_ready;
  assign end_accept = item_accept && item_end;
  assign pop_now = item_accept && need_cell && pop_valid;
  assign pop_ready = pop_now;

  assign cell_now = pop_now ? pop_cell : chunk_cell;
  assign first_now = (pop_now && (chunk_taken == 10'd0)) ? pop_cell : chunk_first;
  assign taken_now = chunk_taken + {9'd0, pop_now};
  assign dropping_now = chunk_dropping || (item_beat && cell_none);

  assign end_data = item_record.kind == REC_DATA;
  assign end_stored = end_data && !item_record.truncated && !item_record.no_store && !dropping_now
                   && (taken_now != 10'd0);
  assign end_free = end_data && !end_stored && (taken_now != 10'd0);
  assign end_op = !end_data || !item_record.truncated;
  assign end_full = end_data && !item_record.truncated && !item_record.no_store && dropping_now;

  // chunk in progress
  clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (item_accept),
    .test_mode (test_mode),
    .gated_clk (chunk_clk)
  );

  always_ff @(posedge chunk_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_dropping <= 1'b0;
      chunk_first <= '0;
      chunk_cell <= '0;
      chunk_word <= '0;
      chunk_taken <= '0;
    end else if (item_end) begin
      chunk_dropping <= 1'b0;
      chunk_word <= '0;
      chunk_taken <= '0;
    end else begin
      chunk_dropping <= dropping_now;
      chunk_first <= first_now;
      chunk_cell <= cell_now;
      chunk_word <= chunk_word + {1'b0, store_beat};
      chunk_taken <= taken_now;
    end
  end

  // buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (item_accept && store_beat) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (item_accept && store_beat),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_cell <= cell_now;
    wr_word <= chunk_word;
    wr_data <= item_data;
  end

  // writer operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_op_valid <= 1'b0;
    end else if (end_accept && end_op) begin
      writer_op_valid <= 1'b1;
    end else if (writer_op_taken) begin
      writer_op_valid <= 1'b0;
    end
  end

  clock_gate u_writer_op_gate (
    .clk       (clk),
    .enable    (end_accept),
    .test_mode (test_mode),
    .gated_clk (writer_op_clk)
  );

  always_ff @(posedge writer_op_clk) begin
    case (item_record.kind)
      REC_SACK: writer_op_kind <= OP_RETIRE;
      REC_ARM:  writer_op_kind <= OP_ARM;
      default:  writer_op_kind <= OP_DATA;
    endcase
    writer_op_ctx <= item_record.ctx;
    writer_op_tsn <= item_record.tsn;
    writer_op_info.sid <= item_record.sid;
    writer_op_info.ssn <= item_record.ssn;
    writer_op_info.unordered <= item_record.unordered;
    writer_op_info.first_frag <= item_record.first_frag;
    writer_op_info.last_frag <= item_record.last_frag;
    writer_op_info.length <= item_record.length;
    writer_op_info.first_cell <= end_stored ? first_now : 9'd0;
    writer_op_info.last_cell <= end_stored ? cell_now : 9'd0;
    writer_op_info.stored <= end_stored;
  end

  // cells of a chunk that goes no further
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_free_valid <= 1'b0;
    end else if (end_accept && end_free) begin
      writer_free_valid <= 1'b1;
    end else if (free_ready) begin
      writer_free_valid <= 1'b0;
    end
  end

  clock_gate u_writer_free_gate (
    .clk       (clk),
    .enable    (end_accept && end_free),
    .test_mode (test_mode),
    .gated_clk (writer_free_clk)
  );

  always_ff @(posedge writer_free_clk) begin
    writer_free.first <= first_now;
    writer_free.last <= cell_now;
    writer_free.cells <= taken_now;
  end

  // operations to the window
  // Sweeper retires go first. They come at most once per result slot, so the writer is never held for long.
  assign op_valid = sweep_op_valid || writer_op_valid;
  assign op_kind = sweep_op_valid ? OP_RETIRE : writer_op_kind;
  assign op_ctx = sweep_op_valid ? sweep_op_ctx : writer_op_ctx;
  assign op_tsn = sweep_op_valid ? {20'd0, sweep_op_tsn} : writer_op_tsn;
  assign op_info = sweep_op_valid ? '0 : writer_op_info;
  assign op_sweep = sweep_op_valid;
  assign op_epoch = sweep_op_valid ? sweep_op_epoch : 2'd0;

  // result sequencer

  state_t      state;
  state_t      state_next;
  logic        writeback;
  logic        done;
  logic        visit_pending;
  logic        visit_turn;
  logic [23:0] sweep_count;
  logic [5:0]  sweep_ctx;
  logic        take_result;
  logic        take_visit;
  logic        take_job;
  logic        idle;
  logic        idle_load;
  logic        result_seen;
  logic        pick_visit;
  logic        pick_visit_next;
  logic        visit_pending_next;
  logic        visit_turn_next;
  logic [5:0]  sweep_ctx_next;
  logic [NUM_CTX-1:0] job_onehot;
  logic        job_same;
  context_t    job_record;

  context_t    context_state [NUM_CTX];
  logic [NUM_CTX-1:0] ctx_onehot;
  logic [5:0]  work_ctx;
  context_t    work;
  context_t    work_next;
  logic        work_clk;
  logic        work_parked;
  logic        work_open;

  logic        job_visit;
  res_kind_t   job_kind;
  verdict_t    job_verdict;
  logic [11:0] job_tsn;
  logic        job_jump;
  logic        job_jump_far;
  logic [1:0]  job_epoch;
  logic        job_far;
  logic        job_far_next;
  chunk_t      chunk;
  chunk_t      chunk_next;
  logic        job_clk;
  logic        chunk_load;
  logic        chunk_clk_gated;

  logic [8:0]  walk_cur;
  logic [8:0]  walk_succ;
  logic        walk_succ_valid;
  logic [7:0]  walk_steps;
  logic [8:0]  walk_cur_next;
  logic [8:0]  walk_succ_next;
  logic        walk_succ_valid_next;
  logic [7:0]  walk_steps_next;
  park_step_t  park_step;
  park_step_t  park_step_next;
  logic [8:0]  park_node;

  logic        desc_req;
  logic        desc_req_write;
  logic [8:0]  desc_req_addr;
  logic [63:0] desc_req_wdata;
  logic [63:0] desc_req_wmask;
  logic        desc_grant;
  logic        desc_fire;
  logic [1:0]  own_read;
  logic [1:0]  egress_read;
  logic        own_data_valid;
  descriptor_t desc_data;

  logic        push_a;
  logic        push_b;
  chain_t      push_a_chain;
  chain_t      push_b_chain;
  logic [2:0]  free_level;
  logic        free_room1;
  logic        free_room2;

  logic        queue_valid;
  logic        queue_arm;
  logic        queue_load;
  logic        queue_load_arm;
  logic [5:0]  queue_ctx;
  logic [2:0]  queue_sid;
  logic [15:0] queue_ssn;
  logic        queue_unordered;
  logic [8:0]  queue_first;
  logic [8:0]  queue_last;
  logic [8:0]  queue_first_next;
  logic [8:0]  queue_last_next;
  logic        queue_clk;

  logic        link_load;
  logic [8:0]  link_cell_next;
  logic [8:0]  link_next_next;
  logic        link_clk;

  logic [11:0] sweep_tsn_next;
  logic [NUM_EVENTS-1:0] event_one;
  logic [NUM_EVENTS-1:0] event_two;

  // commit of the chunk register into the working state
  logic        commit_gap;
  logic        commit_join;
  logic        commit_enqueue;
  logic        commit_ok;
  logic        commit_now;

  assign work_parked = work.parked_cells != 10'd0;
  assign work_open = work.open_cells != 10'd0;

  assign commit_gap = work.gap || (chunk.tsn != work.next_tsn);
  assign commit_join = !chunk.first_frag && work_open && !commit_gap;
  assign commit_enqueue = chunk.last_frag && (chunk.first_frag || commit_join);
  assign commit_ok = free_room2 && !(commit_join && link_wr_valid) && !(commit_enqueue && queue_valid);
  assign commit_now = ((state == S_COMMIT) && commit_ok)
                   || ((state == S_DISPATCH) && !job_visit && (job_kind == RES_VERDICT)
                       && (job_verdict == VERDICT_IN_ORDER) && chunk.stored && commit_ok && desc_grant);

  // job selection
  // Visits and results take turns when both wait, so a short GAP_TIMEOUT cannot starve the results.
  // The choice and the context one-hot are registered a cycle ahead of the take. A result is therefore
  // taken only after it has waited one cycle at the port, which relies on the head holding still until
  // res_ready. A fresh result and a pending visit on the result's turn leave one cycle empty, so the
  // order stays as it would be with no wait.
  assign take_visit = core_ready_sequencer && idle && pick_visit && (visit_turn || !res_valid);
  assign take_result = core_ready_sequencer && idle && !pick_visit && result_seen && res_valid;
  assign take_job = take_visit || take_result;
  assign res_ready = take_result;

  assign visit_turn_next = take_visit ? 1'b0 : (take_result ? 1'b1 : visit_turn);
  assign sweep_ctx_next = !take_visit ? sweep_ctx : ((sweep_ctx == 6'(NUM_CTX - 1)) ? 6'd0 : sweep_ctx + 6'd1);
  assign pick_visit_next = visit_pending_next && (visit_turn_next || !(res_valid && !take_result));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_seen <= 1'b0;
      pick_visit <= 1'b0;
      visit_turn <= 1'b0;
    end else begin
      result_seen <= res_valid && !take_result;
      pick_visit <= pick_visit_next;
      visit_turn <= visit_turn_next;
    end
  end

  always_ff @(posedge clk) begin
    job_onehot <= NUM_CTX'(1) << (pick_visit_next ? sweep_ctx_next : res_ctx);
  end

  // sweeper timer
  assign visit_pending_next = (core_ready_sequencer && (gap_timeout != 24'd0) && (sweep_count >= gap_timeout - 24'd1))
                           || (visit_pending && !take_visit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      visit_pending <= 1'b0;
    end else begin
      if (!core_ready_sequencer || (gap_timeout == 24'd0)) begin
        sweep_count <= '0;
      end else if (sweep_count >= gap_timeout - 24'd1) begin
        sweep_count <= '0;
      end else begin
        sweep_count <= sweep_count + 24'd1;
      end

      visit_pending <= visit_pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_ctx <= '0;
    end else begin
      sweep_ctx <= sweep_ctx_next;
    end
  end

  // context records
  for (genvar index = 0; index < NUM_CTX; index++) begin : g_context
    logic record_clk;

    clock_gate u_record_gate (
      .clk       (clk),
      .enable    (ctx_onehot[index] && writeback),
      .test_mode (test_mode),
      .gated_clk (record_clk)
    );

    context_t record;

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        record <= '0;
      end else begin
        record <= work;
      end
    end

    assign context_state[index] = record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_onehot <= NUM_CTX'(1);
      work_ctx <= '0;
      writeback <= 1'b0;
      state <= S_IDLE;
    end else begin
      if (take_job) begin
        ctx_onehot <= job_onehot;
        work_ctx <= take_visit ? sweep_ctx : res_ctx;
      end
      writeback <= done;
      state <= state_next;
    end
  end

  // idle copies
  // One copy feeds the take logic and the other the working register's load select. Kept apart
  // so yosys does not merge them into one flop with both loads.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
      idle_load <= 1'b1;
    end else begin
      idle <= state_next == S_IDLE;
      idle_load <= state_next == S_IDLE;
    end
  end

  // record of the next job
  // The same context as the last job loads from the working register, because its write-back may
  // still be pending.
  always_comb begin
    job_record = '0;
    for (int index = 0; index < NUM_CTX; index++) begin
      job_record = job_record | (context_state[index] & {$bits(context_t){job_onehot[index]}});
    end
  end

  assign job_same = |(job_onehot & ctx_onehot);

  // working register
  clock_gate u_work_gate (
    .clk       (clk),
    .enable    (!idle || take_job),
    .test_mode (test_mode),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
    end else if (idle_load) begin
      work <= job_same ? work : job_record;
    end else begin
      work <= work_next;
    end
  end

  // job and chunk registers
  clock_gate u_job_gate (
    .clk       (clk),
    .enable    (take_job || (state == S_DISPATCH)),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (state == S_DISPATCH) begin
      job_far <= job_far_next;
    end else begin
      job_visit <= take_visit;
      job_kind <= res_kind;
      job_verdict <= res_verdict;
      job_tsn <= res_tsn[11:0];
      job_jump <= res_jump;
      job_jump_far <= res_far;
      job_epoch <= res_epoch;
    end
  end

  assign chunk_load = take_job || (own_data_valid && (state == S_ADV_WAIT));

  clock_gate u_chunk_reg_gate (
    .clk       (clk),
    .enable    (chunk_load),
    .test_mode (test_mode),
    .gated_clk (chunk_clk_gated)
  );

  always_ff @(posedge chunk_clk_gated) begin
    chunk <= chunk_next;
  end

  always_comb begin
    if (state == S_IDLE) begin
      chunk_next.tsn = res_tsn[11:0];
      chunk_next.ssn = res_info.ssn;
      chunk_next.sid = res_info.sid;
      chunk_next.unordered = res_info.unordered;
      chunk_next.first_frag = res_info.first_frag;
      chunk_next.last_frag = res_info.last_frag;
      chunk_next.length = res_info.length;
      chunk_next.first_cell = res_info.first_cell;
      chunk_next.last_cell = res_info.last_cell;
      chunk_next.cells = chunk_cells(res_info.length, res_info.first_frag);
      chunk_next.stored = res_info.stored;
    end else begin
      chunk_next = desc_chunk(desc_data, work.head);
    end
  end

  // walk registers
  always_ff @(posedge clk) begin
    walk_cur <= walk_cur_next;
    walk_succ <= walk_succ_next;
    walk_succ_valid <= walk_succ_valid_next;
    walk_steps <= walk_steps_next;
    park_step <= park_step_next;
  end

  always_comb begin
    case (park_step)
      PARK_TAIL: park_node = work.tail;
      PARK_LAST: park_node = work.last_ins;
      default:   park_node = work.head;
    endcase
  end

  // descriptor port, egress first
  assign desc_grant = !desc_rd_valid;
  assign desc_fire = desc_req && desc_grant;
  assign desc_rd_ready = 1'b1;
  assign desc_data = descriptor_t'(desc_rd_data);
  assign own_data_valid = own_read[1];
  assign desc_rd_data_valid = egress_read[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_read <= '0;
      egress_read <= '0;
    end else begin
      own_read <= {own_read[0], desc_fire && !desc_req_write};
      egress_read <= {egress_read[0], desc_rd_valid};
    end
  end

  sram_1p_512x64 u_desc (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (desc_rd_valid || desc_req),
    .write     (!desc_rd_valid && desc_req_write),
    .addr      (desc_rd_valid ? desc_rd_cell : desc_req_addr),
    .wdata     (desc_req_wdata),
    .wmask     (desc_req_wmask),
    .rdata     (desc_rd_data)
  );

  // sequencer
  always_comb begin
    logic [10:0] parked_after;
    logic        limits_ok;
    logic        chunk_above;
    logic [1:0]  advance_quiet_next;
    logic [1:0]  commit_quiet_next;
    logic        sweep_retire;
    logic        sweep_discard;

    state_next = state;
    done = 1'b0;
    work_next = work;
    job_far_next = 1'b0;

    walk_cur_next = walk_cur;
    walk_succ_next = walk_succ;
    walk_succ_valid_next = walk_succ_valid;
    walk_steps_next = walk_steps;
    park_step_next = park_step;

    desc_req = 1'b0;
    desc_req_write = 1'b0;
    desc_req_addr = chunk.first_cell;
    desc_req_wdata = chunk_desc(chunk, 9'd0, 1'b0);
    desc_req_wmask = '1;

    push_a = 1'b0;
    push_b = 1'b0;
    push_a_chain = '{first: chunk.first_cell, last: chunk.last_cell, cells: chunk.cells};
    push_b_chain = '{first: work.open_first, last: work.open_last, cells: work.open_cells};

    queue_load = 1'b0;
    queue_load_arm = 1'b0;
    queue_first_next = chunk.first_cell;
    queue_last_next = chunk.last_cell;

    link_load = 1'b0;
    link_cell_next = work.open_last;
    link_next_next = chunk.first_cell;

    sweep_op_load = 1'b0;
    sweep_tsn_next = desc_data.tsn_low - 12'd1;

    event_one = '0;
    event_two = '0;

    parked_after = {1'b0, work.parked_cells} + {1'b0, chunk.cells};
    limits_ok = (parked_after <= {1'b0, park_limit}) && (free_count >= reserve);
    chunk_above = tsn_after(chunk.tsn, desc_data.tsn_low);
    advance_quiet_next = (work.advance_quiet == 2'd2) ? 2'd2 : work.advance_quiet + 2'd1;
    commit_quiet_next = (work.commit_quiet == 2'd2) ? 2'd2 : work.commit_quiet + 2'd1;
    // A visit skips its retire while the last one still waits for the window, because waiting here could
    // hold the results that the window is waiting to hand over. The count stays at two, so the next visit retries.
    sweep_retire = work_parked && (advance_quiet_next == 2'd2) && !sweep_op_valid;
    sweep_discard = work_open && (commit_quiet_next == 2'd2);

    case (state)
      S_IDLE: begin
        if (take_job) begin
          state_next = S_DISPATCH;
        end
      end

      S_DISPATCH: begin
        if (job_visit) begin
          // visit
          if (!sweep_discard || free_room1) begin
            work_next.advance_quiet = advance_quiet_next;
            work_next.commit_quiet = commit_quiet_next;
            if (sweep_discard) begin
              push_b = 1'b1;
              work_next.open_cells = '0;
              event_one[EV_GAP_TIMEOUT] = 1'b1;
            end
            if (sweep_retire) begin
              desc_req = 1'b1;
              desc_req_addr = work.head;
              state_next = desc_grant ? S_SWEEP_WAIT : S_SWEEP_READ;
            end else begin
              done = 1'b1;
            end
          end
        end else begin
          case (job_kind)
            RES_ADVANCE: begin
              // Only a jump of exactly 256 can end on a committed chunk, and every other length sets the gap.
              // next_tsn holds 12 bits, so a jump of 256 plus a multiple of 4,096 would look like one of 256.
              // The window measures the length in 32 bits and flags every other length as far.
              job_far_next = job_jump && (job_jump_far || job_tsn != work.next_tsn + 12'd255);
              if (work_parked) begin
                desc_req = 1'b1;
                desc_req_addr = work.head;
                state_next = desc_grant ? S_ADV_WAIT : S_ADV_READ;
              end else begin
                if (job_far_next || !tsn_after(work.next_tsn, job_tsn)) begin
                  work_next.gap = 1'b1;
                  work_next.next_tsn = job_tsn + 12'd1;
                end
                work_next.advance_quiet = 2'd0;
                done = 1'b1;
              end
            end

            RES_ARMED: begin
              state_next = work_parked ? S_ARM_READ : S_ARM_END;
            end

            default: begin
              case (job_verdict)
                VERDICT_IN_ORDER: begin
                  if (!chunk.stored) begin
                    done = 1'b1;
                  end else begin
                    desc_req = commit_ok;
                    desc_req_write = 1'b1;
                    if (commit_ok && desc_grant) begin
                      done = 1'b1;
                    end
                  end
                end

                VERDICT_OUT_OF_ORDER: begin
                  if (!chunk.stored) begin
                    done = 1'b1;
                  end else if (!limits_ok) begin
                    if (free_room1) begin
                      push_a = 1'b1;
                      event_one[EV_PARK_DROP] = 1'b1;
                      done = 1'b1;
                    end
                  end else if (!work_parked) begin
                    desc_req = 1'b1;
                    desc_req_write = 1'b1;
                    if (desc_grant) begin
                      work_next.head = chunk.first_cell;
                      work_next.tail = chunk.first_cell;
                      work_next.last_ins = chunk.first_cell;
                      work_next.parked_cells = chunk.cells;
                      event_one[EV_PARKED] = 1'b1;
                      done = 1'b1;
                    end
                  end else begin
                    desc_req = 1'b1;
                    desc_req_addr = work.tail;
                    park_step_next = PARK_TAIL;
                    state_next = desc_grant ? S_PARK_WAIT : S_PARK_READ;
                  end
                end

                default: begin
                  if (!chunk.stored) begin
                    done = 1'b1;
                  end else if (free_room1) begin
                    push_a = 1'b1;
                    done = 1'b1;
                  end
                end
              endcase
            end
          endcase
        end
      end

      // place in the parked list
      // Tail, last inserted and head are read in turn, and each step is skipped when it names a chunk
      // already read. TSNs in one list are distinct, so "not above" means below.
      S_PARK_READ: begin
        desc_req = 1'b1;
        desc_req_addr = park_node;
        if (desc_grant) begin
          state_next = S_PARK_WAIT;
        end
      end

      S_PARK_WAIT: begin
        if (own_data_valid) begin
          walk_steps_next = '0;
          walk_cur_next = park_node;
          walk_succ_next = desc_data.park_next;
          walk_succ_valid_next = desc_data.park_next_valid;
          case (park_step)
            PARK_TAIL: begin
              if (chunk_above) begin
                state_next = S_APPEND;
              end else if (work.last_ins != work.tail) begin
                park_step_next = PARK_LAST;
                state_next = S_PARK_READ;
              end else if (work.head != work.tail) begin
                park_step_next = PARK_HEAD;
                state_next = S_PARK_READ;
              end else begin
                state_next = S_HEAD_INSERT;
              end
            end

            PARK_LAST: begin
              if (chunk_above) begin
                state_next = desc_data.park_next_valid ? S_WALK_READ_NEXT : S_INSERT;
              end else if (work.last_ins == work.head) begin
                state_next = S_HEAD_INSERT;
              end else begin
                park_step_next = PARK_HEAD;
                state_next = S_PARK_READ;
              end
            end

            default: begin
              if (!chunk_above) begin
                state_next = S_HEAD_INSERT;
              end else begin
                state_next = desc_data.park_next_valid ? S_WALK_READ_NEXT : S_INSERT;
              end
            end
          endcase
        end
      end

      S_APPEND: begin
        desc_req = 1'b1;
        desc_req_write = 1'b1;
        if (desc_grant) begin
          work_next.tail = chunk.first_cell;
          work_next.last_ins = chunk.first_cell;
          work_next.parked_cells = parked_after[9:0];
          event_one[EV_PARKED] = 1'b1;
          state_next = S_LINK_PRED;
        end
      end

      S_HEAD_INSERT: begin
        desc_req = 1'b1;
        desc_req_write = 1'b1;
        desc_req_wdata = chunk_desc(chunk, work.head, 1'b1);
        if (desc_grant) begin
          work_next.head = chunk.first_cell;
          work_next.last_ins = chunk.first_cell;
          work_next.parked_cells = parked_after[9:0];
          event_one[EV_PARKED] = 1'b1;
          done = 1'b1;
        end
      end

      // park_next of the chunk ahead of the new one
      S_LINK_PRED: begin
        desc_req = 1'b1;
        desc_req_write = 1'b1;
        desc_req_addr = walk_cur;
        desc_req_wdata = {54'd0, chunk.first_cell, 1'b1};
        desc_req_wmask = 64'h3FF;
        if (desc_grant) begin
          done = 1'b1;
        end
      end

      // insertion search
      S_WALK_READ_NEXT: begin
        desc_req = 1'b1;
        desc_req_addr = walk_succ;
        if (desc_grant) begin
          state_next = S_WALK_WAIT_NEXT;
        end
      end

      S_WALK_WAIT_NEXT: begin
        if (own_data_valid) begin
          if (tsn_after(desc_data.tsn_low, chunk.tsn)) begin
            state_next = S_INSERT;
          end else if (walk_steps >= walk_limit) begin
            state_next = S_WALK_DROP;
          end else begin
            walk_steps_next = walk_steps + 8'd1;
            walk_cur_next = walk_succ;
            walk_succ_next = desc_data.park_next;
            walk_succ_valid_next = desc_data.park_next_valid;
            state_next = desc_data.park_next_valid ? S_WALK_READ_NEXT : S_INSERT;
          end
        end
      end

      S_INSERT: begin
        desc_req = 1'b1;
        desc_req_write = 1'b1;
        desc_req_wdata = chunk_desc(chunk, walk_succ, walk_succ_valid);
        if (desc_grant) begin
          work_next.last_ins = chunk.first_cell;
          work_next.parked_cells = parked_after[9:0];
          if (!walk_succ_valid) begin
            work_next.tail = chunk.first_cell;
          end
          event_one[EV_PARKED] = 1'b1;
          state_next = S_LINK_PRED;
        end
      end

      S_WALK_DROP: begin
        if (free_room1) begin
          push_a = 1'b1;
          event_one[EV_WALK_DROP] = 1'b1;
          done = 1'b1;
        end
      end

      // advance
      S_ADV_READ: begin
        desc_req = 1'b1;
        desc_req_addr = work.head;
        if (desc_grant) begin
          state_next = S_ADV_WAIT;
        end
      end

      // A committed last inserted chunk is replaced by the new head, since a search from either starts alike.
      S_ADV_WAIT: begin
        if (own_data_valid) begin
          if (job_jump || !tsn_after(desc_data.tsn_low, job_tsn)) begin
            work_next.head = desc_data.park_next;
            work_next.parked_cells = work.parked_cells - chunk_cells(desc_data.length, desc_data.first_frag);
            if (work.last_ins == work.head) begin
              work_next.last_ins = desc_data.park_next;
            end
            state_next = S_COMMIT;
          end else begin
            state_next = S_ADV_END;
          end
        end
      end

      // the commit itself is below
      S_COMMIT: begin
      end

      S_ADV_END: begin
        if (job_far || !tsn_after(work.next_tsn, job_tsn)) begin
          work_next.gap = 1'b1;
          work_next.next_tsn = job_tsn + 12'd1;
        end
        work_next.advance_quiet = 2'd0;
        done = 1'b1;
      end

      // arm
      S_ARM_READ: begin
        desc_req = free_room1;
        desc_req_addr = work.head;
        if (free_room1 && desc_grant) begin
          state_next = S_ARM_WAIT;
        end
      end

      S_ARM_WAIT: begin
        if (own_data_valid) begin
          push_a = 1'b1;
          push_a_chain = '{first: work.head, last: desc_data.last_cell,
                           cells: chunk_cells(desc_data.length, desc_data.first_frag)};
          event_one[EV_ARM_DISCARD] = 1'b1;
          work_next.head = desc_data.park_next;
          state_next = desc_data.park_next_valid ? S_ARM_READ : S_ARM_END;
        end
      end

      S_ARM_END: begin
        if (free_room1 && !queue_valid) begin
          if (work_open) begin
            push_b = 1'b1;
            event_one[EV_ARM_DISCARD] = 1'b1;
          end
          queue_load = 1'b1;
          queue_load_arm = 1'b1;
          work_next = '0;
          work_next.epoch = job_epoch;
          work_next.next_tsn = job_tsn + 12'd1;
          done = 1'b1;
        end
      end

      // sweeper retire to the TSN below the head
      S_SWEEP_READ: begin
        desc_req = 1'b1;
        desc_req_addr = work.head;
        if (desc_grant) begin
          state_next = S_SWEEP_WAIT;
        end
      end

      S_SWEEP_WAIT: begin
        if (own_data_valid) begin
          sweep_op_load = 1'b1;
          event_one[EV_GAP_TIMEOUT] = 1'b1;
          done = 1'b1;
        end
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase

    // commit, at once for an in-order verdict or from the head of the parked list
    if (commit_now) begin
      if (chunk.first_frag) begin
        if (work_open) begin
          push_b = 1'b1;
          event_one[EV_BROKEN] = 1'b1;
        end
        work_next.open_first = chunk.first_cell;
        work_next.open_last = chunk.last_cell;
        work_next.open_cells = chunk.last_frag ? 10'd0 : chunk.cells;
      end else if (commit_join) begin
        link_load = 1'b1;
        work_next.open_last = chunk.last_cell;
        work_next.open_cells = chunk.last_frag ? 10'd0 : work.open_cells + chunk.cells;
        queue_first_next = work.open_first;
      end else begin
        push_a = 1'b1;
        event_one[EV_BROKEN] = 1'b1;
        if (work_open) begin
          push_b = 1'b1;
          event_two[EV_BROKEN] = 1'b1;
        end
        work_next.open_cells = '0;
      end

      if (commit_enqueue) begin
        queue_load = 1'b1;
        event_one[EV_MESSAGE] = 1'b1;
      end

      work_next.next_tsn = chunk.tsn + 12'd1;
      work_next.gap = 1'b0;
      work_next.advance_quiet = 2'd0;
      work_next.commit_quiet = 2'd0;

      if (state == S_COMMIT) begin
        state_next = work_parked ? S_ADV_READ : S_ADV_END;
      end
    end

    if (done) begin
      state_next = S_IDLE;
    end
  end

  // outputs of the sequencer

  // sweeper retire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_op_valid <= 1'b0;
    end else if (sweep_op_load) begin
      sweep_op_valid <= 1'b1;
    end else if (op_ready) begin
      sweep_op_valid <= 1'b0;
    end
  end

  clock_gate u_sweep_op_gate (
    .clk       (clk),
    .enable    (sweep_op_load),
    .test_mode (test_mode),
    .gated_clk (sweep_op_clk)
  );

  always_ff @(posedge sweep_op_clk) begin
    sweep_op_ctx <= work_ctx;
    sweep_op_tsn <= sweep_tsn_next;
    sweep_op_epoch <= work.epoch;
  end

  // message or arm to the stream queues
  // An enqueue waits for its link write, so the egress never follows a link that is not yet written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (queue_load) begin
      queue_valid <= 1'b1;
    end else if ((enq_valid && enq_ready) || (arm_valid && arm_ready)) begin
      queue_valid <= 1'b0;
    end
  end

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_load),
    .test_mode (test_mode),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_arm <= queue_load_arm;
    queue_ctx <= work_ctx;
    queue_sid <= chunk.sid;
    queue_ssn <= chunk.ssn;
    queue_unordered <= chunk.unordered;
    queue_first <= queue_first_next;
    queue_last <= queue_last_next;
  end

  assign enq_valid = queue_valid && !queue_arm && !link_wr_valid;
  assign enq_ctx = queue_ctx;
  assign enq_sid = queue_sid;
  assign enq_ssn = queue_ssn;
  assign enq_unordered = queue_unordered;
  assign enq_first = queue_first;
  assign enq_last = queue_last;
  assign arm_valid = queue_valid && queue_arm;
  assign arm_ctx = queue_ctx;

  // fragment link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_wr_valid <= 1'b0;
    end else if (link_load) begin
      link_wr_valid <= 1'b1;
    end else if (link_wr_ready) begin
      link_wr_valid <= 1'b0;
    end
  end

  clock_gate u_link_gate (
    .clk       (clk),
    .enable    (link_load),
    .test_mode (test_mode),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_wr_cell <= link_cell_next;
    link_wr_next <= link_next_next;
  end

  // chains to return
  // Pushes pass through a stage register, so the entry gates see registered enables.
  logic        stage_a_valid;
  logic        stage_b_valid;
  chain_t      stage_a;
  chain_t      stage_b;
  chain_t      free_entry [FREE_DEPTH];
  logic [1:0]  free_write;
  logic [1:0]  free_read;
  logic [2:0]  free_count_own;
  logic        fifo_pop;
  logic [1:0]  stage_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      stage_a_valid <= push_a;
      stage_b_valid <= push_b;
    end
  end

  always_ff @(posedge clk) begin
    stage_a <= push_a_chain;
    stage_b <= push_b_chain;
  end

  assign stage_count = {1'b0, stage_a_valid} + {1'b0, stage_b_valid};

  for (genvar entry = 0; entry < FREE_DEPTH; entry++) begin : g_free
    logic entry_a;
    logic entry_b;
    logic entry_clk;

    assign entry_a = stage_a_valid && (free_write == entry[1:0]);
    assign entry_b = stage_b_valid && ((free_write + {1'b0, stage_a_valid}) == entry[1:0]);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_a || entry_b),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    chain_t entry_chain;

    always_ff @(posedge entry_clk) begin
      entry_chain <= entry_a ? stage_a : stage_b;
    end

    assign free_entry[entry] = entry_chain;
  end

  // The level counts the stage too, so room is known one cycle ahead of the entries.
  assign free_level = free_count_own + {1'b0, stage_count};
  assign free_room1 = free_level <= 3'(FREE_DEPTH - 1);
  assign free_room2 = free_level <= 3'(FREE_DEPTH - 2);

  assign fifo_pop = free_ready && !writer_free_valid && (free_count_own != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_write <= '0;
      free_read <= '0;
      free_count_own <= '0;
    end else begin
      free_write <= free_write + stage_count;
      free_read <= free_read + {1'b0, fifo_pop};
      free_count_own <= free_count_own + {1'b0, stage_count} - {2'd0, fifo_pop};
    end
  end

  // The writer's chain goes first. Every return waits for a pending link write, because a
  // chain on the free list must carry its final links before the list reaches its cells.
  assign free_valid = (writer_free_valid || (free_count_own != 3'd0)) && !link_wr_valid;
  assign free_first = writer_free_valid ? writer_free.first : free_entry[free_read].first;
  assign free_last = writer_free_valid ? writer_free.last : free_entry[free_read].last;
  assign free_cells = writer_free_valid ? writer_free.cells : free_entry[free_read].cells;

  // event pulses
  // Two events of one kind in a cycle leave one in the pending count, which gives the next pulse.
  logic [NUM_EVENTS-1:0] event_pulse;
  logic [NUM_EVENTS-1:0] event_one_all;

  assign event_one_all = event_one | (NUM_EVENTS'(end_accept && end_full) << EV_BUFFER_FULL);

  for (genvar kind = 0; kind < NUM_EVENTS; kind++) begin : g_event
    logic [2:0] pending;
    logic [2:0] total;

    assign total = pending + {2'd0, event_one_all[kind]} + {2'd0, event_two[kind]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
        event_pulse[kind] <= 1'b0;
      end else begin
        event_pulse[kind] <= total != 3'd0;
        pending <= (total != 3'd0) ? total - 3'd1 : 3'd0;
      end
    end
  end

  assign ev_parked = event_pulse[EV_PARKED];
  assign ev_buffer_full = event_pulse[EV_BUFFER_FULL];
  assign ev_park_drop = event_pulse[EV_PARK_DROP];
  assign ev_walk_drop = event_pulse[EV_WALK_DROP];
  assign ev_broken = event_pulse[EV_BROKEN];
  assign ev_arm_discard = event_pulse[EV_ARM_DISCARD];
  assign ev_gap_timeout = event_pulse[EV_GAP_TIMEOUT];
  assign ev_message = event_pulse[EV_MESSAGE];

endmodule
