// Payload store of four 512 x 64 banks, with word w of cell c kept in bank w at address c.
// A read always gets its bank in the cycle it asks, and its data comes out exactly five cycles later
// after the bank's address register, the macro, the wrapper's Q register, a transport register and
// the bank-select register. A write that meets a read on its bank waits in that bank's holding
// register and goes in at the bank's next cycle without a read.
module chunk_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [8:0]  wr_cell,
  input  logic [1:0]  wr_word,
  input  logic [63:0] wr_data,

  input  logic        rd_valid,
  input  logic [8:0]  rd_cell,
  input  logic [1:0]  rd_word,

  output logic        rd_data_valid,
  output logic [63:0] rd_data
);

  localparam int NUM_BANKS = 4;

  logic [NUM_BANKS-1:0] read_hit;
  logic [NUM_BANKS-1:0] write_hit;
  logic [NUM_BANKS-1:0] write_take;
  logic [NUM_BANKS-1:0] drain;
  logic [NUM_BANKS-1:0] direct;
  logic [NUM_BANKS-1:0] to_hold;

  logic [NUM_BANKS-1:0] hold_full;
  logic [NUM_BANKS-1:0] access_enable;
  logic [NUM_BANKS-1:0] access_write;
  logic [8:0]           bank_addr [NUM_BANKS];
  logic [63:0]          bank_wdata [NUM_BANKS];
  logic [63:0]          bank_rdata [NUM_BANKS];
  logic [NUM_BANKS-1:0] transport_valid;
  logic [63:0]          bank_offer [NUM_BANKS];

  logic [63:0]          selected;
  logic                 select_clk;

  // request decode
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_hit[bank] = rd_valid && (rd_word == bank[1:0]);
      write_hit[bank] = wr_valid && (wr_word == bank[1:0]);
    end
  end

  assign wr_ready = !(hold_full[wr_word] && read_hit[wr_word]);

  // bank schedule
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      write_take[bank] = write_hit[bank] && wr_ready;
      drain[bank] = hold_full[bank] && !read_hit[bank];
      direct[bank] = write_take[bank] && !hold_full[bank] && !read_hit[bank];
      to_hold[bank] = write_take[bank] && (hold_full[bank] || read_hit[bank]);
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank

    logic [8:0]  hold_cell;
    logic [63:0] hold_data;
    logic [8:0]  access_addr;
    logic [63:0] access_data;
    logic        macro_read;
    logic        q_valid;
    logic [63:0] transport;
    logic        address_clk;
    logic        data_clk;
    logic        hold_clk;
    logic        transport_clk;

    // holding register
    // A read of a word that still waits here returns the old word. No bypass is needed because the
    // egress reads a cell only once its message is committed, long after the cell's last write.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_full[bank] <= 1'b0;
      end else begin
        hold_full[bank] <= to_hold[bank] || (hold_full[bank] && read_hit[bank]);
      end
    end

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (to_hold[bank]),
      .test_mode (test_mode),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_cell <= wr_cell;
      hold_data <= wr_data;
    end

    // access register at the bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_enable[bank] <= 1'b0;
        access_write[bank] <= 1'b0;
      end else begin
        access_enable[bank] <= read_hit[bank] || drain[bank] || direct[bank];
        access_write[bank] <= !read_hit[bank] && (drain[bank] || direct[bank]);
      end
    end

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (read_hit[bank] || hold_full[bank] || write_hit[bank]),
      .test_mode (test_mode),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (read_hit[bank]) begin
        access_addr <= rd_cell;
      end else if (hold_full[bank]) begin
        access_addr <= hold_cell;
      end else begin
        access_addr <= wr_cell;
      end
    end

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (!read_hit[bank] && (hold_full[bank] || write_hit[bank])),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (hold_full[bank]) begin
        access_data <= hold_data;
      end else begin
        access_data <= wr_data;
      end
    end

    assign bank_addr[bank] = access_addr;
    assign bank_wdata[bank] = access_data;

    // read tracking
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_read <= 1'b0;
        q_valid <= 1'b0;
        transport_valid[bank] <= 1'b0;
      end else begin
        macro_read <= access_enable[bank] && !access_write[bank];
        q_valid <= macro_read;
        transport_valid[bank] <= q_valid;
      end
    end

    // transport register
    clock_gate u_transport_gate (
      .clk       (clk),
      .enable    (q_valid),
      .test_mode (test_mode),
      .gated_clk (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport <= bank_rdata[bank];
    end

    assign bank_offer[bank] = transport & {64{transport_valid[bank]}};

  end

  // banks
  sram_1p_512x64 u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (access_enable[0]),
    .write     (access_write[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wdata[0]),
    .wmask     ({64{1'b1}}),
    .rdata     (bank_rdata[0])
  );

  sram_1p_512x64 u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (access_enable[1]),
    .write     (access_write[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wdata[1]),
    .wmask     ({64{1'b1}}),
    .rdata     (bank_rdata[1])
  );

  sram_1p_512x64 u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (access_enable[2]),
    .write     (access_write[2]),
    .addr      (bank_addr[2]),
    .wdata     (bank_wdata[2]),
    .wmask     ({64{1'b1}}),
    .rdata     (bank_rdata[2])
  );

  sram_1p_512x64 u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (access_enable[3]),
    .write     (access_write[3]),
    .addr      (bank_addr[3]),
    .wdata     (bank_wdata[3]),
    .wmask     ({64{1'b1}}),
    .rdata     (bank_rdata[3])
  );

  // bank select
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      selected = selected | bank_offer[bank];
    end
  end

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (|transport_valid),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= |transport_valid;
    end
  end

endmodule
