// ============================================================================
// nc_rsp_arbiter.sv : response arbiter and port credits
// ============================================================================

module nc_rsp_arbiter
  import node_cache_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Requests
  input  logic [3:0] bank_rsp_valid,
  input  logic       ersp_valid,
  input  logic [6:0] ersp_ray,

  // Grants
  output logic [3:0] bank_take,
  output logic [3:0] bank_port,
  output logic       ersp_take,

  // Empty-stack relay
  output logic       ersp_relay_valid,
  output logic       ersp_relay_port,
  output logic [6:0] ersp_relay_ray,

  // Credit return
  input  logic [1:0] rsp_credit
);

  // Credit return register
  logic [1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= 2'b00;
    else
      credit_q <= rsp_credit;
  end

  // Port credits
  logic [4:0] credit_count [2];
  logic [1:0] credit_avail;

  // Round robin over four banks and the empty-stack responses
  // The requests come from the partitions late in the cycle, while the
  // pointer and the credits are registers. Each requester's set of rivals
  // ahead of it is therefore decoded from the pointer first, and a request
  // meets only a mask and a count of at most two on its way to a grant.
  logic [4:0] request;
  logic [4:0] grant;
  logic [4:0] grant_port;
  logic [2:0] pointer;
  logic [2:0] last_index;
  logic       limit_one;
  logic       limit_two;
  logic       first_port;
  logic [4:0] ahead [5];
  logic [4:0] in_turn;
  logic [4:0] none_ahead;
  logic [4:0] one_ahead;

  assign request    = {ersp_valid, bank_rsp_valid};
  assign limit_one  = credit_avail[0] ^ credit_avail[1];
  assign limit_two  = credit_avail[0] & credit_avail[1];
  assign first_port = ~credit_avail[0];

  // Rivals ahead of each requester in the turn that starts at the pointer
  always_comb begin
    logic [4:0] passed;
    logic [3:0] index;

    passed  = 5'b0;
    in_turn = 5'b0;
    for (int r = 0; r < 5; r++)
      ahead[r] = 5'b0;
    for (int i = 0; i < 5; i++) begin
      index = {1'b0, pointer} + 4'(i);
      if (index >= 4'd5)
        index = index - 4'd5;
      if (index < 4'd5) begin
        ahead[index[2:0]]   = passed;
        in_turn[index[2:0]] = 1'b1;
        passed[index[2:0]]  = 1'b1;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [4:0] rivals;

      rivals        = request & ahead[r];
      none_ahead[r] = rivals == 5'b0;
      one_ahead[r]  = 1'b1;
      for (int a = 0; a < 5; a++)
        for (int b = a + 1; b < 5; b++)
          if (rivals[a] && rivals[b])
            one_ahead[r] = 1'b0;
      grant[r]      = request[r] & in_turn[r]
                    & ((limit_one & none_ahead[r]) | (limit_two & one_ahead[r]));
      grant_port[r] = grant[r] & (first_port | ~none_ahead[r]);
    end
  end

  // Last grant of the turn
  always_comb begin
    logic [3:0] index;

    last_index = pointer;
    for (int i = 0; i < 5; i++) begin
      index = {1'b0, pointer} + 4'(i);
      if (index >= 4'd5)
        index = index - 4'd5;
      if (index < 4'd5 && grant[index[2:0]])
        last_index = index[2:0];
    end
  end

  assign bank_take = grant[3:0];
  assign bank_port = grant_port[3:0];
  assign ersp_take = grant[4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 3'd0;
    else if (grant != 5'b0)
      pointer <= (last_index == 3'd4) ? 3'd0 : last_index + 3'd1;
  end

  // Credit update
  // The first grant takes port 0 if it has credit and the second takes port 1,
  // so the ports used follow from the number of requests alone and the credit
  // path stays clear of the round robin.
  logic       request_any;
  logic       request_two;
  logic [1:0] port_used;

  always_comb begin
    logic [2:0] count;

    count = 3'd0;
    for (int r = 0; r < 5; r++)
      count = count + {2'b0, request[r]};
    request_any = count != 3'd0;
    request_two = count >= 3'd2;
  end

  assign port_used[0] = credit_avail[0] & request_any;
  assign port_used[1] = credit_avail[1] & (credit_avail[0] ? request_two : request_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        credit_count[p] <= 5'(RSP_CREDITS);
        credit_avail[p] <= 1'b1;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [4:0] count_next;
        count_next = credit_count[p] - {4'b0, port_used[p]} + {4'b0, credit_q[p]};
        credit_count[p] <= count_next;
        credit_avail[p] <= count_next != 5'd0;
      end
    end
  end

  // Empty-stack relay
  always_ff @(posedge clk) begin
    if (!rst_n)
      ersp_relay_valid <= 1'b0;
    else
      ersp_relay_valid <= grant[4];
  end

  always_ff @(posedge clk) begin
    if (grant[4]) begin
      ersp_relay_port <= grant_port[4];
      ersp_relay_ray  <= ersp_ray;
    end
  end

endmodule
