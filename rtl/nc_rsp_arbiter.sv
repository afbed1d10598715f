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
  logic [4:0] request;
  logic [4:0] grant;
  logic [4:0] grant_port;
  logic [2:0] pointer;
  logic [2:0] last_index;
  logic [1:0] limit;
  logic       first_port;
  logic [7:0] request_padded;

  assign request        = {ersp_valid, bank_rsp_valid};
  assign request_padded = {3'b0, request};
  assign limit          = {1'b0, credit_avail[0]} + {1'b0, credit_avail[1]};
  assign first_port     = ~credit_avail[0];

  always_comb begin
    logic [1:0] found;
    logic [3:0] index;

    found      = 2'd0;
    grant      = 5'b0;
    grant_port = 5'b0;
    last_index = pointer;
    for (int i = 0; i < 5; i++) begin
      index = {1'b0, pointer} + 4'(i);
      if (index >= 4'd5)
        index = index - 4'd5;
      if (request_padded[index[2:0]] && found < limit) begin
        grant[index[2:0]]      = 1'b1;
        grant_port[index[2:0]] = (found == 2'd0) ? first_port : 1'b1;
        last_index             = index[2:0];
        found                  = found + 2'd1;
      end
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
