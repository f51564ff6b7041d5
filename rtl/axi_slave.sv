// AXI4-Lite slave on s_axi_aclk, handing one access at a time to csr in the core domain.
// An accepted access leaves in the req_* registers for exactly one AXI cycle, and the answer comes
// back on rsp_valid, which csr holds for two core cycles so that one AXI edge samples it. While the
// core is in reset or not ready we accept nothing and answer an access in flight with SLVERR.
// Every handshake output changes only on an s_axi_aclk edge, but for the clear by the AXI reset,
// which the master shares. The slave learns of a core reset through core_up, two plain flops, and
// csr enters its reset only after the last handshake that an offer made before then can complete.
module axi_slave (
  input  logic        s_axi_aclk,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        core_ready_raw,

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

  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        irq_level
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic core_up;
  logic busy;
  logic waiting;
  logic read_access;
  logic write_accept;
  logic write_pending;
  logic start_write;
  logic start_read;
  logic accepted;
  logic issue;
  logic answer_ok;
  logic answer_error;
  logic answer;
  logic request_clk;
  logic rdata_clk;

  sync_level #(
    .RESET_VALUE (1'b0)
  ) u_core_up_sync (
    .clk       (s_axi_aclk),
    .rst_n     (axi_rst_n),
    .level_in  (core_ready_raw),
    .level_out (core_up)
  );

  // accept, write first
  // An access is offered, with its ready high, for one cycle, and is accepted at the end of it. The
  // slave is busy from the offer to the end of the response, so a withdrawn offer frees it again.
  assign busy = write_accept || s_axi_arready || waiting || s_axi_bvalid || s_axi_rvalid;
  assign write_pending = s_axi_awvalid && s_axi_wvalid;
  assign start_write = !busy && core_up && write_pending;
  assign start_read = !busy && core_up && !write_pending && s_axi_arvalid;

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;

  // A ready is raised only after its valid was seen, and AXI holds valid until the handshake, so the
  // access is accepted at the end of every cycle with a ready high.
  assign accepted = write_accept || s_axi_arready;
  assign issue = accepted && core_up;

  // answer from csr, or SLVERR once the core is gone
  assign answer_ok = waiting && rsp_valid;
  assign answer_error = (waiting && !rsp_valid && !core_up) || (accepted && !core_up);
  assign answer = answer_ok || answer_error;

  // The readies are cleared asynchronously only by the AXI reset, which the master shares. After a
  // core reset they fall on an edge: the last offer is made at the edge before core_up falls.
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_accept <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      write_accept <= start_write;
      s_axi_arready <= start_read;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_access <= 1'b0;
      waiting <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      irq <= 1'b0;
    end else begin
      irq <= irq_level;

      if (start_write || start_read) begin
        read_access <= start_read;
      end

      if (issue) begin
        waiting <= 1'b1;
      end else if (answer) begin
        waiting <= 1'b0;
      end

      if (answer && !read_access) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= answer_ok ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (answer && read_access) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= answer_ok ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  clock_gate u_rdata_gate (
    .clk       (s_axi_aclk),
    .enable    (answer && read_access),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= answer_ok ? rsp_rdata : 32'd0;
    end
  end

  // handoff to csr
  // req_valid is cleared on the clock, not asynchronously, so it only ever changes on an AXI edge
  // and csr samples it on a timed path.
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  clock_gate u_request_gate (
    .clk       (s_axi_aclk),
    .enable    (accepted),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= write_accept;
    req_addr <= write_accept ? s_axi_awaddr : s_axi_araddr;
    req_wdata <= s_axi_wdata;
  end

endmodule
