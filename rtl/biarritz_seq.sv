// Biarritz-SEQ: SCTP chunk unbundler and multi-stream sequencer
module biarritz_seq
  import biarritz_pkg::*;
#(
  parameter int NUM_ASSOC = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [5:0]  in_ctx,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_first,
  output logic        out_last,

  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_CTX = 2 * NUM_ASSOC;

  // resets
  logic core_rst_n;
  logic axi_rst_n;
  logic csr_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (s_axi_aclk),
    .rst_in_n  (s_axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // The core reset reaches csr ten core edges late, through plain flops, so that csr is still out
  // of reset when the last AXI handshake that axi_slave offered before it saw the fall completes.
  reset_delay #(
    .STAGES (10)
  ) u_csr_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (csr_rst_n)
  );

  // memory initialisation
  // Every unit gets its own copy of core_ready, placed near its loads. One flop for all of them
  // ended up driving the assembler from across the block.
  logic window_init_done;
  logic links_init_done;
  logic queues_init_done;
  logic core_ready_parser;
  logic core_ready_assembler;
  logic core_ready_egress;
  logic core_ready_axi;
  logic core_ready_csr;

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready_parser <= 1'b0;
      core_ready_assembler <= 1'b0;
      core_ready_egress <= 1'b0;
      core_ready_axi <= 1'b0;
      core_ready_csr <= 1'b0;
    end else begin
      core_ready_parser <= window_init_done & links_init_done & queues_init_done;
      core_ready_assembler <= window_init_done & links_init_done & queues_init_done;
      core_ready_egress <= window_init_done & links_init_done & queues_init_done;
      core_ready_axi <= window_init_done & links_init_done & queues_init_done;
      core_ready_csr <= window_init_done & links_init_done & queues_init_done;
    end
  end

  // parser to assembler
  logic        item_valid;
  logic        item_ready;
  logic        item_beat;
  logic        item_end;
  logic [63:0] item_data;
  record_t     item_record;

  // assembler and window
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

  // link table
  logic        pop_valid;
  logic        pop_ready;
  logic [8:0]  pop_cell;
  logic [9:0]  free_count;
  logic        link_wr_valid;
  logic        link_wr_ready;
  logic [8:0]  link_wr_cell;
  logic [8:0]  link_wr_next;
  logic        queue_link_wr_valid;
  logic        queue_link_wr_ready;
  logic [8:0]  queue_link_wr_cell;
  logic [8:0]  queue_link_wr_next;
  logic        walk_valid;
  logic [8:0]  walk_cell;
  logic [8:0]  walk_next;
  logic        walk_next_valid;
  logic        free_valid;
  logic        free_ready;
  logic [8:0]  free_first;
  logic [8:0]  free_last;
  logic [9:0]  free_cells;
  logic        egress_free_valid;
  logic        egress_free_ready;
  logic [8:0]  egress_free_first;
  logic [8:0]  egress_free_last;
  logic [9:0]  egress_free_cells;

  // chunk buffer
  logic        wr_valid;
  logic        wr_ready;
  logic [8:0]  wr_cell;
  logic [1:0]  wr_word;
  logic [63:0] wr_data;
  logic        rd_valid;
  logic [8:0]  rd_cell;
  logic [1:0]  rd_word;
  logic        rd_data_valid;
  logic [63:0] rd_data;

  // assembler, stream queues and egress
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
  logic        desc_rd_valid;
  logic        desc_rd_ready;
  logic [8:0]  desc_rd_cell;
  logic [63:0] desc_rd_data;
  logic        desc_rd_data_valid;

  // configuration and events
  logic [23:0] gap_timeout;
  logic [9:0]  park_limit;
  logic [9:0]  reserve;
  logic [7:0]  walk_limit;
  logic [20:0] events;
  logic [15:0] missing_add;

  // register handoff
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        irq_level;

  chunk_parser #(
    .NUM_CTX (NUM_CTX)
  ) u_parser (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .core_ready     (core_ready_parser),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_keep        (in_keep),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_ctx         (in_ctx),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_beat      (item_beat),
    .item_end       (item_end),
    .item_data      (item_data),
    .item_record    (item_record),
    .ev_packet      (events[0]),
    .ev_data_chunk  (events[1]),
    .ev_sack_chunk  (events[2]),
    .ev_init_chunk  (events[3]),
    .ev_other_chunk (events[4]),
    .ev_malformed   (events[5]),
    .ev_bad_context (events[6]),
    .ev_no_store    (events[7]),
    .ev_truncated   (events[8])
  );

  tsn_window #(
    .NUM_CTX (NUM_CTX)
  ) u_window (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .init_done    (window_init_done),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_kind      (op_kind),
    .op_ctx       (op_ctx),
    .op_tsn       (op_tsn),
    .op_info      (op_info),
    .op_sweep     (op_sweep),
    .op_epoch     (op_epoch),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_kind     (res_kind),
    .res_ctx      (res_ctx),
    .res_verdict  (res_verdict),
    .res_tsn      (res_tsn),
    .res_jump     (res_jump),
    .res_far      (res_far),
    .res_slide    (res_slide),
    .res_info     (res_info),
    .res_epoch    (res_epoch),
    .ev_duplicate (events[9]),
    .ev_slide     (events[10]),
    .ev_arm       (events[20])
  );

  frag_assembler #(
    .NUM_CTX (NUM_CTX)
  ) u_assembler (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .core_ready         (core_ready_assembler),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_beat          (item_beat),
    .item_end           (item_end),
    .item_data          (item_data),
    .item_record        (item_record),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op_kind            (op_kind),
    .op_ctx             (op_ctx),
    .op_tsn             (op_tsn),
    .op_info            (op_info),
    .op_sweep           (op_sweep),
    .op_epoch           (op_epoch),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_kind           (res_kind),
    .res_ctx            (res_ctx),
    .res_verdict        (res_verdict),
    .res_tsn            (res_tsn),
    .res_jump           (res_jump),
    .res_far            (res_far),
    .res_slide          (res_slide),
    .res_info           (res_info),
    .res_epoch          (res_epoch),
    .pop_valid          (pop_valid),
    .pop_ready          (pop_ready),
    .pop_cell           (pop_cell),
    .free_count         (free_count),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ready      (link_wr_ready),
    .link_wr_cell       (link_wr_cell),
    .link_wr_next       (link_wr_next),
    .free_valid         (free_valid),
    .free_ready         (free_ready),
    .free_first         (free_first),
    .free_last          (free_last),
    .free_cells         (free_cells),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_cell            (wr_cell),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_ctx            (enq_ctx),
    .enq_sid            (enq_sid),
    .enq_ssn            (enq_ssn),
    .enq_unordered      (enq_unordered),
    .enq_first          (enq_first),
    .enq_last           (enq_last),
    .arm_valid          (arm_valid),
    .arm_ready          (arm_ready),
    .arm_ctx            (arm_ctx),
    .desc_rd_valid      (desc_rd_valid),
    .desc_rd_ready      (desc_rd_ready),
    .desc_rd_cell       (desc_rd_cell),
    .desc_rd_data       (desc_rd_data),
    .desc_rd_data_valid (desc_rd_data_valid),
    .gap_timeout        (gap_timeout),
    .park_limit         (park_limit),
    .reserve            (reserve),
    .walk_limit         (walk_limit),
    .ev_parked          (events[11]),
    .ev_buffer_full     (events[12]),
    .ev_park_drop       (events[13]),
    .ev_walk_drop       (events[14]),
    .ev_broken          (events[15]),
    .ev_arm_discard     (events[16]),
    .ev_gap_timeout     (events[17]),
    .ev_message         (events[18])
  );

  link_table u_links (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .init_done           (links_init_done),
    .pop_valid           (pop_valid),
    .pop_ready           (pop_ready),
    .pop_cell            (pop_cell),
    .free_count          (free_count),
    .link_wr_valid       (link_wr_valid),
    .link_wr_ready       (link_wr_ready),
    .link_wr_cell        (link_wr_cell),
    .link_wr_next        (link_wr_next),
    .queue_link_wr_valid (queue_link_wr_valid),
    .queue_link_wr_ready (queue_link_wr_ready),
    .queue_link_wr_cell  (queue_link_wr_cell),
    .queue_link_wr_next  (queue_link_wr_next),
    .walk_valid          (walk_valid),
    .walk_cell           (walk_cell),
    .walk_next           (walk_next),
    .walk_next_valid     (walk_next_valid),
    .free_valid          (free_valid),
    .free_ready          (free_ready),
    .free_first          (free_first),
    .free_last           (free_last),
    .free_cells          (free_cells),
    .egress_free_valid   (egress_free_valid),
    .egress_free_ready   (egress_free_ready),
    .egress_free_first   (egress_free_first),
    .egress_free_last    (egress_free_last),
    .egress_free_cells   (egress_free_cells)
  );

  stream_queues #(
    .NUM_CTX (NUM_CTX)
  ) u_queues (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .init_done           (queues_init_done),
    .enq_valid           (enq_valid),
    .enq_ready           (enq_ready),
    .enq_ctx             (enq_ctx),
    .enq_sid             (enq_sid),
    .enq_ssn             (enq_ssn),
    .enq_unordered       (enq_unordered),
    .enq_first           (enq_first),
    .enq_last            (enq_last),
    .arm_valid           (arm_valid),
    .arm_ready           (arm_ready),
    .arm_ctx             (arm_ctx),
    .deq_valid           (deq_valid),
    .deq_ready           (deq_ready),
    .deq_ctx             (deq_ctx),
    .deq_sid             (deq_sid),
    .deq_first           (deq_first),
    .deq_only            (deq_only),
    .head_valid          (head_valid),
    .head_ready          (head_ready),
    .head_ctx            (head_ctx),
    .head_sid            (head_sid),
    .head_first          (head_first),
    .queue_link_wr_valid (queue_link_wr_valid),
    .queue_link_wr_ready (queue_link_wr_ready),
    .queue_link_wr_cell  (queue_link_wr_cell),
    .queue_link_wr_next  (queue_link_wr_next),
    .ev_missing          (events[19]),
    .missing_add         (missing_add)
  );

  egress_engine u_egress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .core_ready         (core_ready_egress),
    .deq_valid          (deq_valid),
    .deq_ready          (deq_ready),
    .deq_ctx            (deq_ctx),
    .deq_sid            (deq_sid),
    .deq_first          (deq_first),
    .deq_only           (deq_only),
    .head_valid         (head_valid),
    .head_ready         (head_ready),
    .head_ctx           (head_ctx),
    .head_sid           (head_sid),
    .head_first         (head_first),
    .desc_rd_valid      (desc_rd_valid),
    .desc_rd_ready      (desc_rd_ready),
    .desc_rd_cell       (desc_rd_cell),
    .desc_rd_data       (desc_rd_data),
    .desc_rd_data_valid (desc_rd_data_valid),
    .walk_valid         (walk_valid),
    .walk_cell          (walk_cell),
    .walk_next          (walk_next),
    .walk_next_valid    (walk_next_valid),
    .rd_valid           (rd_valid),
    .rd_cell            (rd_cell),
    .rd_word            (rd_word),
    .rd_data_valid      (rd_data_valid),
    .rd_data            (rd_data),
    .egress_free_valid  (egress_free_valid),
    .egress_free_ready  (egress_free_ready),
    .egress_free_first  (egress_free_first),
    .egress_free_last   (egress_free_last),
    .egress_free_cells  (egress_free_cells),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_keep           (out_keep),
    .out_first          (out_first),
    .out_last           (out_last),
    .ev_message_out     ()
  );

  chunk_buffer u_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_cell       (wr_cell),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_cell       (rd_cell),
    .rd_word       (rd_word),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  axi_slave u_axi (
    .s_axi_aclk     (s_axi_aclk),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .core_ready_raw (core_ready_axi),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .irq_level      (irq_level)
  );

  csr #(
    .NUM_CTX (NUM_CTX)
  ) u_csr (
    .clk         (clk),
    .rst_n       (csr_rst_n),
    .test_mode   (test_mode),
    .axi_up      (axi_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .irq_level   (irq_level),
    .core_ready  (core_ready_csr),
    .free_count  (free_count),
    .gap_timeout (gap_timeout),
    .park_limit  (park_limit),
    .reserve     (reserve),
    .walk_limit  (walk_limit),
    .events      (events),
    .missing_add (missing_add)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
