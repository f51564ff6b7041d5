// Self-checking testbench of biarritz_seq, one directed or random run per +test
`timescale 1ns/1ps

module biarritz_seq_tb;

  import biarritz_model_pkg::*;

  localparam real CYCLE_NS = 8.55;
  localparam int MIN_CTX = 32;
  localparam int MAX_CTX = 56;
  localparam int INIT_LIMIT = 600;
  localparam int AXI_TIMEOUT = 1000;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int ERROR_LIMIT = 30;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_GAP_TIMEOUT = 12'h014;
  localparam bit [11:0] REG_PARK_LIMIT = 12'h018;
  localparam bit [11:0] REG_RESERVE = 12'h01C;
  localparam bit [11:0] REG_WALK_LIMIT = 12'h020;
  localparam bit [11:0] REG_NUM_CTX = 12'h024;
  localparam bit [11:0] REG_COUNTERS = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h4253_0100;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [7:0] SINGLE = FLAG_B | FLAG_E;
  localparam bit [7:0] MIDDLE = 8'h00;

  // ports
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_first;
  logic        in_last;
  logic [5:0]  in_ctx;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_first;
  logic        out_last;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  biarritz_seq dut (.*);

  // clocks, the AXI clock rising with every other core rising edge
  real period_ns;

  initial begin
    period_ns = 8.55;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        s_axi_aclk = ~s_axi_aclk;
    end
  end

  // run state
  string test_name;
  int seed;
  tb_random rng;
  tb_random ready_rng;
  traffic tx;
  biarritz_model model;
  int num_ctx;
  int errors;
  longint cycle;
  string case_name;
  int case_errors;

  always @(posedge clk)
    cycle <= cycle + 1;

  // A broken design stops the run early, since mutant and gate runs repeat it many times.
  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ns, cycle %0d, %s: %s", $realtime, cycle, case_name, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  // ingress driver and monitor
  bit flush_request;
  longint packets_accepted;
  bit measure_started;
  longint measure_first_cycle;
  longint measure_last_cycle;
  longint measure_beats;
  longint measure_chunks;
  bit latency_armed;
  longint latency_start;
  int latency_result;
  bit first_beat_armed;
  int first_beat_result;

  function automatic void present(beat_t beat);
    in_valid <= 1'b1;
    in_data <= beat.data;
    in_keep <= beat.keep;
    in_first <= beat.first;
    in_last <= beat.last;
    in_ctx <= beat.ctx;
  endfunction

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beat_t beat;
      beat = tx.beats.pop_front();
      if (beat.first) begin
        packets_accepted++;
        if (tx.packet_table.exists(beat.packet_id)) begin
          model.packet(tx.packet_table[beat.packet_id]);
          if (beat.measure)
            measure_chunks += tx.packet_table[beat.packet_id].data_chunks;
        end
      end
      if (beat.last && tx.packet_table.exists(beat.packet_id))
        tx.packet_table.delete(beat.packet_id);
      if (beat.measure) begin
        if (!measure_started)
          measure_first_cycle = cycle;
        measure_started = 1'b1;
        measure_last_cycle = cycle;
        measure_beats++;
      end
      if (beat.latency) begin
        latency_armed = 1'b1;
        first_beat_armed = 1'b1;
        latency_start = cycle;
      end
    end

    // A core reset keeps only the tail of a packet already begun, which the block must drop.
    if (flush_request) begin
      int tail;
      beat_t kept[$];
      flush_request = 1'b0;
      tail = 0;
      if (tx.beats.size() > 0 && !tx.beats[0].idle && !tx.beats[0].first) begin
        while (tail < tx.beats.size() && !tx.beats[tail].last)
          tail++;
        for (int i = 0; i <= tail && i < tx.beats.size(); i++)
          if (!tx.beats[i].idle)
            kept.push_back(tx.beats[i]);
      end
      tx.beats = kept;
      in_valid <= 1'b0;
      if (tx.beats.size() > 0)
        present(tx.beats[0]);
    end else if (in_valid && !in_ready) begin
      // the refused beat stays
    end else if (tx.beats.size() > 0 && tx.beats[0].idle) begin
      void'(tx.beats.pop_front());
      in_valid <= 1'b0;
    end else if (tx.beats.size() > 0) begin
      present(tx.beats[0]);
    end else begin
      in_valid <= 1'b0;
    end
  end

  function automatic void measure_reset();
    measure_started = 1'b0;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
    measure_beats = 0;
    measure_chunks = 0;
  endfunction

  function automatic real measured_mbps();
    longint cycles;
    cycles = measure_last_cycle - measure_first_cycle + 1;
    if (!measure_started || cycles <= 0)
      return 0.0;
    return real'(measure_beats) * 64.0 * 1000.0 / (real'(cycles) * CYCLE_NS);
  endfunction

  function automatic real measured_chunks_per_cycle();
    longint cycles;
    cycles = measure_last_cycle - measure_first_cycle + 1;
    if (!measure_started || cycles <= 0)
      return 0.0;
    return real'(measure_chunks) / real'(cycles);
  endfunction

  // egress ready
  int out_ready_percent;
  bit out_hold;
  bit hold_after_header;

  always @(posedge clk) begin
    if (hold_after_header && out_valid && out_ready && out_first) begin
      hold_after_header = 1'b0;
      out_hold = 1'b1;
    end
    if (out_hold)
      out_ready <= 1'b0;
    else if (out_ready_percent >= 100)
      out_ready <= 1'b1;
    else
      out_ready <= ready_rng.chance(out_ready_percent);
  end

  // egress monitor
  message_t current;
  int uncertain_at_start;
  bit in_message;
  int delivered_ssn [512][$];
  longint delivered_total;
  longint delivered_since_clear;
  int egress_idle;
  bit core_initialising;
  bit previous_rst_n;

  // The ports mean nothing before the first reset, and a netlist's flops may start at any value.
  bit reset_applied;
  bit axi_reset_applied;
  longint core_release_cycle;

  always @(posedge clk) begin
    previous_rst_n <= rst_n;
    if (rst_n && reset_applied && !previous_rst_n)
      core_release_cycle = cycle;
    if (!rst_n) begin
      reset_applied = 1'b1;
      // The model exists only once NUM_CTX has been read, after the first reset.
      if (previous_rst_n && model != null) begin
        model.reset();
        delivered_since_clear = 0;
        uncertain_at_start = model.uncertain;
      end
      in_message = 1'b0;
      latency_armed = 1'b0;
      first_beat_armed = 1'b0;
      core_initialising = 1'b1;
      if (in_ready !== 1'b0)
        fail("in_ready high during core reset");
      if (out_valid !== 1'b0)
        fail("out_valid high during core reset");
    end else if (reset_applied) begin
      if (in_ready === 1'b1)
        core_initialising = 1'b0;
      if (core_initialising && out_valid !== 1'b0)
        fail("out_valid high while the memories initialise");
    end
    egress_idle <= out_valid ? 0 : egress_idle + 1;

    if (rst_n && reset_applied && latency_armed && out_valid && out_first) begin
      latency_result = int'(cycle - latency_start);
      latency_armed = 1'b0;
    end

    // any beat, so that a buffer that delivers its words out of step with the egress still
    // gives a latency
    if (rst_n && reset_applied && first_beat_armed && out_valid) begin
      first_beat_result = int'(cycle - latency_start);
      first_beat_armed = 1'b0;
    end

    if (rst_n && reset_applied && out_valid && out_ready) begin
      if (out_first) begin
        if (in_message)
          fail("header beat inside a message");
        if (out_keep !== 8'hFF)
          fail($sformatf("header beat keep %b", out_keep));
        if (out_last)
          fail("header beat with out_last");
        if (out_data[63] !== 1'b0 || out_data[55:51] !== 5'b0)
          fail($sformatf("header beat reserved bits set: %h", out_data));
        current = new();
        current.ppid = {out_data[7:0], out_data[15:8], out_data[23:16], out_data[31:24]};
        current.ssn = {out_data[39:32], out_data[47:40]};
        current.sid = int'(out_data[50:48]);
        current.ctx = int'(out_data[61:56]);
        current.unordered = out_data[62];
        in_message = 1'b1;
      end else if (!in_message) begin
        fail("data beat outside a message");
      end else begin
        bit [8:0] lanes;
        lanes = 9'({1'b0, out_keep} + 9'd1);
        if (!out_last && out_keep !== 8'hFF)
          fail($sformatf("keep %b before the last beat", out_keep));
        if (out_last && (out_keep == 8'h00 || (lanes & (lanes - 9'd1)) != 0))
          fail($sformatf("last beat keep %b is not contiguous from lane 0", out_keep));
        for (int lane = 0; lane < 8; lane++)
          if (out_keep[lane])
            current.data.push_back(out_data[8 * lane +: 8]);
        if (out_last) begin
          string problem;
          in_message = 1'b0;
          problem = model.deliver(current);
          if (problem != "")
            fail($sformatf("delivered %s", problem));
          delivered_ssn[current.ctx * 8 + current.sid].push_back(int'(current.ssn));
          delivered_total++;
          delivered_since_clear++;
        end
      end
    end
  end

  // Every AXI output comes from an s_axi_aclk flop, so none may change on a core-only edge.
  logic [42:0] axi_outputs_before;
  bit axi_outputs_known;

  always @(negedge clk) begin
    logic [42:0] now;
    now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
           s_axi_rvalid, s_axi_rdata, s_axi_rresp, irq};
    if (!s_axi_aresetn) begin
      axi_reset_applied = 1'b1;
      axi_outputs_known = 1'b0;
    end else if (axi_reset_applied) begin
      if (axi_outputs_known && now !== axi_outputs_before && !s_axi_aclk)
        fail($sformatf("AXI outputs changed on a core edge between AXI edges: %h to %h",
                       axi_outputs_before, now));
      axi_outputs_known = 1'b1;
    end
    axi_outputs_before = now;
  end

  // AXI protocol monitor
  int aw_handshakes;
  int w_handshakes;
  int ar_handshakes;
  int writes_outstanding;
  int reads_outstanding;
  int address_pending;
  int data_pending;
  logic b_hold_valid;
  logic [1:0] b_hold_resp;
  logic r_hold_valid;
  logic [33:0] r_hold;
  int aclk_since_core_fall;
  bit previous_aclk_rst_n;

  always @(negedge s_axi_aresetn) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  end

  always @(posedge s_axi_aclk) begin
    previous_aclk_rst_n <= rst_n;
    if (!rst_n && previous_aclk_rst_n)
      aclk_since_core_fall <= 1;
    else if (aclk_since_core_fall > 0)
      aclk_since_core_fall <= aclk_since_core_fall + 1;

    if (!s_axi_aresetn) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high during AXI reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response valid during AXI reset");
      writes_outstanding = 0;
      reads_outstanding = 0;
      address_pending = 0;
      data_pending = 0;
      b_hold_valid = 1'b0;
      r_hold_valid = 1'b0;
      axi_reset_applied = 1'b1;
    end else if (axi_reset_applied) begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_handshakes++;
        address_pending++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_handshakes++;
        data_pending++;
      end
      while (address_pending > 0 && data_pending > 0) begin
        address_pending--;
        data_pending--;
        writes_outstanding++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_handshakes++;
        reads_outstanding++;
      end

      // a response needs an access, and stays until taken
      if (b_hold_valid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_resp))
        fail("write response changed before it was taken");
      if (r_hold_valid && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_hold))
        fail("read response changed before it was taken");
      if (s_axi_bvalid === 1'b1 && writes_outstanding == 0)
        fail("write response without a write");
      if (s_axi_rvalid === 1'b1 && reads_outstanding == 0)
        fail("read response without a read");
      if (s_axi_bvalid && s_axi_bready && writes_outstanding > 0)
        writes_outstanding--;
      if (s_axi_rvalid && s_axi_rready && reads_outstanding > 0)
        reads_outstanding--;
      b_hold_valid = s_axi_bvalid && !s_axi_bready;
      b_hold_resp = s_axi_bresp;
      r_hold_valid = s_axi_rvalid && !s_axi_rready;
      r_hold = {s_axi_rresp, s_axi_rdata};
    end

    // From four AXI cycles after rst_n falls the port takes nothing until the core is back.
    // The memories need 512 cycles after release, so the first 400 are checked too.
    if (aclk_since_core_fall >= 5 && (!rst_n || cycle < core_release_cycle + 400)) begin
      if (s_axi_awready === 1'b1 || s_axi_arready === 1'b1)
        fail("AXI address ready while the core is in reset");
    end
    if (rst_n && cycle >= core_release_cycle + 400)
      aclk_since_core_fall <= 0;
  end

  // AXI master. It samples on the AXI edge and drives a nanosecond later, because a
  // non-blocking drive from a task can reach the block's flops on the same edge.
  localparam real DRIVE_DELAY_NS = 1.0;

  task automatic axi_write_body(input bit [11:0] address, input bit [31:0] value,
                                output bit [1:0] response, output bit done,
                                input bit [2:0] prot, input bit [3:0] strobe,
                                input int data_delay);
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    int waited;
    response = 2'b11;
    done = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    @(posedge s_axi_aclk);
    if (!s_axi_aresetn)
      return;
    #DRIVE_DELAY_NS;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = prot;
    s_axi_wdata = value;
    s_axi_wstrb = strobe;
    if (data_delay == 0)
      s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn)
        return;
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      waited++;
      #DRIVE_DELAY_NS;
      if (address_now) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (data_delay > 0 && waited == data_delay && !data_taken)
        s_axi_wvalid = 1'b1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn)
        return;
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        done = 1'b1;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h never answered", address));
        return;
      end
    end
  endtask

  task automatic axi_read_body(input bit [11:0] address, output bit [31:0] value,
                               output bit [1:0] response, output bit done,
                               input bit [2:0] prot);
    int waited;
    value = '0;
    response = 2'b11;
    done = 1'b0;
    waited = 0;
    @(posedge s_axi_aclk);
    if (!s_axi_aresetn)
      return;
    #DRIVE_DELAY_NS;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = prot;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn)
        return;
      if (s_axi_arvalid && s_axi_arready) begin
        #DRIVE_DELAY_NS;
        s_axi_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h never accepted", address));
        #DRIVE_DELAY_NS;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn)
        return;
      if (s_axi_rvalid && s_axi_rready) begin
        value = s_axi_rdata;
        response = s_axi_rresp;
        done = 1'b1;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h never answered", address));
        return;
      end
    end
  endtask

  // Accesses run in two server processes per direction, so two may overlap and the
  // handshake code is not repeated at every call.
  bit read_request [2];
  bit read_busy [2];
  bit [11:0] read_address [2];
  bit [2:0] read_prot [2];
  bit [31:0] read_value [2];
  bit [1:0] read_response [2];
  bit read_answered [2];
  bit write_request [2];
  bit write_busy [2];
  bit [11:0] write_address [2];
  bit [31:0] write_value [2];
  bit [2:0] write_prot [2];
  bit [3:0] write_strobe [2];
  int write_delay [2];
  bit [1:0] write_response [2];
  bit write_answered [2];

  for (genvar k = 0; k < 2; k++) begin : servers
    initial begin
      read_request[k] = 1'b0;
      read_busy[k] = 1'b0;
      forever begin
        wait (read_request[k]);
        axi_read_body(read_address[k], read_value[k], read_response[k], read_answered[k],
                      read_prot[k]);
        read_request[k] = 1'b0;
      end
    end

    initial begin
      write_request[k] = 1'b0;
      write_busy[k] = 1'b0;
      forever begin
        wait (write_request[k]);
        axi_write_body(write_address[k], write_value[k], write_response[k], write_answered[k],
                       write_prot[k], write_strobe[k], write_delay[k]);
        write_request[k] = 1'b0;
      end
    end
  end

  task automatic axi_read(input bit [11:0] address, output bit [31:0] value,
                          output bit [1:0] response, output bit done,
                          input bit [2:0] prot = 3'b000);
    int k;
    k = read_busy[0] ? 1 : 0;
    read_busy[k] = 1'b1;
    read_address[k] = address;
    read_prot[k] = prot;
    read_request[k] = 1'b1;
    wait (!read_request[k]);
    value = read_value[k];
    response = read_response[k];
    done = read_answered[k];
    read_busy[k] = 1'b0;
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] value,
                           output bit [1:0] response, output bit done,
                           input bit [2:0] prot = 3'b000, input bit [3:0] strobe = 4'hF,
                           input int data_delay = 0);
    int k;
    k = write_busy[0] ? 1 : 0;
    write_busy[k] = 1'b1;
    write_address[k] = address;
    write_value[k] = value;
    write_prot[k] = prot;
    write_strobe[k] = strobe;
    write_delay[k] = data_delay;
    write_request[k] = 1'b1;
    wait (!write_request[k]);
    response = write_response[k];
    done = write_answered[k];
    write_busy[k] = 1'b0;
  endtask

  // register access expected to succeed
  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [1:0] response;
    bit done;
    axi_write(address, value, response, done);
    if (!done)
      fail($sformatf("write of %h to %h not answered", value, address));
    else if (response != RESP_OKAY)
      fail($sformatf("write to %h answered %b", address, response));
    case (address)
      REG_PARK_LIMIT: model.park_limit = int'(value[9:0]);
      REG_RESERVE:    model.reserve = int'(value[9:0]);
      REG_WALK_LIMIT: model.walk_limit = int'(value[7:0]);
      REG_IRQ_STATUS: begin
        model.irq_status &= ~value[3:0];
        model.irq_unknown &= ~value[3:0];
      end
      default: ;
    endcase
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit [1:0] response;
    bit done;
    axi_read(address, value, response, done);
    if (!done)
      fail($sformatf("read of %h not answered", address));
    else if (response != RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] mask,
                                 input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, address, value,
                     expected, mask));
  endtask

  task automatic set_limits(int park_limit, int reserve, int walk_limit);
    reg_write(REG_PARK_LIMIT, 32'(park_limit));
    reg_write(REG_RESERVE, 32'(reserve));
    reg_write(REG_WALK_LIMIT, 32'(walk_limit));
  endtask

  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic flush_ingress();
    flush_request = 1'b1;
    @(posedge clk);
    #0.1;
  endtask

  // Assert rst_n just before the core edge that lies offset edges ahead.
  task automatic core_reset_pulse(int offset = 0, int length = 16);
    repeat (offset) @(posedge clk);
    #(period_ns - 1.0);
    rst_n = 1'b0;
    flush_ingress();
    repeat (length - 1) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int offset = 0, int aclk_cycles = 8);
    repeat (offset) @(posedge clk);
    #(period_ns - 1.0);
    s_axi_aresetn = 1'b0;
    repeat (aclk_cycles) @(posedge s_axi_aclk);
    #(period_ns / 3.0);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic wait_irq(bit level, string after);
    int waited;
    waited = 0;
    while (irq !== level && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== level)
      fail($sformatf("irq not %0d after %s", level, after));
  endtask

  task automatic wait_ingress_below(int level);
    while (tx.beats.size() > level)
      @(posedge clk);
  endtask

  // delivered messages and counters against a case's own expectation
  bit [31:0] counter_value [NUM_COUNTERS];

  function automatic int_queue_t ssn_range(int first, int last);
    int_queue_t values;
    for (int v = first; v <= last; v++)
      values.push_back(v);
    return values;
  endfunction

  function automatic void expect_stream(int ctx, int sid, int_queue_t expected, string what);
    int_queue_t got;
    got = delivered_ssn[ctx * 8 + sid];
    if (got.size() != expected.size()) begin
      fail($sformatf("%s: ctx %0d sid %0d delivered %0d messages, expected %0d", what, ctx, sid,
                     got.size(), expected.size()));
      return;
    end
    foreach (expected[i])
      if (got[i] != expected[i]) begin
        fail($sformatf("%s: ctx %0d sid %0d message %0d has ssn %0d, expected %0d", what, ctx,
                       sid, i, got[i], expected[i]));
        return;
      end
  endfunction

  function automatic void expect_counter(int index, longint expected);
    if (counter_value[index] != 32'(expected))
      fail($sformatf("%s is %0d, the case expects %0d", counter_name(index), counter_value[index],
                     expected));
  endfunction

  function automatic void expect_counter_between(int index, longint low, longint high);
    if (counter_value[index] < 32'(low) || counter_value[index] > 32'(high))
      fail($sformatf("%s is %0d, the case expects %0d to %0d", counter_name(index),
                     counter_value[index], low, high));
  endfunction

  //-------------------------------------------------------------------------------------
  // Longer checks run in one command process, so that their code exists once.

  localparam int DO_DRAIN = 1;
  localparam int DO_CASE_BEGIN = 2;
  localparam int DO_CASE_END = 3;
  localparam int DO_CHECK_FREE = 4;
  localparam int DO_READ_COUNTERS = 5;
  localparam int DO_RESET_VALUES = 6;
  localparam int DO_CORE_READY = 7;
  localparam int DO_CORE_RESET_ACCESS = 8;
  localparam int DO_AXI_RESET_ACCESS = 9;
  localparam int DO_WAIT_INGRESS = 10;

  int command;
  int command_argument [3];
  string command_text;

  // background register access, for resets that meet an access in flight
  bit background_done;
  bit background_answered;
  bit [1:0] background_response;
  bit [31:0] background_value;

  task automatic start_write(bit [11:0] address, bit [31:0] value, int data_delay = 0);
    background_done = 1'b0;
    fork
      begin
        axi_write(address, value, background_response, background_answered, 3'b000, 4'hF,
                  data_delay);
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic start_read(bit [11:0] address);
    background_done = 1'b0;
    fork
      begin
        axi_read(address, background_value, background_response, background_answered);
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_background();
    int waited;
    waited = 0;
    while (!background_done && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!background_done)
      fail("background register access never returned");
  endtask

  // wait until a handshake counter reaches a value, just after the AXI edge that saw it
  task automatic wait_handshake(ref int counter, input int target, input string what);
    int waited;
    waited = 0;
    while (counter < target && waited < 3000) begin
      @(posedge s_axi_aclk);
      #0.1;
      waited++;
    end
    if (counter < target)
      fail($sformatf("%s handshake never happened", what));
  endtask

  // Beats go in at one a cycle, with room for the pauses the block may take.
  task automatic wait_ingress_body(int limit);
    longint start;
    start = cycle;
    if (limit > 4 * tx.beats.size() + 3000)
      limit = 4 * tx.beats.size() + 3000;
    while (tx.beats.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("ingress still holds %0d beats", tx.beats.size()));
        tx.beats.delete();
        return;
      end
    end
  endtask

  // every beat in and the egress quiet
  task automatic drain_body(int limit);
    longint start;
    int missing;
    int quiet;
    string first_missing;
    wait_ingress_body(limit);
    start = cycle;

    // Quiet cycles count from here, since a message may still be on its way after a long
    // silence at the egress.
    quiet = 0;
    forever begin
      @(posedge clk);
      quiet = out_valid ? 0 : quiet + 1;
      if (quiet >= 64 && model.queued_certain() == 0)
        break;
      if (quiet >= 1500)
        break;
      if (cycle - start > limit) begin
        fail("egress did not go quiet");
        break;
      end
    end
    missing = model.drained(first_missing);
    if (missing > 0)
      fail($sformatf("%0d expected messages never left, the first %s", missing, first_missing));
  endtask

  task automatic read_counters_body();
    for (int i = 0; i < NUM_COUNTERS; i++)
      reg_read(REG_COUNTERS + 12'(4 * i), counter_value[i]);
  endtask

  task automatic check_counters_body();
    bit [31:0] status;
    read_counters_body();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      string problem;
      problem = model.check_counter(i, counter_value[i]);
      if (problem != "")
        fail(problem);
    end
    if (!model.counters_exact && counter_value[CNT_MESSAGES] != 32'(delivered_since_clear))
      fail($sformatf("MESSAGES is %0d, but %0d messages left", counter_value[CNT_MESSAGES],
                     delivered_since_clear));
    reg_read(REG_IRQ_STATUS, status);
    for (int b = 0; b < 4; b++) begin
      bit known;
      known = b == 2 || model.counters_exact;
      if (known && model.irq_status[b] && !status[b])
        fail($sformatf("IRQ_STATUS bit %0d clear after its counter counted", b));
      if (known && !model.irq_unknown[b] && !model.irq_status[b] && status[b])
        fail($sformatf("IRQ_STATUS bit %0d set with no event", b));
    end
  endtask

  task automatic check_free_body();
    bit [31:0] status;
    int expected;
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("STATUS ready bit clear");
    expected = model.expected_free();
    if (expected >= 0 && int'(status[25:16]) != expected)
      fail($sformatf("STATUS shows %0d free cells, expected %0d", status[25:16], expected));
  endtask

  task automatic clear_counters();
    reg_write(REG_CONTROL, 32'h1);
    model.clear_counters();
    delivered_since_clear = 0;
  endtask

  task automatic case_begin_body();
    case_name = command_text;
    case_errors = errors;
    $display("case %s", case_name);
    clear_counters();
    for (int s = 0; s < 512; s++)
      delivered_ssn[s].delete();
    uncertain_at_start = model.uncertain;
  endtask

  // A directed case must leave every storage decision fixed.
  task automatic case_end_body(bit exact);
    drain_body(20000);
    check_counters_body();
    check_free_body();
    if (exact && model.uncertain != uncertain_at_start) begin
      fail("the case left a storage decision open, so it does not fix its outcome");
      foreach (model.notes[i])
        $display("  note: %s", model.notes[i]);
    end
    model.notes.delete();
    $display("case %s: %s", case_name, errors == case_errors ? string'("ok") : string'("FAILED"));
  endtask

  task automatic wait_core_ready_body();
    int waited;
    bit [31:0] status;
    waited = 0;
    while (rst_n !== 1'b1)
      @(posedge clk);
    forever begin
      @(posedge clk);
      waited++;
      if (in_ready === 1'b1)
        break;
      if (waited > INIT_LIMIT) begin
        reg_read(REG_STATUS, status);
        fail($sformatf("in_ready still low %0d cycles after reset, STATUS %h", waited, status));
        return;
      end
    end
    $display("  core ready %0d cycles after reset", waited);
  endtask

  task automatic reset_values_body();
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    expect_register(REG_NUM_CTX, '1, num_ctx, "NUM_CTX");
    expect_register(REG_CONTROL, '1, 0, "CONTROL");
    expect_register(REG_IRQ_STATUS, 32'hF, 0, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 32'hF, 0, "IRQ_ENABLE");
    expect_register(REG_GAP_TIMEOUT, 32'h00FF_FFFF, 32'h1_0000, "GAP_TIMEOUT");
    expect_register(REG_PARK_LIMIT, 32'h3FF, 128, "PARK_LIMIT");
    expect_register(REG_RESERVE, 32'h3FF, 47, "RESERVE");
    expect_register(REG_WALK_LIMIT, 32'hFF, 16, "WALK_LIMIT");
    expect_register(REG_STATUS, 32'h03FF_0001, 32'h0200_0001, "STATUS");
    read_counters_body();
    for (int i = 0; i < NUM_COUNTERS; i++)
      if (counter_value[i] != 0)
        fail($sformatf("%s is %0d after reset", counter_name(i), counter_value[i]));
  endtask

  // Core reset while a register access is in flight, offset core edges after its
  // handshake. The access must be answered: SLVERR with zero data, or OKAY with the true
  // value when the answer was already on its way.
  task automatic core_reset_access_body(bit is_write, int offset);
    if (is_write) begin
      start_write(REG_PARK_LIMIT, 32'h77);
      wait_handshake(w_handshakes, w_handshakes + 1, "write data");
    end else begin
      start_read(REG_ID);
      wait_handshake(ar_handshakes, ar_handshakes + 1, "read address");
    end
    core_reset_pulse(offset, 16);

    // an access in the first AXI cycle after the reset ends
    fork
      begin
        bit [31:0] id;
        bit [1:0] response;
        bit done;
        axi_read(REG_ID, id, response, done);
        if (!done || response != RESP_OKAY || id != ID_VALUE)
          fail($sformatf("read right after core reset: done %0d response %b data %h", done,
                         response, id));
      end
    join_none
    wait_background();
    if (!background_answered) begin
      fail($sformatf("%s in flight at core reset (offset %0d) never answered",
                     is_write ? string'("write") : string'("read"), offset));
    end else if (background_response == RESP_SLVERR) begin
      if (!is_write && background_value != 0)
        fail($sformatf("SLVERR read returned %h", background_value));
    end else if (background_response == RESP_OKAY) begin
      if (!is_write && background_value != ID_VALUE)
        fail($sformatf("OKAY read across core reset returned %h", background_value));
    end else begin
      fail($sformatf("access across core reset answered %b", background_response));
    end
    $display("  core reset %0d edges after the %s handshake: %s", offset,
             is_write ? string'("write") : string'("read"), background_response == RESP_SLVERR ? string'("SLVERR") : string'("OKAY"));
    wait_core_ready_body();
    tick(200);
    expect_register(REG_PARK_LIMIT, 32'h3FF, 128, "PARK_LIMIT after core reset");
  endtask

  // AXI reset while an access is in flight. A lost write leaves the old or the new value,
  // never another, and only the old one when its data was never taken. Nothing is answered.
  task automatic axi_reset_access_body(bit is_write, int offset, int data_delay);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit data_taken;
    int data_before;
    old_value = 32'h0AA;
    new_value = 32'(32'h150 + offset);
    reg_write(REG_PARK_LIMIT, old_value);
    data_before = w_handshakes;
    if (is_write) begin
      start_write(REG_PARK_LIMIT, new_value, data_delay);
      wait_handshake(aw_handshakes, aw_handshakes + 1, "write address");
    end else begin
      start_read(REG_PARK_LIMIT);
      wait_handshake(ar_handshakes, ar_handshakes + 1, "read address");
    end
    axi_reset_pulse(offset, 8);
    data_taken = w_handshakes > data_before;
    wait_background();
    if (background_answered && !is_write && background_value != old_value)
      fail($sformatf("read answered across AXI reset with %h", background_value));

    // the first AXI cycle after the reset
    reg_read(REG_PARK_LIMIT, value);
    if (is_write && background_answered && value != new_value)
      fail($sformatf("write completed before AXI reset, PARK_LIMIT reads %h", value));
    else if (is_write && !data_taken && value != old_value)
      fail($sformatf("write data never taken, yet PARK_LIMIT reads %h", value));
    else if (value != old_value && value != new_value)
      fail($sformatf("PARK_LIMIT reads %h after AXI reset, expected %h or %h", value, old_value,
                     new_value));
    expect_register(REG_RESERVE, 32'h3FF, 47, "RESERVE after AXI reset");
    expect_register(REG_WALK_LIMIT, 32'hFF, 16, "WALK_LIMIT after AXI reset");
    expect_register(REG_GAP_TIMEOUT, 32'h00FF_FFFF, 32'h1_0000, "GAP_TIMEOUT after AXI reset");
    $display("  AXI reset %0d edges after the %s handshake: %s", offset,
             is_write ? string'("write") : string'("read"), value == new_value ? string'("written") : string'("not written"));
    reg_write(REG_PARK_LIMIT, 32'd128);
  endtask

  initial begin
    command = 0;
    forever begin
      wait (command != 0);
      case (command)
        DO_DRAIN:             drain_body(command_argument[0]);
        DO_WAIT_INGRESS:      wait_ingress_body(command_argument[0]);
        DO_CASE_BEGIN:        case_begin_body();
        DO_CASE_END:          case_end_body(command_argument[0] != 0);
        DO_CHECK_FREE:        check_free_body();
        DO_READ_COUNTERS:     read_counters_body();
        DO_RESET_VALUES:      reset_values_body();
        DO_CORE_READY:        wait_core_ready_body();
        DO_CORE_RESET_ACCESS: core_reset_access_body(command_argument[0] != 0, command_argument[1]);
        DO_AXI_RESET_ACCESS:
          axi_reset_access_body(command_argument[0] != 0, command_argument[1], command_argument[2]);
        default:              fail($sformatf("unknown command %0d", command));
      endcase
      command = 0;
    end
  end

  task automatic run_command(int code, int first = 0, int second = 0, int third = 0);
    command_argument[0] = first;
    command_argument[1] = second;
    command_argument[2] = third;
    command = code;
    wait (command == 0);
  endtask

  task automatic drain(int limit = 20000);
    run_command(DO_DRAIN, limit);
  endtask

  task automatic wait_ingress(int limit = 60000);
    run_command(DO_WAIT_INGRESS, limit);
  endtask

  task automatic case_begin(string name);
    command_text = name;
    run_command(DO_CASE_BEGIN);
  endtask

  task automatic case_end(bit exact = 1'b1);
    run_command(DO_CASE_END, exact);
  endtask

  task automatic check_free();
    run_command(DO_CHECK_FREE);
  endtask

  task automatic read_counters();
    run_command(DO_READ_COUNTERS);
  endtask

  task automatic check_reset_values();
    run_command(DO_RESET_VALUES);
  endtask

  task automatic wait_core_ready();
    run_command(DO_CORE_READY);
  endtask

  task automatic access_with_core_reset(bit is_write, int offset);
    run_command(DO_CORE_RESET_ACCESS, is_write, offset);
  endtask

  task automatic access_with_axi_reset(bit is_write, int offset, int data_delay = 0);
    run_command(DO_AXI_RESET_ACCESS, is_write, offset, data_delay);
  endtask

  // Both resets are high for a few edges first and then fall. A two-state simulator
  // starts every flop at zero, so the reset synchronizers' outputs fall only if they have
  // risen before, and flops behind a closed clock gate reset only on that edge.
  task automatic power_on();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) @(posedge s_axi_aclk);
    #1.0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (20) @(posedge clk);
    #1.0;
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_core_ready();
    read_context_count();
  endtask

  // The directed cases use fixed contexts below 32, the smallest legal build, so a build
  // outside NUM_ASSOC 16 to 28 stops the run here.
  task automatic read_context_count();
    bit [31:0] value;
    reg_read(REG_NUM_CTX, value);
    num_ctx = int'(value);
    $display("  NUM_CTX %0d", num_ctx);
    if (num_ctx < MIN_CTX || num_ctx > MAX_CTX || num_ctx % 2 != 0) begin
      fail($sformatf("NUM_CTX reads %0d, the bench needs an even count from %0d to %0d", num_ctx,
                     MIN_CTX, MAX_CTX));
      $display("BENCH FAIL (context count)");
      $finish;
    end
    model = new(num_ctx);
  endtask

  //-------------------------------------------------------------------------------------
  // buffer read latency, from the idle-block latency of one packet shape

  // A packet of one 24-byte DATA chunk in an armed context, from its last beat to the read
  // request of its header word and from the bank select to out_valid (interface, Performance)
  localparam int STAGES_BEFORE_READ = 26;
  localparam int STAGES_AFTER_READ = 1;
  localparam int BUFFER_READ_CYCLES = 5;
  localparam int STREAM_ROUND = 4;

  // The only varying stage is the wait for the stream queues' round, so the packet goes in on
  // each of its four phases and the shortest latency has no wait.
  task automatic measure_buffer_read();
    tb_random header_rng;
    packet_t packet;
    int latencies [STREAM_ROUND];
    bit [STREAM_ROUND-1:0] seen;
    int shortest;
    int figure;

    // Packets take their common headers from a generator of their own, so that the traffic
    // of the later cases stays as it was before this case.
    header_rng = new(64'h4255_4652);
    out_ready_percent = 100;
    case_begin("buffer read latency");
    packet = new(4, header_rng);
    packet.add_init(32'd100);
    tx.send(packet, 20);
    drain();
    shortest = -1;
    for (int phase = 0; phase < STREAM_ROUND; phase++) begin
      bit [31:0] tsn;
      do begin
        @(posedge clk);
        #1.0;
      end while (cycle % STREAM_ROUND != phase);
      tsn = 32'(100 + phase);
      packet = new(4, header_rng);
      packet.add_data(tsn, 16'd0, 16'(phase), tx.ppid_of(4, tsn), SINGLE, tx.payload(4, tsn, 24));
      first_beat_result = -1;
      tx.send(packet, 0, 1'b0, 1'b1);
      drain();
      latencies[phase] = first_beat_result;
      $display("  sent on cycle 4n + %0d: %0d cycles to the first beat", phase,
               first_beat_result);
      if (first_beat_result < 0)
        fail("no beat left the egress after the packet");
      else if (shortest < 0 || first_beat_result < shortest)
        shortest = first_beat_result;
    end
    case_end();
    if (shortest < 0)
      return;

    // One wait of 0 to 3 cycles each, or a phase was missed.
    seen = '0;
    foreach (latencies[phase])
      if (latencies[phase] >= shortest && latencies[phase] < shortest + STREAM_ROUND)
        seen[latencies[phase] - shortest] = 1'b1;
    if (seen != '1)
      fail($sformatf("latencies %0d, %0d, %0d and %0d cycles do not cover the stream round",
                     latencies[0], latencies[1], latencies[2], latencies[3]));

    figure = shortest - STAGES_BEFORE_READ - STAGES_AFTER_READ;
    $display("FIGURE buffer_read_cycles %0d", figure);
    if (figure != BUFFER_READ_CYCLES)
      fail($sformatf("buffer read takes %0d cycles at the ports, the specification gives exactly %0d",
                     figure, BUFFER_READ_CYCLES));
  endtask

  //-------------------------------------------------------------------------------------
  // sustained SIGTRAN-like workload, with the rate, latency and activity figures

  task automatic test_workload();
    real rate;
    int worst_latency;
    int lengths [4];
    longint payload_bytes;

    power_on();
    measure_buffer_read();

    case_begin("idle-block latency");
    worst_latency = 0;
    lengths = '{24, 200, 1452, 7};
    tx.send_init(0, 32'd1, 20);
    drain();
    for (int i = 0; i < 4; i++) begin
      latency_result = -1;
      tx.send(tx.data_packet(0, 32'(1 + i), 0, i, lengths[i]), 0, 1'b0, 1'b1);
      drain();
      $display("  %0d-byte message: %0d cycles", lengths[i], latency_result);
      if (latency_result < 0)
        fail("latency message never appeared");
      else if (latency_result > worst_latency)
        worst_latency = latency_result;
    end
    // The chunk that arms its context waits for the four bitmap clears, so it has its own bound.
    latency_result = -1;
    tx.send(tx.data_packet(2, 32'h7000_0000, 3, 9, 64), 0, 1'b0, 1'b1);
    drain();
    $display("  first message of an unarmed context: %0d cycles", latency_result);
    if (latency_result < 0)
      fail("latency message never appeared");
    else if (latency_result > 56)
      fail($sformatf("arming message latency %0d cycles, the specification allows 56",
                     latency_result));
    case_end();
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > 40)
      fail($sformatf("idle-block message latency %0d cycles, the specification allows 40",
                     worst_latency));

    case_begin("sustained traffic");
    tx.send_inits(0, 12);
    drain();
    payload_bytes = 0;
    while (payload_bytes < 150000) begin
      int ctx;
      int length;
      int kind;
      ctx = rng.range(0, 11);
      kind = rng.range(0, 99);
      if (kind < 70)
        length = rng.range(24, 300);
      else if (kind < 95)
        length = rng.range(301, 1452);
      else
        length = rng.range(1500, 3000);
      tx.add_message(ctx, rng.range(0, 7), length, 1452, rng.chance(5), 24);
      payload_bytes += length;
    end
    measure_reset();
    tx.send_backlogs(0, 12, 1'b1);
    wait_ingress();
    case_end();
    rate = measured_mbps();
    $display("%0d beats in %0d cycles", measure_beats, measure_last_cycle - measure_first_cycle + 1);
    $display("FIGURE ingress_mbps %0d", int'(rate));
    $display("FIGURE sustained_from_ns %0d", int'(real'(measure_first_cycle) * period_ns));
    $display("FIGURE sustained_to_ns %0d", int'(real'(measure_last_cycle) * period_ns));
    if (rate < 7400.0)
      fail($sformatf("sustained ingress %0.0f Mb/s, the specification needs 7,400", rate));
    $display("FIGURE cycles %0d", cycle);
  endtask

  //-------------------------------------------------------------------------------------
  // 20-byte single-chunk messages bundled into full packets

  task automatic test_small_chunks();
    real rate;
    real chunk_rate;
    power_on();
    case_begin("20-byte chunks");
    tx.send_inits(0, 4);
    drain();
    measure_reset();
    for (int k = 0; k < 24; k++) begin
      int ctx;
      packet_t p;
      ctx = k % 4;
      for (int i = 0; i < 73; i++)
        tx.add_message(ctx, (k + i) % 8, 4, 4, 1'b0);
      p = tx.bundle(ctx, 73, 0, 1'b0);
      if (p.data_chunks != 73 || p.bytes.size() != 1472)
        fail($sformatf("packet of %0d chunks, %0d bytes", p.data_chunks, p.bytes.size()));
      tx.send(p, 0, 1'b1);
    end
    wait_ingress();
    case_end();
    rate = measured_mbps();
    chunk_rate = measured_chunks_per_cycle();
    $display("%0d chunks in %0d cycles", measure_chunks, measure_last_cycle - measure_first_cycle + 1);
    $display("FIGURE small_chunk_mbps %0d", int'(rate));
    if (rate < 4600.0)
      fail($sformatf("20-byte chunks enter at %0.0f Mb/s, the specification needs 4,600", rate));
    if (chunk_rate < 0.245)
      fail($sformatf("20-byte chunks enter at %0.3f a cycle, the specification needs 0.245",
                     chunk_rate));
  endtask

  //-------------------------------------------------------------------------------------
  // resets

  task automatic set_nondefault_config();
    reg_write(REG_GAP_TIMEOUT, 32'h0);
    reg_write(REG_PARK_LIMIT, 32'd200);
    reg_write(REG_RESERVE, 32'd60);
    reg_write(REG_WALK_LIMIT, 32'd20);
    reg_write(REG_IRQ_ENABLE, 32'hF);
  endtask

  task automatic test_core_reset();
    power_on();
    case_begin("reset values");
    check_reset_values();
    case_end();

    // the partly sent packet's tail and a cut message must both vanish
    case_begin("core reset in mid-traffic");
    set_nondefault_config();
    tx.send_inits(0, 6);
    tx.plan_traffic(0, 6, 60, 24, 2000, 5);
    tx.send_backlogs(0, 6, 1'b0);
    out_ready_percent = 50;
    tick(rng.range(900, 1400));
    core_reset_pulse(0, 16);
    wait_core_ready();
    out_ready_percent = 100;
    check_reset_values();
    tx.send_inits(6, 4);
    tx.plan_traffic(6, 4, 20, 24, 1500, 0);
    tx.send_backlogs(6, 4, 1'b0);
    case_end();

    case_begin("core reset against a register access");
    for (int offset = 0; offset < 4; offset++) begin
      access_with_core_reset(1'b0, offset);
      access_with_core_reset(1'b1, offset);
    end
    clear_counters();
    tx.send_inits(10, 2);
    tx.plan_traffic(10, 2, 10, 24, 600, 0);
    tx.send_backlogs(10, 2, 1'b0);
    case_end();

    // The first chunk after the reset has no payload, so it must not free any cell.
    case_begin("core reset inside a chunk, then a chunk without payload");
    for (int k = 0; k < 4; k++) begin
      tx.send_init(0, 32'd100, 0);
      tx.send_data(0, 32'd100, 0, 0, 2000, SINGLE, 0);
      tick(60 + 40 * k);
      core_reset_pulse(0, 16);
      wait_core_ready();
      tx.send_data(2, 32'd700, 0, 0, 0);
      tx.send_data(2, 32'd701, 0, 1, 100);
      drain();
      check_free();
    end
    case_end();
    expect_counter(CNT_NO_STORE, 1);
    expect_stream(2, 0, '{1, 1, 1, 1}, "after reset");

    parked_list_search();
  endtask

  // After a core reset cells leave the free list in order from cell 0, and freed chains go to its
  // end. We use that to give the newest parked chunk cell 0 while the tail holds cell 64, so the
  // two differ only in bit 6. The new chunk then has its place right above the newest one, and a
  // search from the head would pass the walk limit.
  task automatic parked_list_search();
    bit [31:0] base;
    bit [31:0] other;
    base = 32'd9000;
    other = 32'd300;
    core_reset_pulse(0, 16);
    wait_core_ready();

    case_begin("parked search from the newest chunk");
    set_limits(128, 47, 2);
    tx.send_init(24, base + 32'd1, 0);
    tx.send_init(26, other, 0);
    drain();

    // cells 0 to 63 held by a message at the stopped egress
    out_hold = 1'b1;
    tx.send_data(26, other, 0, 0, 2040, SINGLE, 8);

    // tail in cell 64, then four chunks below it in cells 65 to 68
    tx.send(single_packet(24, base + 32'd100, base), 8);
    for (int t = 10; t <= 13; t++)
      tx.send(single_packet(24, base + 32'(t), base), 8);
    wait_ingress();
    tick(100);
    out_hold = 1'b0;
    drain();

    // duplicates pass over cells 69 to 511, so cell 0 comes next
    for (int i = 0; i < 9; i++)
      tx.send_data(26, other, 0, 0, 1452, SINGLE, 8);
    tx.send_data(26, other, 0, 0, 900, SINGLE, 8);
    tx.send(single_packet(24, base + 32'd50, base), 8);
    tx.send(single_packet(24, base + 32'd60, base), 8);
    drain();
    tx.send_sack(25, base + 32'd100);
    case_end();
    expect_counter(CNT_PARKED, 7);
    expect_counter(CNT_WALK_DROPS, 0);
    expect_counter(CNT_DUPLICATES, 10);
    expect_stream(24, 0, '{10, 11, 12, 13, 50, 60, 100}, "parked search");
    set_limits(128, 47, 16);
  endtask

  task automatic test_axi_reset();
    bit [31:0] value;
    power_on();

    // traffic and counters carry on through an AXI reset
    case_begin("AXI reset in mid-traffic");
    reg_write(REG_GAP_TIMEOUT, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    tx.send_inits(0, 6);
    tx.plan_traffic(0, 6, 50, 24, 1800, 5);
    tx.send_backlogs(0, 6, 1'b0);
    tick(rng.range(600, 1200));
    axi_reset_pulse(0, 8);
    reg_read(REG_IRQ_ENABLE, value);
    if (value[3:0] != 4'h5)
      fail($sformatf("IRQ_ENABLE reads %h after AXI reset", value));
    expect_register(REG_GAP_TIMEOUT, 32'h00FF_FFFF, 0, "GAP_TIMEOUT after AXI reset");
    wait_ingress();
    case_end();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_GAP_TIMEOUT, 32'h1_0000);

    case_begin("AXI reset against a register access");
    for (int offset = 0; offset < 5; offset++) begin
      access_with_axi_reset(1'b1, offset);
      access_with_axi_reset(1'b0, offset);
    end
    access_with_axi_reset(1'b1, 1, 6);
    access_with_axi_reset(1'b1, 3, 3);
    case_end();

    case_begin("traffic after AXI resets");
    tx.send_inits(6, 2);
    tx.plan_traffic(6, 2, 12, 24, 900, 0);
    tx.send_backlogs(6, 2, 1'b0);
    case_end();
  endtask

  // A random state: registers changed and traffic in flight, perhaps with a full buffer.
  task automatic random_start_state(int first_ctx);
    reg_write(REG_GAP_TIMEOUT, 32'(rng.range(1000, 5000)));
    reg_write(REG_PARK_LIMIT, 32'(rng.range(50, 400)));
    reg_write(REG_RESERVE, 32'(rng.range(10, 80)));
    reg_write(REG_WALK_LIMIT, 32'(rng.range(2, 40)));
    reg_write(REG_IRQ_ENABLE, 32'(rng.range(1, 15)));
    tx.send_inits(first_ctx, 4);
    tx.plan_traffic(first_ctx, 4, 30, 24, 1500, 5);
    tx.send_backlogs(first_ctx, 4, 1'b0);
    out_ready_percent = rng.range(20, 100);
    tick(rng.range(100, 900));
  endtask

  task automatic both_resets(int offset, bit is_write);
    if (is_write) begin
      start_write(REG_RESERVE, 32'h33);
      wait_handshake(w_handshakes, w_handshakes + 1, "write data");
    end else begin
      start_read(REG_STATUS);
      wait_handshake(ar_handshakes, ar_handshakes + 1, "read address");
    end
    repeat (offset) @(posedge clk);
    #(period_ns - 1.0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    flush_ingress();
    repeat (15) @(posedge clk);
    #(period_ns / 3.0);
    s_axi_aresetn = 1'b1;
    if (rng.chance(50))
      #1.0;
    rst_n = 1'b1;
    fork
      begin
        bit [31:0] id;
        bit [1:0] response;
        bit done;
        axi_read(REG_ID, id, response, done);
        if (!done || response != RESP_OKAY || id != ID_VALUE)
          fail($sformatf("read right after both resets: done %0d response %b data %h", done,
                         response, id));
      end
    join_none
    wait_background();
    out_ready_percent = 100;
    wait_core_ready();
    tick(200);
    check_reset_values();
  endtask

  task automatic test_reset_both();
    power_on();
    for (int i = 0; i < 4; i++) begin
      case_begin($sformatf("both resets from a random state, %0d", i));
      random_start_state(4 * i);
      both_resets(i, i % 2 == 1);
      tx.send_inits(4 * i, 2);
      tx.plan_traffic(4 * i, 2, 8, 24, 1000, 0);
      tx.send_backlogs(4 * i, 2, 1'b0);
      case_end();
    end

    case_begin("core reset alone from a random state");
    random_start_state(20);
    core_reset_pulse(0, 16);
    out_ready_percent = 100;
    wait_core_ready();
    check_reset_values();
    tx.send_inits(20, 2);
    tx.plan_traffic(20, 2, 8, 24, 1000, 0);
    tx.send_backlogs(20, 2, 1'b0);
    case_end();

    case_begin("AXI reset alone from a random state");
    random_start_state(24);
    axi_reset_pulse(0, 8);
    expect_register(REG_ID, '1, ID_VALUE, "ID after AXI reset");
    out_ready_percent = 100;
    case_end(1'b0);
    set_limits(128, 47, 16);
    reg_write(REG_GAP_TIMEOUT, 32'h1_0000);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // overlapping resets, each released while the other still holds
    case_begin("overlapping resets");
    #(period_ns / 3.0);
    rst_n = 1'b0;
    flush_ingress();
    repeat (6) @(posedge clk);
    #(period_ns / 3.0);
    s_axi_aresetn = 1'b0;
    repeat (20) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns / 3.0);
    s_axi_aresetn = 1'b1;
    wait_core_ready();
    tick(100);
    #(period_ns / 3.0);
    s_axi_aresetn = 1'b0;
    repeat (5) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    flush_ingress();
    repeat (12) @(posedge clk);
    #(period_ns / 3.0);
    s_axi_aresetn = 1'b1;
    repeat (10) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    wait_core_ready();
    tick(200);
    check_reset_values();
    tx.send_inits(30, 2);
    tx.plan_traffic(30, 2, 10, 24, 1200, 0);
    tx.send_backlogs(30, 2, 1'b0);
    case_end();
  endtask

  //-------------------------------------------------------------------------------------
  // design review cases DR-1 to DR-8

  task automatic test_review_a();
    real rate;
    int ssns [$];
    power_on();

    // DR-1 egress reads meet payload writes on every bank while both directions run,
    // spread over eight streams as the rate figure requires
    case_begin("DR-1 full-duplex 1452-byte chunks");
    tx.send_init(0, 32'd1000);
    tx.send_init(1, 32'd1000);
    drain();
    measure_reset();
    for (int i = 0; i < 12; i++)
      tx.send(tx.data_packet(i % 2, 32'(1000 + i / 2), (i / 2) % 4, i / 8, 1452), 0, 1'b1);
    wait_ingress();
    case_end();
    rate = measured_mbps();
    $display("  DR-1 ingress %0.0f Mb/s", rate);
    if (rate < 7400.0)
      fail($sformatf("1452-byte chunks enter at %0.0f Mb/s, the specification needs 7,400", rate));
    expect_counter(CNT_MESSAGES, 12);

    // DR-2 bundled 20-byte chunks keep one chunk per four cycles
    case_begin("DR-2 bundled 20-byte chunks");
    tx.send_inits(2, 1);
    drain();
    measure_reset();
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 73; i++)
        tx.add_message(2, i % 8, 4, 4, 1'b0);
      tx.send(tx.bundle(2, 73, 0, 1'b0), 0, 1'b1);
    end
    wait_ingress();
    case_end();
    $display("  DR-2 %0.3f chunks a cycle, %0.0f Mb/s", measured_chunks_per_cycle(),
             measured_mbps());
    if (measured_chunks_per_cycle() < 0.245)
      fail("bundled 20-byte chunks enter slower than 0.245 a cycle");
    expect_counter(CNT_MESSAGES, 219);

    // DR-4 ten parked 1452-byte chunks leave the reserve, the eleventh is refused, and the
    // retransmission of the hole still finds its 46 cells
    case_begin("DR-4 retransmission into a nearly full buffer");
    set_limits(1023, 47, 16);
    tx.default_gap = 40;
    tx.send_init(4, 32'd1000);
    tx.send_data(4, 32'd1000, 0, 0, 100);
    drain();
    for (int t = 1002; t <= 1012; t++)
      tx.send_data(4, 32'(t), 0, t - 1000, 1452);
    wait_ingress();
    tick(100);
    check_free();
    tx.send_data(4, 32'd1001, 0, 1, 1452);
    tx.send_data(4, 32'd1013, 0, 13, 100);
    case_end();
    expect_counter(CNT_PARKED, 10);
    expect_counter(CNT_PARK_DROPS, 1);
    expect_counter(CNT_BUFFER_FULL, 0);
    expect_counter(CNT_MESSAGES, 13);
    expect_counter(CNT_MISSING_MESSAGES, 1);
    expect_stream(4, 0, {ssn_range(0, 11), ssn_range(13, 13)}, "DR-4");
    set_limits(128, 47, 16);
    tx.default_gap = 0;

    // DR-5 a chunk with SID 8 leaves its TSN seen, so the next one is in order
    case_begin("DR-5 SID 8 between in-order chunks");
    tx.send_init(6, 32'd2000);
    tx.send_data(6, 32'd2000, 0, 0, 200);
    tx.send_data(6, 32'd2001, 8, 1, 200);
    tx.send_data(6, 32'd2002, 0, 1, 200);
    case_end();
    expect_counter(CNT_NO_STORE, 1);
    expect_counter(CNT_PARKED, 0);
    expect_counter(CNT_MESSAGES, 2);
    expect_stream(6, 0, ssn_range(0, 1), "DR-5 SID 8");

    // DR-5 buffer filled under back-pressure, where a dropped chunk is a gap and never a hole
    case_begin("DR-5 buffer full under back-pressure");
    tx.send_init(8, 32'd490);
    drain();
    out_hold = 1'b1;
    for (int t = 490; t < 510; t++)
      tx.send_data(8, 32'(t), 0, t - 490, 1452);
    wait_ingress();
    tick(300);
    out_hold = 1'b0;
    drain();
    tx.send_data(8, 32'd510, 0, 20, 1452);
    drain();
    read_counters();
    ssns = delivered_ssn[8 * 8];
    if (ssns.size() == 0 || ssns[ssns.size() - 1] != 20)
      fail("the context stopped delivering after the buffer filled");
    for (int i = 1; i < ssns.size(); i++)
      if (ssns[i] <= ssns[i - 1])
        fail($sformatf("ssn %0d after %0d", ssns[i], ssns[i - 1]));
    if (ssns.size() > 0)
      expect_counter(CNT_MISSING_MESSAGES, ssns[ssns.size() - 1] - ssns[0] + 1 - ssns.size());
    expect_counter(CNT_BUFFER_FULL, 21 - ssns.size());
    expect_counter(CNT_PARKED, 0);
    expect_counter(CNT_BROKEN, 0);
    if (counter_value[CNT_BUFFER_FULL] == 0)
      fail("twenty 1452-byte chunks behind a stalled egress never filled the buffer");
    $display("  DR-5 %0d of 21 delivered", ssns.size());
    tx.send_init(8, 32'd600);
    case_end(1'b0);

    // DR-6 jumps of 4,096 and 1,000,000 with parked chunks
    case_begin("DR-6 SACK jumps");
    tx.send_init(10, 32'd1000);
    tx.send_data(10, 32'd1000, 0, 0, 100);
    for (int t = 1002; t <= 1010; t++)
      tx.send_data(10, 32'(t), 0, t - 1000, 100);
    tx.send_sack(11, 32'd5096);
    tx.send_data(10, 32'd5097, 0, 11, 100);
    for (int t = 5099; t <= 5101; t++)
      tx.send_data(10, 32'(t), 0, t - 5086, 100);
    tx.send_sack(11, 32'd1_005_097);
    tx.send_data(10, 32'd1_005_098, 0, 16, 100);
    tx.send_data(10, 32'd1_005_098, 0, 16, 100);
    tx.send_data(10, 32'd1_005_097, 0, 15, 100);
    case_end();
    expect_counter(CNT_PARKED, 12);
    expect_counter(CNT_MESSAGES, 15);
    expect_counter(CNT_MISSING_MESSAGES, 2);
    expect_counter(CNT_DUPLICATES, 2);
    expect_stream(10, 0, {ssn_range(0, 0), ssn_range(2, 11), ssn_range(13, 16)}, "DR-6 jumps");

    // DR-6 TSN wrap, a SACK across it and a slide across it
    case_begin("DR-6 TSN wrap");
    tx.send_init(12, 32'hFFFF_FFF0);
    for (int i = 0; i <= 12; i++)
      tx.send_data(12, 32'hFFFF_FFF0 + 32'(i), 0, i, 60);
    for (int i = 14; i <= 17; i++)
      tx.send_data(12, 32'hFFFF_FFF0 + 32'(i), 0, i, 60);
    tx.send_data(12, 32'hFFFF_FFFD, 0, 13, 60);
    tx.send_data(12, 32'd3, 0, 19, 60);
    tx.send_data(12, 32'd4, 0, 20, 60);
    tx.send_sack(13, 32'd2);
    tx.send_init(12, 32'hFFFF_FF80);
    tx.send_data(12, 32'hFFFF_FF80, 1, 0, 60);
    tx.send_data(12, 32'h0000_0090, 1, 1, 60);
    tx.send_sack(13, 32'h0000_008F);
    case_end();
    expect_counter(CNT_SLIDES, 1);
    expect_counter(CNT_PARKED, 7);
    expect_counter(CNT_MISSING_MESSAGES, 1);
    expect_stream(12, 0, {ssn_range(0, 17), ssn_range(19, 20)}, "DR-6 wrap");
    expect_stream(12, 1, ssn_range(0, 1), "DR-6 slide across the wrap");

    // DR-7 a restart with parked chunks, an open message and expected SSN 41
    case_begin("DR-7 INIT with parked chunks and an open message");
    tx.start_association(14, 32'd100);
    tx.send_init(14, 32'd100);
    for (int i = 0; i < 41; i++)
      tx.add_message(14, 0, 24, 24, 1'b0);
    while (tx.backlog[14].size() > 0)
      tx.send(tx.bundle(14, 20, 0, 1'b0), 0);
    tx.send_data(14, 32'd141, 0, 41, 100, FLAG_B);
    tx.send_data(14, 32'd143, 1, 0, 100);
    tx.send_data(14, 32'd144, 1, 1, 100);
    tx.send_init(14, 32'd5000);
    tx.send_data(14, 32'd5000, 0, 0, 100);
    tx.send_data(14, 32'd142, 0, 41, 100, FLAG_E);
    tx.send_data(14, 32'd5001, 0, 1, 100);
    case_end();
    expect_counter(CNT_ARMS, 2);
    expect_counter(CNT_ARM_DISCARDS, 3);
    expect_counter(CNT_MISSING_MESSAGES, 0);
    expect_counter(CNT_DUPLICATES, 1);
    expect_stream(14, 0, {ssn_range(0, 40), ssn_range(0, 1)}, "DR-7");
    expect_stream(14, 1, ssn_range(1, 0), "DR-7 parked");

    // DR-7 INIT right behind the chunk or SACK whose advance walks many words
    case_begin("DR-7 INIT behind a walking advance");
    tx.send_init(16, 32'd240);
    for (int t = 241; t <= 270; t++)
      tx.send_data(16, 32'(t), 0, t - 240, 24, SINGLE, 0);
    begin
      packet_t p;
      p = tx.data_packet(16, 32'd240, 0, 0, 24);
      p.add_init(32'd9000);
      tx.send(p, 0);
    end
    tx.send_data(16, 32'd9000, 0, 0, 24, SINGLE, 0);
    for (int t = 9002; t <= 9040; t++)
      tx.send_data(16, 32'(t), 0, t - 9000, 24, SINGLE, 0);
    tx.send_sack(17, 32'd9001, 0);
    tx.send_init(16, 32'd20000, 0);
    tx.send_data(16, 32'd20000, 0, 0, 24, SINGLE, 0);
    case_end();
    expect_counter(CNT_ARMS, 3);
    expect_counter(CNT_ARM_DISCARDS, 0);
    expect_counter(CNT_PARKED, 69);
    expect_counter(CNT_MESSAGES, 72);
    expect_counter(CNT_MISSING_MESSAGES, 1);
    expect_stream(16, 0, {ssn_range(0, 30), ssn_range(0, 0), ssn_range(2, 40), ssn_range(0, 0)},
                  "DR-7 walk");

    // DR-8 256 missed TSNs, so 1257 slides the window by exactly one
    case_begin("DR-8 slide after 256 missed TSNs");
    tx.send_init(18, 32'd1000);
    tx.send_data(18, 32'd1000, 0, 0, 40);
    tx.send_data(18, 32'd1257, 0, 257, 40);
    tx.send_data(18, 32'd1258, 0, 258, 40);
    tx.send_sack(19, 32'd1256);
    tx.send_data(18, 32'd1259, 0, 259, 40);
    case_end();
    expect_counter(CNT_SLIDES, 2);
    expect_counter(CNT_PARKED, 2);
    expect_counter(CNT_MESSAGES, 4);
    expect_counter(CNT_MISSING_MESSAGES, 256);
    expect_stream(18, 0, {ssn_range(0, 0), ssn_range(257, 259)}, "DR-8");

    // DR-3 reset of one domain during a handoff, which must leave other registers alone
    case_begin("DR-3 AXI reset during a write handoff");
    reg_write(REG_PARK_LIMIT, 32'h155);
    for (int offset = 0; offset < 4; offset++) begin
      bit [31:0] value;
      start_write(REG_RESERVE, 32'(32'h2A + offset));
      wait_handshake(w_handshakes, w_handshakes + 1, "write data");
      axi_reset_pulse(offset, 8);
      wait_background();
      reg_read(REG_RESERVE, value);
      if (background_answered && value != 32'(32'h2A + offset))
        fail($sformatf("RESERVE reads %h after a completed write", value));
      if (value != 47 && value != 32'(32'h2A + offset))
        fail($sformatf("RESERVE reads %h after AXI reset", value));
      expect_register(REG_PARK_LIMIT, 32'h3FF, 32'h155, "PARK_LIMIT");
      expect_register(REG_WALK_LIMIT, 32'hFF, 16, "WALK_LIMIT");
      expect_register(REG_GAP_TIMEOUT, 32'h00FF_FFFF, 32'h1_0000, "GAP_TIMEOUT");
      expect_register(REG_IRQ_ENABLE, 32'hF, 0, "IRQ_ENABLE");
      reg_write(REG_RESERVE, 32'd47);
    end
    reg_write(REG_PARK_LIMIT, 32'd128);
    case_end();

    case_begin("DR-3 core reset with a read waiting");
    access_with_core_reset(1'b0, 1);
    access_with_core_reset(1'b1, 0);
    check_reset_values();
    tx.send_inits(0, 2);
    tx.plan_traffic(0, 2, 6, 24, 800, 0);
    tx.send_backlogs(0, 2, 1'b0);
    case_end();
  endtask

  //-------------------------------------------------------------------------------------
  // design review cases DR-9 to DR-16

  task automatic test_review_b();
    power_on();

    // DR-9 empty DATA chunks between fragments have no cell of their own
    case_begin("DR-9 16-byte DATA chunks between fragments");
    tx.send_init(20, 32'd300);
    tx.send_data(20, 32'd300, 0, 0, 100, FLAG_B);
    tx.send_data(20, 32'd301, 0, 0, 0, MIDDLE);
    tx.send_data(20, 32'd302, 0, 0, 100, FLAG_E);
    tx.send_data(20, 32'd303, 0, 1, 100, FLAG_B);
    tx.send_data(20, 32'd304, 0, 1, 0, MIDDLE);
    tx.send_data(20, 32'd305, 0, 2, 50);
    tx.send_data(20, 32'd306, 0, 3, 0, FLAG_E);
    tx.send_data(20, 32'd307, 0, 4, 1452);
    case_end();
    expect_counter(CNT_NO_STORE, 3);
    expect_counter_between(CNT_BROKEN, 2, 3);
    expect_counter(CNT_MESSAGES, 2);
    expect_stream(20, 0, {ssn_range(2, 2), ssn_range(4, 4)}, "DR-9");

    // DR-10 fragments joined at every byte offset
    case_begin("DR-10 fragment realignment");
    tx.start_association(22, 32'd400);
    tx.send_init(22, 32'd400);
    tx.add_fragments(22, 3, 0, {1452, 548});
    tx.add_fragments(22, 3, 1, {1451, 7, 13});
    tx.add_fragments(22, 3, 2, {1, 2, 3, 1452, 5});
    tx.add_fragments(22, 3, 3, {1452, 1452, 1});
    tx.add_fragments(22, 3, 4, {9, 17});
    tx.add_fragments(22, 3, 5, {6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6});
    tx.add_fragments(22, 3, 6, {15, 1, 1, 1, 1, 1, 1, 1, 2047});
    while (tx.backlog[22].size() > 0)
      tx.send(tx.bundle(22, 3, 0, 1'b0), 0);
    case_end();
    expect_counter(CNT_MESSAGES, 7);
    expect_stream(22, 3, ssn_range(0, 6), "DR-10");

    // DR-11 a long retransmission fills the hole before five parked chunks
    case_begin("DR-11 long chunk fills a hole");
    tx.send_init(24, 32'd50);
    for (int t = 50; t <= 59; t++)
      tx.send_data(24, 32'(t), 0, t - 50, 40);
    for (int t = 61; t <= 65; t++)
      tx.send_data(24, 32'(t), 0, t - 50, 40);
    tx.send_data(24, 32'd60, 0, 10, 1452, SINGLE, 0);
    tx.send_data(24, 32'd66, 0, 16, 40, SINGLE, 0);
    tx.send_data(24, 32'd68, 0, 17, 500, FLAG_E);
    tx.send_data(24, 32'd69, 0, 18, 40);
    tx.send_data(24, 32'd67, 0, 17, 1452, FLAG_B, 0);
    tx.send_data(24, 32'd70, 0, 19, 40, SINGLE, 0);
    case_end();
    expect_counter(CNT_PARKED, 7);
    expect_counter(CNT_MESSAGES, 20);
    expect_counter(CNT_MISSING_MESSAGES, 0);
    expect_stream(24, 0, ssn_range(0, 19), "DR-11");

    // DR-12 a message joins a stream whose only message is leaving, with few cells free
    case_begin("DR-12 enqueue behind a leaving message");
    set_limits(1023, 47, 16);
    tx.default_gap = 40;
    tx.send_init(26, 32'd100);
    tx.send_init(28, 32'd501);
    for (int t = 502; t <= 510; t++)
      tx.send_data(28, 32'(t), 0, t - 501, 1452);
    wait_ingress();
    tick(100);
    out_ready_percent = 25;
    tx.send_data(26, 32'd100, 0, 0, 1452, SINGLE, 0);
    tx.send_data(26, 32'd101, 0, 1, 1452, SINGLE, 0);
    wait_ingress();
    if (delivered_ssn[26 * 8].size() != 0)
      fail("DR-12 needs the first message still leaving when the second is queued");
    while (delivered_ssn[26 * 8].size() == 0)
      @(posedge clk);
    tx.send_data(26, 32'd102, 0, 2, 100);
    wait_ingress();
    tick(200);
    out_ready_percent = 100;
    tx.send_sack(29, 32'd501);
    case_end();
    expect_counter(CNT_MESSAGES, 12);
    expect_counter(CNT_PARKED, 9);
    expect_stream(26, 0, ssn_range(0, 2), "DR-12");
    expect_stream(28, 0, ssn_range(1, 9), "DR-12 parked");
    set_limits(128, 47, 16);
    tx.default_gap = 0;

    // DR-13 a long parked run filled from its low end, then swapped neighbours
    case_begin("DR-13 parked-list insertion");
    tx.start_association(30, 32'd1000);
    tx.send_init(30, 32'd1000);
    tx.send_data(30, 32'd1000, 0, 0, 24);
    drain();
    tx.send_data(30, 32'd1100, 0, 100, 24);
    tx.next_tsn[30] = 32'd1002;
    for (int s = 0; s < 8; s++)
      tx.next_ssn[30][s] = 16'd2;
    for (int t = 1002; t <= 1099; t++)
      tx.add_message(30, 0, 24, 24, 1'b0);
    measure_reset();
    while (tx.backlog[30].size() > 0)
      tx.send(tx.bundle(30, 40, 0, 1'b0), 0, 1'b1);
    wait_ingress();
    $display("  DR-13 in-order insertion at %0.0f Mb/s", measured_mbps());
    tx.send_data(30, 32'd1001, 0, 1, 24);
    tx.send_init(0, 32'd2000);
    tx.send_data(0, 32'd2000, 0, 0, 24);
    for (int t = 2002; t <= 2041; t++)
      tx.send_data(0, 32'(t), 0, t - 2000, 24, SINGLE, 0);
    tx.send_data(0, 32'd2043, 0, 43, 24);
    tx.send_data(0, 32'd2042, 0, 42, 24);
    tx.send_data(0, 32'd2001, 0, 1, 24);
    case_end();
    expect_counter(CNT_WALK_DROPS, 1);
    expect_counter_between(CNT_PARKED, 140, 141);
    expect_counter(CNT_MISSING_MESSAGES, 1);
    expect_stream(30, 0, ssn_range(0, 100), "DR-13 in-order insertion");
    expect_stream(0, 0, {ssn_range(0, 41), ssn_range(43, 43)}, "DR-13 swapped neighbours");

    // DR-14 the context store holds exactly NUM_CTX contexts
    case_begin("DR-14 context count");
    expect_register(REG_NUM_CTX, '1, num_ctx, "NUM_CTX");
    tx.send_init(num_ctx - 1, 32'd10);
    tx.send_data(num_ctx - 1, 32'd10, 7, 0, 300);
    tx.send_data(num_ctx, 32'd10, 0, 0, 300);
    tx.send_data(63, 32'd10, 0, 0, 300);
    case_end();
    expect_counter(CNT_BAD_CONTEXT, 2);
    expect_stream(num_ctx - 1, 7, ssn_range(0, 0), "DR-14");

    // DR-15 operations of one context in consecutive cycles
    case_begin("DR-15 back-to-back window operations");
    window_burst(2, 32'd700);
    case_end();
    expect_counter(CNT_PARKED, 3);
    expect_counter(CNT_DUPLICATES, 2);
    expect_counter(CNT_MESSAGES, 10);
    expect_counter(CNT_MISSING_MESSAGES, 1);

    // DR-16 irq follows IRQ_STATUS and IRQ_ENABLE, and moves only on AXI edges
    case_begin("DR-16 interrupt from the AXI domain");
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    begin
      packet_t p;
      p = new(4, rng);
      p.add_raw(CHUNK_SACK, 8'h0, 16'd12, 8);
      tx.send(p);
    end
    wait_irq(1'b1, "a MALFORMED event");
    expect_register(REG_IRQ_STATUS, 32'hF, 32'h4, "IRQ_STATUS");
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_irq(1'b0, "IRQ_STATUS cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    case_end();
  endtask

  // Chunks, duplicates, SACKs and arms of one context back to back
  task automatic window_burst(int ctx, bit [31:0] base);
    packet_t p;
    int order [10];
    order = '{0, 2, 1, 3, 1, 4, 6, 5, 5, 7};
    p = new(ctx, rng);
    p.add_init(base);
    foreach (order[i])
      p.add_data(base + 32'(order[i]), 16'd0, 16'(order[i]), tx.ppid_of(ctx, base + 32'(order[i])),
                 SINGLE, tx.payload(ctx, base + 32'(order[i]), 4));
    tx.send(p, 0);
    tx.send_sack(ctx ^ 1, base + 32'd7, 0);
    tx.send_data(ctx, base + 32'd9, 0, 9, 4, SINGLE, 0);
    tx.send_sack(ctx ^ 1, base + 32'd8, 0);
    tx.send_init(ctx, base + 32'd100, 0);
    tx.send_data(ctx, base + 32'd100, 0, 0, 4, SINGLE, 0);
  endtask

  //-------------------------------------------------------------------------------------
  // second review cases R2-1 to R2-6

  task automatic test_second_review();
    int polls;
    power_on();

    // R2-1 the cut chunk leaves no trace, so its intact copy is new
    case_begin("R2-1 DATA chunk cut after 500 bytes");
    tx.send_init(2, 32'd100);
    tx.send_init(4, 32'd3000);
    drain();
    tx.send_data(4, 32'd3000, 0, 0, 300, SINGLE, 0);
    tx.send_truncated(2, 32'd100, 0, 0, 1452, 500, 0);
    tx.send_data(4, 32'd3001, 0, 1, 300, SINGLE, 0);
    tx.send_data(2, 32'd100, 0, 0, 1452, SINGLE, 0);
    tx.send_data(4, 32'd3002, 0, 2, 300, SINGLE, 0);
    tx.send_truncated(6, 32'd7000, 0, 0, 200, 100, 0);
    tx.send_data(6, 32'd7000, 0, 0, 200, SINGLE, 0);
    case_end();
    expect_counter(CNT_TRUNCATED, 2);
    expect_counter(CNT_MALFORMED, 2);
    expect_counter(CNT_DUPLICATES, 0);
    expect_counter(CNT_DATA_CHUNKS, 5);
    expect_counter(CNT_ARMS, 3);
    expect_counter(CNT_MESSAGES, 5);
    expect_stream(2, 0, ssn_range(0, 0), "R2-1 retransmission");
    expect_stream(4, 0, ssn_range(0, 2), "R2-1 other context");
    expect_stream(6, 0, ssn_range(0, 0), "R2-1 unarmed context");

    // R2-2 without INIT, where 65,535 below is old and 65,536 below restarts
    case_begin("R2-2 arming without INIT");
    tx.send_data(8, 32'h9000_0000, 0, 0, 100);
    tx.send_data(8, 32'h9000_0001, 0, 1, 100);
    tx.send_data(8, 32'h9000_0001 - 32'd65535, 0, 2, 100);
    tx.send_data(8, 32'h9000_0001 - 32'd65536, 0, 7, 100);
    tx.send_data(8, 32'h9000_0001 - 32'd65535, 0, 8, 100);
    case_end();
    expect_counter(CNT_ARMS, 2);
    expect_counter(CNT_DUPLICATES, 1);
    expect_counter(CNT_MISSING_MESSAGES, 0);
    expect_stream(8, 0, {ssn_range(0, 1), ssn_range(7, 8)}, "R2-2");

    // R2-3 a chunk that slides the window by 44 TSNs, another context's chunk right behind it
    case_begin("R2-3 slide followed closely by another context");
    tx.send_init(10, 32'd1001);
    tx.send_init(11, 32'd500);
    drain();
    for (int i = 0; i < 4; i++) begin
      bit [31:0] tsn;
      tsn = 32'(1000 + 300 * (i + 1));
      tx.send_data(10, tsn, 1, i, 4, SINGLE, i);
      tx.send_data(11, 32'(500 + i), 2, i, 4, SINGLE, 30);
      tx.send_sack(11, tsn - 1, 30);
    end
    case_end();
    expect_counter(CNT_SLIDES, 4);
    expect_counter(CNT_PARKED, 4);
    expect_counter(CNT_MESSAGES, 8);
    expect_stream(10, 1, ssn_range(0, 3), "R2-3 sliding context");
    expect_stream(11, 2, ssn_range(0, 3), "R2-3 following context");

    // R2-4 eleven open messages hold 506 cells until the sweeper drops them
    case_begin("R2-4 silent open messages");
    for (int k = 0; k < 11; k++)
      tx.send_data(16 + k, 32'd1000, 0, 0, 1452, FLAG_B, 40);
    wait_ingress();
    tick(100);
    tx.send_data(28, 32'd5000, 0, 0, 1000);
    drain();
    check_free();
    reg_write(REG_GAP_TIMEOUT, 32'h0);
    reg_write(REG_GAP_TIMEOUT, 32'd8);
    polls = 0;
    do begin
      tick(200);
      reg_read(REG_COUNTERS + 12'(4 * CNT_GAP_TIMEOUTS), counter_value[CNT_GAP_TIMEOUTS]);
      polls++;
    end while (counter_value[CNT_GAP_TIMEOUTS] < 11 && polls < 40);
    $display("  sweeper finished within %0d cycles", polls * 220);
    reg_write(REG_GAP_TIMEOUT, 32'h0);
    model.sweep_all();
    check_free();
    tx.send_data(28, 32'd5001, 0, 1, 1000);
    case_end();
    reg_write(REG_GAP_TIMEOUT, 32'h1_0000);
    expect_counter(CNT_GAP_TIMEOUTS, 11);
    expect_counter(CNT_BUFFER_FULL, 1);
    expect_counter(CNT_MESSAGES, 1);
    expect_counter(CNT_ARMS, 12);
    expect_stream(28, 0, ssn_range(1, 1), "R2-4");

    // R2-6 messages queued before a restart keep their place and their SSN check
    case_begin("R2-6 restart with messages queued");
    tx.send_init(12, 32'd10000);
    tx.send_data(12, 32'd10000, 5, 499, 100);
    drain();
    out_hold = 1'b1;
    tx.send_data(12, 32'd10001, 5, 500, 100);
    tx.send_data(12, 32'd10002, 5, 501, 100);
    tx.send_init(12, 32'd60000);
    tx.send_data(12, 32'd60000, 5, 0, 100);
    tx.send_data(12, 32'd60001, 5, 1, 100);
    wait_ingress();
    tick(100);
    out_hold = 1'b0;
    drain();
    out_hold = 1'b1;
    tx.send_data(12, 32'd60002, 5, 2, 100);
    tx.send_data(12, 32'd60003, 5, 3, 100);
    tx.send_init(12, 32'd80000);
    tx.send_data(12, 32'd80000, 5, 505, 100);
    tx.send_data(12, 32'd80001, 5, 506, 100);
    wait_ingress();
    tick(100);
    out_hold = 1'b0;
    case_end();
    expect_counter(CNT_MISSING_MESSAGES, 0);
    expect_counter(CNT_MESSAGES, 9);
    expect_counter(CNT_ARMS, 3);
    expect_stream(12, 5, {ssn_range(499, 501), ssn_range(0, 3), ssn_range(505, 506)}, "R2-6");

    // R2-5 a reset of either domain with an access waiting never hangs the master
    case_begin("R2-5 AXI reset with an access pending");
    for (int offset = 0; offset < 3; offset++) begin
      access_with_axi_reset(1'b0, offset);
      access_with_axi_reset(1'b1, offset);
    end
    case_end();

    case_begin("R2-5 core reset with a read waiting");
    for (int offset = 0; offset < 4; offset++)
      access_with_core_reset(1'b0, offset);
    check_reset_values();
    case_end();
  endtask

  //-------------------------------------------------------------------------------------
  // counterexamples of the Murphi models, and rules that only a model run would reach

  task automatic test_model_cases();
    power_on();

    // From here the cases of the model counterexamples list, with context 0 for DATA and
    // context 1 for SACKs. The sweeper's retire must not reach the new association.
    case_begin("sweeper retire after a re-arm");
    reg_write(REG_GAP_TIMEOUT, 32'h0);
    reg_write(REG_GAP_TIMEOUT, 32'd1);
    for (int offset = 0; offset < num_ctx; offset++) begin
      tx.send_init(0, 32'd1000, 0);
      tx.send_data(0, 32'd1001, 0, 1, 16, FLAG_B, 0);
      wait_ingress();
      tick(num_ctx + 4);
      while (cycle % num_ctx != 0)
        tick();
      tx.queue_idle(offset);
      tx.send_init(0, 32'd500, 0);
      for (int t = 500; t <= 502; t++)
        tx.send_data(0, 32'(t), 0, t - 500, 16, SINGLE, 0);
      wait_ingress();
      // the retire to 1,000 may come before the INIT, and is then counted
      model.allow(CNT_GAP_TIMEOUTS);
    end
    reg_write(REG_GAP_TIMEOUT, 32'h1_0000);
    case_end();
    expect_counter(CNT_DUPLICATES, 0);
    expect_counter(CNT_ARM_DISCARDS, num_ctx);
    expect_counter(CNT_ARMS, 2 * num_ctx);
    expect_counter(CNT_MESSAGES, 3 * num_ctx);
    if (counter_value[CNT_GAP_TIMEOUTS] == 0)
      fail("the sweeper never acted, so the case did not reach the retire");
    begin
      int_queue_t expected;
      for (int i = 0; i < num_ctx; i++)
        expected = {expected, ssn_range(0, 2)};
      expect_stream(0, 0, expected, "sweeper retire after a re-arm");
    end

    // The first message leaves its stream while the second is queued, with eight cells
    // free. Whether the second finds cells depends on how much of the first the egress
    // has read, so only the outcomes the rules allow are checked.
    case_begin("enqueue behind the only message while it leaves");
    set_limits(512, 0, 16);
    tx.default_gap = 40;
    tx.send_init(2, 32'd1);
    tx.send_data(2, 32'd1, 0, 0, 16);
    for (int t = 3; t <= 12; t++)
      tx.send_data(2, 32'(t), 0, t - 1, 1452);
    tx.send_data(2, 32'd13, 0, 12, 1400);
    tx.send_init(0, 32'd1);
    drain();
    check_free();
    hold_after_header = 1'b1;
    tx.send_data(0, 32'd1, 0, 0, 100);
    begin
      int waited;
      waited = 0;
      while (!out_hold && waited < 2000) begin
        tick();
        waited++;
      end
      if (!out_hold)
        fail("the first message's header never left");
    end
    tx.send_data(0, 32'd2, 0, 1, 100);
    wait_ingress();
    tick(100);
    out_hold = 1'b0;
    tx.send_data(2, 32'd2, 0, 1, 16);
    drain();
    tx.send_init(0, 32'd100);
    tx.send_init(2, 32'd100);
    case_end(1'b0);
    if (delivered_ssn[0].size() == 2) begin
      expect_stream(0, 0, ssn_range(0, 1), "enqueue behind the leaving message");
    end else begin
      expect_stream(0, 0, ssn_range(0, 0), "enqueue behind the leaving message");
      expect_counter(CNT_BUFFER_FULL, 1);
    end
    expect_stream(2, 0, ssn_range(0, 12), "released parked run");
    set_limits(128, 47, 16);
    tx.default_gap = 0;

    case_begin("restart chunk reads the last cleared word");
    tx.send_init(0, 32'hFFFF_FFFF);
    tx.send_data(0, 32'h8000_00C7, 0, 0, 16, SINGLE, 0);
    tx.send_data(0, 32'h8000_00C7, 0, 0, 16, SINGLE, 0);
    case_end();
    expect_counter(CNT_ARMS, 2);
    expect_counter(CNT_DUPLICATES, 1);
    expect_stream(0, 0, ssn_range(0, 0), "restart");

    case_begin("copy of a chunk three operations later");
    for (int sacks = 0; sacks <= 4; sacks++) begin
      packet_t p;
      tx.send_init(0, 32'd100);
      p = tx.data_packet(0, 32'd101, 0, 1, 16);
      for (int i = 0; i < sacks; i++)
        p.add_sack(32'd50);
      p.add_data(32'd101, 16'd0, 16'd1, tx.ppid_of(0, 32'd101), SINGLE, tx.payload(0, 32'd101, 16));
      tx.send(p);
    end
    tx.send_init(0, 32'd200);
    case_end();
    expect_counter(CNT_PARKED, 5);
    expect_counter(CNT_DUPLICATES, 5);
    expect_counter(CNT_MESSAGES, 0);

    case_begin("in-order chunk and its copy back to back");
    tx.send_init(0, 32'd100);
    begin
      packet_t p;
      p = tx.data_packet(0, 32'd100, 0, 0, 4);
      p.add_data(32'd100, 16'd0, 16'd0, tx.ppid_of(0, 32'd100), SINGLE, tx.payload(0, 32'd100, 4));
      tx.send(p);
    end
    case_end();
    expect_counter(CNT_DUPLICATES, 1);
    expect_stream(0, 0, ssn_range(0, 0), "in-order copy");

    case_begin("slide by 256, then the hole fills in order");
    tx.start_association(0, 32'd1000);
    tx.send_init(0, 32'd1000);
    tx.send_data(0, 32'd1000, 0, 0, 4);
    tx.send_data(0, 32'd1257, 0, 257, 4);
    tx.next_tsn[0] = 32'd1002;
    tx.next_ssn[0][0] = 16'd2;
    for (int t = 1002; t <= 1256; t++)
      tx.add_message(0, 0, 4, 4, 1'b0);
    while (tx.backlog[0].size() > 0)
      tx.send(tx.bundle(0, 73, 0, 1'b0), 0);
    case_end();
    expect_counter(CNT_SLIDES, 1);
    expect_counter(CNT_PARKED, 1);
    expect_counter(CNT_MESSAGES, 257);
    expect_counter(CNT_MISSING_MESSAGES, 1);
    expect_stream(0, 0, {ssn_range(0, 0), ssn_range(2, 257)}, "slide by 256");

    case_begin("SACK retires TSNs before their DATA");
    tx.send_init(2, 32'd50);
    tx.send_data(2, 32'd50, 0, 0, 40);
    tx.send_sack(3, 32'd52);
    tx.send_data(2, 32'd51, 0, 1, 40);
    tx.send_data(2, 32'd52, 0, 2, 40);
    tx.send_data(2, 32'd53, 0, 3, 40);
    case_end();
    expect_counter(CNT_DUPLICATES, 2);
    expect_counter(CNT_MISSING_MESSAGES, 2);
    expect_stream(2, 0, {ssn_range(0, 0), ssn_range(3, 3)}, "SACK first");

    case_begin("duplicate of a parked chunk");
    tx.send_init(4, 32'd10);
    tx.send_data(4, 32'd10, 0, 0, 40);
    tx.send_data(4, 32'd12, 0, 2, 40);
    tx.send_data(4, 32'd12, 0, 2, 40);
    tx.send_data(4, 32'd11, 0, 1, 40);
    case_end();
    expect_counter(CNT_DUPLICATES, 1);
    expect_counter(CNT_PARKED, 1);
    expect_stream(4, 0, ssn_range(0, 2), "parked duplicate");

    case_begin("fragments without a first fragment");
    tx.send_init(6, 32'd20);
    tx.send_data(6, 32'd20, 0, 0, 40, FLAG_B);
    tx.send_data(6, 32'd21, 0, 1, 40);
    tx.send_data(6, 32'd22, 0, 2, 40, FLAG_E);
    tx.send_data(6, 32'd23, 0, 2, 40, MIDDLE);
    tx.send_data(6, 32'd24, 0, 3, 40);
    case_end();
    expect_counter(CNT_BROKEN, 3);
    expect_counter(CNT_MISSING_MESSAGES, 1);
    expect_stream(6, 0, {ssn_range(1, 1), ssn_range(3, 3)}, "lone fragments");

    case_begin("unordered messages");
    tx.send_init(8, 32'd30);
    tx.send_data(8, 32'd30, 0, 77, 40, SINGLE | FLAG_U);
    tx.send_data(8, 32'd31, 0, 0, 40);
    tx.send_data(8, 32'd32, 0, 5, 40, SINGLE | FLAG_U);
    tx.send_data(8, 32'd33, 0, 1, 40);
    tx.send_data(8, 32'd34, 0, 9, 100, FLAG_B | FLAG_U);
    tx.send_data(8, 32'd35, 0, 9, 100, FLAG_E | FLAG_U);
    tx.send_data(8, 32'd36, 0, 2, 40);
    case_end();
    expect_counter(CNT_MESSAGES, 6);
    expect_counter(CNT_MISSING_MESSAGES, 0);
    expect_stream(8, 0, '{77, 0, 5, 1, 9, 2}, "unordered");

    case_begin("restart by a TSN far below, with parked chunks");
    tx.send_init(10, 32'h2000_0000);
    tx.send_data(10, 32'h2000_0000, 0, 0, 40);
    for (int i = 2; i <= 4; i++)
      tx.send_data(10, 32'h2000_0000 + 32'(i), 0, i, 40);
    tx.send_data(10, 32'h1000_0000, 0, 9, 40);
    case_end();
    expect_counter(CNT_ARMS, 2);
    expect_counter(CNT_ARM_DISCARDS, 3);
    expect_stream(10, 0, '{0, 9}, "restart");

    case_begin("SACK rules");
    tx.send_sack(12, 32'd500);
    tx.send_data(13, 32'd400, 0, 0, 40);
    tx.send_init(12, 32'd100);
    tx.send_data(12, 32'd100, 0, 0, 40);
    tx.send_sack(13, 32'd99);
    tx.send_sack(13, 32'd100 + 32'h8000_0000);
    tx.send_data(12, 32'd101, 0, 1, 40);
    tx.send_data(12, 32'd103, 0, 3, 40);
    tx.send_sack(13, 32'd101 + 32'h7FFF_FFFF);
    tx.send_data(12, 32'd102 + 32'h7FFF_FFFF, 0, 4, 40);
    case_end();
    expect_counter(CNT_SACK_CHUNKS, 4);
    expect_counter(CNT_MISSING_MESSAGES, 1);
    expect_stream(12, 0, '{0, 1, 3, 4}, "SACK rules");
    expect_stream(13, 0, ssn_range(0, 0), "SACK to an unarmed context");

    case_begin("advance over several bitmap words");
    tx.send_init(14, 32'd61);
    for (int t = 62; t <= 180; t++)
      tx.send_data(14, 32'(t), 0, t - 60, 4, SINGLE, 0);
    tx.send_data(14, 32'd61, 0, 1, 4);
    case_end();
    expect_counter(CNT_PARKED, 119);
    expect_stream(14, 0, ssn_range(1, 120), "walk");

    case_begin("window operations back to back");
    window_burst(16, 32'd900);
    window_burst(18, 32'hFFFF_FFFC);
    case_end();
    expect_counter(CNT_PARKED, 6);
    expect_counter(CNT_DUPLICATES, 4);

    // Every context's record is loaded from its own flops here, since the contexts take turns.
    // TSNs around 0x300 keep bit 9 of the expected next TSN set.
    case_begin("three-fragment messages over every context in turn");
    for (int c = 0; c < num_ctx; c++)
      tx.send_init(c, fragment_base(c), 0);
    for (int f = 0; f < 3; f++) begin
      bit [7:0] flags;
      flags = f == 0 ? FLAG_B : f == 2 ? FLAG_E : MIDDLE;
      for (int c = 0; c < num_ctx; c++)
        tx.send_data(c, fragment_base(c) + 32'(f), 1, 7, 40, flags, 0);
    end
    case_end();
    expect_counter(CNT_BROKEN, 0);
    expect_counter(CNT_MESSAGES, num_ctx);

    // An in-order chunk at bit 63 of its word hands a walk to the next word, which is set up to a
    // hole. The odd hole positions reach every stage of the run search, and the retransmission
    // that fills the hole is lost if the walk went past it.
    case_begin("walk into the next word up to a hole");
    begin
      bit [31:0] cum;
      cum = 32'h0004_0000 + 32'd62;
      tx.send_init(20, cum + 32'd1);
      for (int hole = 1; hole < 64; hole += 2) begin
        packet_t p;
        p = new(20, rng);
        for (int t = 2; t <= hole + 1; t++)
          add_single(p, 20, cum + 32'(t), 32'h0004_0000);
        tx.send(p, 0);
        tx.send(single_packet(20, cum + 32'd1, 32'h0004_0000), 0);
        tx.send(single_packet(20, cum + 32'(hole + 2), 32'h0004_0000), 8);
        tx.send_sack(21, cum + 32'd64, 8);
        cum += 32'd64;
      end
    end
    case_end();
    expect_counter(CNT_PARKED, 1024);

    // A SACK a quarter of the TSN space ahead must move the window at once.
    case_begin("SACK far beyond the window");
    tx.send_init(22, 32'd5000);
    tx.send_data(22, 32'd5000, 0, 0, 40);
    tx.send_data(22, 32'd5002, 0, 2, 40, SINGLE, 40);
    tx.send_sack(23, 32'd5000 + 32'h4000_0000, 40);
    tx.send_data(22, 32'd5001 + 32'h4000_0000, 0, 3, 40);
    case_end();
    expect_stream(22, 0, '{0, 2, 3}, "far SACK");
  endtask

  function automatic bit [31:0] fragment_base(int ctx);
    return 32'h0000_0300 + 32'(ctx) * 32'h0001_0000;
  endfunction

  // single-chunk message with four bytes of user data and its offset from base as SSN
  function automatic void add_single(packet_t p, int ctx, bit [31:0] tsn, bit [31:0] base);
    p.add_data(tsn, 16'd0, 16'(tsn - base), tx.ppid_of(ctx, tsn), SINGLE, tx.payload(ctx, tsn, 4));
  endfunction

  function automatic packet_t single_packet(int ctx, bit [31:0] tsn, bit [31:0] base);
    packet_t p;
    p = new(ctx, rng);
    add_single(p, ctx, tsn, base);
    return p;
  endfunction

  //-------------------------------------------------------------------------------------
  // cumulative-TSN jumps that alias in 12 bits

  // Two parked fragments open a message behind a hole (B at cum + 255, middle at cum + 256),
  // the cumulative TSN jumps to cum + jump by a SACK or a slide, and the E fragment follows
  // right above it. A jump of 256 + k x 4,096 ends on the middle fragment's TSN in the low
  // 12 bits, yet it passes TSNs without a chunk, and the E fragment must break the message.
  task automatic jump_case(string name, int ctx, bit [31:0] cum, int jump, bit slide);
    bit [31:0] top;
    string ssns;
    int messages;
    top = cum + 32'(jump);

    // A case that failed leaves the BROKEN interrupt bit set in the model alone, so every case
    // starts with IRQ_STATUS clear.
    reg_write(REG_IRQ_STATUS, 32'hF);
    case_begin(name);
    tx.send_init(ctx, cum + 32'd1);
    tx.send_data(ctx, cum + 32'd255, 0, 0, 40, FLAG_B);
    tx.send_data(ctx, cum + 32'd256, 0, 0, 40, MIDDLE);

    // the jump
    if (slide)
      tx.send_data(ctx, top + 32'd256, 1, 0, 40);
    else
      tx.send_sack(ctx ^ 1, top);

    // next fragment, then a message behind it on the same stream
    tx.send_data(ctx, top + 32'd1, 0, 0, 40, FLAG_E);
    tx.send_data(ctx, top + 32'd2, 0, 1, 40);
    if (slide)
      tx.send_sack(ctx ^ 1, top + 32'd255);
    case_end();

    // outcome
    ssns = "";
    foreach (delivered_ssn[ctx * 8][i])
      ssns = {ssns, $sformatf(" %0d", delivered_ssn[ctx * 8][i])};
    $display("  BROKEN %0d, MESSAGES %0d, SLIDES %0d, ctx %0d sid 0 delivered ssn%s",
             counter_value[CNT_BROKEN], counter_value[CNT_MESSAGES], counter_value[CNT_SLIDES],
             ctx, ssns);
    messages = slide ? 2 : 1;
    if (jump == 256) begin
      expect_counter(CNT_BROKEN, 0);
      expect_stream(ctx, 0, ssn_range(0, 1), "after the jump");
      messages++;
    end else begin
      expect_counter_between(CNT_BROKEN, 1, 2);
      expect_stream(ctx, 0, ssn_range(1, 1), "after the jump");
    end
    expect_counter(CNT_MESSAGES, messages);
    expect_counter(CNT_SLIDES, slide ? 1 : 0);
    if (slide)
      expect_stream(ctx, 1, ssn_range(0, 0), "beyond the window");
  endtask

  task automatic test_tsn_alias();
    power_on();
    jump_case("jump of 256 + 4,096 by a SACK", 0, 32'h0001_2F3F, 256 + 4096, 1'b0);
    jump_case("jump of 256 + 8,192 by a SACK across the TSN wrap", 2, 32'hFFFF_EFFF, 256 + 8192,
              1'b0);
    jump_case("jump of 256 + 4,096 by a slide", 4, 32'h00A0_00FF, 256 + 4096, 1'b1);

    // the same traffic where the 12-bit compare is not fooled
    jump_case("jump of exactly 256", 6, 32'h0000_0A00, 256, 1'b0);
    jump_case("jump of 256 + 4,097", 8, 32'h0003_0000, 256 + 4097, 1'b0);
  endtask

  //-------------------------------------------------------------------------------------
  // back-pressure and a full buffer

  task automatic test_backpressure();
    power_on();

    case_begin("DR-4 parked run behind a stalled egress");
    set_limits(1023, 47, 16);
    tx.default_gap = 40;
    out_hold = 1'b1;
    tx.send_init(0, 32'd1001);
    for (int t = 1002; t <= 1012; t++)
      tx.send_data(0, 32'(t), 0, t - 1001, 1452);
    wait_ingress();
    tick(100);
    check_free();
    tx.send_data(0, 32'd1001, 0, 0, 1452);
    wait_ingress();
    tick(300);
    out_hold = 1'b0;
    case_end();
    expect_counter(CNT_PARKED, 10);
    expect_counter(CNT_PARK_DROPS, 1);
    expect_counter(CNT_BUFFER_FULL, 0);
    expect_counter(CNT_MESSAGES, 11);
    expect_stream(0, 0, ssn_range(0, 10), "DR-4 behind a stalled egress");

    case_begin("PARK_LIMIT and RESERVE");
    set_limits(128, 47, 16);
    tx.send_init(2, 32'd1);
    for (int t = 2; t <= 5; t++)
      tx.send_data(2, 32'(t), 0, t - 1, 1452);
    set_limits(1023, 400, 16);
    tx.send_init(4, 32'd1);
    tx.send_data(4, 32'd2, 0, 1, 1452);
    tx.send_data(4, 32'd3, 0, 2, 24);
    tx.send_sack(3, 32'd1);
    tx.send_sack(5, 32'd1);
    case_end();
    expect_counter(CNT_PARKED, 3);
    expect_counter(CNT_PARK_DROPS, 3);
    expect_stream(2, 0, ssn_range(1, 2), "PARK_LIMIT");
    expect_stream(4, 0, ssn_range(2, 2), "RESERVE");
    set_limits(128, 47, 16);
    tx.default_gap = 0;

    // the model follows every rule, but cannot tell which chunks found cells
    case_begin("sustained traffic into a slow egress");
    out_ready_percent = 30;
    tx.send_inits(0, 8);
    tx.plan_traffic(0, 8, 90, 24, 2000, 5);
    tx.send_backlogs(0, 8, 1'b0, 15);
    wait_ingress();
    out_ready_percent = 100;
    drain();
    read_counters();
    $display("  BUFFER_FULL %0d, PARK_DROPS %0d, %0d storage decisions left open",
             counter_value[CNT_BUFFER_FULL], counter_value[CNT_PARK_DROPS],
             model.uncertain - uncertain_at_start);
    if (counter_value[CNT_BUFFER_FULL] == 0)
      fail("a slow egress never filled the buffer");
    tx.send_inits(0, 8);
    case_end(1'b0);

    case_begin("traffic after the overload");
    tx.send_inits(8, 4);
    tx.plan_traffic(8, 4, 30, 24, 2000, 5);
    tx.send_backlogs(8, 4, 1'b0, 10);
    case_end();
  endtask

  //-------------------------------------------------------------------------------------
  // malformed input, register rules, counters and interrupts

  task automatic test_errors();
    bit [31:0] value;
    bit [1:0] response;
    bit done;
    int unmapped [6];
    power_on();

    case_begin("register map");
    check_reset_values();
    reg_write(REG_GAP_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(REG_GAP_TIMEOUT, 32'h00FF_FFFF, 32'h00FF_FFFF, "GAP_TIMEOUT");
    reg_write(REG_GAP_TIMEOUT, 32'h1_0000);
    reg_write(REG_PARK_LIMIT, 32'hFFFF_FFFF);
    expect_register(REG_PARK_LIMIT, 32'h3FF, 32'h3FF, "PARK_LIMIT");
    reg_write(REG_RESERVE, 32'hFFFF_FFFF);
    expect_register(REG_RESERVE, 32'h3FF, 32'h3FF, "RESERVE");
    reg_write(REG_WALK_LIMIT, 32'hFFFF_FFFF);
    expect_register(REG_WALK_LIMIT, 32'hFF, 32'hFF, "WALK_LIMIT");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    expect_register(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    set_limits(128, 47, 16);

    // read-only and unmapped addresses
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_NUM_CTX, 32'h0);
    reg_write(REG_COUNTERS, 32'hFFFF);
    reg_write(REG_COUNTERS + 12'h50, 32'hFFFF);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    expect_register(REG_NUM_CTX, '1, num_ctx, "NUM_CTX after a write");
    expect_register(REG_COUNTERS, '1, 0, "PACKETS after a write");
    expect_register(REG_COUNTERS + 12'h50, '1, 0, "ARMS after a write");
    expect_register(REG_STATUS, 32'h03FF_0001, 32'h0200_0001, "STATUS after a write");
    expect_register(REG_CONTROL, '1, 0, "CONTROL");
    unmapped = '{12'h028, 12'h0FC, 12'h154, 12'h200, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(12'(unmapped[i]), 32'hFFFF_FFFF);
      expect_register(12'(unmapped[i]), '1, 0, $sformatf("unmapped %h", unmapped[i]));
    end
    expect_register(REG_PARK_LIMIT, 32'h3FF, 128, "PARK_LIMIT after unmapped writes");
    expect_register(REG_RESERVE, 32'h3FF, 47, "RESERVE after unmapped writes");
    expect_register(REG_WALK_LIMIT, 32'hFF, 16, "WALK_LIMIT after unmapped writes");
    expect_register(REG_GAP_TIMEOUT, 32'h00FF_FFFF, 32'h1_0000, "GAP_TIMEOUT after unmapped writes");
    expect_register(REG_IRQ_ENABLE, 32'hF, 0, "IRQ_ENABLE after unmapped writes");

    // protection bits and byte strobes change nothing
    axi_write(REG_PARK_LIMIT, 32'h155, response, done, 3'b111, 4'b0001);
    if (!done || response != RESP_OKAY)
      fail("write with awprot 7 not answered OKAY");
    axi_read(REG_PARK_LIMIT, value, response, done, 3'b111);
    if (!done || response != RESP_OKAY || value[9:0] != 10'h155)
      fail($sformatf("read with arprot 7: response %b value %h", response, value));
    axi_write(REG_PARK_LIMIT, 32'h0AA, response, done, 3'b010, 4'b0000);
    expect_register(REG_PARK_LIMIT, 32'h3FF, 32'h0AA, "PARK_LIMIT written with no strobes");

    // a write and a read in one cycle, where the write goes first
    fork
      reg_write(REG_WALK_LIMIT, 32'h21);
      begin
        bit [31:0] seen;
        reg_read(REG_WALK_LIMIT, seen);
        if (seen[7:0] != 8'h21)
          fail($sformatf("read beside a write returned %h", seen));
      end
    join
    set_limits(128, 47, 16);
    case_end();

    case_begin("malformed and truncated packets");
    tx.send_init(0, 32'd100);
    begin
      packet_t p;
      p = new(0, rng);
      p.cut(8);
      tx.send(p);
      p = new(0, rng);
      tx.send(p);
      p = new(0, rng);
      p.put8(8'h01);
      p.put8(8'h02);
      p.put8(8'h03);
      tx.send(p);
      p = new(0, rng);
      p.add_raw(CHUNK_DATA, SINGLE, 16'd15, 11);
      p.add_data(32'd100, 16'd0, 16'd0, 32'h1, SINGLE, tx.payload(0, 32'd100, 40));
      tx.send(p);
      p = new(0, rng);
      p.add_raw(CHUNK_INIT, 8'h0, 16'd19, 15);
      tx.send(p);
      p = new(0, rng);
      p.add_raw(CHUNK_SACK, 8'h0, 16'd15, 11);
      tx.send(p);
      p = new(0, rng);
      p.add_raw(CHUNK_HEARTBEAT, 8'h0, 16'd3, 0);
      tx.send(p);
      p = new(0, rng);
      p.add_raw(CHUNK_SHUTDOWN, 8'h0, 16'd0, 4);
      tx.send(p);
    end
    tx.send_truncated(0, 32'd100, 0, 0, 100, 50);
    tx.send_data(0, 32'd100, 0, 0, 100);
    tx.send_truncated(2, 32'd900, 0, 0, 100, 50);
    tx.send_data(2, 32'd5000, 0, 0, 60);
    begin
      packet_t p;
      p = new(1, rng);
      p.add_sack(32'd200);
      p.cut(12 + 10);
      tx.send(p);
      p = new(4, rng);
      p.add_init(32'd700);
      p.cut(12 + 18);
      tx.send(p);
    end
    tx.send_data(4, 32'd3000, 0, 0, 60);
    tx.send_data(0, 32'd101, 0, 1, 60);
    tx.send_stray_beat(6'd0);
    tx.send_stray_beat(6'd4);
    tx.send_data(0, 32'd102, 0, 2, 60);

    // an in_first inside an open packet ends it, whole or with its last chunk cut
    begin
      packet_t p;
      p = tx.data_packet(0, 32'd103, 0, 3, 20);
      tx.send(p, 0, 1'b0, 1'b0, 1'b1);
      tx.send_data(0, 32'd104, 0, 4, 60, SINGLE, 0);
      p = tx.data_packet(0, 32'd105, 0, 5, 100);
      p.cut(48);
      tx.send(p, 0, 1'b0, 1'b0, 1'b1);
      tx.send_data(0, 32'd105, 0, 5, 60);
    end
    case_end();
    expect_counter(CNT_MALFORMED, 11);
    expect_counter(CNT_TRUNCATED, 3);
    expect_counter(CNT_INIT_CHUNKS, 1);
    expect_counter(CNT_SACK_CHUNKS, 0);
    expect_counter(CNT_DATA_CHUNKS, 8);
    expect_counter(CNT_ARMS, 3);
    expect_stream(0, 0, ssn_range(0, 5), "malformed");
    expect_stream(2, 0, ssn_range(0, 0), "truncated on an unarmed context");
    expect_stream(4, 0, ssn_range(0, 0), "truncated INIT");

    case_begin("contexts, chunk forms and other chunk types");
    tx.send_data(num_ctx, 32'd1, 0, 0, 60);
    tx.send_data(63, 32'd1, 0, 0, 60);
    tx.send_init(6, 32'd1000);
    tx.send_data(6, 32'd1000, 0, 0, 60);
    tx.send_data(6, 32'd1001, 8, 1, 60);
    tx.send_data(6, 32'd1002, 0, 1, 60);
    tx.send_data(6, 32'd1003, 16'hFFFF, 2, 60);
    tx.send_data(6, 32'd1004, 0, 2, 0);
    tx.send_data(6, 32'd1005, 0, 2, 2048);
    tx.send_data(6, 32'd1006, 0, 2, 2047);
    tx.send_data(6, 32'd1007, 7, 0, 60);
    begin
      packet_t p;
      p = new(6, rng);
      p.add_raw(CHUNK_HEARTBEAT, 8'h0, 16'd9, 5);
      p.add_data(32'd1008, 16'd0, 16'd3, tx.ppid_of(6, 32'd1008), SINGLE, tx.payload(6, 32'd1008, 33));
      p.add_raw(CHUNK_SHUTDOWN, 8'h0, 16'd8, 4);
      p.add_raw(8'hC0, 8'hFF, 16'd4, 0);
      p.add_data(32'd1009, 16'd0, 16'd4, tx.ppid_of(6, 32'd1009), SINGLE, tx.payload(6, 32'd1009, 1));
      tx.send(p);
      p = new(8, rng);
      p.add_init(32'd40, 1'b1);
      tx.send(p);
      p = new(10, rng);
      p.add_init(32'd80, 1'b0, 8);
      tx.send(p);
      p = new(12, rng);
      p.add_data(32'd50, 16'd1, 16'd0, tx.ppid_of(12, 32'd50), SINGLE, tx.payload(12, 32'd50, 44));
      p.add_init(32'd900);
      p.add_data(32'd900, 16'd2, 16'd0, tx.ppid_of(12, 32'd900), SINGLE, tx.payload(12, 32'd900, 44));
      p.add_raw(CHUNK_HEARTBEAT, 8'h0, 16'd5, 1);
      p.put8(8'h77);
      p.put8(8'h77);
      tx.send(p);
    end
    tx.send_data(8, 32'd40, 0, 0, 60);
    tx.send_data(10, 32'd80, 0, 0, 60);
    case_end();
    expect_counter(CNT_BAD_CONTEXT, 2);
    expect_counter(CNT_NO_STORE, 4);
    expect_counter(CNT_OTHER_CHUNKS, 4);
    expect_counter(CNT_PARKED, 0);
    expect_counter(CNT_ARMS, 5);
    expect_stream(6, 0, ssn_range(0, 4), "no-store chunks");
    expect_stream(6, 7, ssn_range(0, 0), "SID 7");

    case_begin("interrupts");
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    begin
      packet_t p;
      p = new(6, rng);
      p.cut(5);
      tx.send(p);
    end
    wait_irq(1'b1, "MALFORMED");
    expect_register(REG_IRQ_STATUS, 32'hF, 32'h4, "IRQ_STATUS after MALFORMED");
    reg_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'hF, 32'h4, "IRQ_STATUS after writing 0");
    reg_write(REG_IRQ_ENABLE, 32'hB);
    wait_irq(1'b0, "IRQ_ENABLE bit 2 cleared");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    wait_irq(1'b1, "IRQ_ENABLE bit 2 set");
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_irq(1'b0, "IRQ_STATUS bit 2 cleared");
    tx.send_data(6, 32'd1010, 0, 5, 60, FLAG_E);
    drain();
    wait_irq(1'b1, "BROKEN");
    expect_register(REG_IRQ_STATUS, 32'hF, 32'h1, "IRQ_STATUS after BROKEN");
    tx.send_data(6, 32'd1011, 0, 9, 60);
    drain();
    expect_register(REG_IRQ_STATUS, 32'hF, 32'h9, "IRQ_STATUS after MISSING_MESSAGES");
    reg_write(REG_IRQ_STATUS, 32'h9);
    wait_irq(1'b0, "IRQ_STATUS cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    case_end();
    expect_counter(CNT_BROKEN, 1);
    expect_counter(CNT_MISSING_MESSAGES, 4);

    counter_clear_race();
  endtask

  // CONTROL clears while packets arrive: events after the write response count, and
  // nothing from before the write was issued survives.
  task automatic counter_clear_race();
    longint before_issue;
    longint after_answer;
    longint total;
    case_begin("counter clear during traffic");
    tx.start_association(20, 32'd1);
    tx.send_init(20, 32'd1);
    drain();
    for (int i = 0; i < 60; i++)
      tx.send_data(20, 32'(1 + i), i % 8, i / 8, 24, SINGLE, 3);
    tick(150);
    before_issue = packets_accepted;
    reg_write(REG_CONTROL, 32'h1);
    after_answer = packets_accepted;
    drain();
    total = packets_accepted;
    reg_read(REG_COUNTERS + 12'(4 * CNT_PACKETS), counter_value[CNT_PACKETS]);
    // one packet of margin for the counting pipeline behind in_ready
    if (longint'(counter_value[CNT_PACKETS]) > total - before_issue + 1
        || longint'(counter_value[CNT_PACKETS]) < total - after_answer)
      fail($sformatf("PACKETS is %0d after a clear, expected %0d to %0d",
                     counter_value[CNT_PACKETS], total - after_answer, total - before_issue));
    clear_counters();
    case_end();
  endtask

  //-------------------------------------------------------------------------------------
  // random loss, duplication and reordering before the tap, with SACKs

  typedef struct {
    chunk_t chunk;
    int key;
  } arrival_t;

  task automatic test_random();
    int contexts;
    arrival_t arrivals [64][$];
    int receive_key [64][$];
    bit [31:0] first_tsn [64];
    int emitted_key [64];
    int ctx;
    power_on();
    contexts = 8;

    case_begin("random loss, duplication and reordering");
    reg_write(REG_GAP_TIMEOUT, 32'h0);
    set_limits(400, 47, 255);
    for (int c = 0; c < contexts; c++) begin
      tx.start_association(c, rng.next());
      tx.send_init(c, tx.next_tsn[c]);
      first_tsn[c] = tx.next_tsn[c];
      for (int m = 0; m < 40; m++)
        tx.add_message(c, rng.range(0, 3), rng.range(1, 500), rng.range(60, 250),
                    rng.chance(5));
    end
    drain();

    // When each chunk reaches the tap and the receiver, as sort keys
    for (int c = 0; c < contexts; c++) begin
      int index;
      index = 0;
      foreach (tx.backlog[c][i]) begin
        arrival_t a;
        int key;
        key = 10 * i;
        a.chunk = tx.backlog[c][i];
        if (rng.chance(4)) begin
          receive_key[c].push_back(key);
        end else begin
          if (rng.chance(6))
            key += 10 * rng.range(3, 12) + 5;
          else if (rng.chance(12))
            key += 15;
          a.key = key;
          arrivals[c].push_back(a);
          receive_key[c].push_back(key);
          if (rng.chance(5)) begin
            a.key = key + 10 * rng.range(1, 15) + 3;
            arrivals[c].push_back(a);
          end
        end
      end
      for (int i = 1; i < arrivals[c].size(); i++)
        for (int j = i; j > 0 && arrivals[c][j - 1].key > arrivals[c][j].key; j--) begin
          arrival_t swap;
          swap = arrivals[c][j];
          arrivals[c][j] = arrivals[c][j - 1];
          arrivals[c][j - 1] = swap;
        end
      tx.backlog[c].delete();
      emitted_key[c] = -1;
    end

    // Interleave the contexts, some packets carrying a SACK for the opposite direction
    forever begin
      packet_t p;
      int taken;
      bit any;
      any = 1'b0;
      for (int c = 0; c < contexts; c++)
        if (arrivals[c].size() > 0)
          any = 1'b1;
      if (!any)
        break;
      ctx = rng.range(0, contexts - 1);
      if (arrivals[ctx].size() == 0)
        continue;
      p = new(ctx, rng);
      if (rng.chance(40))
        p.add_sack(receiver_ack(first_tsn[ctx ^ 1], receive_key[ctx ^ 1], emitted_key[ctx ^ 1]));
      taken = 0;
      while (arrivals[ctx].size() > 0 && taken < rng.range(1, 4)
             && p.bytes.size() + arrivals[ctx][0].chunk.wire_bytes() <= 1480) begin
        emitted_key[ctx] = arrivals[ctx][0].key;
        p.add_chunk(arrivals[ctx].pop_front().chunk);
        taken++;
      end
      tx.send(p, rng.chance(20) ? rng.range(1, 6) : 0);
      if (tx.beats.size() > 3000)
        wait_ingress_below(1000);
    end

    // final SACKs retire every hole
    for (int c = 0; c < contexts; c++)
      tx.send_sack(c ^ 1, tx.next_tsn[c] - 1);
    case_end(1'b0);
    $display("  %0d duplicates, %0d parked, %0d broken, %0d messages, %0d missing, %0d open decisions",
             counter_value[CNT_DUPLICATES], counter_value[CNT_PARKED], counter_value[CNT_BROKEN],
             counter_value[CNT_MESSAGES], counter_value[CNT_MISSING_MESSAGES],
             model.uncertain - uncertain_at_start);
  endtask

  // cumulative TSN that the receiver of ctx has seen by the given arrival key
  function automatic bit [31:0] receiver_ack(bit [31:0] first, int_queue_t keys, int emitted);
    int count;
    count = 0;
    while (count < keys.size() && keys[count] <= emitted)
      count++;
    return first + 32'(count) - 1;
  endfunction

  // run
  initial begin
    errors = 0;
    cycle = 0;
    case_name = "setup";
    case_errors = 0;
    flush_request = 1'b0;
    packets_accepted = 0;
    latency_armed = 1'b0;
    latency_start = 0;
    latency_result = -1;
    first_beat_armed = 1'b0;
    first_beat_result = -1;
    out_ready_percent = 100;
    out_hold = 1'b0;
    hold_after_header = 1'b0;
    in_message = 1'b0;
    delivered_total = 0;
    delivered_since_clear = 0;
    egress_idle = 0;
    core_initialising = 1'b1;
    previous_rst_n = 1'b0;
    core_release_cycle = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    ar_handshakes = 0;
    writes_outstanding = 0;
    reads_outstanding = 0;
    address_pending = 0;
    data_pending = 0;
    b_hold_valid = 1'b0;
    b_hold_resp = '0;
    r_hold_valid = 1'b0;
    r_hold = '0;
    aclk_since_core_fall = 0;
    previous_aclk_rst_n = 1'b0;
    axi_outputs_before = '0;
    axi_outputs_known = 1'b0;
    background_done = 1'b0;
    background_answered = 1'b0;
    background_response = '0;
    background_value = '0;
    uncertain_at_start = 0;
    measure_reset();

    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_ctx = '0;
    out_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed));
    ready_rng = new(64'(seed) + 64'd77);
    tx = new(rng);
    num_ctx = 0;
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":      test_workload();
      "small_chunks":  test_small_chunks();
      "core_reset":    test_core_reset();
      "axi_reset":     test_axi_reset();
      "reset_both":    test_reset_both();
      "review_a":      begin
        test_review_a();
        test_tsn_alias();
      end
      "review_b":      test_review_b();
      "second_review": test_second_review();
      "model_cases":   test_model_cases();
      "backpressure":  test_backpressure();
      "errors":        test_errors();
      "random":        test_random();
      "tsn_alias":     test_tsn_alias();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may leave once the model has run dry
    case_name = "end";
    tick(200);
    if (in_message)
      fail("a message is still open at the egress");
    $display("%0d packets in, %0d messages out, %0d cycles", packets_accepted, delivered_total,
             cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #1.0;
    #(WATCHDOG_CYCLES * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
