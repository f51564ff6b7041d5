// Chunk parser
//
// We walk each packet one beat per cycle by the chunk length fields. Chunks start in either half
// of a beat, so the upper half of every beat waits in a 32-bit holding register, and a phase bit
// says whether the current chunk is seen as the beat itself or as the holding register followed
// by the lower half of the next beat. A beat passes a two-entry input buffer and a decode register
// that decodes both halves as chunk headers, and the walker turns it into at most one item for a
// two-entry output buffer. When a chunk ends inside the holding register, the next one starts from
// the same beat, so long chunks keep one beat per cycle whatever their padding.
module chunk_parser
  import biarritz_pkg::*;
#(
  parameter int NUM_CTX = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_ready,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [5:0]  in_ctx,

  output logic        item_valid,
  input  logic        item_ready,
  output logic        item_beat,
  output logic        item_end,
  output logic [63:0] item_data,
  output record_t     item_record,

  output logic        ev_packet,
  output logic        ev_data_chunk,
  output logic        ev_sack_chunk,
  output logic        ev_init_chunk,
  output logic        ev_other_chunk,
  output logic        ev_malformed,
  output logic        ev_bad_context,
  output logic        ev_no_store,
  output logic        ev_truncated
);

  typedef enum logic [1:0] {
    KIND_DATA  = 2'd0,
    KIND_INIT  = 2'd1,
    KIND_SACK  = 2'd2,
    KIND_OTHER = 2'd3
  } chunk_kind_t;

  // header of a possible chunk start
  typedef struct packed {
    chunk_kind_t kind;
    logic        short_length;
    logic [2:0]  flags;
    logic [2:0]  end_lane;
    logic        single_beat;
    logic        two_beats;
    logic [12:0] beats_after;
    logic        storable_length;
    logic [10:0] user_length;
  } header_t;

  typedef enum logic [2:0] {
    WALK_IDLE  = 3'd0,
    WALK_HEAD  = 3'd1,
    WALK_BODY  = 3'd2,
    WALK_SKIP  = 3'd3,
    WALK_FLUSH = 3'd4
  } walk_state_t;

  // The length counts header and value without padding. end_lane is the lane of the chunk's
  // last byte in its last realigned beat, and beats_after counts the beats after the second one.
  function automatic header_t decode_header(input logic [31:0] word);
    header_t     head;
    logic [7:0]  chunk_type;
    logic [15:0] length;
    logic [15:0] length_less_one;
    logic [12:0] tail_beats;

    chunk_type = word[7:0];
    length = {word[23:16], word[31:24]};
    length_less_one = length - 16'd1;
    tail_beats = length_less_one[15:3];

    if (chunk_type == 8'd0) begin
      head.kind = KIND_DATA;
    end else if (chunk_type == 8'd1 || chunk_type == 8'd2) begin
      head.kind = KIND_INIT;
    end else if (chunk_type == 8'd3) begin
      head.kind = KIND_SACK;
    end else begin
      head.kind = KIND_OTHER;
    end

    case (head.kind)
      KIND_DATA:  head.short_length = length < 16'd16;
      KIND_SACK:  head.short_length = length < 16'd16;
      KIND_INIT:  head.short_length = length < 16'd20;
      default:    head.short_length = length < 16'd4;
    endcase

    head.flags = word[10:8];
    head.end_lane = length_less_one[2:0];
    head.single_beat = tail_beats == 13'd0;
    head.two_beats = tail_beats == 13'd1;
    head.beats_after = tail_beats - 13'd1;
    head.storable_length = (length >= 16'd17) && (length <= 16'd2063);
    head.user_length = length[10:0] - 11'd16;
    return head;
  endfunction

  function automatic logic [31:0] network_order(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  function automatic logic [3:0] lane_count(input logic [7:0] keep);
    logic [3:0] count;

    count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) begin
        count = 4'(lane + 1);
      end
    end
    return count;
  endfunction

  // input buffer
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;
  logic        in_write_ptr;
  logic        in_read_ptr;
  logic        in_ready_q;
  logic        in_push;
  logic        in_pop;
  logic [63:0] in_buffer_data  [2];
  logic [7:0]  in_buffer_keep  [2];
  logic        in_buffer_first [2];
  logic        in_buffer_last  [2];
  logic [5:0]  in_buffer_ctx   [2];

  // decode register
  logic        beat_valid;
  logic        beat_load;
  logic        beat_take;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic [5:0]  beat_ctx;
  logic        beat_bad_ctx;
  logic [3:0]  beat_bytes;
  logic [3:0]  beat_late_bytes;
  logic        beat_upper_present;
  logic        beat_lower_present;
  logic        beat_full;
  header_t     beat_head_lo;
  header_t     beat_head_hi;
  logic        beat_clk;
  logic [63:0] front_data;
  logic [3:0]  front_bytes;
  logic        front_last;

  // holding register
  logic [31:0] hold;
  header_t     hold_head;
  logic [2:0]  hold_bytes;
  logic        hold_clk;

  // walker state
  walk_state_t walk_state;
  logic        phase;
  logic [1:0]  step;
  chunk_kind_t kind;
  logic [2:0]  flags;
  logic [2:0]  end_lane;
  logic        last_beat;
  logic [12:0] beats_left;
  logic        storable_length;
  logic [10:0] user_length;
  logic        store;
  logic [31:0] tsn;
  logic [15:0] ssn;
  logic [2:0]  sid;
  logic [5:0]  ctx;
  logic        walk_go;
  logic        walk_clk;

  walk_state_t walk_state_next;
  logic        phase_next;
  logic [1:0]  step_next;
  chunk_kind_t kind_next;
  logic [2:0]  flags_next;
  logic [2:0]  end_lane_next;
  logic        last_beat_next;
  logic [12:0] beats_left_next;
  logic        storable_length_next;
  logic [10:0] user_length_next;
  logic        store_next;
  logic [31:0] tsn_next;
  logic [15:0] ssn_next;
  logic [2:0]  sid_next;
  logic [5:0]  ctx_next;

  // output buffer
  logic [1:0]  out_count;
  logic        out_write_ptr;
  logic        out_read_ptr;
  logic        out_space;
  logic        out_push;
  logic        out_pop;
  logic        out_buffer_beat   [2];
  logic        out_buffer_end    [2];
  logic [63:0] out_buffer_data   [2];
  record_t     out_buffer_record [2];

  // pending event pulses
  logic [1:0]  other_pending;
  logic [1:0]  malformed_pending;
  logic [1:0]  other_add;
  logic [1:0]  malformed_add;
  logic [2:0]  other_total;
  logic [2:0]  malformed_total;

  // Input buffer

  // in_ready is a register so that it never waits on the walker. Two entries keep the rate at
  // one beat per cycle with that one-cycle delay.
  assign in_ready = in_ready_q & core_ready;
  assign in_push = in_valid & in_ready;
  assign in_pop = beat_load;
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= 2'd0;
      in_write_ptr <= 1'b0;
      in_read_ptr <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_count <= in_count_next;
      in_write_ptr <= in_write_ptr ^ in_push;
      in_read_ptr <= in_read_ptr ^ in_pop;
      in_ready_q <= in_count_next < 2'd2;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_in_entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic [7:0]  entry_keep;
    logic        entry_first;
    logic        entry_last;
    logic [5:0]  entry_ctx;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (in_push & (in_write_ptr == 1'(entry))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
        entry_keep <= '0;
        entry_first <= 1'b0;
        entry_last <= 1'b0;
        entry_ctx <= '0;
      end else begin
        entry_data <= in_data;
        entry_keep <= in_keep;
        entry_first <= in_first;
        entry_last <= in_last;
        entry_ctx <= in_ctx;
      end
    end

    assign in_buffer_data[entry] = entry_data;
    assign in_buffer_keep[entry] = entry_keep;
    assign in_buffer_first[entry] = entry_first;
    assign in_buffer_last[entry] = entry_last;
    assign in_buffer_ctx[entry] = entry_ctx;
  end

  // Decode register

  assign beat_load = (in_count != 2'd0) & (~beat_valid | beat_take);
  assign beat_take = walk_go & beat_valid;

  assign front_data = in_buffer_data[in_read_ptr];
  assign front_last = in_buffer_last[in_read_ptr];
  assign front_bytes = front_last ? lane_count(in_buffer_keep[in_read_ptr]) : 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_load | (beat_valid & ~beat_take);
    end
  end

  clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (beat_load),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_ctx <= '0;
      beat_bad_ctx <= 1'b0;
      beat_bytes <= '0;
      beat_late_bytes <= '0;
      beat_upper_present <= 1'b0;
      beat_lower_present <= 1'b0;
      beat_full <= 1'b0;
      beat_head_lo <= '0;
      beat_head_hi <= '0;
    end else begin
      beat_data <= front_data;
      beat_first <= in_buffer_first[in_read_ptr];
      beat_last <= front_last;
      beat_ctx <= in_buffer_ctx[in_read_ptr];
      beat_bad_ctx <= 32'(in_buffer_ctx[in_read_ptr]) >= NUM_CTX;
      beat_bytes <= front_bytes;
      beat_late_bytes <= (front_bytes > 4'd4) ? 4'd8 : front_bytes + 4'd4;
      beat_upper_present <= front_bytes > 4'd4;
      beat_lower_present <= front_bytes >= 4'd4;
      beat_full <= front_bytes == 4'd8;
      beat_head_lo <= decode_header(front_data[31:0]);
      beat_head_hi <= decode_header(front_data[63:32]);
    end
  end

  // Holding register

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (beat_take),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      hold_head <= '0;
      hold_bytes <= '0;
    end else begin
      hold <= beat_data[63:32];
      hold_head <= beat_head_hi;
      hold_bytes <= beat_last ? (beat_upper_present ? 3'(beat_bytes - 4'd4) : 3'd0) : 3'd4;
    end
  end

  // Beat roles

  logic role_first;
  logic role_head;
  logic role_skip;
  logic flush_step;
  logic body_step;
  logic walk_step;

  assign role_first = beat_valid & beat_first;
  assign role_head = beat_valid & ~beat_first & (walk_state == WALK_HEAD);
  assign role_skip = beat_valid & ~beat_first & (walk_state == WALK_SKIP);

  // A first beat inside a packet ends the packet before it, so it is flushed like an in_last.
  assign flush_step = (walk_state == WALK_FLUSH) | ((walk_state == WALK_BODY) & role_first);
  assign body_step = (walk_state == WALK_BODY) & beat_valid & ~beat_first;
  assign walk_step = flush_step | body_step;

  // Realigned view

  logic [31:0] view_lo;
  logic [31:0] view_hi;
  header_t     view_head;
  logic [3:0]  view_bytes;
  logic        view_more;

  assign view_lo = phase ? hold : beat_data[31:0];
  assign view_hi = phase ? beat_data[31:0] : beat_data[63:32];
  assign view_head = phase ? hold_head : beat_head_lo;

  always_comb begin
    if (flush_step) begin
      view_bytes = phase ? {1'b0, hold_bytes} : 4'd0;
      view_more = 1'b0;
    end else if (phase) begin
      view_bytes = beat_late_bytes;
      view_more = ~beat_last | beat_upper_present;
    end else begin
      view_bytes = beat_bytes;
      view_more = ~beat_last;
    end
  end

  // Current chunk

  logic        chunk_start;
  chunk_kind_t chunk_kind;
  logic [2:0]  chunk_end_lane;
  logic        chunk_last;
  logic        chunk_absent;
  logic        chunk_short;
  logic        chunk_live;
  logic        chunk_fits;
  logic        chunk_done;
  logic        chunk_cut;
  logic        chunk_continue;
  logic        chunk_data;
  logic        chunk_store;
  logic        view_sid_ok;

  assign chunk_start = step == 2'd0;
  assign chunk_kind = chunk_kind_t'(chunk_start ? view_head.kind : kind);
  assign chunk_end_lane = chunk_start ? view_head.end_lane : end_lane;
  assign chunk_last = chunk_start ? view_head.single_beat : last_beat;
  assign chunk_absent = walk_step & chunk_start & (view_bytes < 4'd4);
  assign chunk_short = walk_step & chunk_start & ~chunk_absent & view_head.short_length;
  assign chunk_live = walk_step & ~chunk_absent & ~chunk_short;
  assign chunk_fits = {1'b0, chunk_end_lane} < view_bytes;
  assign chunk_done = chunk_live & chunk_last & chunk_fits;
  assign chunk_cut = chunk_live & ~(chunk_last & chunk_fits) & (chunk_last | ~view_more);
  assign chunk_continue = chunk_live & ~chunk_last & view_more;
  assign chunk_data = chunk_kind == KIND_DATA;

  assign view_sid_ok = (view_lo[7:0] == 8'd0) & (view_lo[15:11] == 5'd0);

  always_comb begin
    if (step == 2'd1) begin
      chunk_store = storable_length & view_sid_ok;
    end else begin
      chunk_store = store & ~chunk_start;
    end
  end

  // Next chunk from the lower half

  // This is the only place where two chunks are handled in one cycle. The chunk that ends in
  // the holding register gives its item, the new one only loads its header fields. A truncation
  // of the new chunk is left to the flush step to avoid a second item in this cycle.
  logic    lower_go;
  header_t lower_head;
  logic    lower_absent;
  logic    lower_short;
  logic    lower_live;
  logic    lower_done;

  assign lower_go = chunk_done & phase & ~flush_step & ~chunk_end_lane[2];
  assign lower_head = beat_head_lo;
  assign lower_absent = lower_go & ~beat_lower_present;
  assign lower_short = lower_go & beat_lower_present & lower_head.short_length;
  assign lower_live = lower_go & beat_lower_present & ~lower_head.short_length;
  assign lower_done = lower_live & lower_head.single_beat
                    & ({1'b0, lower_head.end_lane} < beat_bytes);

  // Chunk boundaries

  logic resume_upper;
  logic resume_lower;
  logic packet_over;

  assign resume_upper = (chunk_done & (phase ^ ~chunk_end_lane[2]) & ~lower_go)
                      | (lower_done & ~lower_head.end_lane[2]);
  assign resume_lower = (chunk_done & ~phase & chunk_end_lane[2])
                      | (lower_done & lower_head.end_lane[2]);
  assign packet_over = chunk_absent | chunk_short | chunk_cut | lower_absent | lower_short;

  // Item

  logic        header_beat;
  logic        payload_beat;
  logic        data_end;
  logic        sack_item;
  logic        init_item;
  logic        item_new;
  logic        item_new_beat;
  logic        item_new_end;
  logic [63:0] item_new_data;
  record_t     item_new_record;
  logic [63:0] header_word;
  logic [63:0] payload_word;
  logic [63:0] view_word;
  logic [31:0] chunk_tsn;
  logic [15:0] chunk_ssn;
  logic [2:0]  chunk_sid;
  logic [2:0]  chunk_flags;
  logic [10:0] chunk_user_length;

  assign header_beat = chunk_live & chunk_data & (step == 2'd1) & chunk_store & flags[1]
                     & ~chunk_cut;
  assign payload_beat = chunk_live & chunk_data & step[1] & store;
  assign data_end = chunk_data & (chunk_done | chunk_cut);
  assign sack_item = chunk_done & (chunk_kind == KIND_SACK);
  assign init_item = chunk_done & (chunk_kind == KIND_INIT);
  assign item_new = header_beat | payload_beat | data_end | sack_item | init_item;
  assign item_new_beat = header_beat | payload_beat;
  assign item_new_end = data_end | sack_item | init_item;

  assign view_word = {view_hi, view_lo};
  assign header_word = {1'b0, flags[2], ctx, view_lo[15:8], view_lo[31:16], view_hi};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if ((4'(lane) < view_bytes) && (!chunk_last || (3'(lane) <= chunk_end_lane))) begin
        payload_word[8*lane +: 8] = view_word[8*lane +: 8];
      end else begin
        payload_word[8*lane +: 8] = 8'd0;
      end
    end
  end

  assign item_new_data = header_beat ? header_word : payload_word;

  // record fields, including what this step captures
  always_comb begin
    if (chunk_start) begin
      chunk_tsn = network_order(view_hi);
    end else if ((kind == KIND_INIT) && (step == 2'd2)) begin
      chunk_tsn = network_order(view_lo);
    end else begin
      chunk_tsn = tsn;
    end
  end

  assign chunk_ssn = (step == 2'd1) ? {view_lo[23:16], view_lo[31:24]} : ssn;
  assign chunk_sid = (step == 2'd1) ? view_lo[10:8] : sid;
  assign chunk_flags = chunk_start ? view_head.flags : flags;
  assign chunk_user_length = chunk_start ? view_head.user_length : user_length;

  always_comb begin
    item_new_record = '0;
    item_new_record.ctx = ctx;
    item_new_record.tsn = chunk_tsn;
    case (chunk_kind)
      KIND_SACK: begin
        item_new_record.kind = REC_SACK;
        item_new_record.ctx = ctx ^ 6'd1;
      end
      KIND_INIT: begin
        item_new_record.kind = REC_ARM;
      end
      default: begin
        item_new_record.kind = REC_DATA;
        item_new_record.sid = chunk_sid;
        item_new_record.ssn = chunk_ssn;
        item_new_record.unordered = chunk_flags[2];
        item_new_record.first_frag = chunk_flags[1];
        item_new_record.last_frag = chunk_flags[0];
        item_new_record.length = chunk_user_length;
        item_new_record.no_store = ~chunk_store;
        item_new_record.truncated = chunk_cut;
      end
    endcase
  end

  // Walker next state

  always_comb begin
    walk_state_next = walk_state;
    phase_next = phase;
    step_next = step;
    kind_next = kind;
    flags_next = flags;
    end_lane_next = end_lane;
    last_beat_next = last_beat;
    beats_left_next = beats_left;
    storable_length_next = storable_length;
    user_length_next = user_length;
    store_next = store;
    tsn_next = tsn;
    ssn_next = ssn;
    sid_next = sid;
    ctx_next = ctx;

    // fields of the current chunk
    if (walk_step) begin
      kind_next = chunk_kind;
      flags_next = chunk_flags;
      end_lane_next = chunk_end_lane;
      user_length_next = chunk_user_length;
      tsn_next = chunk_tsn;
      ssn_next = chunk_ssn;
      sid_next = chunk_sid;
      store_next = chunk_store;
      if (chunk_start) begin
        storable_length_next = view_head.storable_length;
      end
    end

    if (chunk_continue) begin
      step_next = (step == 2'd3) ? 2'd3 : step + 2'd1;
      beats_left_next = chunk_start ? view_head.beats_after : beats_left - 13'd1;
      last_beat_next = chunk_start ? view_head.two_beats : (beats_left == 13'd1);
    end

    // chunk started from the lower half
    if (lower_go) begin
      kind_next = lower_head.kind;
      flags_next = lower_head.flags;
      end_lane_next = lower_head.end_lane;
      user_length_next = lower_head.user_length;
      storable_length_next = lower_head.storable_length;
      tsn_next = network_order(beat_data[63:32]);
      beats_left_next = lower_head.beats_after;
      last_beat_next = lower_head.two_beats;
      step_next = 2'd1;
      phase_next = 1'b0;
    end

    // where the walk goes on
    if (body_step) begin
      if (packet_over) begin
        if (beat_last) begin
          walk_state_next = WALK_IDLE;
        end else begin
          walk_state_next = WALK_SKIP;
        end
      end else if (resume_upper) begin
        phase_next = 1'b1;
        step_next = 2'd0;
        if (!beat_last) begin
          walk_state_next = WALK_BODY;
        end else if (beat_full) begin
          walk_state_next = WALK_FLUSH;
        end else begin
          walk_state_next = WALK_IDLE;
        end
      end else if (resume_lower) begin
        phase_next = 1'b0;
        step_next = 2'd0;
        if (beat_last) begin
          walk_state_next = WALK_IDLE;
        end else begin
          walk_state_next = WALK_BODY;
        end
      end else if (beat_last) begin
        walk_state_next = WALK_FLUSH;
      end else begin
        walk_state_next = WALK_BODY;
      end
    end

    if (flush_step) begin
      walk_state_next = WALK_IDLE;
    end

    // second beat, the first chunk starts in its upper half
    if (role_head) begin
      phase_next = 1'b1;
      step_next = 2'd0;
      if (!beat_last) begin
        walk_state_next = WALK_BODY;
      end else if (beat_full) begin
        walk_state_next = WALK_FLUSH;
      end else begin
        walk_state_next = WALK_IDLE;
      end
    end

    if (role_skip && beat_last) begin
      walk_state_next = WALK_IDLE;
    end

    // first beat
    if (role_first) begin
      ctx_next = beat_ctx;
      if (beat_last) begin
        walk_state_next = WALK_IDLE;
      end else if (beat_bad_ctx) begin
        walk_state_next = WALK_SKIP;
      end else begin
        walk_state_next = WALK_HEAD;
      end
    end
  end

  clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (walk_go),
    .test_mode (test_mode),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      phase <= 1'b0;
      step <= 2'd0;
      kind <= KIND_OTHER;
      flags <= '0;
      end_lane <= '0;
      last_beat <= 1'b0;
      beats_left <= '0;
      storable_length <= 1'b0;
      user_length <= '0;
      store <= 1'b0;
      tsn <= '0;
      ssn <= '0;
      sid <= '0;
      ctx <= '0;
    end else begin
      walk_state <= walk_state_next;
      phase <= phase_next;
      step <= step_next;
      kind <= kind_next;
      flags <= flags_next;
      end_lane <= end_lane_next;
      last_beat <= last_beat_next;
      beats_left <= beats_left_next;
      storable_length <= storable_length_next;
      user_length <= user_length_next;
      store <= store_next;
      tsn <= tsn_next;
      ssn <= ssn_next;
      sid <= sid_next;
      ctx <= ctx_next;
    end
  end

  // Output buffer

  // The walker steps only on registered conditions, so no clock gate enable waits on item_ready.
  assign out_space = out_count != 2'd2;
  assign walk_go = out_space & ~other_pending[1] & ~malformed_pending[1]
                 & (beat_valid | (walk_state == WALK_FLUSH));
  assign out_push = walk_go & item_new;
  assign out_pop = item_valid & item_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      out_write_ptr <= 1'b0;
      out_read_ptr <= 1'b0;
    end else begin
      out_count <= out_count + {1'b0, out_push} - {1'b0, out_pop};
      out_write_ptr <= out_write_ptr ^ out_push;
      out_read_ptr <= out_read_ptr ^ out_pop;
    end
  end

  // The free entry is written on every step, and it counts only when an item was made.
  for (genvar entry = 0; entry < 2; entry++) begin : g_out_entry
    logic        entry_clk;
    logic        entry_beat;
    logic        entry_end;
    logic [63:0] entry_data;
    record_t     entry_record;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (walk_go & (out_write_ptr == 1'(entry))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_beat <= 1'b0;
        entry_end <= 1'b0;
        entry_data <= '0;
        entry_record <= '0;
      end else begin
        entry_beat <= item_new_beat;
        entry_end <= item_new_end;
        entry_data <= item_new_data;
        entry_record <= item_new_record;
      end
    end

    assign out_buffer_beat[entry] = entry_beat;
    assign out_buffer_end[entry] = entry_end;
    assign out_buffer_data[entry] = entry_data;
    assign out_buffer_record[entry] = entry_record;
  end

  assign item_valid = out_count != 2'd0;
  assign item_beat = out_buffer_beat[out_read_ptr];
  assign item_end = out_buffer_end[out_read_ptr];
  assign item_data = out_buffer_data[out_read_ptr];
  assign item_record = out_buffer_record[out_read_ptr];

  // Events

  logic head_short;
  logic head_cut;

  // packets that end before the first chunk word
  assign head_short = role_head & beat_last & ~beat_lower_present;
  assign head_cut = role_first & (walk_state == WALK_HEAD);

  // Two chunks of other types, or a flushed packet and a short one, can end in one step. Such
  // events wait in a small count and the walker holds while two are pending.
  assign other_add = {1'b0, walk_go & chunk_done & (chunk_kind == KIND_OTHER)}
                   + {1'b0, walk_go & lower_done};
  assign malformed_add = {1'b0, walk_go & (chunk_short | chunk_cut | lower_short | head_short | head_cut)}
                       + {1'b0, walk_go & role_first & beat_last & ~beat_bad_ctx};
  assign other_total = {1'b0, other_pending} + {1'b0, other_add};
  assign malformed_total = {1'b0, malformed_pending} + {1'b0, malformed_add};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_pending <= 2'd0;
      malformed_pending <= 2'd0;
      ev_other_chunk <= 1'b0;
      ev_malformed <= 1'b0;
      ev_packet <= 1'b0;
      ev_bad_context <= 1'b0;
      ev_data_chunk <= 1'b0;
      ev_no_store <= 1'b0;
      ev_sack_chunk <= 1'b0;
      ev_init_chunk <= 1'b0;
      ev_truncated <= 1'b0;
    end else begin
      other_pending <= (other_total == 3'd0) ? 2'd0 : 2'(other_total - 3'd1);
      malformed_pending <= (malformed_total == 3'd0) ? 2'd0 : 2'(malformed_total - 3'd1);
      ev_other_chunk <= other_total != 3'd0;
      ev_malformed <= malformed_total != 3'd0;
      ev_packet <= walk_go & role_first;
      ev_bad_context <= walk_go & role_first & beat_bad_ctx;
      ev_data_chunk <= walk_go & chunk_done & chunk_data;
      ev_no_store <= walk_go & chunk_done & chunk_data & ~chunk_store;
      ev_sack_chunk <= walk_go & sack_item;
      ev_init_chunk <= walk_go & init_item;
      ev_truncated <= walk_go & chunk_cut & chunk_data;
    end
  end

endmodule
