// Smoke test of link_table against a model of the free list and the links
module tb_link_table;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       init_done;
  logic       pop_valid;
  logic       pop_ready = 1'b0;
  logic [8:0] pop_cell;
  logic [9:0] free_count;
  logic       link_wr_valid [2];
  logic       link_wr_ready [2];
  logic [8:0] link_wr_cell [2];
  logic [8:0] link_wr_next [2];
  logic       walk_valid = 1'b0;
  logic [8:0] walk_cell = '0;
  logic [8:0] walk_next;
  logic       walk_next_valid;
  logic       free_valid [2];
  logic       free_ready [2];
  logic [8:0] free_first [2];
  logic [8:0] free_last [2];
  logic [9:0] free_cells [2];

  link_table dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .init_done           (init_done),
    .pop_valid           (pop_valid),
    .pop_ready           (pop_ready),
    .pop_cell            (pop_cell),
    .free_count          (free_count),
    .link_wr_valid       (link_wr_valid[0]),
    .link_wr_ready       (link_wr_ready[0]),
    .link_wr_cell        (link_wr_cell[0]),
    .link_wr_next        (link_wr_next[0]),
    .queue_link_wr_valid (link_wr_valid[1]),
    .queue_link_wr_ready (link_wr_ready[1]),
    .queue_link_wr_cell  (link_wr_cell[1]),
    .queue_link_wr_next  (link_wr_next[1]),
    .walk_valid          (walk_valid),
    .walk_cell           (walk_cell),
    .walk_next           (walk_next),
    .walk_next_valid     (walk_next_valid),
    .free_valid          (free_valid[0]),
    .free_ready          (free_ready[0]),
    .free_first          (free_first[0]),
    .free_last           (free_last[0]),
    .free_cells          (free_cells[0]),
    .egress_free_valid   (free_valid[1]),
    .egress_free_ready   (free_ready[1]),
    .egress_free_first   (free_first[1]),
    .egress_free_last    (free_last[1]),
    .egress_free_cells   (free_cells[1])
  );

  always #5 clk = ~clk;

  typedef enum int {
    POP_NONE,
    POP_ALL,
    POP_RANDOM,
    POP_EVERY_FOURTH
  } pop_mode_t;

  typedef enum int {
    BUILD_IDLE,
    BUILD_LINKING,
    BUILD_FREEING
  } build_state_t;

  // model
  int free_list [$];
  int links [512];
  int tail = 511;
  int pool [$];
  int walk_expect [int];

  // chain builders: port 0 is the assembler pair, port 1 the queue and egress pair
  build_state_t build_state [2];
  int           chain [2][$];
  int           link_step [2];
  int           build_percent = 0;
  int           min_chain = 1;
  int           max_chain = 4;

  pop_mode_t pop_mode = POP_NONE;
  int        walk_percent = 0;

  int cycle = 0;
  int errors = 0;
  int pops = 0;
  int pop_misses = 0;
  int link_writes [2];
  int splices [2];
  int walks_checked = 0;
  int init_cycles = 0;

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // checks, model update and drivers in one process, so the model is never read half updated
  always @(posedge clk) begin
    if (rst_n) begin
      if (!init_done) begin
        init_cycles++;
        if (pop_valid || free_ready[0] || free_ready[1] || link_wr_ready[0] || link_wr_ready[1]) begin
          error("handshake offered before init_done");
        end
      end

      if (free_count !== 10'(free_list.size())) begin
        error($sformatf("free_count %0d, model %0d", free_count, free_list.size()));
      end

      if (pop_valid && free_list.size() < 2) begin
        error("pop offered with one free cell left");
      end

      if (walk_next_valid !== (walk_expect.exists(cycle) ? 1'b1 : 1'b0)) begin
        error("walk_next_valid out of place");
      end else if (walk_next_valid) begin
        walks_checked++;
        if (walk_next !== 9'(walk_expect[cycle])) begin
          error($sformatf("walk_next %0d, expected %0d", walk_next, walk_expect[cycle]));
        end
      end

      if (link_wr_valid[0] && link_wr_ready[0] && link_wr_valid[1] && link_wr_ready[1]) begin
        error("two link writes in one cycle");
      end
      if (free_valid[0] && free_ready[0] && free_valid[1] && free_ready[1]) begin
        error("two splices in one cycle");
      end
      if (walk_valid && (free_ready[0] || free_ready[1])) begin
        error("splice offered in a walk cycle");
      end

      if (walk_valid) begin
        walk_expect[cycle + 2] = links[walk_cell];
      end

      if (pop_mode == POP_EVERY_FOURTH && pop_ready && !pop_valid) begin
        pop_misses++;
      end

      if (pop_valid && pop_ready) begin
        if (pop_cell !== 9'(free_list[0])) begin
          error($sformatf("popped %0d, expected %0d", pop_cell, free_list[0]));
        end
        pool.push_back(free_list.pop_front());
        pops++;
      end

      for (int port = 0; port < 2; port++) begin
        if (link_wr_valid[port] && link_wr_ready[port]) begin
          links[link_wr_cell[port]] = link_wr_next[port];
          link_writes[port]++;
          link_step[port]++;
        end
        if (free_valid[port] && free_ready[port]) begin
          links[tail] = chain[port][0];
          tail = chain[port][chain[port].size() - 1];
          foreach (chain[port][index]) begin
            free_list.push_back(chain[port][index]);
          end
          chain[port].delete();
          build_state[port] = BUILD_IDLE;
          splices[port]++;
        end
      end

      cycle++;

      // drive the next cycle
      for (int port = 0; port < 2; port++) begin
        if (build_state[port] == BUILD_IDLE && pool.size() >= min_chain && $urandom_range(99) < build_percent) begin
          int length;
          length = $urandom_range(min_chain, max_chain < pool.size() ? max_chain : pool.size());
          for (int index = 0; index < length; index++) begin
            int pick;
            pick = $urandom_range(pool.size() - 1);
            chain[port].push_back(pool[pick]);
            pool.delete(pick);
          end
          link_step[port] = 0;
          build_state[port] = BUILD_LINKING;
        end

        if (build_state[port] == BUILD_LINKING && link_step[port] >= chain[port].size() - 1) begin
          build_state[port] = BUILD_FREEING;
        end

        link_wr_valid[port] <= build_state[port] == BUILD_LINKING;
        free_valid[port] <= build_state[port] == BUILD_FREEING;
        if (build_state[port] == BUILD_LINKING) begin
          link_wr_cell[port] <= 9'(chain[port][link_step[port]]);
          link_wr_next[port] <= 9'(chain[port][link_step[port] + 1]);
        end
        if (build_state[port] == BUILD_FREEING) begin
          free_first[port] <= 9'(chain[port][0]);
          free_last[port] <= 9'(chain[port][chain[port].size() - 1]);
          free_cells[port] <= 10'(chain[port].size());
        end
      end

      case (pop_mode)
        POP_ALL:          pop_ready <= 1'b1;
        POP_RANDOM:       pop_ready <= $urandom_range(1) == 1;
        POP_EVERY_FOURTH: pop_ready <= (cycle % 4) == 3;
        default:          pop_ready <= 1'b0;
      endcase

      if (pool.size() > 0 && $urandom_range(99) < walk_percent) begin
        walk_valid <= 1'b1;
        walk_cell <= 9'(pool[$urandom_range(pool.size() - 1)]);
      end else begin
        walk_valid <= 1'b0;
      end
    end
  end

  task automatic idle(input int cycles);
    pop_mode = POP_NONE;
    build_percent = 0;
    walk_percent = 0;
    while (build_state[0] != BUILD_IDLE || build_state[1] != BUILD_IDLE) begin
      @(posedge clk);
    end
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int pops_before;
    int writes_before [2];

    for (int index = 0; index < 512; index++) begin
      free_list.push_back(index);
      links[index] = (index + 1) % 512;
    end
    for (int port = 0; port < 2; port++) begin
      build_state[port] = BUILD_IDLE;
      link_wr_valid[port] = 1'b0;
      link_wr_cell[port] = '0;
      link_wr_next[port] = '0;
      free_valid[port] = 1'b0;
      free_first[port] = '0;
      free_last[port] = '0;
      free_cells[port] = '0;
      link_writes[port] = 0;
      splices[port] = 0;
    end

    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (init_done);
    if (init_cycles > 520) begin
      error($sformatf("initialisation took %0d cycles", init_cycles));
    end
    idle(8);

    // a burst of back-to-back pops from a full prefetch
    pops_before = pops;
    pop_mode = POP_ALL;
    repeat (4) @(posedge clk);
    pop_mode = POP_NONE;
    @(posedge clk);
    if (pops - pops_before != 4) begin
      error($sformatf("burst served %0d of 4 pops", pops - pops_before));
    end
    idle(8);

    // one pop every fourth cycle with both link ports and walks busy
    pop_mode = POP_EVERY_FOURTH;
    build_percent = 50;
    walk_percent = 30;
    repeat (400) @(posedge clk);
    idle(8);
    if (pop_misses != 0) begin
      error($sformatf("%0d pops missed at one every fourth cycle", pop_misses));
    end

    // every requester of port A at once, after taking cells to link
    pop_mode = POP_ALL;
    repeat (100) @(posedge clk);
    build_percent = 100;
    min_chain = 4;
    max_chain = 8;
    pops_before = pops;
    writes_before = link_writes;
    repeat (120) @(posedge clk);
    if (pops - pops_before < 20 || link_writes[0] - writes_before[0] < 20 || link_writes[1] - writes_before[1] < 20) begin
      error($sformatf("port A starved: %0d pops, %0d and %0d link writes", pops - pops_before,
                      link_writes[0] - writes_before[0], link_writes[1] - writes_before[1]));
    end
    min_chain = 1;
    max_chain = 4;
    idle(8);

    // take every cell but the last
    pop_mode = POP_ALL;
    repeat (1200) @(posedge clk);
    idle(8);
    if (free_list.size() != 1 || free_count != 10'd1) begin
      error($sformatf("%0d cells left after popping all, free_count %0d", free_list.size(), free_count));
    end

    // mixed traffic, returning cells as chains
    pop_mode = POP_RANDOM;
    build_percent = 30;
    walk_percent = 40;
    repeat (4000) @(posedge clk);
    idle(8);

    $display("pops %0d, link writes %0d and %0d, splices %0d and %0d, walks %0d",
             pops, link_writes[0], link_writes[1], splices[0], splices[1], walks_checked);
    if (errors != 0 || splices[0] < 50 || splices[1] < 50 || walks_checked < 500) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
