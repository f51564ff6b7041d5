// Smoke test of axi_slave with csr behind it, both resets and the AXI clock at half the core clock
module tb_axi_slave;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_GAP_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_PARK_LIMIT = 12'h018;
  localparam logic [11:0] ADDR_RESERVE = 12'h01C;

  localparam int READY_DELAY = 20;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        core_ready_raw;
  logic        core_rst_axi_n;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        irq_level;
  logic [20:0] events = '0;

  reset_sync u_core_reset_axi (
    .clk       (axi_clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_axi_n)
  );

  axi_slave dut (
    .s_axi_aclk     (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n     (core_rst_axi_n),
    .test_mode      (1'b0),
    .core_ready_raw (core_ready_raw),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_awprot   (3'b000),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (4'b1111),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_arprot   (3'b000),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .irq            (irq),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .irq_level      (irq_level)
  );

  csr u_csr (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .axi_up      (axi_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .irq_level   (irq_level),
    .gap_timeout (),
    .park_limit  (),
    .reserve     (),
    .walk_limit  (),
    .free_count  (10'd512),
    .core_ready  (core_ready_raw),
    .events      (events),
    .missing_add (16'd0)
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

  // the core comes up some cycles after its reset, as the memory initialisation does
  int ready_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 0;
      core_ready_raw <= 1'b0;
    end else begin
      if (ready_count < READY_DELAY) begin
        ready_count <= ready_count + 1;
      end
      core_ready_raw <= ready_count == READY_DELAY;
    end
  end

  int   errors = 0;
  int   axi_cycle = 0;
  int   request_run = 0;
  int   requests = 0;
  logic request_kinds [$];
  int   core_down_cycle = -1;
  logic watch_readies = 1'b0;

  task automatic error(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // handoff and ready checks on the AXI clock
  always @(posedge axi_clk) begin
    axi_cycle++;
    if (req_valid) begin
      request_run++;
      if (request_run == 1) begin
        requests++;
        request_kinds.push_back(req_write);
      end
    end else begin
      if (request_run > 1) begin
        error($sformatf("req_valid held for %0d AXI cycles", request_run));
      end
      request_run = 0;
    end
    if (watch_readies && core_down_cycle >= 0 && axi_cycle > core_down_cycle + 4 && (awready || arready)) begin
      error("ready high more than four AXI cycles after the core reset");
    end
  end

  // Every master input changes one time unit after an AXI edge, because Verilator lets a
  // nonblocking write from a waiting task land before the clocked logic of the same edge runs.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic address_done;
    logic data_done;
    int   waited;

    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (awready) begin
        address_done = 1'b1;
      end
      if (wready) begin
        data_done = 1'b1;
      end
      #1;
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end
      waited++;
      if (waited > 200) begin
        error($sformatf("write to %h never accepted", addr));
        awvalid = 1'b0;
        wvalid = 1'b0;
        resp = 2'bxx;
        return;
      end
    end

    bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (bvalid) begin
        resp = bresp;
        break;
      end
      waited++;
      if (waited > 200) begin
        error($sformatf("no response to the write of %h", addr));
        resp = 2'bxx;
        break;
      end
    end
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;

    @(posedge axi_clk);
    #1;
    arvalid = 1'b1;
    araddr = addr;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (arready) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        error($sformatf("read of %h never accepted", addr));
        break;
      end
    end
    #1;
    arvalid = 1'b0;

    rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (rvalid) begin
        data = rdata;
        resp = rresp;
        break;
      end
      waited++;
      if (waited > 200) begin
        error($sformatf("no response to the read of %h", addr));
        data = 'x;
        resp = 2'bxx;
        break;
      end
    end
    #1;
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY) begin
      error($sformatf("write of %h answered %b", addr, resp));
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== expected_resp || data !== expected) begin
      error($sformatf("read of %h gave %h %b, expected %h %b", addr, data, resp, expected, expected_resp));
    end
  endtask

  task automatic wait_ready();
    wait (core_ready_raw);
    repeat (4) @(posedge axi_clk);
  endtask

  initial begin
    logic [1:0]  resp;
    logic [31:0] data;
    int          start_requests;

    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    rst_n = 1'b1;

    // nothing is accepted before the core is ready
    fork
      write_ok(ADDR_GAP_TIMEOUT, 32'h0000_0123);
      begin
        repeat (5) @(posedge axi_clk);
        if (core_ready_raw) begin
          error("core ready too early for this check");
        end
        if (requests != 0) begin
          error("access accepted before the core was ready");
        end
      end
    join
    read_check(ADDR_GAP_TIMEOUT, 32'h0000_0123, OKAY);
    read_check(ADDR_ID, 32'h4253_0100, OKAY);

    // a write and a read pending together: the write goes first
    request_kinds.delete();
    fork
      write_ok(ADDR_PARK_LIMIT, 32'd77);
      read_check(ADDR_PARK_LIMIT, 32'd77, OKAY);
    join
    if (request_kinds.size() != 2 || request_kinds[0] !== 1'b1 || request_kinds[1] !== 1'b0) begin
      error("the read of a write and read pair went first");
    end

    // an address alone does not hold back a read
    request_kinds.delete();
    fork
      begin
        @(posedge axi_clk);
        #1;
        awvalid = 1'b1;
        awaddr = ADDR_RESERVE;
        repeat (12) @(posedge axi_clk);
        #1;
        wvalid = 1'b1;
        wdata = 32'd33;
        forever begin
          @(posedge axi_clk);
          if (awready && wready) begin
            break;
          end
        end
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        forever begin
          @(posedge axi_clk);
          if (bvalid) begin
            break;
          end
        end
        #1;
        bready = 1'b0;
      end
      read_check(ADDR_RESERVE, 32'd47, OKAY);
    join
    read_check(ADDR_RESERVE, 32'd33, OKAY);
    if (request_kinds.size() < 2 || request_kinds[0] !== 1'b0) begin
      error("a read waited for write data");
    end

    // a held write response blocks the next access
    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = ADDR_PARK_LIMIT;
    wvalid = 1'b1;
    wdata = 32'd88;
    arvalid = 1'b1;
    araddr = ADDR_ID;
    forever begin
      @(posedge axi_clk);
      if (awready) begin
        break;
      end
    end
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (3) @(posedge axi_clk);
    start_requests = requests;
    repeat (10) @(posedge axi_clk);
    if (!bvalid || arready || requests != start_requests) begin
      error("a second access started while the write response was held");
    end
    #1;
    bready = 1'b1;
    @(posedge axi_clk);
    #1;
    bready = 1'b0;
    forever begin
      @(posedge axi_clk);
      if (arready) begin
        break;
      end
    end
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (rvalid) begin
        break;
      end
    end
    if (rdata !== 32'h4253_0100 || rresp !== OKAY) begin
      error("read behind a held write response failed");
    end
    #1;
    rready = 1'b0;

    // interrupt from csr through the AXI register
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    if (irq !== 1'b0) begin
      error("irq high with no event");
    end
    @(posedge clk);
    #1;
    events[15] = 1'b1;
    @(posedge clk);
    #1;
    events[15] = 1'b0;
    repeat (4) @(posedge axi_clk);
    if (irq !== 1'b1) begin
      error("irq low after a BROKEN event");
    end
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    repeat (4) @(posedge axi_clk);
    if (irq !== 1'b0) begin
      error("irq high after IRQ_STATUS was cleared");
    end

    // core reset while a read waits for csr: SLVERR and zero
    fork
      read_check(ADDR_ID, 32'd0, SLVERR);
      begin
        wait (req_valid);
        #1;
        rst_n = 1'b0;
        core_down_cycle = axi_cycle;
        watch_readies = 1'b1;
      end
    join

    // and a write while the core is still down is held off, then served
    start_requests = requests;
    fork
      write_ok(ADDR_GAP_TIMEOUT, 32'h0000_0456);
      begin
        repeat (10) @(posedge axi_clk);
        if (requests != start_requests) begin
          error("access accepted while the core was in reset");
        end
        watch_readies = 1'b0;
        #1;
        rst_n = 1'b1;
      end
    join
    read_check(ADDR_GAP_TIMEOUT, 32'h0000_0456, OKAY);

    // a write caught by the core reset after its request left
    fork
      begin
        axi_write(ADDR_RESERVE, 32'd50, resp);
        if (resp !== OKAY && resp !== SLVERR) begin
          error("write during a core reset got no proper answer");
        end
      end
      begin
        wait (req_valid);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    wait_ready();

    // AXI reset alone keeps the registers and drops an access still being accepted
    write_ok(ADDR_PARK_LIMIT, 32'd99);
    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = ADDR_PARK_LIMIT;
    wvalid = 1'b1;
    wdata = 32'd5;
    forever begin
      @(posedge axi_clk);
      #1;
      if (awready) begin
        break;
      end
    end
    axi_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (8) @(posedge axi_clk);
    if (bvalid || rvalid || awready || arready || irq) begin
      error("AXI outputs not idle in AXI reset");
    end
    #1;
    axi_rst_n = 1'b1;
    repeat (2) @(posedge axi_clk);
    if (bvalid) begin
      error("response sent for an access lost in AXI reset");
    end
    read_check(ADDR_PARK_LIMIT, 32'd99, OKAY);
    read_check(ADDR_GAP_TIMEOUT, 32'h0001_0000, OKAY);

    $display("requests %0d", requests);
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
