// Holds the next-cell links in u_link and the free list that is chained through them.
// After reset we write link[c] = c + 1 on port A, which puts every cell in one free chain from cell 0
// to cell 511. Port A then serves free-list reads and the two link-write ports round-robin, and each
// read moves the head cell into a four-entry prefetch queue behind pop. Port B serves walk reads and,
// in cycles without a walk, splices a returned chain behind the tail with one write.
module link_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       init_done,

  output logic       pop_valid,
  input  logic       pop_ready,
  output logic [8:0] pop_cell,
  output logic [9:0] free_count,

  input  logic       link_wr_valid,
  output logic       link_wr_ready,
  input  logic [8:0] link_wr_cell,
  input  logic [8:0] link_wr_next,

  input  logic       queue_link_wr_valid,
  output logic       queue_link_wr_ready,
  input  logic [8:0] queue_link_wr_cell,
  input  logic [8:0] queue_link_wr_next,

  input  logic       walk_valid,
  input  logic [8:0] walk_cell,
  output logic [8:0] walk_next,
  output logic       walk_next_valid,

  input  logic       free_valid,
  output logic       free_ready,
  input  logic [8:0] free_first,
  input  logic [8:0] free_last,
  input  logic [9:0] free_cells,

  input  logic       egress_free_valid,
  output logic       egress_free_ready,
  input  logic [8:0] egress_free_first,
  input  logic [8:0] egress_free_last,
  input  logic [9:0] egress_free_cells
);

  localparam int PREFETCH_DEPTH = 4;

  typedef enum logic [1:0] {
    GRANT_READ  = 2'd0,
    GRANT_LINK  = 2'd1,
    GRANT_QUEUE = 2'd2
  } port_a_grant_t;

  logic [8:0]  init_cell;
  logic        init_clk;

  logic [8:0]  head_cell;
  logic        head_known;
  logic        head_return;
  logic        read_issued;
  logic [8:0]  head_now;
  logic        head_clk;

  logic [8:0]  tail_cell;
  logic        tail_clk;
  logic [9:0]  list_count;

  logic [8:0]  prefetch_cell [PREFETCH_DEPTH];
  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;
  logic [2:0]  prefetch_count;
  logic        pop_fire;

  logic        read_request;
  logic        grant_read;
  logic        grant_link;
  logic        grant_queue;
  port_a_grant_t last_grant;

  logic        splice_allowed;
  logic        grant_free;
  logic        grant_egress;
  logic        splice;
  logic        last_splice_egress;
  logic [8:0]  splice_first;
  logic [8:0]  splice_last;
  logic [9:0]  splice_cells;
  logic [9:0]  splice_add;

  logic        a_enable;
  logic        a_write;
  logic [8:0]  a_addr;
  logic [8:0]  a_next;
  logic [15:0] a_rdata;
  logic        b_enable;
  logic [8:0]  b_addr;
  logic [15:0] b_rdata;
  logic        walk_issued;

  // initialisation
  clock_gate u_init_gate (
    .clk       (clk),
    .enable    (!init_done),
    .test_mode (test_mode),
    .gated_clk (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_cell <= '0;
    end else begin
      init_cell <= init_cell + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (init_cell == 9'd511) begin
      init_done <= 1'b1;
    end
  end

  // head of the free list
  // A returned link is used as the read address in the cycle it arrives, so reads can go every
  // second cycle. The list never gives up its last cell, which keeps a head read away from the
  // tail that a splice writes in the same cycle.
  assign head_now = head_return ? a_rdata[8:0] : head_cell;
  assign read_request = init_done
                     && (head_known || head_return)
                     && (list_count > 10'd1)
                     && (prefetch_count != 3'(PREFETCH_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      head_return <= 1'b0;
      head_known <= 1'b1;
    end else begin
      read_issued <= grant_read;
      head_return <= read_issued;
      head_known <= (head_known || head_return) && !grant_read;
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_return),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_cell <= '0;
    end else begin
      head_cell <= a_rdata[8:0];
    end
  end

  // port A round robin
  always_comb begin
    case (last_grant)
      GRANT_READ: begin
        grant_link = link_wr_valid;
        grant_queue = queue_link_wr_valid && !link_wr_valid;
        grant_read = read_request && !link_wr_valid && !queue_link_wr_valid;
      end
      GRANT_LINK: begin
        grant_queue = queue_link_wr_valid;
        grant_read = read_request && !queue_link_wr_valid;
        grant_link = link_wr_valid && !queue_link_wr_valid && !read_request;
      end
      default: begin
        grant_read = read_request;
        grant_link = link_wr_valid && !read_request;
        grant_queue = queue_link_wr_valid && !read_request && !link_wr_valid;
      end
    endcase
  end

  assign link_wr_ready = init_done && grant_link;
  assign queue_link_wr_ready = init_done && grant_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= GRANT_READ;
    end else if (grant_read) begin
      last_grant <= GRANT_READ;
    end else if (link_wr_ready) begin
      last_grant <= GRANT_LINK;
    end else if (queue_link_wr_ready) begin
      last_grant <= GRANT_QUEUE;
    end
  end

  // port A
  always_comb begin
    if (!init_done) begin
      a_addr = init_cell;
      a_next = init_cell + 9'd1;
    end else if (grant_read) begin
      a_addr = head_now;
      a_next = '0;
    end else if (grant_link) begin
      a_addr = link_wr_cell;
      a_next = link_wr_next;
    end else begin
      a_addr = queue_link_wr_cell;
      a_next = queue_link_wr_next;
    end
  end

  assign a_write = !init_done || link_wr_ready || queue_link_wr_ready;
  assign a_enable = a_write || grant_read;

  // prefetch queue
  assign pop_valid = prefetch_count != 3'd0;
  assign pop_cell = prefetch_cell[prefetch_read];
  assign pop_fire = pop_valid && pop_ready;

  for (genvar entry = 0; entry < PREFETCH_DEPTH; entry++) begin : g_prefetch
    logic [8:0] entry_cell;
    logic       entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (grant_read && (prefetch_write == entry[1:0])),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_cell <= head_now;
    end

    assign prefetch_cell[entry] = entry_cell;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_write <= prefetch_write + {1'b0, grant_read};
      prefetch_read <= prefetch_read + {1'b0, pop_fire};
      prefetch_count <= prefetch_count + {2'b0, grant_read} - {2'b0, pop_fire};
    end
  end

  // splice, alternating between free ports
  assign splice_allowed = init_done && !walk_valid;
  assign grant_free = splice_allowed && free_valid && (!egress_free_valid || last_splice_egress);
  assign grant_egress = splice_allowed && egress_free_valid && (!free_valid || !last_splice_egress);
  assign splice = grant_free || grant_egress;
  assign free_ready = grant_free;
  assign egress_free_ready = grant_egress;

  assign splice_first = grant_egress ? egress_free_first : free_first;
  assign splice_last = grant_egress ? egress_free_last : free_last;
  assign splice_cells = grant_egress ? egress_free_cells : free_cells;
  assign splice_add = splice ? splice_cells : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_splice_egress <= 1'b0;
    end else if (splice) begin
      last_splice_egress <= grant_egress;
    end
  end

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (splice),
    .test_mode (test_mode),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_cell <= 9'd511;
    end else begin
      tail_cell <= splice_last;
    end
  end

  // counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= 10'd512;
      free_count <= 10'd512;
    end else begin
      list_count <= list_count + splice_add - {9'd0, grant_read};
      free_count <= free_count + splice_add - {9'd0, pop_fire};
    end
  end

  // port B
  assign b_enable = walk_valid || splice;
  assign b_addr = walk_valid ? walk_cell : tail_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_issued <= 1'b0;
      walk_next_valid <= 1'b0;
    end else begin
      walk_issued <= walk_valid;
      walk_next_valid <= walk_issued;
    end
  end

  assign walk_next = b_rdata[8:0];

  sram_2p_512x16 u_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .a_enable  (a_enable),
    .a_write   (a_write),
    .a_addr    (a_addr),
    .a_wdata   ({7'd0, a_next}),
    .a_rdata   (a_rdata),
    .b_enable  (b_enable),
    .b_write   (splice),
    .b_addr    (b_addr),
    .b_wdata   ({7'd0, splice_first}),
    .b_rdata   (b_rdata)
  );

endmodule
