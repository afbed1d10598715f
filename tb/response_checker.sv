// ============================================================================
// response_checker.sv : request monitor, stack model and response checks
// ============================================================================

module response_checker
  import node_cache_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,

  input  logic         trv0_valid,
  input  logic         trv0_ready,
  input  logic [6:0]   trv0_ray,
  input  logic [1:0]   trv0_op,
  input  logic [63:0]  trv0_data,
  input  logic         trv1_valid,
  input  logic         trv1_ready,
  input  logic [6:0]   trv1_ray,
  input  logic [1:0]   trv1_op,
  input  logic [63:0]  trv1_data,

  input  logic         rsp0_valid,
  input  logic [6:0]   rsp0_ray,
  input  logic         rsp0_pop,
  input  logic         rsp0_empty,
  input  logic [511:0] rsp0_node,
  input  logic [63:0]  rsp0_entry,
  output logic         rsp0_credit,
  input  logic         rsp1_valid,
  input  logic [6:0]   rsp1_ray,
  input  logic         rsp1_pop,
  input  logic         rsp1_empty,
  input  logic [511:0] rsp1_node,
  input  logic [63:0]  rsp1_entry,
  output logic         rsp1_credit
);

  real quarter_ns = 0.25;

  // +trace=RAY prints that ray's requests, responses and stack
  int trace_ray = -1;

  initial
    void'($value$plusargs("trace=%d", trace_ray));

  // --------------------------------------------------------------------------
  // Stack model
  // --------------------------------------------------------------------------

  logic [63:0]  onchip  [RAYS][STACK_DEPTH];
  logic [255:0] spilled [RAYS][SPILL_SECTORS];
  int           count   [RAYS];
  int           depth   [RAYS];

  // one FETCH or POP outstanding per ray
  bit           waiting       [RAYS];
  logic [1:0]   waiting_op    [RAYS];
  logic [51:0]  waiting_node  [RAYS];
  logic [63:0]  waiting_entry [RAYS];
  bit           waiting_empty [RAYS];
  int unsigned  waiting_edge  [RAYS];

  int unsigned  spills;
  int unsigned  refills;
  int unsigned  drops;

  function automatic void clear_model();
    for (int ray = 0; ray < RAYS; ray++) begin
      count[ray] = 0;
      depth[ray] = 0;
      waiting[ray] = 0;
    end
  endfunction

  function automatic void push(int ray, logic [63:0] entry);
    logic [255:0] sector;
    if (count[ray] == STACK_DEPTH) begin
      if (depth[ray] == SPILL_SECTORS) begin
        drops++;
        if (!overflow_expected) begin
          overflow_expected = 1;
          overflow_ray = 7'(ray);
        end
        return;
      end
      for (int k = 0; k < 4; k++)
        sector[64*k +: 64] = onchip[ray][k];
      spilled[ray][depth[ray]] = sector;
      record_spill(spill_sector(core_spill_base, ray, depth[ray]), sector);
      if (spill_base_other_valid)
        record_spill(spill_sector(spill_base_other, ray, depth[ray]), sector);
      for (int k = 0; k < 4; k++)
        onchip[ray][k] = onchip[ray][k + 4];
      count[ray] = 4;
      depth[ray]++;
      spills++;
    end
    onchip[ray][count[ray]] = entry;
    count[ray]++;
  endfunction

  function automatic void pop(int ray);
    waiting_op[ray] = OP_POP;
    if (count[ray] == 0) begin
      waiting_empty[ray] = 1;
      waiting_entry[ray] = 0;
      waiting_node[ray] = 0;
      return;
    end
    count[ray]--;
    waiting_empty[ray] = 0;
    waiting_entry[ray] = onchip[ray][count[ray]];
    waiting_node[ray] = onchip[ray][count[ray]][51:0];
    if (count[ray] == 0 && depth[ray] != 0) begin
      depth[ray]--;
      for (int k = 0; k < 4; k++)
        onchip[ray][k] = spilled[ray][depth[ray]][64*k +: 64];
      count[ray] = 4;
      refills++;
    end
  endfunction

  function automatic int stack_size(int ray);
    return count[ray] + 4 * depth[ray];
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  int unsigned requests [4];
  int unsigned first_ready_edge;
  int unsigned first_accept_edge;
  bit          ready_seen;
  bit          accept_seen;

  function automatic void accept(int port, int ray, logic [1:0] op, logic [63:0] data);
    int unsigned edge_number;
    edge_number = cycle + 1;
    requests[op]++;
    if (ray == trace_ray)
      $display("trace %0d: port %0d takes %s %h (on chip %0d, spilled %0d)", edge_number, port,
               op == OP_FETCH ? "FETCH" : op == OP_POP ? "POP" : op == OP_PUSH ? "PUSH" : "RELEASE",
               data, count[ray], depth[ray]);
    if (!accept_seen) begin
      accept_seen = 1;
      first_accept_edge = edge_number;
    end
    case (op)
      OP_FETCH, OP_POP: begin
        if (waiting[ray])
          report_error($sformatf("bench sent a second FETCH or POP for ray %0d", ray));
        waiting[ray] = 1;
        waiting_edge[ray] = edge_number;
        if (op == OP_FETCH) begin
          waiting_op[ray] = OP_FETCH;
          waiting_empty[ray] = 0;
          waiting_node[ray] = data[51:0];
          waiting_entry[ray] = 0;
        end else begin
          pop(ray);
        end
      end
      OP_PUSH:
        push(ray, data);
      default: begin
        count[ray] = 0;
        depth[ray] = 0;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  int unsigned responses      [2];
  int unsigned node_responses;
  int unsigned latency_max;

  function automatic logic [7:0] differing_words(logic [511:0] seen, logic [511:0] expected);
    logic [7:0] words;
    for (int word = 0; word < 8; word++)
      words[word] = seen[64*word +: 64] !== expected[64*word +: 64];
    return words;
  endfunction

  function automatic void respond(int port, int ray, logic pop_flag, logic empty,
                                  logic [511:0] node, logic [63:0] entry);
    logic [511:0] node_expected;
    completion_t  done;
    responses[port]++;
    if (ray == trace_ray)
      $display("trace %0d: port %0d answers pop %b empty %b entry %h node word 0 %h", cycle + 1, port,
               pop_flag, empty, entry, node[63:0]);
    if (!waiting[ray]) begin
      report_error($sformatf("port %0d: response for ray %0d, which has no FETCH or POP outstanding",
                             port, ray));
      return;
    end
    waiting[ray] = 0;
    response_edge[ray] = cycle + 1;
    response_latency[ray] = cycle + 1 - waiting_edge[ray];
    if (response_latency[ray] > latency_max)
      latency_max = response_latency[ray];

    node_expected = 512'd0;
    if (!waiting_empty[ray])
      node_expected = image_node(waiting_node[ray]);
    if (pop_flag !== (waiting_op[ray] == OP_POP))
      report_error($sformatf("port %0d ray %0d: pop flag %b for a %s", port, ray, pop_flag,
                             waiting_op[ray] == OP_POP ? "POP" : "FETCH"));
    if (empty !== waiting_empty[ray])
      report_error($sformatf("port %0d ray %0d: empty flag %b, expected %b", port, ray, empty,
                             waiting_empty[ray]));
    if (entry !== waiting_entry[ray])
      report_error($sformatf("port %0d ray %0d: entry %h, expected %h", port, ray, entry,
                             waiting_entry[ray]));
    if (node !== node_expected)
      report_error($sformatf("port %0d ray %0d: node at %h differs from the image in words %b (word 0 %h, expected %h)",
                             port, ray, {waiting_node[ray][51:6], 6'd0}, differing_words(node, node_expected),
                             node[63:0], node_expected[63:0]));
    if (!waiting_empty[ray])
      node_responses++;

    done.ray   = 7'(ray);
    done.port  = 1'(port);
    done.empty = waiting_empty[ray];
    done.entry = waiting_entry[ray];
    completions.push_back(done);
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int ray = 0; ray < RAYS; ray++)
      total += int'(waiting[ray]);
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Response credits
  // --------------------------------------------------------------------------

  // 0 returns each credit at once, 1 holds them, 2 returns them at random
  int credit_mode [2];
  int in_use      [2];

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic pulse;
      pulse = rst_n && in_use[port] > 0
              && (credit_mode[port] == 0 || (credit_mode[port] == 2 && random_percent(30)));
      if (port == 0)
        rsp0_credit = pulse;
      else
        rsp1_credit = pulse;
    end
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  int unsigned reset_cycles;
  bit          reset_acted;
  bit          checking;

  always @(negedge clk) begin
    #(quarter_ns * 0.5);

    if (!rst_n) begin
      // outputs are judged only once the reset has reached the logic
      reset_cycles++;
      if (reset_cycles >= 4 && (trv0_ready || trv1_ready))
        report_error("traversal ready high during core reset");
      if (reset_cycles >= 4 && (rsp0_valid || rsp1_valid))
        report_error("response valid during core reset");
      clear_model();
      in_use[0] = 0;
      in_use[1] = 0;
      ready_seen = 0;
      accept_seen = 0;
      checking = 0;
      if (reset_cycles >= 4)
        reset_acted = 1;
    end else begin
      reset_cycles = 0;
      checking = reset_acted;
    end

    if (rst_n && checking) begin
      if (trv0_ready !== trv1_ready)
        report_error($sformatf("ready differs between the ports (%b, %b)", trv0_ready, trv1_ready));
      if (trv0_ready && !ready_seen) begin
        ready_seen = 1;
        first_ready_edge = cycle + 1;
      end

      // credits returned at this edge
      if (rsp0_credit)
        in_use[0]--;
      if (rsp1_credit)
        in_use[1]--;

      // responses
      if (rsp0_valid) begin
        in_use[0]++;
        respond(0, rsp0_ray, rsp0_pop, rsp0_empty, rsp0_node, rsp0_entry);
      end
      if (rsp1_valid) begin
        in_use[1]++;
        respond(1, rsp1_ray, rsp1_pop, rsp1_empty, rsp1_node, rsp1_entry);
      end
      for (int port = 0; port < 2; port++) begin
        if (in_use[port] > RSP_CREDITS)
          report_error($sformatf("port %0d sent a response without a credit", port));
      end

      // requests, port 0 first
      if (trv0_valid && trv0_ready)
        accept(0, trv0_ray, trv0_op, trv0_data);
      if (trv1_valid && trv1_ready)
        accept(1, trv1_ray, trv1_op, trv1_data);
    end
  end

  initial begin
    rsp0_credit = 0;
    rsp1_credit = 0;
    spills = 0;
    refills = 0;
    drops = 0;
    node_responses = 0;
    latency_max = 0;
    reset_cycles = 0;
    reset_acted = 0;
    checking = 0;
    ready_seen = 0;
    accept_seen = 0;
    first_ready_edge = 0;
    first_accept_edge = 0;
    for (int port = 0; port < 2; port++) begin
      credit_mode[port] = 0;
      in_use[port] = 0;
      responses[port] = 0;
    end
    for (int op = 0; op < 4; op++)
      requests[op] = 0;
    clear_model();
  end

endmodule
