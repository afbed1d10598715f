// ============================================================================
// nc_rsp_relay.sv : response relay register of one bank
// ============================================================================

module nc_rsp_relay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank response head
  input  logic         take,
  input  logic         port,
  input  logic [6:0]   rsp_ray,
  input  logic         rsp_pop,
  input  logic [511:0] rsp_node,
  input  logic [63:0]  rsp_entry,

  // Towards the port output registers
  output logic         relay_valid,
  output logic         relay_port,
  output logic [6:0]   relay_ray,
  output logic         relay_pop,
  output logic [511:0] relay_node,
  output logic [63:0]  relay_entry
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      relay_valid <= 1'b0;
    else
      relay_valid <= take;
  end

  // Payload, clocked only when a response is taken
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    relay_port  <= port;
    relay_ray   <= rsp_ray;
    relay_pop   <= rsp_pop;
    relay_node  <= rsp_node;
    relay_entry <= rsp_entry;
  end

endmodule
