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

  // requests as csr meets them
  // A request counts at the core edge after req_valid rises, where csr acts on it.
  int   csr_requests = 0;
  int   csr_requests_at_reset = 0;
  time  last_request_time = 0;
  logic request_met = 1'b0;

  always @(posedge clk) begin
    if (req_valid && !request_met) begin
      if (csr_rst_n) begin
        csr_requests++;
        last_request_time = $time;
      end else begin
        error("request reached csr while csr in reset");
      end
    end
    request_met = req_valid;
  end

  // port monitor
  // After a fall of rst_n the slave may still raise a ready, and a handshake complete, up to the
  // fourth AXI edge; from the fifth edge on no ready is high until the core is ready again. Once
  // csr is in reset no handshake completes until the core is ready.
  localparam int LAST_HANDSHAKE_EDGE = 4;

  logic        core_down = 1'b0;
  logic        csr_down = 1'b0;
  int          edges_since_fall = 0;
  int          latest_edge_after_fall = 0;
  int          csr_resets = 0;
  time         last_handshake_time = 0;
  int          aw_handshakes = 0;
  int          w_handshakes = 0;
  int          ar_handshakes = 0;
  int          b_handshakes = 0;
  int          r_handshakes = 0;
  logic        aw_open = 1'b0;
  logic        w_open = 1'b0;
  logic        ar_open = 1'b0;

  always @(negedge rst_n) begin
    core_down = 1'b1;
    edges_since_fall = 0;
  end

  // csr enters reset on a core edge, which may be an AXI edge as well. The clocked monitors have
  // run for that edge by now, so we look back at what they saw at the same time.
  always @(negedge csr_rst_n) begin
    csr_down = 1'b1;
    csr_resets++;
    if (last_request_time == $time) begin
      error("request reached csr at the core edge where csr entered reset");
      csr_requests--;
    end
    csr_requests_at_reset = csr_requests;
    if (last_handshake_time == $time) begin
      error("handshake at the AXI edge where csr entered reset");
    end
  end

  always @(posedge axi_clk) begin
    logic handshake;

    handshake = axi_rst_n && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready));
    if (core_down) begin
      edges_since_fall++;
      if (handshake && edges_since_fall > latest_edge_after_fall) begin
        latest_edge_after_fall = edges_since_fall;
      end
      if (edges_since_fall > LAST_HANDSHAKE_EDGE && (awready || wready || arready)) begin
        error($sformatf("ready at AXI edge %0d after rst_n fell, core not ready: awready %b wready %b%s",
                        edges_since_fall, awready, wready, $sformatf(" arready %b", arready)));
      end
    end
    if (csr_down && handshake) begin
      error($sformatf("handshake while csr in reset or core not ready again: AW %b W %b AR %b",
                      awvalid && awready, wvalid && wready, arvalid && arready));
    end
    if (handshake) begin
      last_handshake_time = $time;
    end
    if (rst_n && core_ready_raw) begin
      core_down = 1'b0;
    end
    if (csr_rst_n && core_ready_raw) begin
      csr_down = 1'b0;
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
      end
      if (rvalid && rready) begin
        r_handshakes++;
      end
    end
  end

  // late view of the slave
  // With master_lagged set, the master's flops take the slave's outputs as they were MASTER_LAG
  // units before each AXI edge. A unit is 0.855 ns here, so 9 units stand for 7.7 ns of a 17.1 ns
  // s_axi_aclk period. The slave itself still decides from its own flops at the edge.
  localparam int AXI_PERIOD = 20;
  localparam int MASTER_LAG = 9;

  logic        master_lagged = 1'b0;
  logic        seen_awready = 1'b0;
  logic        seen_wready = 1'b0;
  logic        seen_arready = 1'b0;
  logic        seen_bvalid = 1'b0;
  logic [1:0]  seen_bresp = '0;
  logic        seen_rvalid = 1'b0;
  logic [1:0]  seen_rresp = '0;
  logic [31:0] seen_rdata = '0;

  always @(posedge axi_clk) begin
    #(AXI_PERIOD - MASTER_LAG);
    seen_awready = awready;
    seen_wready = wready;
    seen_arready = arready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
    seen_rvalid = rvalid;
    seen_rresp = rresp;
    seen_rdata = rdata;
  end

  function automatic logic view_awready();
    return master_lagged ? seen_awready : awready;
  endfunction

  function automatic logic view_wready();
    return master_lagged ? seen_wready : wready;
  endfunction

  function automatic logic view_arready();
    return master_lagged ? seen_arready : arready;
  endfunction

  // handshakes as the master counts them
  int          view_aw_handshakes = 0;
  int          view_w_handshakes = 0;
  int          view_ar_handshakes = 0;
  int          view_b_handshakes = 0;
  int          view_r_handshakes = 0;
  logic [1:0]  view_bresp;
  logic [1:0]  view_rresp;
  logic [31:0] view_rdata;

  always @(posedge axi_clk) begin
    logic address_now;
    logic data_now;
    logic read_now;

    address_now = axi_rst_n && awvalid && view_awready();
    data_now = axi_rst_n && wvalid && view_wready();
    read_now = axi_rst_n && arvalid && view_arready();
    if (master_lagged && csr_down && (address_now || data_now || read_now)) begin
      error($sformatf("late master saw a handshake while csr in reset or core not ready again: %s",
                      $sformatf("AW %b W %b AR %b", address_now, data_now, read_now)));
    end
    view_aw_handshakes += int'(address_now);
    view_w_handshakes += int'(data_now);
    view_ar_handshakes += int'(read_now);
    if (axi_rst_n && bready && (master_lagged ? seen_bvalid : bvalid)) begin
      view_b_handshakes++;
      view_bresp = master_lagged ? seen_bresp : bresp;
    end
    if (axi_rst_n && rready && (master_lagged ? seen_rvalid : rvalid)) begin
      view_r_handshakes++;
      view_rresp = master_lagged ? seen_rresp : rresp;
      view_rdata = master_lagged ? seen_rdata : rdata;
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
  // offered at the third edge and the handshake completes on the fourth (80 units). rst_n falls
  // fall_time units after the reference edge. A fall time on a multiple of 5 would meet a clock
  // edge, where the order of reset and clock is not defined, so the sweeps leave those out.
  // An outcome is classed by what csr did with the request: taken before its reset (OKAY, a read
  // gives the value written before the case, a write is cleared by the reset), never taken
  // (SLVERR and zero), or taken once the core was back (OKAY, a read gives the default).
  localparam int SWEEP_LAST = 180;
  localparam int LATE_SWEEP_FIRST = 1;
  localparam int LATE_SWEEP_LAST = 119;
  localparam logic [31:0] PARK_LIMIT_DEFAULT = 32'd128;

  int sweep_held;
  int sweep_refused;
  int sweep_served;

  task automatic access_across_reset(input logic is_write, input int fall_time);
    string       label;
    logic [31:0] value;
    logic [31:0] expected;
    int          waited;
    int          aw_start;
    int          w_start;
    int          ar_start;
    int          b_start;
    int          r_start;
    int          view_aw_start;
    int          view_w_start;
    int          view_ar_start;
    int          view_b_start;
    int          view_r_start;
    int          requests_start;
    int          resets_start;
    int          view_aw;
    int          view_w;
    int          view_ar;
    int          view_b;
    int          view_r;
    int          completed;
    int          taken_before;
    int          taken_after;
    logic        address_now;
    logic        data_now;
    logic        read_now;
    logic [1:0]  resp;
    logic [31:0] data;

    label = $sformatf("%s%s with rst_n falling at +%0d",
                      master_lagged ? string'("late master's ") : string'(""),
                      is_write ? string'("write") : string'("read"), fall_time);
    value = 32'(300 + fall_time);
    if (!is_write) begin
      write_ok(ADDR_PARK_LIMIT, value);
    end

    @(posedge axi_clk);
    aw_start = aw_handshakes;
    w_start = w_handshakes;
    ar_start = ar_handshakes;
    b_start = b_handshakes;
    r_start = r_handshakes;
    view_aw_start = view_aw_handshakes;
    view_w_start = view_w_handshakes;
    view_ar_start = view_ar_handshakes;
    view_b_start = view_b_handshakes;
    view_r_start = view_r_handshakes;
    requests_start = csr_requests;
    resets_start = csr_resets;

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
          araddr = ADDR_PARK_LIMIT;
        end

        waited = 0;
        while (awvalid || wvalid || arvalid) begin
          @(posedge axi_clk);
          address_now = awvalid && view_awready();
          data_now = wvalid && view_wready();
          read_now = arvalid && view_arready();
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
            error($sformatf("%s: never accepted", label));
            awvalid = 1'b0;
            wvalid = 1'b0;
            arvalid = 1'b0;
          end
        end
      end

      begin
        #(fall_time);
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #2;
        rst_n = 1'b1;
      end
    join

    // missing, late or repeated answers show up here
    wait_ready();
    waited = 0;
    while (view_b_handshakes == view_b_start && view_r_handshakes == view_r_start && waited < 300) begin
      @(posedge axi_clk);
      waited++;
    end
    repeat (10) @(posedge axi_clk);
    #1;
    bready = 1'b0;
    rready = 1'b0;

    view_aw = view_aw_handshakes - view_aw_start;
    view_w = view_w_handshakes - view_w_start;
    view_ar = view_ar_handshakes - view_ar_start;
    view_b = view_b_handshakes - view_b_start;
    view_r = view_r_handshakes - view_r_start;
    if (view_aw != aw_handshakes - aw_start || view_w != w_handshakes - w_start
        || view_ar != ar_handshakes - ar_start) begin
      error($sformatf("%s: master saw AW %0d W %0d AR %0d handshakes, slave took AW %0d W %0d AR %0d",
                      label, view_aw, view_w, view_ar, aw_handshakes - aw_start,
                      w_handshakes - w_start, ar_handshakes - ar_start));
    end
    if (view_b != b_handshakes - b_start || view_r != r_handshakes - r_start) begin
      error($sformatf("%s: master took %0d B and %0d R, slave gave %0d B and %0d R", label, view_b,
                      view_r, b_handshakes - b_start, r_handshakes - r_start));
    end
    completed = is_write ? int'(view_aw == 1 && view_w == 1) : int'(view_ar == 1);
    if (view_b != (is_write ? completed : 0) || view_r != (is_write ? 0 : completed)) begin
      error($sformatf("%s: %0d access completed in the master's view, %0d B and %0d R answers",
                      label, completed, view_b, view_r));
      return;
    end

    if (csr_resets - resets_start != 1) begin
      error($sformatf("%s: csr entered reset %0d times", label, csr_resets - resets_start));
      return;
    end
    taken_before = csr_requests_at_reset - requests_start;
    taken_after = csr_requests - csr_requests_at_reset;
    resp = is_write ? view_bresp : view_rresp;
    data = view_rdata;
    if (taken_before == 1 && taken_after == 0 && resp === OKAY && (is_write || data === value)) begin
      sweep_served++;
    end else if (taken_before == 0 && taken_after == 1 && resp === OKAY
                 && (is_write || data === PARK_LIMIT_DEFAULT)) begin
      sweep_held++;
    end else if (taken_before == 0 && taken_after == 0 && resp === SLVERR
                 && (is_write || data === 32'd0)) begin
      sweep_refused++;
    end else begin
      error($sformatf("%s: csr took it %0d times before its reset and %0d after, answered %b%s", label,
                      taken_before, taken_after, resp,
                      is_write ? string'("") : $sformatf(" with %h", data)));
    end

    // only a write that csr took after its reset survives
    if (is_write) begin
      expected = taken_after == 1 ? value : PARK_LIMIT_DEFAULT;
      axi_read(ADDR_PARK_LIMIT, data, resp);
      if (resp !== OKAY || data !== expected) begin
        error($sformatf("%s: PARK_LIMIT reads %h %b afterwards, expected %h", label, data, resp,
                        expected));
      end
    end
  endtask

  task automatic reset_sweep(input logic is_write, input logic lagged, input int first, input int last);
    sweep_held = 0;
    sweep_refused = 0;
    sweep_served = 0;
    master_lagged = lagged;
    for (int fall_time = first; fall_time <= last; fall_time++) begin
      if (fall_time % 5 != 0) begin
        access_across_reset(is_write, fall_time);
      end
    end
    master_lagged = 1'b0;
    $display("core reset across a held %s, %s master, falls +%0d to +%0d: %0d held and served after it, %s",
             is_write ? string'("write") : string'("read"), lagged ? string'("late") : string'("prompt"),
             first, last, sweep_held,
             $sformatf("%0d refused with SLVERR, %0d served by csr before its reset", sweep_refused,
                       sweep_served));
    if (sweep_held == 0 || sweep_refused == 0 || sweep_served == 0) begin
      error("a core reset sweep does not reach all three outcomes");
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

    // core reset while a read waits for csr: csr is still up and answers it
    start_requests = csr_requests;
    fork
      read_check(ADDR_ID, 32'h4253_0100, OKAY);
      begin
        wait (req_valid);
        #1;
        rst_n = 1'b0;
      end
    join
    if (csr_requests != start_requests + 1) begin
      error("read waiting at the fall of rst_n did not reach csr before its reset");
    end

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
        if (resp !== OKAY) begin
          error($sformatf("write taken by csr before its reset answered %b", resp));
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
    read_check(ADDR_RESERVE, 32'd47, OKAY);

    // core reset at every phase around a held write and a held read
    reset_sweep(1'b1, 1'b0, 1, SWEEP_LAST);
    reset_sweep(1'b0, 1'b0, 1, SWEEP_LAST);

    // the same through the offer cycle for a master that sees the slave late
    reset_sweep(1'b1, 1'b1, LATE_SWEEP_FIRST, LATE_SWEEP_LAST);
    reset_sweep(1'b0, 1'b1, LATE_SWEEP_FIRST, LATE_SWEEP_LAST);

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

    $display("requests %0d, latest handshake after a fall of rst_n at AXI edge %0d", requests,
             latest_edge_after_fall);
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
