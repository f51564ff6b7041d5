// The egress engine sends each dequeued message as its header beat followed by the user data of all its fragments.
// A fetcher reads every fragment's descriptor and the links of its first and last cells, and queues the fragment for a reader that issues one buffer read per cycle.
// Five cycles later a byte rotator with an eight-byte carry packs the words into the output FIFO, and a read is issued only when the FIFO has room for it and for everything in flight.
// A message's chain is freed once its last word is back, and the next head of its stream is sent as soon as the link of its last cell has been read.
module egress_engine
  import biarritz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_ready,

  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [5:0]  deq_ctx,
  input  logic [2:0]  deq_sid,
  input  logic [8:0]  deq_first,
  input  logic        deq_only,

  output logic        head_valid,
  input  logic        head_ready,
  output logic [5:0]  head_ctx,
  output logic [2:0]  head_sid,
  output logic [8:0]  head_first,

  output logic        desc_rd_valid,
  input  logic        desc_rd_ready,
  output logic [8:0]  desc_rd_cell,
  input  logic [63:0] desc_rd_data,
  input  logic        desc_rd_data_valid,

  output logic        walk_valid,
  output logic [8:0]  walk_cell,
  input  logic [8:0]  walk_next,
  input  logic        walk_next_valid,

  output logic        rd_valid,
  output logic [8:0]  rd_cell,
  output logic [1:0]  rd_word,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,

  output logic        egress_free_valid,
  input  logic        egress_free_ready,
  output logic [8:0]  egress_free_first,
  output logic [8:0]  egress_free_last,
  output logic [9:0]  egress_free_cells,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_first,
  output logic        out_last,

  output logic        ev_message_out
);

  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_READ = 2'd1;
  localparam logic [1:0] FETCH_LAST = 2'd2;
  localparam logic [1:0] FETCH_HEAD = 2'd3;

  localparam int OUT_DEPTH = 8;

  typedef struct packed {
    logic [8:0] first;
    logic [8:0] second;
    logic [8:0] last;
    logic [8:0] words;
    logic       begins;
    logic       ends;
    logic [2:0] tail;
    logic       split;
  } fragment_t;

  typedef struct packed {
    logic [8:0] first;
    logic [8:0] last;
    logic [9:0] cells;
  } chain_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        first;
    logic        last;
  } beat_t;

  logic [1:0]  fetch_state;
  logic        deq_accept;
  logic [5:0]  message_ctx;
  logic [2:0]  message_sid;
  logic        message_only;
  logic [8:0]  message_first;
  logic        message_clk;
  logic [9:0]  message_cells;
  logic [2:0]  message_offset;
  logic        sums_clk;
  logic [8:0]  fragment_first;
  logic        fragment_first_load;
  logic        fragment_first_clk;
  logic [8:0]  fragment_last;
  logic        fragment_ends;
  logic        descriptor_clk;
  logic        fetch_desc_sent;
  logic        fetch_link_sent;
  logic        fetch_link_got;
  logic        fetch_restart;
  logic [8:0]  fetch_link;
  logic        fetch_link_clk;
  logic        fetch_walk_request;
  logic        fetch_walk_grant;
  logic        fetch_link_return;
  logic        fetch_finish;

  descriptor_t descriptor;
  logic [11:0] fragment_bytes;
  logic [11:0] fragment_words_sum;
  logic [11:0] fragment_cells_sum;
  logic [8:0]  fragment_words;
  logic [6:0]  fragment_cells;
  logic        fragment_single;
  logic [3:0]  tail_bytes;
  logic [3:0]  end_fill;
  logic [8:0]  link_value;
  fragment_t   fragment_in;
  chain_t      chain_in;

  logic [1:0]  walk_tag_valid;
  logic [1:0]  walk_tag_reader;

  fragment_t   fragment_queue [2];
  logic [1:0]  fragment_write;
  logic [1:0]  fragment_read;
  logic [1:0]  fragment_count;
  logic [1:0]  fragment_entry_clk;
  fragment_t   fragment_out;

  chain_t      chain_queue [4];
  chain_t      chain_out;
  logic [2:0]  chain_write;
  logic [2:0]  chain_read;
  logic [2:0]  chain_count;
  logic [2:0]  chain_returned;
  logic [3:0]  chain_clk;
  logic        chain_push;
  logic        chain_pop;
  logic        chain_back;

  logic        reader_active;
  logic [8:0]  reader_last;
  logic        reader_ends;
  logic [2:0]  reader_tail;
  logic        reader_split;
  logic        reader_record_clk;
  logic [1:0]  reader_word;
  logic [8:0]  reader_words_left;
  logic        reader_header;
  logic        reader_position_clk;
  logic [8:0]  reader_cell;
  logic        reader_cell_clk;
  logic [8:0]  reader_next;
  logic        reader_next_clk;
  logic        reader_walk_due;
  logic        reader_walk_request;
  logic        reader_link_return;
  logic        reader_bubble;
  logic        reader_final;
  logic        reader_double;
  logic        reader_move;
  logic        reader_load;
  logic        walk_after_move;
  logic        read_issue;
  logic [3:0]  credit_used;
  logic [1:0]  issue_cost;

  logic [4:0]       meta_header;
  logic [4:0]       meta_end;
  logic [4:0][2:0]  meta_tail;

  logic         word_header;
  logic         word_end;
  logic [3:0]   word_bytes;
  logic [3:0]   fill;
  logic [127:0] doubled;
  logic [63:0]  rotated;
  logic [63:0]  combined;
  logic [7:0]   carry_lanes;
  logic [63:0]  carry;
  logic [2:0]   carry_count;
  logic         carry_flush;
  logic         carry_clk;
  logic         header_word;
  logic         data_word;
  logic         end_single;
  logic         end_split;
  logic         emit;
  logic         word_release;
  beat_t        beat;

  beat_t           out_queue [OUT_DEPTH];
  beat_t           out_next;
  logic [3:0]      out_write;
  logic [3:0]      out_read;
  logic [OUT_DEPTH-1:0] out_entry_clk;
  logic            out_queue_empty;
  logic            out_room;
  logic            out_from_queue;
  logic            out_direct;
  logic            out_take;
  logic            out_queue_write;
  logic            out_clk;

  logic        head_free;
  logic        head_load;
  logic        head_clk;

  // fragment fetcher
  assign deq_accept = deq_valid & deq_ready;
  assign head_free = ~head_valid | message_only;
  assign fetch_finish = (fetch_state == FETCH_HEAD) & head_free;
  assign deq_ready = core_ready & ((fetch_state == FETCH_IDLE) | fetch_finish);

  clock_gate u_message_gate (
    .clk       (clk),
    .enable    (deq_accept),
    .test_mode (test_mode),
    .gated_clk (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_ctx <= deq_ctx;
    message_sid <= deq_sid;
    message_only <= deq_only;
    message_first <= deq_first;
  end

  // fragment lengths, from the descriptor as it arrives
  assign descriptor = desc_rd_data;
  assign fragment_bytes = {1'b0, descriptor.length} + {8'd0, descriptor.first_frag, 3'd0};
  assign fragment_words_sum = fragment_bytes + 12'd7;
  assign fragment_cells_sum = fragment_bytes + 12'd31;
  assign fragment_words = fragment_words_sum[11:3];
  assign fragment_cells = fragment_cells_sum[11:5];
  assign fragment_single = descriptor.last_cell == fragment_first;
  assign tail_bytes = {descriptor.length[2:0] == 3'd0, descriptor.length[2:0]};
  assign end_fill = {1'b0, message_offset} + tail_bytes;
  assign link_value = fetch_link_got ? fetch_link : walk_next;

  assign fragment_in.first = fragment_first;
  assign fragment_in.second = link_value;
  assign fragment_in.last = descriptor.last_cell;
  assign fragment_in.words = fragment_words;
  assign fragment_in.begins = descriptor.first_frag;
  assign fragment_in.ends = descriptor.last_frag;
  assign fragment_in.tail = descriptor.length[2:0];
  assign fragment_in.split = descriptor.last_frag & (end_fill > 4'd8);

  assign chain_in.first = message_first;
  assign chain_in.last = descriptor.last_cell;
  assign chain_in.cells = message_cells + 10'(fragment_cells);

  clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (deq_accept | desc_rd_data_valid),
    .test_mode (test_mode),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (deq_accept) begin
      message_cells <= '0;
      message_offset <= '0;
    end else begin
      message_cells <= chain_in.cells;
      message_offset <= message_offset + descriptor.length[2:0];
    end
  end

  clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (desc_rd_data_valid),
    .test_mode (test_mode),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    fragment_last <= descriptor.last_cell;
    fragment_ends <= descriptor.last_frag;
  end

  // first cell of the next fragment
  assign fragment_first_load = deq_accept
                             | (desc_rd_data_valid & fragment_single & ~descriptor.last_frag)
                             | ((fetch_state == FETCH_LAST) & fetch_link_return & ~fragment_ends);

  clock_gate u_fragment_first_gate (
    .clk       (clk),
    .enable    (fragment_first_load),
    .test_mode (test_mode),
    .gated_clk (fragment_first_clk)
  );

  always_ff @(posedge fragment_first_clk) begin
    if (deq_accept) begin
      fragment_first <= deq_first;
    end else if (desc_rd_data_valid) begin
      fragment_first <= link_value;
    end else begin
      fragment_first <= walk_next;
    end
  end

  clock_gate u_fetch_link_gate (
    .clk       (clk),
    .enable    (fetch_link_return),
    .test_mode (test_mode),
    .gated_clk (fetch_link_clk)
  );

  always_ff @(posedge fetch_link_clk) begin
    fetch_link <= walk_next;
  end

  // The descriptor read waits until the walk of the first cell is out, so its link is never later than the descriptor.
  // Both queues are filled only here, so room at the request is still there when the descriptor arrives.
  assign desc_rd_valid = (fetch_state == FETCH_READ)
                       & ~fetch_desc_sent
                       & (fetch_link_sent | ~reader_walk_request)
                       & ~fragment_count[1]
                       & ~chain_count[2];
  assign desc_rd_cell = fragment_first;

  assign fetch_restart = deq_accept | desc_rd_data_valid | ((fetch_state == FETCH_LAST) & fetch_link_return);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_desc_sent <= 1'b0;
      fetch_link_sent <= 1'b0;
      fetch_link_got <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (deq_accept) begin
            fetch_state <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          if (desc_rd_data_valid) begin
            if (!fragment_single) begin
              fetch_state <= FETCH_LAST;
            end else if (descriptor.last_frag) begin
              fetch_state <= FETCH_HEAD;
            end
          end
        end
        FETCH_LAST: begin
          if (fetch_link_return) begin
            fetch_state <= fragment_ends ? FETCH_HEAD : FETCH_READ;
          end
        end
        default: begin
          if (fetch_finish) begin
            fetch_state <= deq_accept ? FETCH_READ : FETCH_IDLE;
          end
        end
      endcase

      if (fetch_restart) begin
        fetch_desc_sent <= 1'b0;
        fetch_link_sent <= 1'b0;
        fetch_link_got <= 1'b0;
      end else begin
        if (desc_rd_valid && desc_rd_ready) begin
          fetch_desc_sent <= 1'b1;
        end
        if (fetch_walk_grant) begin
          fetch_link_sent <= 1'b1;
        end
        if (fetch_link_return) begin
          fetch_link_got <= 1'b1;
        end
      end
    end
  end

  // link walks, reader first
  assign fetch_walk_request = ((fetch_state == FETCH_READ) | (fetch_state == FETCH_LAST)) & ~fetch_link_sent;
  assign fetch_walk_grant = fetch_walk_request & ~reader_walk_request;
  assign walk_valid = reader_walk_request | fetch_walk_request;
  assign walk_cell = reader_walk_request ? reader_cell : ((fetch_state == FETCH_LAST) ? fragment_last : fragment_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_tag_valid <= '0;
      walk_tag_reader <= '0;
    end else begin
      walk_tag_valid <= {walk_tag_valid[0], walk_valid};
      walk_tag_reader <= {walk_tag_reader[0], reader_walk_request};
    end
  end

  assign reader_link_return = walk_next_valid & walk_tag_valid[1] & walk_tag_reader[1];
  assign fetch_link_return = walk_next_valid & walk_tag_valid[1] & ~walk_tag_reader[1];

  // head of the stream's next message
  assign head_load = fetch_finish & ~message_only;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_ctx <= message_ctx;
    head_sid <= message_sid;
    head_first <= fetch_link;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_ready) begin
      head_valid <= 1'b0;
    end
  end

  // fragment queue
  assign fragment_count = fragment_write - fragment_read;
  assign fragment_out = fragment_queue[fragment_read[0]];

  for (genvar entry = 0; entry < 2; entry++) begin : g_fragment
    clock_gate u_gate (
      .clk       (clk),
      .enable    (desc_rd_data_valid & (fragment_write[0] == entry[0])),
      .test_mode (test_mode),
      .gated_clk (fragment_entry_clk[entry])
    );

    fragment_t stored;

    always_ff @(posedge fragment_entry_clk[entry]) begin
      stored <= fragment_in;
    end

    assign fragment_queue[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_write <= '0;
      fragment_read <= '0;
    end else begin
      if (desc_rd_data_valid) begin
        fragment_write <= fragment_write + 2'd1;
      end
      if (reader_load) begin
        fragment_read <= fragment_read + 2'd1;
      end
    end
  end

  // chains waiting to be freed
  // The link of a last cell is read within a few cycles of its descriptor, so it is always read before the chain is freed.
  assign chain_push = desc_rd_data_valid & descriptor.last_frag;
  assign chain_count = chain_write - chain_read;
  assign egress_free_valid = chain_returned != 3'd0;
  assign chain_pop = egress_free_valid & egress_free_ready;
  assign chain_out = chain_queue[chain_read[1:0]];
  assign egress_free_first = chain_out.first;
  assign egress_free_last = chain_out.last;
  assign egress_free_cells = chain_out.cells;

  for (genvar entry = 0; entry < 4; entry++) begin : g_chain
    clock_gate u_gate (
      .clk       (clk),
      .enable    (chain_push & (chain_write[1:0] == entry[1:0])),
      .test_mode (test_mode),
      .gated_clk (chain_clk[entry])
    );

    chain_t stored;

    always_ff @(posedge chain_clk[entry]) begin
      stored <= chain_in;
    end

    assign chain_queue[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_write <= '0;
      chain_read <= '0;
      chain_returned <= '0;
    end else begin
      if (chain_push) begin
        chain_write <= chain_write + 3'd1;
      end
      if (chain_pop) begin
        chain_read <= chain_read + 3'd1;
      end
      chain_returned <= chain_returned + 3'(chain_back) - 3'(chain_pop);
    end
  end

  // word reader
  assign reader_final = reader_words_left == 9'd1;
  assign reader_double = reader_final & reader_ends & reader_split;
  assign read_issue = reader_active & ~reader_bubble & (credit_used <= 4'(OUT_DEPTH - 2));
  assign reader_move = read_issue & ~reader_final & (reader_word == 2'd3);
  assign reader_load = (fragment_count != 2'd0) & (~reader_active | (read_issue & reader_final));
  assign reader_walk_request = reader_walk_due;
  assign walk_after_move = reader_words_left > 9'd9;

  assign rd_valid = read_issue;
  assign rd_cell = reader_cell;
  assign rd_word = reader_word;

  clock_gate u_reader_record_gate (
    .clk       (clk),
    .enable    (reader_load),
    .test_mode (test_mode),
    .gated_clk (reader_record_clk)
  );

  always_ff @(posedge reader_record_clk) begin
    reader_last <= fragment_out.last;
    reader_ends <= fragment_out.ends;
    reader_tail <= fragment_out.tail;
    reader_split <= fragment_out.split;
  end

  clock_gate u_reader_position_gate (
    .clk       (clk),
    .enable    (reader_load | read_issue),
    .test_mode (test_mode),
    .gated_clk (reader_position_clk)
  );

  always_ff @(posedge reader_position_clk) begin
    if (reader_load) begin
      reader_word <= '0;
      reader_words_left <= fragment_out.words;
      reader_header <= fragment_out.begins;
    end else begin
      reader_word <= reader_word + 2'd1;
      reader_words_left <= reader_words_left - 9'd1;
      reader_header <= 1'b0;
    end
  end

  // current and next cell
  clock_gate u_reader_cell_gate (
    .clk       (clk),
    .enable    (reader_load | reader_move),
    .test_mode (test_mode),
    .gated_clk (reader_cell_clk)
  );

  always_ff @(posedge reader_cell_clk) begin
    if (reader_load) begin
      reader_cell <= fragment_out.first;
    end else begin
      reader_cell <= reader_next;
    end
  end

  clock_gate u_reader_next_gate (
    .clk       (clk),
    .enable    (reader_load | reader_move | reader_link_return),
    .test_mode (test_mode),
    .gated_clk (reader_next_clk)
  );

  always_ff @(posedge reader_next_clk) begin
    if (reader_load) begin
      reader_next <= fragment_out.second;
    end else if (reader_move) begin
      reader_next <= reader_last;
    end else begin
      reader_next <= walk_next;
    end
  end

  // We walk a middle cell in the cycle after moving to it, so its link is back two cycles later, before its fourth word is read.
  // The link of a fragment's second-to-last cell is never read, because the descriptor already gives the last cell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_walk_due <= 1'b0;
      reader_bubble <= 1'b0;
    end else begin
      if (reader_load) begin
        reader_active <= 1'b1;
      end else if (read_issue && reader_final) begin
        reader_active <= 1'b0;
      end

      if (reader_load) begin
        reader_walk_due <= 1'b0;
      end else if (reader_move) begin
        reader_walk_due <= walk_after_move;
      end else if (reader_walk_request) begin
        reader_walk_due <= 1'b0;
      end

      reader_bubble <= read_issue & reader_double;
    end
  end

  // Every read holds a FIFO place until its beat leaves, and the last word of a split end holds two.
  assign issue_cost = read_issue ? (reader_double ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used <= '0;
    end else begin
      credit_used <= credit_used + 4'(issue_cost) - 4'(out_take) - 4'(word_release);
    end
  end

  // word attributes, five cycles to the data
  always_ff @(posedge clk) begin
    meta_header <= {meta_header[3:0], reader_header};
    meta_end <= {meta_end[3:0], reader_final & reader_ends};
    meta_tail <= {meta_tail[3:0], reader_final ? reader_tail : 3'd0};
  end

  // realigner
  assign word_header = meta_header[4];
  assign word_end = meta_end[4];
  assign word_bytes = {meta_tail[4] == 3'd0, meta_tail[4]};
  assign fill = {1'b0, carry_count} + word_bytes;
  assign doubled = {rd_data, rd_data} << {carry_count, 3'b000};
  assign rotated = doubled[127:64];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      carry_lanes[lane] = 3'(lane) < carry_count;
      combined[8*lane +: 8] = carry_lanes[lane] ? carry[8*lane +: 8] : rotated[8*lane +: 8];
    end
  end

  assign header_word = rd_data_valid & word_header;
  assign data_word = rd_data_valid & ~word_header;
  assign end_single = data_word & word_end & ~(fill > 4'd8);
  assign end_split = data_word & word_end & (fill > 4'd8);
  assign emit = header_word | (data_word & (fill[3] | word_end)) | carry_flush;
  assign word_release = data_word & ~fill[3] & ~word_end;
  assign chain_back = data_word & word_end;

  always_comb begin
    beat.first = header_word;
    beat.last = carry_flush | end_single;
    if (carry_flush) begin
      beat.data = carry;
      beat.keep = carry_lanes;
    end else if (header_word) begin
      beat.data = rd_data;
      beat.keep = 8'hff;
    end else begin
      beat.data = combined;
      beat.keep = end_single ? 8'((9'd1 << fill) - 9'd1) : 8'hff;
    end
  end

  clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (data_word),
    .test_mode (test_mode),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= fill[3] ? rotated : combined;
  end

  // The reader leaves the cycle after a split end empty, and the carry goes out as the last beat then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_count <= '0;
      carry_flush <= 1'b0;
    end else begin
      if (carry_flush || header_word || end_single) begin
        carry_count <= '0;
      end else if (data_word) begin
        carry_count <= fill[2:0];
      end
      carry_flush <= end_split;
    end
  end

  // output FIFO, bypassed while empty
  assign out_queue_empty = out_write == out_read;
  assign out_room = ~out_valid | out_ready;
  assign out_from_queue = ~out_queue_empty & out_room;
  assign out_direct = out_queue_empty & emit & out_room;
  assign out_take = out_from_queue | out_direct;
  assign out_queue_write = emit & ~out_direct;

  // Every beat is written into the free entry at out_write, also when it goes straight to the
  // pins and the pointer stays. The entry gates then never wait for out_ready, which arrives late.
  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_out
    clock_gate u_gate (
      .clk       (clk),
      .enable    (emit & (out_write[2:0] == entry[2:0])),
      .test_mode (test_mode),
      .gated_clk (out_entry_clk[entry])
    );

    beat_t stored;

    always_ff @(posedge out_entry_clk[entry]) begin
      stored <= beat;
    end

    assign out_queue[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read <= '0;
    end else begin
      if (out_queue_write) begin
        out_write <= out_write + 4'd1;
      end
      if (out_from_queue) begin
        out_read <= out_read + 4'd1;
      end
    end
  end

  // output register at the pins
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_take),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  assign out_next = out_queue_empty ? beat : out_queue[out_read[2:0]];

  always_ff @(posedge out_clk) begin
    out_data <= out_next.data;
  end

  // The qualifiers are reset so that no pin but the data is unknown after reset.
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_keep <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_keep <= out_next.keep;
      out_first <= out_next.first;
      out_last <= out_next.last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      ev_message_out <= 1'b0;
    end else begin
      out_valid <= out_take | (out_valid & ~out_ready);
      ev_message_out <= out_valid & out_ready & out_last;
    end
  end

endmodule
