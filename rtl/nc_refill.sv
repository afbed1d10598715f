// ============================================================================
// nc_refill.sv : refill data forwarding to the stack unit
// ============================================================================

module nc_refill (
  input  logic         clk,
  input  logic         rst_n,

  // Read-data FIFO heads
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_kind,
  input  logic [6:0]   head_ray  [4],
  input  logic [255:0] head_data [4],
  output logic [3:0]   pop,

  // Stack unit
  output logic         refill_valid,
  output logic [6:0]   refill_ray,
  output logic [255:0] refill_data
);

  // Round robin over banks
  logic [3:0] request;
  logic [1:0] pointer;
  logic [1:0] chosen;

  assign request = head_valid & head_kind;

  always_comb begin
    logic [1:0] index;

    chosen = pointer;
    for (int i = 3; i >= 0; i--) begin
      index = pointer + i[1:0];
      if (request[index])
        chosen = index;
    end
  end

  assign refill_valid = request != 4'b0;
  assign pop          = refill_valid ? (4'b1 << chosen) : 4'b0;
  assign refill_ray   = head_ray[chosen];
  assign refill_data  = head_data[chosen];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 2'd0;
    else if (refill_valid)
      pointer <= chosen + 2'd1;
  end

endmodule
