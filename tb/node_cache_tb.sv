// ============================================================================
// node_cache_tb.sv : self-checking testbench of the node cache
// ============================================================================

module node_cache_tb;
  import node_cache_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks, resets and run settings
  // --------------------------------------------------------------------------

  real         period_ns     = 1.067;
  real         apb_period_ns = 10.0;
  logic        clk           = 0;
  logic        apb_pclk      = 0;
  logic        rst_n         = 0;
  logic        apb_preset_n  = 0;
  int unsigned cycle         = 0;
  string       test_name     = "workload";
  int unsigned seed          = 1;
  int unsigned watchdog_cycles = 60000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);
    u_driver.quarter_ns  = period_ns / 4.0;
    u_checker.quarter_ns = period_ns / 4.0;
    u_l2.quarter_ns      = period_ns / 4.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock starts off the core clock's grid, and stops low while
  // apb_clock_on is clear
  bit apb_clock_on = 1;

  initial begin
    #3.3;
    forever begin
      #(apb_period_ns / 2.0);
      apb_pclk = apb_clock_on ? ~apb_pclk : 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         trv0_valid, trv0_ready, trv1_valid, trv1_ready;
  logic [6:0]   trv0_ray, trv1_ray;
  logic [1:0]   trv0_op, trv1_op;
  logic [63:0]  trv0_data, trv1_data;
  logic         rsp0_valid, rsp1_valid, rsp0_pop, rsp1_pop, rsp0_empty, rsp1_empty;
  logic [6:0]   rsp0_ray, rsp1_ray;
  logic [511:0] rsp0_node, rsp1_node;
  logic [63:0]  rsp0_entry, rsp1_entry;
  logic         rsp0_credit, rsp1_credit;
  logic         l2req_valid, l2req_ready, l2req_write, l2req_credit;
  logic [46:0]  l2req_addr;
  logic [3:0]   l2req_mask;
  logic [5:0]   l2req_id;
  logic [255:0] l2req_data;
  logic         l2fill_valid, l2fill_ready;
  logic [5:0]   l2fill_id;
  logic [1:0]   l2fill_sector;
  logic [255:0] l2fill_data;
  logic         apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata, apb_prdata;
  logic [24:0]  scan_out;

  node_cache dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .trv0_valid    (trv0_valid),
    .trv0_ready    (trv0_ready),
    .trv0_ray      (trv0_ray),
    .trv0_op       (trv0_op),
    .trv0_data     (trv0_data),
    .trv1_valid    (trv1_valid),
    .trv1_ready    (trv1_ready),
    .trv1_ray      (trv1_ray),
    .trv1_op       (trv1_op),
    .trv1_data     (trv1_data),
    .rsp0_valid    (rsp0_valid),
    .rsp0_ray      (rsp0_ray),
    .rsp0_pop      (rsp0_pop),
    .rsp0_empty    (rsp0_empty),
    .rsp0_node     (rsp0_node),
    .rsp0_entry    (rsp0_entry),
    .rsp0_credit   (rsp0_credit),
    .rsp1_valid    (rsp1_valid),
    .rsp1_ray      (rsp1_ray),
    .rsp1_pop      (rsp1_pop),
    .rsp1_empty    (rsp1_empty),
    .rsp1_node     (rsp1_node),
    .rsp1_entry    (rsp1_entry),
    .rsp1_credit   (rsp1_credit),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (l2req_ready),
    .l2req_write   (l2req_write),
    .l2req_addr    (l2req_addr),
    .l2req_mask    (l2req_mask),
    .l2req_id      (l2req_id),
    .l2req_data    (l2req_data),
    .l2req_credit  (l2req_credit),
    .l2fill_valid  (l2fill_valid),
    .l2fill_ready  (l2fill_ready),
    .l2fill_id     (l2fill_id),
    .l2fill_sector (l2fill_sector),
    .l2fill_data   (l2fill_data),
    .apb_pclk      (apb_pclk),
    .apb_preset_n  (apb_preset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (25'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench units
  // --------------------------------------------------------------------------

  traversal_driver u_driver (
    .clk        (clk),
    .rst_n      (rst_n),
    .trv0_valid (trv0_valid),
    .trv0_ready (trv0_ready),
    .trv0_ray   (trv0_ray),
    .trv0_op    (trv0_op),
    .trv0_data  (trv0_data),
    .trv1_valid (trv1_valid),
    .trv1_ready (trv1_ready),
    .trv1_ray   (trv1_ray),
    .trv1_op    (trv1_op),
    .trv1_data  (trv1_data)
  );

  response_checker u_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .trv0_valid  (trv0_valid),
    .trv0_ready  (trv0_ready),
    .trv0_ray    (trv0_ray),
    .trv0_op     (trv0_op),
    .trv0_data   (trv0_data),
    .trv1_valid  (trv1_valid),
    .trv1_ready  (trv1_ready),
    .trv1_ray    (trv1_ray),
    .trv1_op     (trv1_op),
    .trv1_data   (trv1_data),
    .rsp0_valid  (rsp0_valid),
    .rsp0_ray    (rsp0_ray),
    .rsp0_pop    (rsp0_pop),
    .rsp0_empty  (rsp0_empty),
    .rsp0_node   (rsp0_node),
    .rsp0_entry  (rsp0_entry),
    .rsp0_credit (rsp0_credit),
    .rsp1_valid  (rsp1_valid),
    .rsp1_ray    (rsp1_ray),
    .rsp1_pop    (rsp1_pop),
    .rsp1_empty  (rsp1_empty),
    .rsp1_node   (rsp1_node),
    .rsp1_entry  (rsp1_entry),
    .rsp1_credit (rsp1_credit)
  );

  l2_model u_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (l2req_ready),
    .l2req_write   (l2req_write),
    .l2req_addr    (l2req_addr),
    .l2req_mask    (l2req_mask),
    .l2req_id      (l2req_id),
    .l2req_data    (l2req_data),
    .l2req_credit  (l2req_credit),
    .l2fill_valid  (l2fill_valid),
    .l2fill_ready  (l2fill_ready),
    .l2fill_id     (l2fill_id),
    .l2fill_sector (l2fill_sector),
    .l2fill_data   (l2fill_data)
  );

  apb_driver u_apb (
    .apb_pclk     (apb_pclk),
    .apb_preset_n (apb_preset_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // --------------------------------------------------------------------------
  // Port assertions
  // --------------------------------------------------------------------------

  logic checks_on;
  assign checks_on = u_checker.checking;

  a_empty_is_pop0: assert property (@(posedge clk) disable iff (!checks_on)
    rsp0_valid && rsp0_empty |-> rsp0_pop);
  a_empty_is_pop1: assert property (@(posedge clk) disable iff (!checks_on)
    rsp1_valid && rsp1_empty |-> rsp1_pop);
  a_write_form: assert property (@(posedge clk) disable iff (!checks_on)
    l2req_valid && l2req_write |-> l2req_mask == 4'd0 && l2req_id == 6'd0);
  a_read_form: assert property (@(posedge clk) disable iff (!checks_on)
    l2req_valid && !l2req_write |-> l2req_mask != 4'd0 && l2req_addr[1:0] == 2'd0);

  // Every L2 read serves a ray that waits for that line, or a spilled sector.
  function automatic bit line_wanted(logic [44:0] line, logic [3:0] mask);
    for (int ray = 0; ray < RAYS; ray++)
      if (u_checker.waiting[ray] && u_checker.waiting_node[ray][51:7] == line)
        return 1;
    for (int sector = 0; sector < 4; sector++)
      if (mask[sector] && !is_spill_sector({line, 2'(sector)}))
        return 0;
    return 1;
  endfunction

  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (checks_on && l2req_valid && l2req_ready && !l2req_write && !line_wanted(l2req_addr[46:2], l2req_mask))
      report_error($sformatf("L2 read of line %h, which no waiting request or spill needs",
                             {l2req_addr[46:2], 7'd0}));
  end

  // --------------------------------------------------------------------------
  // Request tasks
  // --------------------------------------------------------------------------

  // a FETCH or POP is queued or outstanding
  bit busy [RAYS];

  task automatic tick();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  function automatic void send(int ray, logic [1:0] op, logic [63:0] data = 64'd0,
                               logic [1:0] port = PORT_ANY);
    request_t request;
    request.ray  = 7'(ray);
    request.op   = op;
    request.data = data;
    request.port = port;
    if (op == OP_FETCH) begin
      request.data[63:52] = 12'(random32());
      request.data[5:0]   = 6'(random32());
    end
    if (op == OP_FETCH || op == OP_POP) begin
      if (busy[ray])
        report_error($sformatf("bench: ray %0d given a second FETCH or POP", ray));
      busy[ray] = 1;
    end
    u_driver.send(request);
  endfunction

  function automatic logic [63:0] make_entry(logic [51:0] address);
    return {12'(random32()), address[51:6], 6'(random32())};
  endfunction

  function automatic int busy_count();
    int total;
    total = 0;
    for (int ray = 0; ray < RAYS; ray++)
      total += int'(busy[ray]);
    return total;
  endfunction

  // A hang ends the run: later steps would only repeat it.
  task automatic hang(string message);
    int listed;
    report_error(message);
    $display("hang: edge %0d, ready %b, %0d requests queued, response credits in use %0d and %0d",
             cycle, trv0_ready, u_driver.backlog(), u_checker.in_use[0], u_checker.in_use[1]);
    $display("hang: L2 request valid %b, L2 credits %0d, %0d fill beats pending, fill ready %b, last fill at edge %0d",
             l2req_valid, u_l2.credits, u_l2.pending_beats(), l2fill_ready, u_l2.last_fill_edge);
    listed = 0;
    for (int ray = 0; ray < RAYS && listed < 8; ray++)
      if (u_checker.waiting[ray]) begin
        $display("hang: ray %0d %s of %h accepted at edge %0d", ray,
                 u_checker.waiting_op[ray] == OP_POP ? "POP" : "FETCH",
                 u_checker.waiting_node[ray], u_checker.waiting_edge[ray]);
        listed++;
      end
    finish();
  endtask

  task automatic wait_ray(int ray, int limit = 3000);
    int waited;
    waited = 0;
    while (busy[ray] && waited < limit) begin
      tick();
      waited++;
    end
    if (busy[ray])
      hang($sformatf("ray %0d got no response within %0d cycles", ray, limit));
  endtask

  task automatic wait_all(int limit = 20000);
    int waited;
    waited = 0;
    while ((busy_count() != 0 || u_driver.backlog() != 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (busy_count() != 0 || u_driver.backlog() != 0)
      hang($sformatf("%0d rays still waiting and %0d requests unsent after %0d cycles",
                     busy_count(), u_driver.backlog(), limit));
  endtask

  task automatic fetch_wait(int ray, logic [51:0] address, logic [1:0] port = PORT_ANY);
    send(ray, OP_FETCH, {12'd0, address}, port);
    wait_ray(ray);
  endtask

  task automatic pop_wait(int ray, logic [1:0] port = PORT_ANY);
    send(ray, OP_POP, 64'd0, port);
    wait_ray(ray);
  endtask

  // --------------------------------------------------------------------------
  // Traffic agents
  // --------------------------------------------------------------------------

  localparam int MODE_IDLE     = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_RANDOM   = 2;
  localparam int MODE_POP_ALL  = 3;

  int traffic_mode = MODE_IDLE;

  // workload: synthetic BVH, a shared top tree of nine levels in heap order
  // and eight primitive nodes under each of its leaves
  localparam int TREE_LEVELS  = 9;
  localparam int TREE_NODES   = (1 << TREE_LEVELS) - 1;
  localparam int TREE_LEAF0   = (1 << (TREE_LEVELS - 1)) - 1;
  localparam int PUSH_PERCENT = 4;

  int work_node    [RAYS];
  bit work_prim    [RAYS];
  int work_stack   [RAYS][64];
  int work_depth   [RAYS];

  function automatic logic [51:0] tree_address(int node);
    return TREE_BASE + 52'(node) * 52'd64;
  endfunction

  function automatic int tree_level(int node);
    int level;
    level = 0;
    while (node >= (1 << (level + 1)) - 1)
      level++;
    return level;
  endfunction

  function automatic void workload_step(int ray);
    int node;
    int child;
    if (work_prim[ray]) begin
      work_prim[ray] = 0;
      if (work_depth[ray] > 0) begin
        work_depth[ray]--;
        work_node[ray] = work_stack[ray][work_depth[ray]];
        send(ray, OP_POP);
      end else begin
        work_node[ray] = 0;
        send(ray, OP_FETCH, {12'd0, tree_address(0)});
      end
      return;
    end
    node = work_node[ray];
    if (tree_level(node) < TREE_LEVELS - 1) begin
      child = 2 * node + 1 + random_below(2);
      if (random_percent(PUSH_PERCENT) && work_depth[ray] < 64) begin
        int sibling;
        sibling = (child & 1) ? child + 1 : child - 1;
        work_stack[ray][work_depth[ray]] = sibling;
        work_depth[ray]++;
        send(ray, OP_PUSH, make_entry(tree_address(sibling)));
      end
      work_node[ray] = child;
      send(ray, OP_FETCH, {12'd0, tree_address(child)});
    end else begin
      work_prim[ray] = 1;
      send(ray, OP_FETCH, {12'd0, PRIM_BASE + 52'((node - TREE_LEAF0) * 8 + random_below(8)) * 52'd64});
    end
  endfunction

  // random traffic: fetches over a hot set and a large cold region, and
  // stack runs deep enough to spill
  bit random_agent  [RAYS];
  bit stack_enabled = 1;
  int random_size   [RAYS];
  int random_target [RAYS];
  int random_cold_percent = 40;

  function automatic logic [51:0] random_node();
    if (random_percent(random_cold_percent))
      return RANDOM_BASE + 52'(random_below(8192)) * 52'd64;
    return TREE_BASE + 52'(random_below(256)) * 52'd64;
  endfunction

  function automatic void random_step(int ray);
    int choice;
    if (!random_agent[ray])
      return;
    if (random_percent(5))
      random_target[ray] = random_below(36);
    choice = random_below(100);
    if (stack_enabled && choice < 25 && random_size[ray] < random_target[ray]) begin
      repeat (1 + random_below(3)) begin
        send(ray, OP_PUSH, make_entry(random_node()));
        random_size[ray]++;
      end
      send(ray, OP_FETCH, {12'd0, random_node()});
    end else if (stack_enabled && choice < 45 && random_size[ray] > 0) begin
      random_size[ray]--;
      send(ray, OP_POP);
    end else if (stack_enabled && choice == 45) begin
      random_size[ray] = 0;
      send(ray, OP_RELEASE);
      send(ray, OP_FETCH, {12'd0, random_node()});
    end else begin
      send(ray, OP_FETCH, {12'd0, random_node()});
    end
  endfunction

  function automatic void start_random(int first, int last);
    for (int ray = first; ray <= last; ray++) begin
      random_agent[ray] = 1;
      if (!busy[ray])
        random_step(ray);
    end
  endfunction

  // completions steer the agents
  always begin
    completion_t done;
    tick();
    while (completions.size() != 0) begin
      done = completions.pop_front();
      busy[done.ray] = 0;
      case (traffic_mode)
        MODE_WORKLOAD: workload_step(done.ray);
        MODE_RANDOM:   random_step(done.ray);
        MODE_POP_ALL:  if (!done.empty) send(done.ray, OP_POP);
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  function automatic void clear_requests();
    u_driver.flush();
    completions.delete();
    for (int ray = 0; ray < RAYS; ray++) begin
      busy[ray] = 0;
      random_size[ray] = 0;
    end
  endfunction

  // Ready and fill ready rise together, at most 40 edges after the first
  // edge at which rst_n is high.
  localparam int READY_LIMIT = 40;

  task automatic wait_ready(int patience = 4 * READY_LIMIT);
    int edges;
    edges = 0;
    tick();
    while (!trv0_ready && edges < patience) begin
      if (l2fill_ready)
        report_error("fill ready rose before traversal ready");
      tick();
      edges++;
    end
    if (!trv0_ready)
      hang($sformatf("traversal ready still low %0d edges after reset", edges));
    if (!l2fill_ready)
      report_error("traversal ready rose before fill ready");
    if (edges > READY_LIMIT)
      report_error($sformatf("ready rose %0d edges after reset, later than %0d", edges, READY_LIMIT));
  endtask

  // Both resets are applied off the clock edges, as a pin reset can be.
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    clear_requests();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge apb_pclk);
    #(apb_period_ns * 0.35);
    apb_preset_n = 0;
    repeat (cycles) @(posedge apb_pclk);
    #1;
    apb_preset_n = 1;
  endtask

  // An APB reset pulse that spans one to three APB edges
  task automatic short_apb_reset(int edges);
    @(posedge apb_pclk);
    #(apb_period_ns * 0.8);
    apb_preset_n = 0;
    repeat (edges) @(posedge apb_pclk);
    #(apb_period_ns * 0.4);
    apb_preset_n = 1;
  endtask

  task automatic power_on();
    rst_n = 0;
    apb_preset_n = 0;
    clear_requests();
    repeat (40) @(posedge clk);
    #(apb_period_ns * 0.2);
    apb_preset_n = 1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    wait_ready();
    wait_cycles(4);
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  task automatic write_spill_base(logic [51:0] base);
    u_apb.write_ok(REG_SPILL_BASE_LO, {base[31:16], 16'd0});
    u_apb.write_ok(REG_SPILL_BASE_HI, {12'd0, base[51:32]});
    core_spill_base = base;
  endtask

  task automatic wait_config_idle();
    logic [31:0] status;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      u_apb.read(REG_STATUS, status, error);
      polls++;
    end while ((status & STATUS_CONFIG_BUSY) != 0 && polls < 20);
    if ((status & STATUS_CONFIG_BUSY) != 0)
      report_error("CONFIG_BUSY stays set");
  endtask

  // --------------------------------------------------------------------------
  // Common sequences
  // --------------------------------------------------------------------------

  // fetch every node of the shared tree once
  task automatic warm_tree();
    for (int node = 0; node < TREE_NODES; node++) begin
      int ray;
      ray = node % RAYS;
      if (busy[ray])
        wait_ray(ray);
      send(ray, OP_FETCH, {12'd0, tree_address(node)});
    end
    wait_all();
  endtask

  // a line of the thrash region that falls in one bank and set
  function automatic logic [51:0] thrash_line(int bank, int set, int tag);
    return THRASH_BASE + 52'(tag) * 52'h4000 + 52'(set) * 52'd512 + 52'(bank) * 52'd128;
  endfunction

  // evict every line: five new lines in every set of every bank
  task automatic thrash_all(int tag_base);
    int index;
    index = 0;
    for (int tag = 0; tag < 5; tag++)
      for (int set = 0; set < 32; set++)
        for (int bank = 0; bank < 4; bank++) begin
          int ray;
          ray = index % RAYS;
          if (busy[ray])
            wait_ray(ray);
          send(ray, OP_FETCH, {12'd0, thrash_line(bank, set, tag_base + tag)});
          index++;
        end
    wait_all();
  endtask

  task automatic thrash_set(int bank, int set, int tag_base, int first_ray);
    for (int tag = 0; tag < 5; tag++)
      send(first_ray + tag, OP_FETCH, {12'd0, thrash_line(bank, set, tag_base + tag)});
  endtask

  task automatic push_series(int ray, int count, logic [51:0] target = TREE_BASE);
    repeat (count)
      send(ray, OP_PUSH, make_entry(target + 52'(random_below(TREE_NODES)) * 52'd64));
  endtask

  function automatic void hold_line(logic [51:0] address, logic [3:0] sectors = 4'b1111);
    for (int sector = 0; sector < 4; sector++)
      if (sectors[sector])
        u_l2.hold_sector[{address[51:7], 2'(sector)}] = 1;
  endfunction

  function automatic void release_line(logic [51:0] address, logic [3:0] sectors = 4'b1111);
    for (int sector = 0; sector < 4; sector++)
      if (sectors[sector])
        u_l2.hold_sector.delete({address[51:7], 2'(sector)});
  endfunction

  task automatic wait_read(int unsigned reads_before);
    int waited;
    waited = 0;
    while (u_l2.reads == reads_before && waited < 200) begin
      tick();
      waited++;
    end
    if (u_l2.reads == reads_before)
      hang("no L2 read within 200 cycles");
  endtask

  task automatic pop_all(int first, int last);
    traffic_mode = MODE_POP_ALL;
    for (int ray = first; ray <= last; ray++)
      send(ray, OP_POP);
    wait_all(40000);
    traffic_mode = MODE_IDLE;
  endtask

  // nothing lost or duplicated, and every credit back
  task automatic drain(int limit = 20000);
    int waited;
    traffic_mode = MODE_IDLE;
    u_checker.credit_mode[0] = 0;
    u_checker.credit_mode[1] = 0;
    u_l2.hold_fills = 0;
    u_l2.hold_refills = 0;
    u_l2.hold_credits = 0;
    u_l2.hold_sector.delete();
    u_l2.ready_percent = 100;
    wait_all(limit);
    waited = 0;
    while ((u_l2.pending_beats() != 0 || u_checker.outstanding() != 0
            || u_checker.in_use[0] != 0 || u_checker.in_use[1] != 0
            || u_l2.credits != L2_CREDITS) && waited < limit) begin
      tick();
      waited++;
    end
    wait_cycles(40);
    if (u_checker.outstanding() != 0)
      report_error($sformatf("drain: %0d requests never answered", u_checker.outstanding()));
    if (u_l2.pending_beats() != 0)
      report_error($sformatf("drain: %0d fill beats never taken", u_l2.pending_beats()));
    if (u_checker.in_use[0] != 0 || u_checker.in_use[1] != 0)
      report_error("drain: response credits not all returned");
    if (u_l2.credits != L2_CREDITS)
      report_error($sformatf("drain: the design holds %0d L2 credits, expected %0d", u_l2.credits, L2_CREDITS));
    if (l2req_valid)
      report_error("drain: L2 request still valid");
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  localparam int WARMUP_CYCLES = 3000;
  localparam int WINDOW_CYCLES = 6000;

  task automatic test_workload();
    int unsigned nodes_start;
    int unsigned stalled_start;
    int unsigned empty_start;
    int unsigned reads_start;
    int unsigned requests_start [4];
    int unsigned fetches;
    int unsigned total;
    real         rate;
    real         share;

    u_l2.latency_min = 16;
    u_l2.latency_max = 32;
    for (int ray = 0; ray < RAYS; ray++) begin
      work_node[ray] = 0;
      work_prim[ray] = 0;
      work_depth[ray] = 0;
    end
    traffic_mode = MODE_WORKLOAD;
    for (int ray = 0; ray < RAYS; ray++)
      send(ray, OP_FETCH, {12'd0, tree_address(0)});

    wait_cycles(WARMUP_CYCLES);
    nodes_start = u_checker.node_responses;
    stalled_start = u_driver.stalled_cycles;
    empty_start = u_driver.empty_cycles;
    reads_start = u_l2.reads;
    for (int op = 0; op < 4; op++)
      requests_start[op] = u_checker.requests[op];
    wait_cycles(WINDOW_CYCLES);
    rate = real'(u_checker.node_responses - nodes_start) / real'(WINDOW_CYCLES);
    fetches = u_checker.requests[OP_FETCH] - requests_start[OP_FETCH];
    total = 0;
    for (int op = 0; op < 4; op++)
      total += u_checker.requests[op] - requests_start[op];
    share = real'(fetches) / real'(total);
    $display("workload: %0d requests in the window, %0.1f%% FETCH, %0d PUSH, %0d POP",
             total, 100.0 * share, u_checker.requests[OP_PUSH] - requests_start[OP_PUSH],
             u_checker.requests[OP_POP] - requests_start[OP_POP]);
    $display("workload: %0d L2 reads in the window (%0.1f%% of requests), longest response %0d cycles",
             u_l2.reads - reads_start, 100.0 * real'(u_l2.reads - reads_start) / real'(total),
             u_checker.latency_max);
    $display("workload: ports held by ready %0d cycles, nothing to send %0d cycles",
             u_driver.stalled_cycles - stalled_start, u_driver.empty_cycles - empty_start);
    $display("FIGURE fetch_rate %0.3f", rate);
    if (share < 0.92)
      report_error($sformatf("trace has %0.1f%% FETCH, under 92%%", 100.0 * share));
    if (rate < 1.7)
      report_error($sformatf("fetch rate %0.3f per cycle, under 1.7", rate));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Run: latency
  // --------------------------------------------------------------------------

  task automatic test_latency();
    int hit_worst;
    int reissue_worst;

    hit_worst = 0;
    reissue_worst = 0;
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    u_l2.shuffle = 0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [51:0] address;
      int unsigned reads_before;
      int unsigned fill_edge;
      int unsigned miss_edge;
      int          hit;
      int          reissue;
      int          waited;

      // miss, with the fill held until the bank is quiet
      address = COLD_BASE + 52'(bank) * 52'd128 + 52'h10_0000;
      reads_before = u_l2.reads;
      u_l2.hold_fills = 1;
      send(bank, OP_FETCH, {12'd0, address});
      waited = 0;
      while (u_l2.reads == reads_before && waited < 200) begin
        tick();
        waited++;
      end
      wait_cycles(10);
      u_l2.hold_fills = 0;
      wait_ray(bank);
      fill_edge = u_l2.last_fill_edge;
      miss_edge = response_edge[bank];
      wait_cycles(10);

      // hits on each port
      hit = 0;
      for (int port = 0; port < 2; port++) begin
        fetch_wait(bank, address, 2'(port));
        if (int'(response_latency[bank]) > hit)
          hit = response_latency[bank];
        wait_cycles(10);
      end
      reissue = int'(miss_edge) - int'(fill_edge) - (hit - 1);
      $display("latency: bank %0d hit %0d cycles, reissue %0d cycles (fill edge %0d, response edge %0d)",
               bank, hit, reissue, fill_edge, miss_edge);
      if (hit > hit_worst)
        hit_worst = hit;
      if (reissue > reissue_worst)
        reissue_worst = reissue;
    end
    $display("FIGURE hit_latency %0d", hit_worst);
    $display("FIGURE reissue_latency %0d", reissue_worst);
    if (hit_worst > HIT_BOUND)
      report_error($sformatf("hit latency %0d over the bound of %0d", hit_worst, HIT_BOUND));
    if (reissue_worst > REISSUE_BOUND)
      report_error($sformatf("reissue latency %0d over the bound of %0d", reissue_worst, REISSUE_BOUND));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Run: stack
  // --------------------------------------------------------------------------

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask);
    u_apb.read_expect(REG_STATUS, expected, mask);
  endtask

  // A spill that finds all four ways of its set reserved, with the walks
  // of those ways ending in the cycles around its miss.
  task automatic test_spill_all_reserved();
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    for (int offset = 0; offset < 8; offset++) begin
      int          ray;
      logic [51:0] lines [4];

      // rays 64 to 92 in steps of four spill into eight different lines
      ray = 64 + 4 * offset;
      push_series(ray, 8);
      for (int way = 0; way < 4; way++) begin
        lines[way] = thrash_line(ray[3:2], ray[6:4], 150 + 4 * offset + way);
        hold_line(lines[way]);
        send(100 + way, OP_FETCH, {12'd0, lines[way]});
      end
      wait_cycles(60);
      push_series(ray, 1);
      wait_cycles(2 * offset);
      for (int way = 0; way < 4; way++)
        release_line(lines[way]);
      push_series(ray, 1);
      wait_all();
      pop_all(ray, ray);
    end
  endtask

  // An allocation that evicts a spill line, followed at once by a spill of
  // another ray into that line, swept over the cycles between the two.
  task automatic test_alloc_then_spill();
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    for (int offset = 0; offset < 8; offset++) begin
      int          first;
      int          second;
      logic [51:0] lines [4];

      // rays 32 to 63 in pairs, one line each
      first = 32 + 4 * offset;
      second = first + 1;
      push_series(first, 9);
      push_series(second, 8);
      wait_all();
      wait_cycles(40);

      // three other lines make the spill line the victim
      for (int index = 0; index < 4; index++)
        lines[index] = thrash_line(first[3:2], first[6:4], 170 + 4 * offset + index);
      for (int index = 0; index < 3; index++)
        fetch_wait(100, lines[index]);
      send(101, OP_FETCH, {12'd0, lines[3]});
      wait_cycles(offset);
      push_series(second, 1);
      wait_all();
      wait_cycles(40);
      fetch_wait(102, lines[3]);
      for (int index = 0; index < 3; index++)
        fetch_wait(102, lines[index]);
      pop_all(first, second);
    end
  endtask

  task automatic test_stack();
    int unsigned reads_before;
    int          refill_rays [4] = '{5, 10, 15, 64};

    warm_tree();
    test_spill_all_reserved();
    test_alloc_then_spill();

    // one ray on both ports in one cycle
    wait_cycles(4);
    send(0, OP_PUSH, make_entry(tree_address(3)), PORT_0);
    send(0, OP_POP, 64'd0, PORT_1);
    wait_ray(0);
    send(1, OP_PUSH, make_entry(tree_address(4)), PORT_0);
    send(1, OP_PUSH, make_entry(tree_address(5)), PORT_1);
    wait_cycles(4);
    pop_wait(1);
    pop_wait(1);
    pop_wait(1);
    send(2, OP_PUSH, make_entry(tree_address(6)));
    wait_cycles(4);
    send(2, OP_RELEASE, 64'd0, PORT_0);
    send(2, OP_PUSH, make_entry(tree_address(7)), PORT_1);
    wait_cycles(4);
    pop_wait(2, PORT_1);
    pop_wait(2, PORT_0);

    // pairs of pushes for one ray in one cycle, among fetches that miss
    for (int round = 0; round < 4; round++) begin
      for (int ray = 0; ray < RAYS; ray++) begin
        int other;
        other = (ray + 64) % RAYS;
        send(ray, OP_PUSH, make_entry(tree_address(ray)), PORT_0);
        send(ray, OP_PUSH, make_entry(tree_address(ray + 128)), PORT_1);
        if (!busy[ray])
          send(ray, OP_FETCH, {12'd0, RANDOM_BASE + 52'(random_below(8192)) * 52'd64});
        if (!busy[other])
          send(other, OP_FETCH, {12'd0, RANDOM_BASE + 52'(random_below(8192)) * 52'd64});
      end
      wait_all();
    end
    pop_all(0, RAYS - 1);

    // every ray spills, one to four sectors
    for (int round = 0; round < 24; round++)
      for (int ray = 0; ray < RAYS; ray++)
        if (round < 9 + ray % 16)
          push_series(ray, 1);
    wait_all();
    wait_cycles(100);
    if (u_checker.spills < RAYS)
      report_error($sformatf("only %0d spills for %0d rays", u_checker.spills, RAYS));

    // evict the spill lines, so that they are written back from every bank
    thrash_all(0);
    for (int bank = 0; bank < 4; bank++) begin
      $display("stack: %0d writebacks from bank %0d", u_l2.bank_writes[bank], bank);
      if (u_l2.bank_writes[bank] == 0)
        report_error($sformatf("no spill line was written back from bank %0d", bank));
    end

    // every ray pops to empty, refilling from L2
    reads_before = u_l2.spill_reads;
    pop_all(0, RAYS - 1);
    $display("stack: %0d spills, %0d refills, %0d spill sectors read from L2",
             u_checker.spills, u_checker.refills, u_l2.spill_reads - reads_before);
    if (u_l2.spill_reads == reads_before)
      report_error("no refill read its sector from L2");

    // pops into a refill that misses, then more pops and pushes at once
    foreach (refill_rays[index]) begin
      int ray;
      ray = refill_rays[index];
      push_series(ray, 9, TREE_BASE);
    end
    wait_all();
    wait_cycles(60);
    foreach (refill_rays[index]) begin
      int ray;
      ray = refill_rays[index];
      thrash_set(ray[3:2], ray[6:4], 8 + 5 * index, 100 + 5 * index);
    end
    wait_all();
    warm_tree();
    foreach (refill_rays[index])
      repeat (4)
        pop_wait(refill_rays[index]);
    // A waiting stack operation holds the stack queue for every ray, so
    // the rays take their turn while their refill is held.
    foreach (refill_rays[index]) begin
      int ray;
      ray = refill_rays[index];
      reads_before = u_l2.spill_reads;
      u_l2.hold_refills = 1;
      send(ray, OP_POP, 64'd0, PORT_0);
      send(ray, OP_PUSH, make_entry(tree_address(1)), PORT_1);
      send(ray, OP_PUSH, make_entry(tree_address(2)));
      wait_ray(ray);
      send(ray, OP_POP);
      wait_cycles(60);
      u_l2.hold_refills = 0;
      wait_ray(ray);
      if (u_l2.spill_reads == reads_before)
        report_error($sformatf("the refill of ray %0d hit, so it was never outstanding", ray));
    end
    pop_all(0, RAYS - 1);

    // overflow past sixteen spilled sectors
    expect_status(32'd0, 32'h0000_0001);
    push_series(127, STACK_LIMIT + 3);
    wait_all();
    wait_cycles(200);
    expect_status(32'h0000_7F01, 32'h0000_7F01);
    u_apb.write_ok(REG_STATUS, 32'd0);
    expect_status(32'h0000_7F01, 32'h0000_7F01);
    u_apb.write_ok(REG_STATUS, 32'd1);
    overflow_expected = 0;
    expect_status(32'd0, 32'h0000_0001);
    push_series(3, STACK_LIMIT + 1);
    wait_all();
    wait_cycles(200);
    expect_status(32'h0000_0301, 32'h0000_7F01);
    if (u_checker.drops != 4)
      report_error($sformatf("bench model dropped %0d pushes, expected 4", u_checker.drops));
    pop_all(0, RAYS - 1);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Run: misses
  // --------------------------------------------------------------------------

  function automatic logic [51:0] cold_line(int index);
    return COLD_BASE + 52'(index) * 52'd128;
  endfunction

  task automatic test_misses();
    int unsigned reads_before;

    u_l2.latency_min = 20;
    u_l2.latency_max = 40;

    // merges: eight rays on one node, then four on the other node of the line
    for (int ray = 0; ray < 8; ray++)
      send(ray, OP_FETCH, {12'd0, cold_line(0)});
    wait_cycles(6);
    for (int ray = 8; ray < 12; ray++)
      send(ray, OP_FETCH, {12'd0, cold_line(0) + 52'd64});
    wait_all();

    // one line from both ports in one cycle, same node and both nodes
    for (int line = 1; line < 9; line++) begin
      send(12, OP_FETCH, {12'd0, cold_line(line)}, PORT_0);
      send(13, OP_FETCH, {12'd0, cold_line(line) + 52'(line % 2) * 52'd64}, PORT_1);
      wait_all();
    end

    // both nodes of one line in turn: the second is a miss on a present line
    for (int line = 10; line < 18; line++) begin
      fetch_wait(14, cold_line(line));
      fetch_wait(15, cold_line(line) + 52'd64);
      reads_before = u_l2.reads;
      send(16, OP_FETCH, {12'd0, cold_line(line)}, PORT_0);
      send(17, OP_FETCH, {12'd0, cold_line(line) + 52'd64}, PORT_1);
      wait_all();
      if (u_l2.reads != reads_before)
        report_error($sformatf("line %h read again after both its nodes were filled", cold_line(line)));
    end

    // more distinct misses than MSHRs
    u_l2.latency_min = 150;
    u_l2.latency_max = 200;
    for (int ray = 0; ray < RAYS; ray++)
      send(ray, OP_FETCH, {12'd0, cold_line(100 + ray)});
    wait_all();

    // misses landing in each cycle around a fill
    u_l2.latency_min = 0;
    u_l2.latency_max = 0;
    u_l2.shuffle = 0;
    for (int line = 0; line < 6; line++) begin
      logic [51:0] address;
      int          waited;
      address = cold_line(300 + line);
      reads_before = u_l2.reads;
      u_l2.hold_fills = 1;
      send(0, OP_FETCH, {12'd0, address});
      waited = 0;
      while (u_l2.reads == reads_before && waited < 200) begin
        tick();
        waited++;
      end
      wait_cycles(4);
      for (int ray = 1; ray <= 24; ray++) begin
        send(ray, OP_FETCH, {12'd0, address + 52'((ray + line) % 3 == 0) * 52'd64}, PORT_0);
        if (ray == 10 + line)
          u_l2.hold_fills = 0;
        tick();
      end
      wait_all();
    end
    u_l2.shuffle = 1;

    // both ports on one bank, hits and misses
    warm_tree();
    u_l2.latency_min = 10;
    u_l2.latency_max = 30;
    for (int pair = 0; pair < 200; pair++) begin
      int bank;
      int first;
      int second;
      bank = random_below(4);
      first = 2 * (pair % 64);
      second = first + 1;
      if (busy[first])
        wait_ray(first);
      if (busy[second])
        wait_ray(second);
      send(first, OP_FETCH, {12'd0, TREE_BASE + 52'(random_below(64) * 4 + bank) * 52'd128}, PORT_0);
      send(second, OP_FETCH, {12'd0, random_percent(30)
                                     ? COLD_BASE + 52'h100_0000 + 52'(random_below(4096) * 4 + bank) * 52'd128
                                     : TREE_BASE + 52'(random_below(64) * 4 + bank) * 52'd128 + 52'd64},
           PORT_1);
    end
    wait_all();

    test_refill_behind_writeback(9, 0, 40);
    test_refill_behind_writeback(13, 1, 45);
    test_two_parked();
    test_spill_state_kept();
    test_wait_list();
    test_refill_retry();
    test_refill_against_spill();
    test_reserved_ways();
    test_walk_then_miss();
    test_tag_bits();
    test_refused_allocation();
    drain();
  endtask

  // A pop whose node and refill both miss, with other rays joining each
  // miss and pushes of the same ray arriving while both are outstanding.
  task automatic test_two_parked();
    logic [51:0] line_a;
    int unsigned reads_before;

    // rays 5 and 6 spill into one line of bank 1, set 0
    line_a = COLD_BASE + 52'h200_0000;
    u_l2.latency_min = 10;
    u_l2.latency_max = 20;
    warm_tree();
    push_series(5, 4);
    push_series(6, 4);
    send(5, OP_PUSH, make_entry(line_a));
    send(6, OP_PUSH, make_entry(tree_address(9)));
    push_series(5, 4);
    push_series(6, 4);
    wait_all();
    wait_cycles(60);
    thrash_set(1, 0, 60, 40);
    wait_all();
    warm_tree();
    repeat (4) begin
      pop_wait(5);
      pop_wait(6);
    end

    reads_before = u_l2.spill_reads;
    u_l2.hold_fills = 1;
    send(5, OP_POP, 64'd0, PORT_0);
    send(6, OP_POP, 64'd0, PORT_1);
    send(5, OP_PUSH, make_entry(tree_address(10)));
    send(5, OP_PUSH, make_entry(tree_address(11)));
    send(20, OP_FETCH, {12'd0, line_a});
    wait_cycles(60);
    u_l2.hold_fills = 0;
    wait_all();
    if (u_l2.spill_reads - reads_before < 2)
      report_error("the refills of rays 5 and 6 did not both miss");
    pop_all(5, 6);
  endtask

  // A fill into a line keeps the valid and dirty state of sectors that
  // other rays spilled into it, one after another, while the fill was open.
  task automatic test_spill_state_kept();
    int unsigned writes_before;

    // rays 32, 33 and 34 spill into sectors 0 to 2 of one line of bank 0, set 2
    push_series(32, 9);
    wait_all();
    wait_cycles(60);
    thrash_set(0, 2, 70, 40);
    wait_all();
    push_series(33, 9);
    push_series(34, 9);
    wait_all();
    wait_cycles(60);
    warm_tree();
    repeat (5)
      pop_wait(32);
    wait_all();

    writes_before = u_l2.writes;
    thrash_set(0, 2, 75, 40);
    wait_all();
    if (u_l2.writes - writes_before < 2)
      report_error($sformatf("evicting the line wrote back %0d sectors, expected those of rays 33 and 34",
                             u_l2.writes - writes_before));
    pop_all(32, 34);
  endtask

  // A refill must wait for the writeback of its sector, queued behind an
  // L2 request port that is stalled by ready or starved of credits.
  task automatic test_refill_behind_writeback(int ray, bit starve_credits, int tag_base);
    int unsigned writes_before;

    u_l2.latency_min = 10;
    u_l2.latency_max = 20;
    push_series(ray, 9);
    wait_all();
    wait_cycles(60);
    warm_tree();
    repeat (4)
      pop_wait(ray);

    writes_before = u_l2.writes;
    if (starve_credits) begin
      u_l2.hold_credits = 1;
      for (int index = 0; index < L2_CREDITS; index++)
        send(110 + index, OP_FETCH, {12'd0, cold_line(1200 + 4 * tag_base + index)});
      wait_all();
      if (u_l2.credits != 0)
        report_error($sformatf("%0d L2 credits left after %0d reads", u_l2.credits, L2_CREDITS));
    end else begin
      u_l2.ready_percent = 0;
    end
    thrash_set(ray[3:2], ray[6:4], tag_base, 20);
    wait_cycles(60);
    send(ray, OP_POP);
    wait_cycles(60);
    if (u_l2.writes != writes_before)
      report_error("L2 write taken while the request port was stalled");
    u_l2.ready_percent = 100;
    u_l2.hold_credits = 0;
    wait_all();
    if (u_l2.writes == writes_before)
      report_error("the spilled sector was not written back when its line was evicted");
    repeat (4)
      pop_wait(ray);
    pop_wait(ray);
  endtask

  // Refills that find every MSHR busy wait on their retry bits. The rays
  // are all above 95, so no lower retry is picked ahead of them.
  task automatic test_refill_retry();
    int          rays [6] = '{97, 100, 111, 118, 123, 127};
    int unsigned reads_before;

    u_l2.latency_min = 10;
    u_l2.latency_max = 20;
    foreach (rays[index])
      push_series(rays[index], 9);
    wait_all();
    wait_cycles(60);
    foreach (rays[index]) begin
      int ray;
      ray = rays[index];
      thrash_set(ray[3:2], ray[6:4], 120 + 5 * index, 5 * index);
    end
    wait_all();
    warm_tree();
    foreach (rays[index])
      repeat (4)
        pop_wait(rays[index]);

    // every MSHR busy, then the pops that start the refills
    reads_before = u_l2.spill_reads;
    u_l2.hold_fills = 1;
    for (int ray = 32; ray < 80; ray++)
      send(ray, OP_FETCH, {12'd0, cold_line(1000 + ray)});
    wait_cycles(150);
    foreach (rays[index])
      send(rays[index], OP_POP);
    foreach (rays[index])
      wait_ray(rays[index]);
    foreach (rays[index])
      send(rays[index], OP_POP);
    wait_cycles(100);
    u_l2.hold_fills = 0;
    wait_all();
    if (u_l2.spill_reads - reads_before < 6)
      report_error($sformatf("only %0d of 6 refills read L2", u_l2.spill_reads - reads_before));
    pop_all(97, 127);
  endtask

  // Three lines of one set wait for fills of all four sectors, and the
  // fourth way holds the line used last. A new line must take that fourth
  // way, and a lookup of it must not hit on data filled for another line.
  task automatic test_reserved_ways();
    logic [51:0] lines [5];

    u_l2.latency_min = 10;
    u_l2.latency_max = 20;
    for (int index = 0; index < 5; index++)
      lines[index] = thrash_line(2, 17, 130 + index);
    fetch_wait(40, lines[0]);
    for (int index = 1; index < 5; index++)
      hold_line(lines[index]);
    for (int index = 1; index < 4; index++) begin
      send(39 + 2 * index, OP_FETCH, {12'd0, lines[index]});
      send(40 + 2 * index, OP_FETCH, {12'd0, lines[index] + 52'd64});
    end
    wait_cycles(60);
    fetch_wait(40, lines[0]);
    send(47, OP_FETCH, {12'd0, lines[4]});
    wait_cycles(60);

    // half of each reserved line arrives, so no walk starts
    for (int index = 1; index < 4; index++)
      release_line(lines[index], 4'b0011);
    wait_cycles(60);
    send(48, OP_FETCH, {12'd0, lines[4]});
    wait_cycles(40);
    for (int index = 1; index < 5; index++)
      release_line(lines[index]);
    wait_all();
  endtask

  // A miss on node 0 of a line whose MSHR for node 1 the walker has just
  // loaded, swept over the cycles around the fill. Its sectors are held
  // while four more lines of the set allocate, and once they land the
  // other lines are looked up at once.
  task automatic test_walk_then_miss();
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    u_l2.shuffle = 0;
    for (int offset = 0; offset < 8; offset++) begin
      logic [51:0] lines [5];
      int unsigned reads_before;
      int unsigned beats_before;
      int          waited;

      for (int index = 0; index < 5; index++) begin
        lines[index] = thrash_line(3, 20 + offset, 140 + 5 * offset + index);
        hold_line(lines[index]);
      end
      reads_before = u_l2.reads;
      send(50, OP_FETCH, {12'd0, lines[0] + 52'd64});
      wait_read(reads_before);
      wait_cycles(4);
      release_line(lines[0], 4'b1100);
      wait_cycles(offset);
      send(51, OP_FETCH, {12'd0, lines[0]}, PORT_0);
      wait_ray(50);
      wait_cycles(20);
      for (int index = 1; index < 5; index++) begin
        send(51 + index, OP_FETCH, {12'd0, lines[index]});
        wait_cycles(8);
      end
      wait_cycles(40);

      beats_before = u_l2.fill_beats;
      release_line(lines[0], 4'b0011);
      waited = 0;
      while (u_l2.fill_beats - beats_before < 2 && waited < 200) begin
        tick();
        waited++;
      end
      for (int index = 1; index < 5; index++)
        send(55 + index, OP_FETCH, {12'd0, lines[index]}, PORT_0);
      wait_ray(51);
      wait_cycles(20);
      for (int index = 1; index < 5; index++)
        release_line(lines[index]);
      wait_all();
    end
    u_l2.shuffle = 1;
  endtask

  // Lines that differ in one tag bit, for every bit of the tag. Four lines
  // with the bit flipped fill the ways of one set in every bank, and then
  // the four lines without it must all miss.
  localparam logic [51:0] ALIAS_BASE = 52'h0_6000_0000;

  task automatic test_tag_bits();
    u_l2.latency_min = 6;
    u_l2.latency_max = 12;
    for (int bit_index = 14; bit_index < 52; bit_index++) begin
      int field;
      field = (bit_index == 40 || bit_index == 41) ? 44 : 40;
      for (int pass = 0; pass < 2; pass++) begin
        for (int bank = 0; bank < 4; bank++)
          for (int way = 0; way < 4; way++) begin
            logic [51:0] address;
            address = ALIAS_BASE + (52'(way) << field) + 52'(24 + bit_index % 8) * 52'd512
                      + 52'(bank) * 52'd128;
            if (pass == 0)
              address = address ^ (52'd1 << bit_index);
            send(16 * pass + 4 * bank + way, OP_FETCH, {12'd0, address});
          end
        wait_all();
      end
    end
  endtask

  task automatic wait_reads(int unsigned target);
    int waited;
    waited = 0;
    while (u_l2.reads < target && waited < 400) begin
      tick();
      waited++;
    end
    if (u_l2.reads < target)
      hang($sformatf("%0d L2 reads of %0d within 400 cycles", u_l2.reads, target));
  endtask

  // held lines in banks 0, 2 and 3, one per set
  function automatic logic [51:0] filler_line(int entry, int index);
    int bank;
    bank = index % 3;
    if (bank != 0)
      bank++;
    return thrash_line(bank, index / 3, 600 + entry);
  endfunction

  // An allocation refused because the four ways of its set are reserved,
  // once on each MSHR. The design gives a miss the lowest free MSHR, so
  // held fillers take the entries below the one to refuse. For the first
  // four entries a held placeholder keeps the entry while the four lines
  // of the set allocate above it, and is then let through. The refused
  // ray must be served once the held lines land.
  task automatic test_refused_allocation();
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      logic [51:0] lines [5];
      logic [51:0] placeholder;
      int          fillers;
      int unsigned reads_before;

      for (int way = 0; way < 5; way++) begin
        lines[way] = thrash_line(1, 29, 700 + 5 * entry + way);
        hold_line(lines[way]);
      end
      placeholder = thrash_line(1, 28, 900 + entry);
      fillers = (entry < 4) ? entry : entry - 4;
      for (int index = 0; index < fillers; index++)
        hold_line(filler_line(entry, index));

      reads_before = u_l2.reads;
      if (entry >= 4) begin
        for (int way = 0; way < 4; way++)
          send(way, OP_FETCH, {12'd0, lines[way]});
        wait_reads(reads_before + 4);
      end
      for (int index = 0; index < fillers; index++)
        send(8 + index, OP_FETCH, {12'd0, filler_line(entry, index)});
      wait_reads(reads_before + ((entry >= 4) ? 4 : 0) + fillers);
      if (entry < 4) begin
        hold_line(placeholder);
        send(5, OP_FETCH, {12'd0, placeholder});
        wait_reads(reads_before + fillers + 1);
        for (int way = 0; way < 4; way++)
          send(way, OP_FETCH, {12'd0, lines[way]});
        wait_reads(reads_before + fillers + 5);
        release_line(placeholder);
        wait_ray(5);
      end

      send(4, OP_FETCH, {12'd0, lines[4]});
      wait_cycles(40);
      for (int way = 0; way < 5; way++)
        release_line(lines[way]);
      for (int index = 0; index < fillers; index++)
        release_line(filler_line(entry, index));
      wait_all(3000);
    end
  endtask

  // Each ray in turn pops into a refill that misses and is held, while
  // its partner (the ray 64 apart) spills and the spill is acknowledged.
  // The ray's next POP must still wait for its own refill.
  task automatic refill_against_spill(int first);
    for (int ray = first; ray < first + RAYS / 2; ray++) begin
      int unsigned reads_before;
      reads_before = u_l2.spill_reads;
      u_l2.hold_refills = 1;
      send(ray, OP_POP);
      push_series(ray ^ (RAYS / 2), 1);
      wait_ray(ray);
      send(ray, OP_POP);
      wait_cycles(10);
      u_l2.hold_refills = 0;
      wait_ray(ray);
      if (u_l2.spill_reads == reads_before)
        report_error($sformatf("the refill of ray %0d hit, so it was never outstanding", ray));
    end
  endtask

  task automatic test_refill_against_spill();
    int unsigned writes_before;

    u_l2.latency_min = 4;
    u_l2.latency_max = 8;

    // one spilled sector per ray
    for (int ray = 0; ray < RAYS; ray++)
      push_series(ray, 9);
    wait_all();
    wait_cycles(60);

    // evict sets 0 to 7 of every bank, which hold the first spills
    writes_before = u_l2.writes;
    for (int tag = 0; tag < 5; tag++)
      for (int set = 0; set < 8; set++)
        for (int bank = 0; bank < 4; bank++) begin
          int ray;
          ray = 4 * set + bank;
          if (busy[ray])
            wait_ray(ray);
          send(ray, OP_FETCH, {12'd0, thrash_line(bank, set, 400 + tag)});
        end
    wait_all();
    if (u_l2.writes - writes_before < RAYS)
      report_error($sformatf("evicting the spill lines wrote back %0d sectors, expected %0d",
                             u_l2.writes - writes_before, RAYS));

    // one entry left on chip, and the partners of rays 0 to 63 at eight
    repeat (4) begin
      for (int ray = 0; ray < RAYS; ray++)
        send(ray, OP_POP);
      wait_all();
    end
    for (int ray = RAYS / 2; ray < RAYS; ray++)
      push_series(ray, 7);
    wait_all();
    refill_against_spill(0);

    // Rays 64 to 127 pop back to one entry, refilling the sector that they
    // just spilled, while rays 0 to 63 push back to eight entries. Pushes
    // of other rays are then under way as the refills land.
    for (int round = 0; round < 8; round++) begin
      for (int ray = 0; ray < RAYS / 2; ray++) begin
        send(ray + RAYS / 2, OP_POP);
        if (round >= 3)
          push_series(ray, 1);
      end
      wait_all();
    end
    refill_against_spill(RAYS / 2);
    pop_all(0, RAYS - 1);
  endtask

  // every MSHR busy, and the rest of the rays on one new shared line
  task automatic test_wait_list();
    u_l2.latency_min = 10;
    u_l2.latency_max = 20;
    u_l2.hold_fills = 1;
    for (int ray = 0; ray < 48; ray++)
      send(ray, OP_FETCH, {12'd0, cold_line(600 + ray)});
    wait_cycles(150);
    for (int ray = 48; ray < RAYS; ray++)
      send(ray, OP_FETCH, {12'd0, cold_line(700) + 52'(ray % 2) * 52'd64});
    wait_cycles(150);
    u_l2.hold_fills = 0;
    wait_all(5000);
  endtask

  // --------------------------------------------------------------------------
  // Run: replacement, reservations and spill lines in every way
  // --------------------------------------------------------------------------

  // Three lines of each set wait for their fills while three more lines
  // pass one after another through the fourth way. Each set worked holds
  // four MSHRs, so a group takes as many sets of one bank as the MSHRs
  // allow (six at 24) and keeps every MSHR in use.
  localparam int GROUP_SETS = MSHR_ENTRIES / 4;

  task automatic reserve_group(int bank, int first_set, int sets, int tag_base);
    for (int index = 0; index < sets; index++)
      for (int tag = 0; tag < 3; tag++) begin
        hold_line(thrash_line(bank, first_set + index, tag_base + tag));
        send(4 * index + tag, OP_FETCH, {12'd0, thrash_line(bank, first_set + index, tag_base + tag)});
      end
    wait_cycles(80);

    // A reserved way is never the victim, so each new line takes the
    // one free way and is served while the held lines still wait.
    for (int tag = 3; tag < 6; tag++) begin
      for (int index = 0; index < sets; index++)
        send(4 * index + 3, OP_FETCH, {12'd0, thrash_line(bank, first_set + index, tag_base + tag)});
      for (int index = 0; index < sets; index++)
        wait_ray(4 * index + 3, 400);
      wait_cycles(10);
    end

    for (int index = 0; index < sets; index++)
      for (int tag = 0; tag < 3; tag++)
        release_line(thrash_line(bank, first_set + index, tag_base + tag));
    wait_all();

    // the held fills must have landed in their own ways
    for (int index = 0; index < sets; index++) begin
      for (int tag = 0; tag < 3; tag++)
        send(4 * index + tag, OP_FETCH, {12'd0, thrash_line(bank, first_set + index, tag_base + tag)});
      send(4 * index + 3, OP_FETCH, {12'd0, thrash_line(bank, first_set + index, tag_base + 5)});
    end
    wait_all();
  endtask

  // Four held lines reserve every way of a set while four new lines of
  // another set end their walks, one on each way. A new line of the
  // reserved set must wait for the held lines. Had it taken a way, the
  // first half of the held fill landing there would be returned for it.
  task automatic reserved_across_sets(int bank, int group);
    int walked_set;

    walked_set = group ^ 1;
    for (int index = 0; index < 4; index++)
      for (int way = 0; way < 4; way++) begin
        logic [51:0] line;
        line = thrash_line(bank, group + 8 * index, 520 + way);
        hold_line(line);
        send(8 * index + 2 * way, OP_FETCH, {12'd0, line});
        send(8 * index + 2 * way + 1, OP_FETCH, {12'd0, line + 52'd64});
      end
    wait_cycles(60);

    for (int step = 0; step < 4; step++)
      fetch_wait(40, thrash_line(bank, walked_set, 540 + 4 * group + step));
    for (int index = 0; index < 4; index++)
      send(48 + index, OP_FETCH, {12'd0, thrash_line(bank, group + 8 * index, 530)});
    wait_cycles(60);

    // half of every held line lands, so no walk starts
    for (int index = 0; index < 4; index++)
      for (int way = 0; way < 4; way++)
        release_line(thrash_line(bank, group + 8 * index, 520 + way), 4'b0011);
    wait_cycles(40);
    for (int index = 0; index < 4; index++)
      send(52 + index, OP_FETCH, {12'd0, thrash_line(bank, group + 8 * index, 530)});
    wait_cycles(60);
    for (int index = 0; index < 4; index++)
      for (int way = 0; way < 4; way++)
        release_line(thrash_line(bank, group + 8 * index, 520 + way));
    wait_all();
  endtask

  // Every ray spills four sectors and pops them back, once at each base.
  // Four bases give each set four spill lines in turn, so that spill
  // sectors are written and refilled in every way. Before the evicting
  // round the rays spill one to four sectors, so that lines leave with
  // different sets of dirty sectors.
  task automatic spill_round(logic [51:0] base, bit evict);
    write_spill_base(base);
    wait_config_idle();
    for (int round = 0; round < 21; round++)
      for (int ray = 0; ray < RAYS; ray++)
        if (!evict || round < 9 + 4 * ((ray + ray / 4) % 4))
          send(ray, OP_PUSH, make_entry(TREE_BASE));
    wait_all();
    wait_cycles(100);
    if (evict)
      thrash_all(500);
    pop_all(0, RAYS - 1);
    $display("replacement: spills at base %h done at edge %0d", base, cycle);
  endtask

  // Four new lines load every set, the first is used again, and a fifth
  // line then evicts the second, the least recently used. The other three
  // must still hit. Every set of every bank works at once, twice over.
  task automatic least_recent_evicted(int tag_base);
    int          order [9] = '{0, 1, 2, 3, 0, 4, 0, 2, 3};
    int unsigned reads_before;

    foreach (order[step]) begin
      if (step == 6)
        reads_before = u_l2.reads;
      for (int set = 0; set < 32; set++)
        for (int bank = 0; bank < 4; bank++)
          send(4 * set + bank, OP_FETCH, {12'd0, thrash_line(bank, set, tag_base + order[step])});
      wait_all();
    end
    if (u_l2.reads != reads_before)
      report_error($sformatf("%0d L2 reads for lines used after the evicted one",
                             u_l2.reads - reads_before));
  endtask

  // One ray of each four spills all sixteen sectors, so that every way of
  // every set holds a dirty spill line, and then releases its stack, which
  // leaves the lines dirty. Spills of the same rays at another base then
  // miss and evict them, so each spill follows its victim's read in
  // stage 2.
  task automatic released_spills(logic [51:0] first_base, logic [51:0] second_base);
    write_spill_base(first_base);
    wait_config_idle();
    for (int round = 0; round < STACK_LIMIT; round++)
      for (int ray = 0; ray < RAYS; ray += 4)
        send(ray, OP_PUSH, make_entry(TREE_BASE));
    wait_all();
    wait_cycles(100);
    for (int ray = 0; ray < RAYS; ray += 4)
      send(ray, OP_RELEASE);
    wait_all();
    wait_cycles(100);

    write_spill_base(second_base);
    wait_config_idle();
    for (int round = 0; round < STACK_DEPTH + 16; round++)
      for (int ray = 0; ray < RAYS; ray += 4)
        send(ray, OP_PUSH, make_entry(TREE_BASE));
    wait_all();
    wait_cycles(100);
    pop_all(0, RAYS - 1);
    $display("replacement: released spill lines evicted at edge %0d", cycle);
  endtask

  // A spill waits in one bank while its pipeline stands behind a full
  // response FIFO. The stacks keep one spill outstanding at a time, so
  // three POP lookups to the bank are queued ahead of it, and the spill
  // takes the fourth holding entry. Bit 0 of the spilled group is clear in
  // one round and set in the other.
  task automatic queued_spills();
    int          spill_rays [2] = '{0, 16};
    int          pop_rays   [3] = '{40, 41, 42};
    logic [51:0] nodes      [$];

    // bank 0 holds the nodes whose bits 8:7 are 0
    for (int node = 0; nodes.size() < 2 * RSP_CREDITS; node++)
      if (((node >> 1) & 3) != 0)
        nodes.push_back(tree_address(node));
    for (int index = 0; index < 8; index++)
      nodes.push_back(tree_address(8 * index));
    foreach (nodes[index]) begin
      if (busy[64 + index % 48])
        wait_ray(64 + index % 48);
      send(64 + index % 48, OP_FETCH, {12'd0, nodes[index]});
    end
    wait_all();

    foreach (spill_rays[round]) begin
      logic [63:0] bottom;

      bottom = make_entry(TREE_BASE);
      bottom[0] = 1'(round);
      send(spill_rays[round], OP_PUSH, bottom);
      push_series(spill_rays[round], 7);
      foreach (pop_rays[index])
        repeat (2)
          send(pop_rays[index], OP_PUSH, make_entry(tree_address(16 * index)));
      wait_all();

      // every credit in use, then six hits fill the pipeline of bank 0
      u_checker.credit_mode[0] = 1;
      u_checker.credit_mode[1] = 1;
      for (int index = 0; index < 2 * RSP_CREDITS; index++)
        send(64 + index, OP_FETCH, {12'd0, nodes[index]});
      wait_cycles(100);
      for (int index = 0; index < 8; index++)
        send(100 + index, OP_FETCH, {12'd0, nodes[2 * RSP_CREDITS + index]});
      wait_cycles(40);

      foreach (pop_rays[index])
        send(pop_rays[index], OP_POP);
      wait_cycles(20);
      push_series(spill_rays[round], 1);
      wait_cycles(60);
      u_checker.credit_mode[0] = 0;
      u_checker.credit_mode[1] = 0;
      wait_all();
    end
    pop_all(0, RAYS - 1);
  endtask

  task automatic test_replacement();
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    warm_tree();

    // every way of every set allocated once
    thrash_all(300);
    $display("replacement: every way loaded at edge %0d", cycle);
    for (int bank = 0; bank < 4; bank++)
      for (int first_set = 0; first_set < 32; first_set += GROUP_SETS)
        reserve_group(bank, first_set, (32 - first_set < GROUP_SETS) ? 32 - first_set : GROUP_SETS,
                      310 + 6 * (8 * bank + first_set / GROUP_SETS));
    for (int bank = 0; bank < 4; bank++)
      for (int group = 0; group < 8; group++)
        reserved_across_sets(bank, group);
    $display("replacement: reservations done at edge %0d", cycle);

    spill_round(52'h8_0001_0000, 0);
    spill_round(52'h8_0002_0000, 0);
    spill_round(52'h8_0003_0000, 0);
    spill_round(52'h8_0004_0000, 0);
    spill_round(52'h8_0000_0000_0000, 1);
    released_spills(52'h8_0005_0000, 52'h8_0006_0000);
    least_recent_evicted(580);
    least_recent_evicted(590);
    write_spill_base(SPILL_BASE_RESET);
    wait_config_idle();

    queued_spills();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Run: credits and back-pressure
  // --------------------------------------------------------------------------

  task automatic test_credits();
    int pending [4];

    warm_tree();

    // both response ports out of credits, responses pending in every bank
    u_checker.credit_mode[0] = 1;
    u_checker.credit_mode[1] = 1;
    for (int ray = 0; ray < RAYS; ray++)
      send(ray, OP_FETCH, {12'd0, tree_address(ray * 3 % TREE_NODES)});
    wait_cycles(300);
    for (int bank = 0; bank < 4; bank++)
      pending[bank] = 0;
    for (int ray = 0; ray < RAYS; ray++)
      if (busy[ray])
        pending[tree_address(ray * 3 % TREE_NODES) >> 7 & 3]++;
    $display("credits: %0d and %0d credits in use, pending per bank %0d %0d %0d %0d",
             u_checker.in_use[0], u_checker.in_use[1], pending[0], pending[1], pending[2], pending[3]);
    if (u_checker.in_use[0] != RSP_CREDITS || u_checker.in_use[1] != RSP_CREDITS)
      report_error("a response port did not use all its credits");
    for (int bank = 0; bank < 4; bank++)
      if (pending[bank] == 0)
        report_error($sformatf("no response pending in bank %0d", bank));

    // port 0 gets its credits back while port 1 stays out of them
    u_checker.credit_mode[0] = 0;
    wait_all();
    if (u_checker.in_use[1] != RSP_CREDITS)
      report_error("port 1 answered without credits");
    u_checker.credit_mode[1] = 0;
    wait_cycles(40);

    // L2 ready and credit stalls under random traffic
    u_checker.credit_mode[0] = 2;
    u_checker.credit_mode[1] = 2;
    u_l2.ready_percent = 30;
    u_l2.credit_delay = 40;
    u_l2.fill_idle = 30;
    u_l2.latency_min = 10;
    u_l2.latency_max = 80;
    u_driver.idle_percent = 20;
    traffic_mode = MODE_RANDOM;
    start_random(0, RAYS - 1);
    wait_cycles(3000);
    u_driver.idle_percent = 0;
    for (int ray = 0; ray < RAYS; ray++)
      random_agent[ray] = 0;
    $display("credits: L2 stalled %0d cycles, %0d cycles without credit, %0d reads, %0d writes",
             u_l2.stalled_cycles, u_l2.credit_stalls, u_l2.reads, u_l2.writes);
    if (u_l2.credit_stalls == 0)
      report_error("the L2 credits never ran out");
    drain();
    u_l2.credit_delay = 0;
    u_l2.fill_idle = 0;
    pop_all(0, RAYS - 1);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Run: core reset alone
  // --------------------------------------------------------------------------

  task automatic test_core_reset();
    logic [51:0] base;
    int          first_ray;

    base = 52'h3_4560_0000;
    write_spill_base(base);
    wait_config_idle();

    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    traffic_mode = MODE_RANDOM;
    start_random(0, RAYS - 1);
    wait_cycles(1500);
    for (int waited = 0; waited < 300 && u_l2.pending_beats() == 0; waited++)
      tick();
    if (u_l2.pending_beats() == 0)
      report_error("no fill in flight when the core reset came");

    // reset in mid-traffic; a FETCH waits at the port for ready
    traffic_mode = MODE_IDLE;
    for (int ray = 0; ray < RAYS; ray++)
      random_agent[ray] = 0;
    base = {base[51:32], 16'h789A, 16'd0};
    fork
      core_reset(40);
      begin
        repeat (4) @(posedge clk);
        u_apb.write_ok(REG_SPILL_BASE_LO, {base[31:16], 16'd0});
        core_spill_base = base;
      end
    join
    first_ray = 0;
    send(first_ray, OP_FETCH, {12'd0, cold_line(900)});
    wait_ready();
    wait_ray(first_ray);
    if (u_checker.first_accept_edge != u_checker.first_ready_edge)
      report_error($sformatf("first request taken at edge %0d, ready rose at edge %0d",
                             u_checker.first_accept_edge, u_checker.first_ready_edge));

    // stacks were cleared, registers kept, the base written in reset in force
    wait_config_idle();
    for (int ray = 0; ray < RAYS; ray++)
      send(ray, OP_POP);
    wait_all();
    u_apb.read_expect(REG_SPILL_BASE_LO, {base[31:16], 16'd0});
    u_apb.read_expect(REG_SPILL_BASE_HI, {12'd0, base[51:32]});

    // traffic again, spilling to the configured base
    traffic_mode = MODE_RANDOM;
    start_random(0, RAYS - 1);
    wait_cycles(1500);
    for (int ray = 0; ray < RAYS; ray++)
      random_agent[ray] = 0;
    drain();
    thrash_all(20);
    pop_all(0, RAYS - 1);
    drain();

    core_reset_held_responses(4);
    drain();
    tag_zero_after_reset(0);
    tag_zero_after_reset(1);
    drain();
  endtask

  // After a core reset every tag word holds 0 and no way is present. In
  // each pair of neighbouring sets one set loads a line of tag 1 and then
  // the line of tag 0 (ways 0 and 2), and the other set then loads three
  // lines (ways 0, 2 and 1). The line of tag 0 must still hit, with no
  // L2 read.
  function automatic logic [51:0] low_line(int bank, int set, int tag);
    return 52'(tag) * 52'h4000 + 52'(set) * 52'd512 + 52'(bank) * 52'd128;
  endfunction

  task automatic tag_zero_after_reset(int parity);
    int unsigned reads_before;

    core_reset(6);
    wait_ready();
    for (int step = 0; step < 6; step++) begin
      if (step == 5)
        reads_before = u_l2.reads;
      for (int pair = 0; pair < 16; pair++)
        for (int bank = 0; bank < 4; bank++) begin
          int set;
          set = 2 * pair + parity;
          case (step)
            0:       send(4 * pair + bank, OP_FETCH, {12'd0, low_line(bank, set, 1)});
            1, 5:    send(4 * pair + bank, OP_FETCH, {12'd0, low_line(bank, set, 0)});
            default: send(4 * pair + bank, OP_FETCH, {12'd0, low_line(bank, set ^ 1, step - 1)});
          endcase
        end
      wait_all();
    end
    if (u_l2.reads != reads_before)
      report_error($sformatf("%0d L2 reads for lines of tag 0 that were loaded after the reset",
                             u_l2.reads - reads_before));
  endtask

  // A core reset while responses wait in every bank for credits, then a
  // request in the first ready cycle.
  task automatic core_reset_held_responses(int edges);
    int first_ray;

    first_ray = 0;
    warm_tree();
    u_checker.credit_mode[0] = 1;
    u_checker.credit_mode[1] = 1;
    for (int ray = 0; ray < RAYS; ray++)
      send(ray, OP_FETCH, {12'd0, tree_address(ray * 5 % TREE_NODES)});
    wait_cycles(200);
    if (u_checker.in_use[0] != RSP_CREDITS || u_checker.in_use[1] != RSP_CREDITS)
      report_error("responses did not use up the credits before the reset");
    core_reset(edges);
    u_checker.credit_mode[0] = 0;
    u_checker.credit_mode[1] = 0;
    send(first_ray, OP_FETCH, {12'd0, tree_address(1)});
    wait_ready();
    wait_ray(first_ray);
    if (u_checker.first_accept_edge != u_checker.first_ready_edge)
      report_error($sformatf("first request taken at edge %0d, ready rose at edge %0d",
                             u_checker.first_accept_edge, u_checker.first_ready_edge));
    wait_cycles(100);
    warm_tree();
  endtask

  // --------------------------------------------------------------------------
  // Run: APB reset alone
  // --------------------------------------------------------------------------

  // A base written less than four APB cycles before the reset may or may
  // not reach the core, so spills are accepted at either base, which are
  // both kept away from the default.
  task automatic test_apb_reset();
    logic [51:0] settled [3] = '{52'h5_0000_0000, 52'h0_9870_0000, 52'h2_0040_0000};
    logic [51:0] bases   [3] = '{52'h6_0010_0000, 52'h1_2340_0000, 52'h3_0000_0000};

    u_l2.latency_min = 16;
    u_l2.latency_max = 40;
    random_cold_percent = 30;
    for (int step = 0; step < 3; step++) begin
      int unsigned writes_before;

      // fetch traffic goes on while the stacks are emptied
      traffic_mode = MODE_RANDOM;
      stack_enabled = 0;
      start_random(0, RAYS - 1);
      wait_cycles(100);
      for (int ray = 0; ray < RAYS; ray++) begin
        send(ray, OP_RELEASE);
        random_size[ray] = 0;
      end
      wait_cycles(300);

      // a base the core surely holds, then a new one and an APB reset one
      // to three APB cycles later
      write_spill_base(settled[step]);
      wait_config_idle();
      spill_base_other = settled[step];
      spill_base_other_valid = 1;
      write_spill_base(bases[step]);
      stack_enabled = 1;
      repeat (step) @(posedge apb_pclk);
      apb_reset(3);

      // an access in the first APB cycle after the reset
      u_apb.read_expect(REG_SPILL_BASE_HI, {12'd0, SPILL_BASE_RESET[51:32]});
      u_apb.read_expect(REG_SPILL_BASE_LO, 32'd0);
      u_apb.read_expect(REG_STATUS, 32'd0, 32'h0001_7F01);

      // the core keeps one of the two bases, never the default
      writes_before = u_l2.writes;
      wait_cycles(1500);
      for (int ray = 0; ray < RAYS; ray++)
        random_agent[ray] = 0;
      wait_all();
      thrash_all(40 + 5 * step);
      if (u_l2.writes == writes_before)
        report_error("no spill was written back after the APB reset");
      pop_all(0, RAYS - 1);
      spill_base_other_valid = 0;
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Run: registers
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic        error;
    logic [11:0] unmapped [5] = '{REG_CTRL, 12'h014, 12'h100, 12'h7FC, 12'hFFC};

    // reset values
    u_apb.read_expect(REG_ID, ID_VALUE);
    u_apb.read_expect(REG_SPILL_BASE_LO, 32'd0);
    u_apb.read_expect(REG_SPILL_BASE_HI, 32'h0000_0008);
    u_apb.read_expect(REG_STATUS, 32'd0);

    // read-only ID and field widths
    u_apb.write(REG_ID, 32'hFFFF_FFFF, error);
    u_apb.read_expect(REG_ID, ID_VALUE);
    u_apb.write_ok(REG_SPILL_BASE_LO, 32'hFFFF_FFFF);
    u_apb.write_ok(REG_SPILL_BASE_HI, 32'hFFFF_FFFF);
    u_apb.read_expect(REG_SPILL_BASE_LO, 32'hFFFF_0000);
    u_apb.read_expect(REG_SPILL_BASE_HI, 32'h000F_FFFF);
    u_apb.write_ok(REG_SPILL_BASE_LO, 32'h1234_5678);
    u_apb.write_ok(REG_SPILL_BASE_HI, 32'hABC0_0006);
    u_apb.read_expect(REG_SPILL_BASE_LO, 32'h1234_0000);
    u_apb.read_expect(REG_SPILL_BASE_HI, 32'h0000_0006);
    core_spill_base = 52'h6_1234_0000;
    wait_config_idle();

    // unmapped addresses answer with an error
    foreach (unmapped[index]) begin
      u_apb.read(unmapped[index], data, error);
      if (!error)
        report_error($sformatf("read of unmapped %h gave no error", unmapped[index]));
      u_apb.write(unmapped[index], 32'hFFFF_FFFF, error);
      if (!error)
        report_error($sformatf("write of unmapped %h gave no error", unmapped[index]));
    end

    // the written base reaches the core: spill, evict, refill
    warm_tree();
    for (int ray = 0; ray < RAYS; ray += 9)
      push_series(ray, 12);
    wait_all();
    wait_cycles(100);
    thrash_all(0);
    pop_all(0, RAYS - 1);

    // STATUS: sticky overflow with its ray, write one to clear
    push_series(77, STACK_LIMIT + 2);
    wait_all();
    wait_cycles(200);
    u_apb.read_expect(REG_STATUS, 32'h0000_4D01, 32'h0001_7F01);
    u_apb.write_ok(REG_STATUS, 32'hFFFF_FFFE);
    u_apb.read_expect(REG_STATUS, 32'h0000_4D01, 32'h0000_7F01);
    u_apb.write_ok(REG_STATUS, 32'h0000_0001);
    overflow_expected = 0;
    u_apb.read_expect(REG_STATUS, 32'd0, 32'h0000_0001);

    // short APB resets, each after a fresh overflow, and a read at once
    for (int length = 0; length < 3; length++) begin
      push_series(77, 1);
      wait_all();
      wait_cycles(200);
      u_apb.read_expect(REG_STATUS, 32'h0000_4D01, 32'h0000_7F01);
      short_apb_reset(length);
      overflow_expected = 0;

      // The read waits until the synchronized reset has reached the
      // registers. A read in the edges right after the pulse is the
      // apb_reset_access run.
      repeat (3) @(posedge apb_pclk);
      u_apb.read_expect(REG_STATUS, 32'd0);
      u_apb.read_expect(REG_SPILL_BASE_HI, 32'h0000_0008);
    end
    write_spill_base(52'h6_1234_0000);
    wait_config_idle();
    pop_all(77, 77);

    // an APB reset restores every register
    apb_reset(2);
    u_apb.read_expect(REG_SPILL_BASE_LO, 32'd0);
    u_apb.read_expect(REG_SPILL_BASE_HI, 32'h0000_0008);
    u_apb.read_expect(REG_STATUS, 32'd0);
    u_apb.read_expect(REG_ID, ID_VALUE);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Run: short resets
  // --------------------------------------------------------------------------

  // Short APB reset pulses, each followed at once by a read that must see
  // the reset value of a register written before the pulse. Then a core
  // reset across four edges, the shortest for which the interface states
  // the outcome, with responses waiting in the banks.
  task automatic test_short_resets();
    for (int length = 0; length < 3; length++) begin
      u_apb.write_ok(REG_SPILL_BASE_HI, 32'h0000_0006);
      u_apb.read_expect(REG_SPILL_BASE_HI, 32'h0000_0006);
      wait_config_idle();
      short_apb_reset(length);
      u_apb.read_expect(REG_SPILL_BASE_HI, 32'h0000_0008);
      u_apb.read_expect(REG_SPILL_BASE_LO, 32'd0);
    end
    fetch_wait(0, tree_address(0));
    drain();
    core_reset_held_responses(4);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Runs: order of the two resets
  // --------------------------------------------------------------------------

  // Edges that a late ready is waited for, so that each case reports its
  // own delay instead of ending the run
  localparam int RESET_PATIENCE = 600;

  // writebacks in order, as sector addresses
  logic [46:0] writeback_sectors [$];

  always @(posedge clk)
    if (rst_n && l2req_valid && l2req_ready && l2req_write)
      writeback_sectors.push_back(l2req_addr);

  int evict_tag = 60;

  task automatic read_spill_base(output logic [51:0] base);
    logic [31:0] low;
    logic [31:0] high;
    logic        error;
    u_apb.read(REG_SPILL_BASE_LO, low, error);
    u_apb.read(REG_SPILL_BASE_HI, high, error);
    base = {high[19:0], low[31:16], 16'd0};
  endtask

  // The registers must read the default, and the core must spill to what
  // they read.
  task automatic expect_default_base(int ray);
    logic [51:0] base;
    read_spill_base(base);
    if (base != SPILL_BASE_RESET)
      report_error($sformatf("SPILL_BASE reads %h after the resets, expected the default %h",
                             base, SPILL_BASE_RESET));
    spill_check(ray, base);
  endtask

  // Nine PUSHes spill the ray's bottom sector at depth 0. Six lines of
  // other tags in its bank and set then evict it, and the writeback must go
  // to base + ray x 32.
  task automatic spill_check(int ray, logic [51:0] base);
    logic [51:0] address;
    int          first;
    int          waited;
    bit          found;

    core_spill_base = base;
    address = base + 52'(ray) * 52'd32;
    push_series(ray, STACK_DEPTH + 1);
    wait_all();
    wait_cycles(20);

    first = writeback_sectors.size();
    for (int tag = 0; tag < 6; tag++)
      fetch_wait((ray + 1 + tag) % RAYS,
                 thrash_line(int'(address[8:7]), int'(address[13:9]), evict_tag + tag));
    evict_tag += 6;

    found = 0;
    waited = 0;
    while (!found && waited < 200) begin
      for (int index = first; index < writeback_sectors.size(); index++)
        if (writeback_sectors[index] == address[51:5])
          found = 1;
      tick();
      waited++;
    end
    if (!found)
      report_error($sformatf("spill of ray %0d not written back at %h (%0d other writebacks)",
                             ray, address, writeback_sectors.size() - first));
    pop_all(ray, ray);
  endtask

  // The first request is offered while the core is in reset and must be
  // taken at the ready edge.
  task automatic first_fetch(int ray, int line);
    send(ray, OP_FETCH, {12'd0, cold_line(line)});
    wait_ready(RESET_PATIENCE);
    wait_ray(ray);
    if (u_checker.first_accept_edge != u_checker.first_ready_edge)
      report_error($sformatf("first request taken at edge %0d, ready rose at edge %0d",
                             u_checker.first_accept_edge, u_checker.first_ready_edge));
  endtask

  // Both resets low together, the core reset released after eight edges
  // and the APB reset ten APB cycles later. At power-on both are already
  // low. With clock_late, apb_pclk stops with the resets and starts only
  // once the core has left reset and served a request, so the APB side's
  // own flip-flops keep whatever they held.
  task automatic core_released_first(bit at_power_on, bit clock_late, int line);
    if (!at_power_on) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
    if (clock_late)
      apb_clock_on = 0;
    rst_n = 0;
    apb_preset_n = 0;
    clear_requests();
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;

    if (clock_late) begin
      first_fetch(0, line);
      apb_clock_on = 1;
      repeat (10) @(posedge apb_pclk);
      #(apb_period_ns * 0.35);
      apb_preset_n = 1;
    end else begin
      fork
        first_fetch(0, line);
        begin
          repeat (10) @(posedge apb_pclk);
          #(apb_period_ns * 0.35);
          apb_preset_n = 1;
        end
      join
    end
  endtask

  // Power-on with the core reset released first, then the same order from
  // three held states: the APB side holds a written SPILL_BASE, its quiet
  // flag is clear and its request toggle stands where the last write left
  // it. Every second case stops apb_pclk during the resets.
  task automatic test_reset_order();
    logic [51:0] patterns [3] = '{52'h2_A7F4_7B69_0000, 52'hF_FFFF_FFFF_0000, 52'h0};

    core_released_first(1, 0, 910);
    expect_default_base(37);

    for (int step = 0; step < 3; step++) begin
      write_spill_base(patterns[step]);
      wait_config_idle();
      spill_check(60 + step, patterns[step]);
      core_released_first(0, step != 1, 920 + step);
      expect_default_base(90 + step);
    end
    drain();
  endtask

  // An APB reset pulse of one to four APB cycles that spans the release of
  // the core reset
  task automatic pulse_across_release(int cycles, int line);
    fork
      begin
        core_reset(8);
        first_fetch(0, line);
      end
      begin
        repeat (6) @(posedge clk);
        #(period_ns * 0.5);
        apb_preset_n = 0;
        repeat (cycles) @(posedge apb_pclk);
        #(apb_period_ns * 0.4);
        apb_preset_n = 1;
      end
    join
  endtask

  // Power-on with apb_pclk started only after the core has left reset, a
  // core reset inside a long APB reset, short APB pulses across the core's
  // release, and the cases in which the core must take the registers'
  // value: an APB reset that ended before the core's, a core reset alone
  // with a write during it, and an APB reset alone.
  task automatic test_reset_overlap();
    logic [51:0] base;

    core_released_first(1, 1, 930);
    expect_default_base(41);

    // core reset three APB cycles into an APB reset that lasts 300 edges
    // past it; the core spills to the default while the APB side is in reset
    write_spill_base(52'h3_0000_0000);
    wait_config_idle();
    @(posedge apb_pclk);
    #(apb_period_ns * 0.35);
    apb_preset_n = 0;
    repeat (3) @(posedge apb_pclk);
    fork
      begin
        core_reset(8);
        first_fetch(0, 940);
        spill_check(42, SPILL_BASE_RESET);
      end
      begin
        repeat (300) @(posedge clk);
        apb_preset_n = 1;
      end
    join
    expect_default_base(43);
    write_spill_base(52'h4_5600_0000);
    wait_config_idle();
    spill_check(44, 52'h4_5600_0000);

    for (int cycles = 1; cycles <= 4; cycles++) begin
      write_spill_base(52'h1_0000_0000 * 52'(cycles) + 52'h0_0A00_0000);
      wait_config_idle();
      pulse_across_release(cycles, 950 + cycles);
      expect_default_base(44 + cycles);
    end

    // APB reset released and over before the core's: a write then made
    // during the core reset is in force
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    apb_preset_n = 0;
    clear_requests();
    repeat (3) @(posedge apb_pclk);
    #1;
    apb_preset_n = 1;
    u_apb.read_expect(REG_SPILL_BASE_HI, 32'h0000_0008);
    write_spill_base(52'h5_4320_0000);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    first_fetch(0, 960);
    read_spill_base(base);
    if (base != 52'h5_4320_0000)
      report_error($sformatf("SPILL_BASE reads %h, expected %h", base, 52'h5_4320_0000));
    spill_check(50, base);

    // core reset alone, with a write during it
    fork
      core_reset(40);
      begin
        repeat (4) @(posedge clk);
        write_spill_base(52'h6_7800_0000);
      end
    join
    first_fetch(0, 970);
    spill_check(51, 52'h6_7800_0000);

    // APB reset alone: the core keeps its base until the next write
    apb_reset(3);
    u_apb.read_expect(REG_SPILL_BASE_HI, 32'h0000_0008);
    spill_check(52, 52'h6_7800_0000);
    write_spill_base(52'h7_9AB0_0000);
    wait_config_idle();
    spill_check(53, 52'h7_9AB0_0000);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Sequencer and watchdog
  // --------------------------------------------------------------------------

  task automatic finish();
    $display("%s: %0d cycles, %0d responses, %0d L2 reads, %0d L2 writes, %0d errors",
             test_name, cycle, u_checker.responses[0] + u_checker.responses[1], u_l2.reads,
             u_l2.writes, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    for (int ray = 0; ray < RAYS; ray++) begin
      busy[ray] = 0;
      random_agent[ray] = 0;
      random_size[ray] = 0;
      random_target[ray] = 20;
    end
    #0;
    if (test_name != "reset_order" && test_name != "reset_overlap")
      power_on();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "stack":      test_stack();
      "misses":     test_misses();
      "credits":    test_credits();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "registers":  test_registers();
      "short_resets": test_short_resets();
      "replacement":  test_replacement();
      "reset_order":  test_reset_order();
      "reset_overlap": test_reset_overlap();
      default:      report_error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    repeat (watchdog_cycles) @(posedge clk);
    report_error($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    finish();
  end

endmodule
