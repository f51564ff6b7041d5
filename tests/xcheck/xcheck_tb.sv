// Four-state reset check of the netlist: control outputs must be 0 or 1 after reset
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 4.275;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 700;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  wire        in_ready;
  wire        out_valid;
  wire [63:0] out_data;
  wire [7:0]  out_keep;
  wire        out_first;
  wire        out_last;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        irq;
  wire [7:0]  scan_out;

  // functional mode, every input idle
  biarritz_seq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (64'd0),
    .in_keep       (8'd0),
    .in_first      (1'b0),
    .in_last       (1'b0),
    .in_ctx        (6'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_first     (out_first),
    .out_last      (out_last),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // s_axi_aclk rises with every other rising edge of clk
  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #(CORE_HALF_NS);
    forever begin
      s_axi_aclk = ~s_axi_aclk;
      #(2 * CORE_HALF_NS);
    end
  end

  localparam int NUM_OUTPUTS = 14;
  string names [NUM_OUTPUTS];
  logic [7:0] values [NUM_OUTPUTS];
  int unknown_cycles [NUM_OUTPUTS];
  int first_output;
  int first_cycle;
  logic [7:0] first_value;
  int unknown_outputs;

  always_comb begin
    values[0] = {7'd0, in_ready};
    values[1] = {7'd0, out_valid};
    values[2] = {7'd0, out_first};
    values[3] = {7'd0, out_last};
    values[4] = out_keep;
    values[5] = {7'd0, irq};
    values[6] = {7'd0, s_axi_awready};
    values[7] = {7'd0, s_axi_wready};
    values[8] = {7'd0, s_axi_bvalid};
    values[9] = {6'd0, s_axi_bresp};
    values[10] = {7'd0, s_axi_arready};
    values[11] = {7'd0, s_axi_rvalid};
    values[12] = {6'd0, s_axi_rresp};
    values[13] = scan_out;
  end

  initial begin
    names = '{"in_ready", "out_valid", "out_first", "out_last", "out_keep", "irq",
              "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
              "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "scan_out"};
    for (int index = 0; index < NUM_OUTPUTS; index++)
      unknown_cycles[index] = 0;
    first_output = -1;
    first_cycle = -1;

    // Both resets are held for their minimum length, 16 clk cycles for rst_n
    // and 8 s_axi_aclk cycles for s_axi_aresetn, which is the same time.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < NUM_OUTPUTS; index++) begin
        if ((^values[index]) === 1'bx) begin
          unknown_cycles[index]++;
          if (first_output < 0) begin
            first_output = index;
            first_cycle = cycle;
            first_value = values[index];
          end
        end
      end
    end

    unknown_outputs = 0;
    for (int index = 0; index < NUM_OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        unknown_outputs++;
        $display("%s unknown in %0d of %0d cycles, %b at the end", names[index], unknown_cycles[index],
                 CHECK_CYCLES, values[index]);
      end
    end
    if (unknown_outputs != 0)
      $display("FAIL xcheck: %0d of %0d control outputs unknown after reset, first %s (%b) in cycle %0d",
               unknown_outputs, NUM_OUTPUTS, names[first_output], first_value, first_cycle);
    else
      $display("PASS xcheck: %0d control outputs known in each of %0d cycles after reset, in_ready %b, out_valid %b",
               NUM_OUTPUTS, CHECK_CYCLES, in_ready, out_valid);
    $finish;
  end

endmodule
