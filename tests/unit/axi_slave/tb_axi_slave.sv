// Smoke test of axi_slave with csr behind it, both resets and the AXI clock at half the core clock
module tb_axi_slave;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_GAP_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_PARK_LIMIT = 12'h018;
  localparam logic [11:0] ADDR_RESERVE = 12'h01C;

  localparam int READY_DELAY = 20;
  localparam logic [31:0] STATUS_READY = 32'h0200_0001;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        core_ready_raw;
  logic        csr_rst_n;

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

  // csr gets the core reset late, as in biarritz_seq
  reset_delay #(
    .STAGES (10)
  ) u_csr_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (csr_rst_n)
  );

  axi_slave dut (
    .s_axi_aclk     (axi_clk),
    .axi_rst_n      (axi_rst_n),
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
    .rst_n       (csr_rst_n),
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
  int   request_run = 0;
  int   requests = 0;
  logic request_kinds [$];

  task automatic error(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // port monitor
  // core_down is set by the fall of rst_n and cleared at the first AXI edge that sees the core
  // ready. Until then no ready may be high at an AXI edge, with its valid or without it.
  logic        core_down = 1'b0;
  int          aw_handshakes = 0;
  int          w_handshakes = 0;
  int          ar_handshakes = 0;
  int          b_handshakes = 0;
  int          r_handshakes = 0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic        aw_open = 1'b0;
  logic        w_open = 1'b0;
  logic        ar_open = 1'b0;

  always @(negedge rst_n) begin
    core_down = 1'b1;
  end

  always @(posedge axi_clk) begin
    if (core_down && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready))) begin
      error($sformatf("handshake after rst_n fell, core not ready: AW %b W %b AR %b",
                      awvalid && awready, wvalid && wready, arvalid && arready));
    end
    if (core_down && ((awready && !awvalid) || (wready && !wvalid) || (arready && !arvalid))) begin
      error($sformatf("ready without valid after rst_n fell, core not ready: awready %b wready %b arready %b",
                      awready, wready, arready));
    end
    if (rst_n && core_ready_raw) begin
      core_down = 1'b0;
    end

    // the master holds every valid until its handshake
    if (axi_rst_n && ((aw_open && !awvalid) || (w_open && !wvalid) || (ar_open && !arvalid))) begin
      error("bench master dropped a valid before its handshake");
    end
    aw_open = axi_rst_n && awvalid && !awready;
    w_open = axi_rst_n && wvalid && !wready;
    ar_open = axi_rst_n && arvalid && !arready;

    if (axi_rst_n) begin
      if (awvalid && awready) begin
        aw_handshakes++;
      end
      if (wvalid && wready) begin
        w_handshakes++;
      end
      if (arvalid && arready) begin
        ar_handshakes++;
      end
      if (bvalid && bready) begin
        b_handshakes++;
        last_bresp = bresp;
      end
      if (rvalid && rready) begin
        r_handshakes++;
        last_rresp = rresp;
        last_rdata = rdata;
      end
    end
  end

  // handoff on the AXI clock
  always @(posedge axi_clk) begin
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

  // core reset against a held access
  // The master raises valid two AXI cycles after a reference edge and holds it, so the ready is
  // offered after the third edge and the handshake completes on the fourth (80 units). rst_n falls
  // fall_time units after the reference edge. A fall time on a multiple of 5 would meet a clock
  // edge, where the order of reset and clock is not defined, so the sweep leaves those out.
  localparam int SWEEP_LAST = 180;

  int sweep_held;
  int sweep_refused;
  int sweep_served;

  task automatic access_across_reset(input logic is_write, input int fall_time);
    string       kind;
    logic [31:0] value;
    int          waited;
    int          taken_before;
    int          taken_at_fall;
    int          writes_before;
    int          reads_before;
    int          write_answers;
    int          read_answers;
    logic        accepted_early;
    logic        address_now;
    logic        data_now;
    logic        read_now;
    logic [1:0]  resp;
    logic [31:0] data;

    kind = is_write ? string'("write") : string'("read");
    value = 32'(300 + fall_time);
    resp = 2'bxx;
    data = 'x;

    @(posedge axi_clk);
    taken_before = is_write ? w_handshakes : ar_handshakes;
    taken_at_fall = taken_before;
    writes_before = b_handshakes;
    reads_before = r_handshakes;

    fork
      begin
        #1;
        bready = 1'b1;
        rready = 1'b1;
        repeat (2) @(posedge axi_clk);
        #1;
        if (is_write) begin
          awvalid = 1'b1;
          awaddr = ADDR_PARK_LIMIT;
          wvalid = 1'b1;
          wdata = value;
        end else begin
          arvalid = 1'b1;
          araddr = ADDR_STATUS;
        end

        waited = 0;
        while (awvalid || wvalid || arvalid) begin
          @(posedge axi_clk);
          address_now = awvalid && awready;
          data_now = wvalid && wready;
          read_now = arvalid && arready;
          #1;
          if (address_now) begin
            awvalid = 1'b0;
          end
          if (data_now) begin
            wvalid = 1'b0;
          end
          if (read_now) begin
            arvalid = 1'b0;
          end
          waited++;
          if (waited > 400) begin
            error($sformatf("held %s never accepted (rst_n fell at +%0d)", kind, fall_time));
            awvalid = 1'b0;
            wvalid = 1'b0;
            arvalid = 1'b0;
          end
        end

        waited = 0;
        while ((is_write ? b_handshakes : r_handshakes) == (is_write ? writes_before : reads_before)
               && waited <= 400) begin
          @(posedge axi_clk);
          #1;
          waited++;
        end
        resp = is_write ? last_bresp : last_rresp;
        data = last_rdata;
      end

      begin
        #(fall_time);
        rst_n = 1'b0;
        taken_at_fall = is_write ? w_handshakes : ar_handshakes;
        repeat (12) @(posedge clk);
        #2;
        rst_n = 1'b1;
      end
    join

    // late or repeated responses show up here
    wait_ready();
    repeat (10) @(posedge axi_clk);
    #1;
    bready = 1'b0;
    rready = 1'b0;

    write_answers = b_handshakes - writes_before;
    read_answers = r_handshakes - reads_before;
    if (write_answers != (is_write ? 1 : 0) || read_answers != (is_write ? 0 : 1)) begin
      error($sformatf("%s with rst_n falling at +%0d got %0d write and %0d read responses", kind,
                      fall_time, write_answers, read_answers));
    end

    accepted_early = taken_at_fall != taken_before;
    if (accepted_early && resp === SLVERR && (is_write || data === 32'd0)) begin
      sweep_refused++;
    end else if (accepted_early && resp === OKAY && (is_write || data === STATUS_READY)) begin
      sweep_served++;
    end else if (!accepted_early && resp === OKAY && (is_write || data === STATUS_READY)) begin
      sweep_held++;
    end else begin
      error($sformatf("%s %s before rst_n fell at +%0d answered %b%s", kind,
                      accepted_early ? string'("accepted") : string'("not accepted"), fall_time,
                      resp, is_write ? string'("") : $sformatf(" with %h", data)));
    end

    // A write accepted before the fall is lost to the reset, whatever its answer.
    if (is_write) begin
      read_check(ADDR_PARK_LIMIT, accepted_early ? 32'd128 : value, OKAY);
    end
  endtask

  task automatic reset_sweep(input logic is_write);
    sweep_held = 0;
    sweep_refused = 0;
    sweep_served = 0;
    for (int fall_time = 1; fall_time <= SWEEP_LAST; fall_time++) begin
      if (fall_time % 5 != 0) begin
        access_across_reset(is_write, fall_time);
      end
    end
    $display("core reset across a held %s: %0d held and served after it, %0d SLVERR, %0d OKAY before it",
             is_write ? string'("write") : string'("read"), sweep_held, sweep_refused, sweep_served);
    if (sweep_held == 0 || sweep_refused == 0) begin
      error("the core reset sweep does not reach both sides of the handshake");
    end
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

    // core reset at every phase around a held write and a held read
    reset_sweep(1'b1);
    reset_sweep(1'b0);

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
