// RM_IHPSG13_2P_512x16 with a read data register on each port
module sram_2p_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_wdata,
  output logic [15:0] b_rdata
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        a_rdata_clk;
  logic        b_rdata_clk;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable & ~test_mode),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable & ~test_mode),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // read data registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_pending <= 1'b0;
      b_read_pending <= 1'b0;
    end else begin
      a_read_pending <= a_enable & ~a_write & ~test_mode;
      b_read_pending <= b_enable & ~b_write & ~test_mode;
    end
  end

  clock_gate u_a_rdata_gate (
    .clk       (clk),
    .enable    (a_read_pending),
    .test_mode (test_mode),
    .gated_clk (a_rdata_clk)
  );

  clock_gate u_b_rdata_gate (
    .clk       (clk),
    .enable    (b_read_pending),
    .test_mode (test_mode),
    .gated_clk (b_rdata_clk)
  );

  always_ff @(posedge a_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
    end else begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge b_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= b_dout;
    end
  end

endmodule
