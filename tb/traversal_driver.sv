// ============================================================================
// traversal_driver.sv : drives both traversal request ports
// ============================================================================

module traversal_driver
  import node_cache_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        trv0_valid,
  input  logic        trv0_ready,
  output logic [6:0]  trv0_ray,
  output logic [1:0]  trv0_op,
  output logic [63:0] trv0_data,

  output logic        trv1_valid,
  input  logic        trv1_ready,
  output logic [6:0]  trv1_ray,
  output logic [1:0]  trv1_op,
  output logic [63:0] trv1_data
);

  // Inputs change at the falling edge and are judged a quarter period later,
  // so the bench never races the rising edge, in RTL or in a netlist.
  real quarter_ns = 0.25;

  request_t pending [$];
  request_t slot [2];
  bit       slot_full [2];
  bit       accepted [2];

  int          idle_percent   = 0;
  int unsigned stalled_cycles = 0;
  int unsigned empty_cycles   = 0;

  function automatic void send(request_t request);
    pending.push_back(request);
  endfunction

  function automatic void flush();
    pending.delete();
    slot_full[0] = 0;
    slot_full[1] = 0;
    accepted[0] = 0;
    accepted[1] = 0;
  endfunction

  function automatic int backlog();
    return pending.size() + int'(slot_full[0]) + int'(slot_full[1]);
  endfunction

  // present the next requests
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++)
      if (accepted[port]) begin
        slot_full[port] = 0;
        accepted[port] = 0;
      end

    if (!slot_full[0] && !slot_full[1] && pending.size() != 0
        && !random_percent(idle_percent)) begin
      if (pending[0].port == PORT_1) begin
        slot[1] = pending.pop_front();
        slot_full[1] = 1;
      end else begin
        slot[0] = pending.pop_front();
        slot_full[0] = 1;
        if (pending.size() != 0 && pending[0].port != PORT_0) begin
          slot[1] = pending.pop_front();
          slot_full[1] = 1;
        end
      end
    end

    trv0_valid = slot_full[0];
    trv0_ray   = slot_full[0] ? slot[0].ray  : 7'd0;
    trv0_op    = slot_full[0] ? slot[0].op   : 2'd0;
    trv0_data  = slot_full[0] ? slot[0].data : 64'd0;
    trv1_valid = slot_full[1];
    trv1_ray   = slot_full[1] ? slot[1].ray  : 7'd0;
    trv1_op    = slot_full[1] ? slot[1].op   : 2'd0;
    trv1_data  = slot_full[1] ? slot[1].data : 64'd0;
  end

  // retire what the coming edge takes
  always @(negedge clk) begin
    #(quarter_ns * 0.5);
    accepted[0] = rst_n && slot_full[0] && trv0_ready;
    accepted[1] = rst_n && slot_full[1] && trv1_ready;
    if ((slot_full[0] || slot_full[1]) && !trv0_ready)
      stalled_cycles++;
    if (!slot_full[0] && !slot_full[1])
      empty_cycles++;
  end

  initial begin
    trv0_valid = 0;
    trv1_valid = 0;
    trv0_ray   = 0;
    trv1_ray   = 0;
    trv0_op    = 0;
    trv1_op    = 0;
    trv0_data  = 0;
    trv1_data  = 0;
    slot_full[0] = 0;
    slot_full[1] = 0;
    accepted[0] = 0;
    accepted[1] = 0;
  end

endmodule
