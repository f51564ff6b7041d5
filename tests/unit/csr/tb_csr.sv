// Smoke test of csr, with the handoff driven as axi_slave drives it
module tb_csr;

  localparam int NUM_CTX = 40;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_GAP_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_PARK_LIMIT = 12'h018;
  localparam logic [11:0] ADDR_RESERVE = 12'h01C;
  localparam logic [11:0] ADDR_WALK_LIMIT = 12'h020;
  localparam logic [11:0] ADDR_NUM_CTX = 12'h024;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_up = 1'b1;
  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic [11:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        irq_level;
  logic [23:0] gap_timeout;
  logic [9:0]  park_limit;
  logic [9:0]  reserve;
  logic [7:0]  walk_limit;
  logic [9:0]  free_count = 10'h155;
  logic        core_ready = 1'b1;
  logic [20:0] events = '0;
  logic [15:0] missing_add = '0;

  csr #(
    .NUM_CTX (NUM_CTX)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .axi_up      (axi_up),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .irq_level   (irq_level),
    .gap_timeout (gap_timeout),
    .park_limit  (park_limit),
    .reserve     (reserve),
    .walk_limit  (walk_limit),
    .free_count  (free_count),
    .core_ready  (core_ready),
    .events      (events),
    .missing_add (missing_add)
  );

  // both clocks from one process, so their rising edges fall in the same time step
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  int   errors = 0;
  int   core_cycle = 0;
  int   rsp_run = 0;
  int   clear_cycle = -1;
  int   request_cycle = -1;
  int   event_cycle [6];
  logic request_seen = 1'b0;
  logic irq_meet_seen = 1'b0;
  logic irq_before_seen = 1'b0;
  logic buffer_full_last = 1'b0;

  task automatic error(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // rsp_valid runs of exactly two core cycles, and the cycles of requests, events and clears
  always @(posedge clk) begin
    core_cycle++;
    if (req_valid && !request_seen) begin
      request_cycle = core_cycle;
    end
    request_seen = req_valid;
    for (int index = 0; index < 6; index++) begin
      if (events[index]) begin
        event_cycle[index] = core_cycle;
      end
    end
    if (dut.start && req_write && (req_addr == ADDR_IRQ_STATUS) && events[15]) begin
      irq_meet_seen = 1'b1;
    end
    if (dut.start && req_write && (req_addr == ADDR_IRQ_STATUS) && buffer_full_last) begin
      irq_before_seen = 1'b1;
    end
    buffer_full_last = events[12];
    if (rsp_valid) begin
      rsp_run++;
    end else begin
      if (rsp_run != 0 && rsp_run != 2) begin
        error($sformatf("rsp_valid held for %0d core cycles", rsp_run));
      end
      rsp_run = 0;
    end
    if (dut.counter_clear) begin
      clear_cycle = core_cycle;
    end
  end

  // One access as axi_slave makes it: req_valid for one AXI cycle, answer sampled on the next AXI edge.
  // Every input changes one time unit after the edge that launches it, because Verilator lets a
  // nonblocking write from a waiting task land before the clocked logic of the same edge runs.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic answered);
    @(posedge axi_clk);
    if (rsp_valid) begin
      error("rsp_valid high before the request");
    end
    #1;
    req_valid = 1'b1;
    req_write = write;
    req_addr = addr;
    req_wdata = data;
    @(posedge axi_clk);
    answered = rsp_valid;
    rdata = rsp_rdata;
    #1;
    req_valid = 1'b0;
    @(posedge axi_clk);
    if (rsp_valid) begin
      error("rsp_valid seen on two AXI edges");
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic answered;
    access(1'b1, addr, data, unused, answered);
    if (!answered) begin
      error($sformatf("no answer to the write of %h", addr));
    end
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    logic answered;
    access(1'b0, addr, 32'd0, value, answered);
    if (!answered) begin
      error($sformatf("no answer to the read of %h", addr));
    end else if (value !== expected) begin
      error($sformatf("register %h reads %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic pulse(input int index, input int times);
    for (int count = 0; count < times; count++) begin
      @(posedge clk);
      #1;
      events[index] = 1'b1;
      @(posedge clk);
      #1;
      events[index] = 1'b0;
    end
  endtask

  initial begin
    logic coincided;

    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // identity and reset values
    check_register(ADDR_ID, 32'h4253_0100);
    check_register(ADDR_CONTROL, 32'd0);
    check_register(ADDR_STATUS, {6'd0, 10'h155, 15'd0, 1'b1});
    check_register(ADDR_IRQ_STATUS, 32'd0);
    check_register(ADDR_IRQ_ENABLE, 32'd0);
    check_register(ADDR_GAP_TIMEOUT, 32'h0001_0000);
    check_register(ADDR_PARK_LIMIT, 32'd128);
    check_register(ADDR_RESERVE, 32'd47);
    check_register(ADDR_WALK_LIMIT, 32'd16);
    check_register(ADDR_NUM_CTX, 32'(NUM_CTX));
    if (gap_timeout !== 24'h01_0000 || park_limit !== 10'd128 || reserve !== 10'd47 || walk_limit !== 8'd16) begin
      error("configuration outputs differ from their reset values");
    end

    // writable bits
    write_register(ADDR_GAP_TIMEOUT, 32'hFFFF_FFFF);
    write_register(ADDR_PARK_LIMIT, 32'hFFFF_FFFF);
    write_register(ADDR_RESERVE, 32'hFFFF_FFFF);
    write_register(ADDR_WALK_LIMIT, 32'hFFFF_FFFF);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
    check_register(ADDR_GAP_TIMEOUT, 32'h00FF_FFFF);
    check_register(ADDR_PARK_LIMIT, 32'h0000_03FF);
    check_register(ADDR_RESERVE, 32'h0000_03FF);
    check_register(ADDR_WALK_LIMIT, 32'h0000_00FF);
    check_register(ADDR_IRQ_ENABLE, 32'd0);
    write_register(ADDR_GAP_TIMEOUT, 32'h0012_3456);
    write_register(ADDR_PARK_LIMIT, 32'd200);
    write_register(ADDR_RESERVE, 32'd60);
    write_register(ADDR_WALK_LIMIT, 32'd9);
    if (gap_timeout !== 24'h12_3456 || park_limit !== 10'd200 || reserve !== 10'd60 || walk_limit !== 8'd9) begin
      error("configuration outputs differ from the values written");
    end

    // unmapped addresses read zero and ignore writes
    write_register(12'h028, 32'hFFFF_FFFF);
    write_register(12'h154, 32'hFFFF_FFFF);
    write_register(12'h018 + 12'h400, 32'd1);
    check_register(12'h028, 32'd0);
    check_register(12'h0FC, 32'd0);
    check_register(12'h154, 32'd0);
    check_register(12'h200, 32'd0);
    check_register(12'hFFC, 32'd0);
    check_register(ADDR_PARK_LIMIT, 32'd200);

    // every counter, distinct counts
    for (int index = 0; index < 21; index++) begin
      if (index != 19) begin
        pulse(index, index + 1);
      end
    end
    missing_add = 16'd5;
    pulse(19, 1);
    missing_add = 16'hFFFF;
    pulse(19, 1);
    for (int index = 0; index < 21; index++) begin
      check_register(ADDR_COUNTERS + 12'(4 * index), index == 19 ? 32'h0001_0004 : 32'(index + 1));
    end

    // interrupts
    check_register(ADDR_IRQ_STATUS, 32'hF);
    if (irq_level !== 1'b0) begin
      error("irq_level high with nothing enabled");
    end
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    repeat (2) @(posedge clk);
    if (irq_level !== 1'b1) begin
      error("irq_level low with BUFFER_FULL set and enabled");
    end
    write_register(ADDR_IRQ_STATUS, 32'h2);
    repeat (2) @(posedge clk);
    if (irq_level !== 1'b0) begin
      error("irq_level high after BUFFER_FULL was cleared");
    end
    check_register(ADDR_IRQ_STATUS, 32'hD);

    // an event in the cycle of its clearing write wins
    @(posedge axi_clk);
    fork
      write_register(ADDR_IRQ_STATUS, 32'h5);
      begin
        @(posedge axi_clk);
        #1;
        events[15] = 1'b1;
        @(posedge clk);
        #1;
        events[15] = 1'b0;
      end
    join
    check_register(ADDR_IRQ_STATUS, 32'h9);
    if (!irq_meet_seen) begin
      error("the BROKEN event missed the cycle of its clearing write");
    end

    // an event one cycle ahead of its clearing write is cleared
    @(posedge axi_clk);
    fork
      write_register(ADDR_IRQ_STATUS, 32'h2);
      begin
        #11;
        events[12] = 1'b1;
        @(posedge clk);
        #1;
        events[12] = 1'b0;
      end
    join
    check_register(ADDR_IRQ_STATUS, 32'h9);
    if (!irq_before_seen) begin
      error("the BUFFER_FULL event missed the cycle before its clearing write");
    end

    // events around a counter clear: those in or after the clear cycle count once
    @(posedge axi_clk);
    fork
      write_register(ADDR_CONTROL, 32'h1);
      begin
        #1;
        for (int index = 0; index < 6; index++) begin
          events[index] = 1'b1;
          @(posedge clk);
          #1;
          events[index] = 1'b0;
        end
      end
    join
    if (clear_cycle < request_cycle || clear_cycle > request_cycle + 2) begin
      error($sformatf("counters cleared %0d cycles after the request", clear_cycle - request_cycle));
    end
    coincided = 1'b0;
    for (int index = 0; index < 21; index++) begin
      logic [31:0] expected;
      expected = (index < 6 && event_cycle[index] >= clear_cycle) ? 32'd1 : 32'd0;
      if (index < 6 && event_cycle[index] == clear_cycle) begin
        coincided = 1'b1;
      end
      check_register(ADDR_COUNTERS + 12'(4 * index), expected);
    end
    if (!coincided) begin
      error("no event fell in the clear cycle");
    end

    // nothing is done while the AXI domain is down
    #1 axi_up = 1'b0;
    repeat (4) @(posedge clk);
    begin
      logic [31:0] value;
      logic answered;
      access(1'b1, ADDR_PARK_LIMIT, 32'd7, value, answered);
      if (answered) begin
        error("answer while the AXI domain was down");
      end
    end
    #1 axi_up = 1'b1;
    repeat (4) @(posedge clk);
    check_register(ADDR_PARK_LIMIT, 32'd200);

    // core reset
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check_register(ADDR_PARK_LIMIT, 32'd128);
    check_register(ADDR_IRQ_STATUS, 32'd0);
    check_register(ADDR_COUNTERS + 12'(4 * 5), 32'd0);

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
