// Holds the configuration, interrupt and counter registers in the core domain.
// A request from axi_slave is acted on once, in the core cycle after req_valid rises, and the answer
// goes back on rsp_valid for two core cycles. The 21 counters are 32 bits wide and wrap, and an event
// that meets a clear is counted after the clear. Events, the missing-message amount and both clears
// are registered at the inputs, so every counter and interrupt bit lags its event by one cycle.
module csr #(
  parameter int NUM_CTX = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        axi_up,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        irq_level,

  output logic [23:0] gap_timeout,
  output logic [9:0]  park_limit,
  output logic [9:0]  reserve,
  output logic [7:0]  walk_limit,

  input  logic [9:0]  free_count,
  input  logic        core_ready,
  input  logic [20:0] events,
  input  logic [15:0] missing_add
);

  localparam int NUM_COUNTERS = 21;
  localparam int COUNTER_MISSING = 19;

  localparam logic [31:0] ID_VALUE = 32'h4253_0100;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_GAP_TIMEOUT = 10'h005;
  localparam logic [9:0] WORD_PARK_LIMIT = 10'h006;
  localparam logic [9:0] WORD_RESERVE = 10'h007;
  localparam logic [9:0] WORD_WALK_LIMIT = 10'h008;
  localparam logic [9:0] WORD_NUM_CTX = 10'h009;
  localparam logic [9:0] WORD_COUNTERS = 10'h040;

  logic        axi_seen_up;
  logic        req_seen;
  logic        start;
  logic        write_strobe;
  logic        read_strobe;
  logic [9:0]  word;
  logic [5:0]  counter_index;
  logic        counter_hit;

  logic        rsp_hold;
  logic [31:0] read_data;
  logic        rdata_clk;

  logic        counter_clear;
  logic        counter_clear_seen;
  logic [20:0] events_seen;
  logic [15:0] missing_seen;
  logic [31:0] count [NUM_COUNTERS];

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_clear_seen;

  logic        gap_timeout_clk;
  logic        park_limit_clk;
  logic        reserve_clk;
  logic        walk_limit_clk;

  sync_level #(
    .RESET_VALUE (1'b0)
  ) u_axi_up_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (axi_up),
    .level_out (axi_seen_up)
  );

  // request edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_valid;
    end
  end

  assign start = req_valid && !req_seen && axi_seen_up;
  assign write_strobe = start && req_write;
  assign read_strobe = start && !req_write;

  assign word = req_addr[11:2];
  assign counter_index = req_addr[7:2];
  assign counter_hit = (req_addr[11:8] == WORD_COUNTERS[9:6]) && (counter_index < 6'(NUM_COUNTERS));

  // response
  // rsp_valid clears on the clock, not asynchronously, so it only ever changes on a core edge and
  // axi_slave samples it on a timed path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_hold <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      rsp_hold <= start;
      rsp_valid <= start || rsp_hold;
    end
  end

  always_comb begin
    read_data = '0;
    if (counter_hit) begin
      read_data = count[counter_index[4:0]];
    end else begin
      case (word)
        WORD_ID:          read_data = ID_VALUE;
        WORD_STATUS:      read_data = {6'd0, free_count, 15'd0, core_ready};
        WORD_IRQ_STATUS:  read_data = {28'd0, irq_status};
        WORD_IRQ_ENABLE:  read_data = {28'd0, irq_enable};
        WORD_GAP_TIMEOUT: read_data = {8'd0, gap_timeout};
        WORD_PARK_LIMIT:  read_data = {22'd0, park_limit};
        WORD_RESERVE:     read_data = {22'd0, reserve};
        WORD_WALK_LIMIT:  read_data = {24'd0, walk_limit};
        WORD_NUM_CTX:     read_data = 32'(NUM_CTX);
        default:          read_data = '0;
      endcase
    end
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_strobe),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rsp_rdata <= read_data;
  end

  // configuration
  clock_gate u_gap_timeout_gate (
    .clk       (clk),
    .enable    (write_strobe && (word == WORD_GAP_TIMEOUT)),
    .test_mode (test_mode),
    .gated_clk (gap_timeout_clk)
  );

  always_ff @(posedge gap_timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_timeout <= 24'h01_0000;
    end else begin
      gap_timeout <= req_wdata[23:0];
    end
  end

  clock_gate u_park_limit_gate (
    .clk       (clk),
    .enable    (write_strobe && (word == WORD_PARK_LIMIT)),
    .test_mode (test_mode),
    .gated_clk (park_limit_clk)
  );

  always_ff @(posedge park_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      park_limit <= 10'd128;
    end else begin
      park_limit <= req_wdata[9:0];
    end
  end

  clock_gate u_reserve_gate (
    .clk       (clk),
    .enable    (write_strobe && (word == WORD_RESERVE)),
    .test_mode (test_mode),
    .gated_clk (reserve_clk)
  );

  always_ff @(posedge reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve <= 10'd47;
    end else begin
      reserve <= req_wdata[9:0];
    end
  end

  clock_gate u_walk_limit_gate (
    .clk       (clk),
    .enable    (write_strobe && (word == WORD_WALK_LIMIT)),
    .test_mode (test_mode),
    .gated_clk (walk_limit_clk)
  );

  always_ff @(posedge walk_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_limit <= 8'd16;
    end else begin
      walk_limit <= req_wdata[7:0];
    end
  end

  // event inputs
  // The units sit across the block, so their event flops reach us over long wires. We register them
  // here, with the clears beside them, to keep that wire off the counter adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_seen <= '0;
      missing_seen <= '0;
      irq_clear_seen <= '0;
      counter_clear_seen <= 1'b0;
    end else begin
      events_seen <= events;
      missing_seen <= missing_add;
      irq_clear_seen <= irq_clear;
      counter_clear_seen <= counter_clear;
    end
  end

  // interrupts, events win over clears
  assign irq_events = {events_seen[19], events_seen[5], events_seen[12], events_seen[15]};
  assign irq_clear = (write_strobe && (word == WORD_IRQ_STATUS)) ? req_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear_seen) | irq_events;
      if (write_strobe && (word == WORD_IRQ_ENABLE)) begin
        irq_enable <= req_wdata[3:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // counters
  // The clear is registered because it drives the enables of all 21 counter gates. It takes effect
  // two cycles after the CONTROL write, which no later access can see.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_strobe && (word == WORD_CONTROL) && req_wdata[0];
    end
  end

  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : g_counter
    logic [31:0] value;
    logic [31:0] addend;
    logic        counter_clk;

    if (n == COUNTER_MISSING) begin : g_amount
      assign addend = events_seen[n] ? {16'd0, missing_seen} : 32'd0;
    end else begin : g_pulse
      assign addend = {31'd0, events_seen[n]};
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (events_seen[n] || counter_clear_seen),
      .test_mode (test_mode),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counter_clear_seen) begin
        value <= addend;
      end else begin
        value <= value + addend;
      end
    end

    assign count[n] = value;
  end

endmodule
