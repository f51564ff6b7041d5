// Scan shift through every chain of the netlist, both clocks at 25 MHz
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int NUM_CHAINS = 8;
  localparam int MAX_BITS = 4096;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic [NUM_CHAINS-1:0] scan_in = '0;
  wire  [NUM_CHAINS-1:0] scan_out;

  // Shift mode with the functional inputs idle. The reset synchronizers are
  // bypassed in shift, so both resets stay high or they would clear the chains.
  biarritz_seq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       (64'd0),
    .in_keep       (8'd0),
    .in_first      (1'b0),
    .in_last       (1'b0),
    .in_ctx        (6'd0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_data      (),
    .out_keep      (),
    .out_first     (),
    .out_last      (),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) s_axi_aclk = ~s_axi_aclk;

  int length [NUM_CHAINS];
  int inverted [NUM_CHAINS];
  logic sent [NUM_CHAINS][MAX_BITS];
  logic [31:0] state [NUM_CHAINS];
  int errors [NUM_CHAINS];
  int first_error [NUM_CHAINS];
  int checked [NUM_CHAINS];
  int cycles;
  int failed;
  int value;
  string lengths;

  // xorshift32, one seed a chain
  function automatic logic [31:0] advance(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    cycles = 0;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      inverted[chain] = 0;
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        inverted[chain] = value;
      state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
      errors[chain] = 0;
      first_error[chain] = -1;
      checked[chain] = 0;
      if (length[chain] + 256 > cycles)
        cycles = length[chain] + 256;
    end
    if (cycles > MAX_BITS) begin
      $display("FAIL scan shift: %0d shift cycles exceed the bench's %0d", cycles, MAX_BITS);
      $finish;
    end

    // Bits go in on the falling edge. The bit sampled before rising edge k
    // must be the one sent before edge k - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
        state[chain] = advance(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    failed = 0;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at shift cycle %0d",
                 chain, length[chain], errors[chain], checked[chain], first_error[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits right", chain, length[chain], checked[chain]);
      end
    end
    lengths = $sformatf("%0d", length[0]);
    for (int chain = 1; chain < NUM_CHAINS; chain++)
      lengths = $sformatf("%s %0d", lengths, length[chain]);
    if (failed != 0)
      $display("FAIL scan shift: %0d of %0d chains lose bits (lengths %s)", failed, NUM_CHAINS, lengths);
    else
      $display("PASS scan shift: %0d chains of %s flops, %0d shift cycles", NUM_CHAINS, lengths, cycles);
    $finish;
  end

endmodule
