// ============================================================================
// nc_rsp_out.sv : response merge and port output register
// ============================================================================

module nc_rsp_out #(
  parameter bit PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank relays
  input  logic [3:0]   relay_valid,
  input  logic [3:0]   relay_port,
  input  logic [6:0]   relay_ray   [4],
  input  logic [3:0]   relay_pop,
  input  logic [511:0] relay_node  [4],
  input  logic [63:0]  relay_entry [4],

  // Empty-stack relay
  input  logic         ersp_valid,
  input  logic         ersp_port,
  input  logic [6:0]   ersp_ray,

  // Response port
  output logic         rsp_valid,
  output logic [6:0]   rsp_ray,
  output logic         rsp_pop,
  output logic         rsp_empty,
  output logic [511:0] rsp_node,
  output logic [63:0]  rsp_entry
);

  // Merge
  logic [3:0]   select;
  logic         select_empty;
  logic         merge_valid;
  logic [6:0]   merge_ray;
  logic         merge_pop;
  logic [511:0] merge_node;
  logic [63:0]  merge_entry;

  assign select       = relay_valid & ~(relay_port ^ {4{PORT}});
  assign select_empty = ersp_valid & (ersp_port == PORT);
  assign merge_valid  = (|select) | select_empty;

  always_comb begin
    merge_ray   = select_empty ? ersp_ray : 7'd0;
    merge_pop   = select_empty;
    merge_node  = '0;
    merge_entry = '0;
    for (int b = 0; b < 4; b++) begin
      merge_ray   = merge_ray   | (relay_ray[b]   & {7{select[b]}});
      merge_pop   = merge_pop   | (relay_pop[b]   & select[b]);
      merge_node  = merge_node  | (relay_node[b]  & {512{select[b]}});
      merge_entry = merge_entry | (relay_entry[b] & {64{select[b] & relay_pop[b]}});
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_ray   <= 7'd0;
      rsp_pop   <= 1'b0;
      rsp_empty <= 1'b0;
    end else begin
      rsp_valid <= merge_valid;
      if (merge_valid) begin
        rsp_ray   <= merge_ray;
        rsp_pop   <= merge_pop;
        rsp_empty <= select_empty;
      end
    end
  end

  // Node and entry, clocked only for a response
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rsp_node  <= merge_node;
    rsp_entry <= merge_entry;
  end

endmodule
