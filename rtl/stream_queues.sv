// Stream queues keep each stream's list of complete messages in u_stream and offer ready streams to the egress round-robin.
// We share the single port of u_stream in a fixed round of four cycles: enqueue read, dequeue read, head write and enqueue write.
// Stream states and the known flags of the expected SSNs are flops, so an arm forgets its eight streams in one cycle.
// A dequeue reads its context before the enqueue of the same round writes it back, so it merges that write into its read data.
module stream_queues #(
  parameter int NUM_CTX = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        init_done,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [5:0]  enq_ctx,
  input  logic [2:0]  enq_sid,
  input  logic [15:0] enq_ssn,
  input  logic        enq_unordered,
  input  logic [8:0]  enq_first,
  input  logic [8:0]  enq_last,

  input  logic        arm_valid,
  output logic        arm_ready,
  input  logic [5:0]  arm_ctx,

  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [5:0]  deq_ctx,
  output logic [2:0]  deq_sid,
  output logic [8:0]  deq_first,
  output logic        deq_only,

  input  logic        head_valid,
  output logic        head_ready,
  input  logic [5:0]  head_ctx,
  input  logic [2:0]  head_sid,
  input  logic [8:0]  head_first,

  output logic        queue_link_wr_valid,
  input  logic        queue_link_wr_ready,
  output logic [8:0]  queue_link_wr_cell,
  output logic [8:0]  queue_link_wr_next,

  output logic        ev_missing,
  output logic [15:0] missing_add
);

  localparam int NUM_STREAMS = NUM_CTX * 8;
  localparam int NUM_GROUPS = (NUM_CTX + 7) / 8;

  // slots of the u_stream round
  localparam logic [1:0] PHASE_ENQ_READ = 2'd0;
  localparam logic [1:0] PHASE_DEQ_READ = 2'd1;
  localparam logic [1:0] PHASE_HEAD_WRITE = 2'd2;
  localparam logic [1:0] PHASE_ENQ_WRITE = 2'd3;

  // stream context fields
  localparam int HEAD_LSB = 0;
  localparam int TAIL_FIRST_LSB = 9;
  localparam int TAIL_LAST_LSB = 18;
  localparam int EXPECTED_LSB = 27;

  logic [1:0] phase;

  logic        mem_enable;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic [63:0] mem_rdata;

  logic [8:0] init_addr;
  logic       init_clk;

  logic [NUM_STREAMS-1:0] stream_ready;
  logic [NUM_STREAMS-1:0] stream_busy;
  logic [NUM_STREAMS-1:0] stream_known;

  logic        slot_full;
  logic        slot_issued;
  logic        slot_arm;
  logic [5:0]  slot_ctx;
  logic [2:0]  slot_sid;
  logic [15:0] slot_ssn;
  logic        slot_unordered;
  logic [8:0]  slot_first;
  logic [8:0]  slot_last;
  logic [8:0]  slot_stream;
  logic        slot_load;
  logic        slot_issue;
  logic        slot_commit;
  logic        slot_clk;

  logic        enq_commit;
  logic        arm_commit;
  logic        was_empty;
  logic        was_known;
  logic [15:0] ssn_gap;
  logic        ssn_missing;
  logic        commit_clk;

  logic       enq_write;
  logic       write_head;
  logic       write_expected;
  logic       merge_valid;
  logic [8:0] merge_stream;
  logic [8:0] merge_first;

  logic [8:0] link_stream;
  logic       link_sent;

  logic [5:0]              pointer_ctx;
  logic [2:0]              pointer_sid;
  logic [8:0]              pointer_stream;
  logic                    pointer_clk;
  logic [NUM_CTX:0]        pointer_after;
  logic [7:0]              pointer_upper;
  logic [NUM_GROUPS*8-1:0] ctx_any;
  logic [NUM_GROUPS*8-1:0] ctx_near;
  logic [NUM_GROUPS-1:0]   group_any;
  logic [NUM_GROUPS-1:0]   group_near;
  logic [2:0]              far_group;
  logic [2:0]              near_group;
  logic [2:0]              pick_group;
  logic [7:0]              pick_group_flags;
  logic                    pick_upper;
  logic                    group_clk;
  logic [2:0]              ctx_offset;
  logic [5:0]              pick_ctx_next;
  logic [7:0]              sid_flags;
  logic [2:0]              sid_index;
  logic [5:0]              pick_ctx;
  logic [2:0]              pick_sid;
  logic                    pick_valid;
  logic                    pick_clk;

  logic       deq_issue;
  logic       deq_pending;
  logic       deq_commit;
  logic       deq_full;
  logic       deq_clk;
  logic       merge_hit;
  logic       only_message;
  logic       leave_only;
  logic [8:0] merged_head;
  logic [8:0] merged_tail;
  logic       link_hold;

  logic       head_full;
  logic [5:0] head_hold_ctx;
  logic [2:0] head_hold_sid;
  logic [8:0] head_hold_first;
  logic       head_load;
  logic       head_write;
  logic       head_clk;

  // round counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_ENQ_READ;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // clear u_stream after reset
  clock_gate u_init_gate (
    .clk       (clk),
    .enable    (!init_done),
    .test_mode (test_mode),
    .gated_clk (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_addr <= '0;
    end else begin
      init_addr <= init_addr + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (init_addr == 9'd511) begin
      init_done <= 1'b1;
    end
  end

  // input slot for enqueues and arms
  assign enq_ready = init_done & ~slot_full;
  assign arm_ready = init_done & ~slot_full & ~enq_valid;
  assign slot_load = (enq_valid & enq_ready) | (arm_valid & arm_ready);
  assign slot_stream = {slot_ctx, slot_sid};

  // We only start an enqueue when the link register is empty, because it is reloaded at the commit without a stall.
  assign slot_issue = init_done & (phase == PHASE_ENQ_READ) & slot_full & ~slot_issued & (slot_arm | ~queue_link_wr_valid);
  assign slot_commit = (phase == PHASE_HEAD_WRITE) & slot_issued;
  assign enq_commit = slot_commit & ~slot_arm;
  assign arm_commit = slot_commit & slot_arm;

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_load),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_arm <= ~enq_valid;
    slot_ctx <= enq_valid ? enq_ctx : arm_ctx;
    slot_sid <= enq_sid;
    slot_ssn <= enq_ssn;
    slot_unordered <= enq_unordered;
    slot_first <= enq_first;
    slot_last <= enq_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      slot_issued <= 1'b0;
    end else begin
      if (slot_load) begin
        slot_full <= 1'b1;
      end else if (slot_commit) begin
        slot_full <= 1'b0;
      end
      if (slot_issue) begin
        slot_issued <= 1'b1;
      end else if (slot_commit) begin
        slot_issued <= 1'b0;
      end
    end
  end

  // enqueue result
  assign was_empty = ~stream_ready[slot_stream] & ~stream_busy[slot_stream];
  assign was_known = stream_known[slot_stream];
  assign ssn_gap = slot_ssn - mem_rdata[EXPECTED_LSB +: 16];
  assign ssn_missing = ~slot_unordered & was_known & (ssn_gap != 16'd0) & ~ssn_gap[15];

  clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (enq_commit),
    .test_mode (test_mode),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    missing_add <= ssn_gap;
    merge_stream <= slot_stream;
    merge_first <= slot_first;
    link_stream <= slot_stream;
    queue_link_wr_cell <= mem_rdata[TAIL_LAST_LSB +: 9];
    queue_link_wr_next <= slot_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_missing <= 1'b0;
      enq_write <= 1'b0;
      write_head <= 1'b0;
      write_expected <= 1'b0;
      merge_valid <= 1'b0;
      queue_link_wr_valid <= 1'b0;
      link_sent <= 1'b0;
    end else begin
      ev_missing <= enq_commit & ssn_missing;

      if (enq_commit) begin
        enq_write <= 1'b1;
        write_head <= was_empty;
        write_expected <= ~slot_unordered;
      end else if (phase == PHASE_ENQ_WRITE) begin
        enq_write <= 1'b0;
      end

      if (enq_commit) begin
        merge_valid <= 1'b1;
      end else if (phase == PHASE_ENQ_WRITE) begin
        merge_valid <= 1'b0;
      end

      if (enq_commit) begin
        queue_link_wr_valid <= ~was_empty;
      end else if (queue_link_wr_ready) begin
        queue_link_wr_valid <= 1'b0;
      end
      link_sent <= queue_link_wr_valid & queue_link_wr_ready;
    end
  end

  // stream states and known flags
  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_ready[stream] <= 1'b0;
        stream_busy[stream] <= 1'b0;
        stream_known[stream] <= 1'b0;
      end else begin
        if (enq_commit && slot_stream == stream && !stream_busy[stream]) begin
          stream_ready[stream] <= 1'b1;
        end
        if (deq_issue && {pick_ctx, pick_sid} == stream) begin
          stream_ready[stream] <= 1'b0;
          stream_busy[stream] <= 1'b1;
        end
        if (leave_only && pointer_stream == stream) begin
          stream_busy[stream] <= 1'b0;
        end
        if (head_write && {head_hold_ctx, head_hold_sid} == stream) begin
          stream_ready[stream] <= 1'b1;
          stream_busy[stream] <= 1'b0;
        end

        if (arm_commit && slot_ctx == 6'(stream / 8)) begin
          stream_known[stream] <= 1'b0;
        end else if (enq_commit && slot_stream == stream && !slot_unordered) begin
          stream_known[stream] <= 1'b1;
        end
      end
    end
  end

  // ready contexts after the pointer, in groups of eight
  always_comb begin
    ctx_any = '0;
    ctx_near = '0;
    for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
      ctx_any[ctx] = |stream_ready[ctx*8 +: 8];
      ctx_near[ctx] = pointer_after[ctx] ? ctx_any[ctx] : (pointer_after[ctx + 1] & |(stream_ready[ctx*8 +: 8] & pointer_upper));
    end
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_any[group] = |ctx_any[group*8 +: 8];
      group_near[group] = |ctx_near[group*8 +: 8];
    end
    far_group = '0;
    near_group = '0;
    for (int group = NUM_GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        far_group = 3'(group);
      end
      if (group_near[group]) begin
        near_group = 3'(group);
      end
    end
  end

  // We pick in two cycles: the group of contexts in the enqueue-write slot, then the context and SID in the next cycle.
  // Both look at the flags after the dequeue issue and before the next one, when no stream can leave the ready state.
  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (phase == PHASE_ENQ_WRITE),
    .test_mode (test_mode),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    pick_group <= (|group_near) ? near_group : far_group;
    pick_group_flags <= (|group_near) ? ctx_near[near_group*8 +: 8] : ctx_any[far_group*8 +: 8];
    pick_upper <= |(stream_ready[pointer_ctx*8 +: 8] & pointer_upper);
  end

  // context and SID
  always_comb begin
    ctx_offset = '0;
    for (int offset = 7; offset >= 0; offset--) begin
      if (pick_group_flags[offset]) begin
        ctx_offset = 3'(offset);
      end
    end
    pick_ctx_next = {pick_group, ctx_offset};
    sid_flags = stream_ready[pick_ctx_next*8 +: 8];
    if (pick_upper) begin
      sid_flags = sid_flags & pointer_upper;
    end
    sid_index = '0;
    for (int sid = 7; sid >= 0; sid--) begin
      if (sid_flags[sid]) begin
        sid_index = 3'(sid);
      end
    end
  end

  clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (phase == PHASE_ENQ_READ),
    .test_mode (test_mode),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_ctx <= pick_ctx_next;
    pick_sid <= sid_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (phase == PHASE_ENQ_READ) begin
      pick_valid <= |sid_flags;
    end
  end

  // dequeue issue
  assign deq_issue = init_done & (phase == PHASE_DEQ_READ) & pick_valid & ~deq_full;
  assign pointer_stream = {pointer_ctx, pointer_sid};

  clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (deq_issue),
    .test_mode (test_mode),
    .gated_clk (pointer_clk)
  );

  // The pointer is also kept decoded, so the pick starts from flops.
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_ctx <= 6'(NUM_CTX - 1);
      pointer_sid <= 3'd7;
      pointer_after <= (NUM_CTX + 1)'(1) << NUM_CTX;
      pointer_upper <= '0;
    end else begin
      pointer_ctx <= pick_ctx;
      pointer_sid <= pick_sid;
      for (int ctx = 0; ctx <= NUM_CTX; ctx++) begin
        pointer_after[ctx] <= (ctx == NUM_CTX) || (6'(ctx) > pick_ctx);
      end
      for (int sid = 0; sid < 8; sid++) begin
        pointer_upper[sid] <= 3'(sid) > pick_sid;
      end
    end
  end

  // dequeue result, merged with the enqueue written in this round
  assign deq_commit = (phase == PHASE_ENQ_WRITE) & deq_pending;
  assign merge_hit = merge_valid & (merge_stream == pointer_stream);
  assign merged_tail = merge_hit ? merge_first : mem_rdata[TAIL_FIRST_LSB +: 9];
  assign merged_head = (merge_hit & write_head) ? merge_first : mem_rdata[HEAD_LSB +: 9];
  assign only_message = merged_head == merged_tail;

  clock_gate u_deq_gate (
    .clk       (clk),
    .enable    (deq_commit),
    .test_mode (test_mode),
    .gated_clk (deq_clk)
  );

  always_ff @(posedge deq_clk) begin
    deq_ctx <= pointer_ctx;
    deq_sid <= pointer_sid;
    deq_first <= merged_head;
  end

  // A stream whose only message left is emptied one cycle after the result, which is still before the next enqueue result reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_pending <= 1'b0;
      deq_full <= 1'b0;
      deq_only <= 1'b0;
      leave_only <= 1'b0;
    end else begin
      leave_only <= deq_commit & only_message;
      if (deq_issue) begin
        deq_pending <= 1'b1;
      end else if (deq_commit) begin
        deq_pending <= 1'b0;
      end
      if (deq_commit) begin
        deq_full <= 1'b1;
        deq_only <= only_message;
      end else if (deq_valid && deq_ready) begin
        deq_full <= 1'b0;
      end
    end
  end

  // The egress may read the link of the message's last cell soon after taking it.
  // We hold a dequeue while a link write of its stream is pending and for one cycle after the link table takes it.
  assign link_hold = (queue_link_wr_valid | link_sent) & (link_stream == {deq_ctx, deq_sid});
  assign deq_valid = deq_full & ~link_hold;

  // head updates from the egress
  assign head_ready = init_done & ~head_full;
  assign head_load = head_valid & head_ready;
  assign head_write = init_done & (phase == PHASE_HEAD_WRITE) & head_full;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_hold_ctx <= head_ctx;
    head_hold_sid <= head_sid;
    head_hold_first <= head_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
    end else if (head_load) begin
      head_full <= 1'b1;
    end else if (head_write) begin
      head_full <= 1'b0;
    end
  end

  // u_stream port
  always_comb begin
    mem_enable = 1'b0;
    mem_write = 1'b0;
    mem_addr = slot_stream;
    mem_wdata = '0;
    mem_wmask = '0;
    if (!init_done) begin
      mem_enable = 1'b1;
      mem_write = 1'b1;
      mem_addr = init_addr;
      mem_wmask = '1;
    end else begin
      case (phase)
        PHASE_ENQ_READ: begin
          mem_enable = slot_issue & ~slot_arm;
        end
        PHASE_DEQ_READ: begin
          mem_enable = deq_issue;
          mem_addr = {pick_ctx, pick_sid};
        end
        PHASE_HEAD_WRITE: begin
          mem_enable = head_full;
          mem_write = 1'b1;
          mem_addr = {head_hold_ctx, head_hold_sid};
          mem_wdata[HEAD_LSB +: 9] = head_hold_first;
          mem_wmask[HEAD_LSB +: 9] = '1;
        end
        default: begin
          mem_enable = enq_write;
          mem_write = 1'b1;
          mem_wdata[HEAD_LSB +: 9] = slot_first;
          mem_wdata[TAIL_FIRST_LSB +: 9] = slot_first;
          mem_wdata[TAIL_LAST_LSB +: 9] = slot_last;
          mem_wdata[EXPECTED_LSB +: 16] = slot_ssn + 16'd1;
          mem_wmask[HEAD_LSB +: 9] = {9{write_head}};
          mem_wmask[TAIL_FIRST_LSB +: 18] = '1;
          mem_wmask[EXPECTED_LSB +: 16] = {16{write_expected}};
        end
      endcase
    end
  end

  sram_1p_512x64 u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (mem_enable),
    .write     (mem_write),
    .addr      (mem_addr),
    .wdata     (mem_wdata),
    .wmask     (mem_wmask),
    .rdata     (mem_rdata)
  );

endmodule
