// ============================================================================
// nc_reset.sv : core reset synchronizer, distribution and start-up
// ============================================================================

module nc_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  input  logic [3:0] bank_sweep_done,
  input  logic       ray_sweep_done,
  input  logic       config_loaded,

  output logic [3:0] bank_rst_n,
  output logic       ray_rst_n,
  output logic       top_rst_n,
  output logic       init_done
);

  // Synchronizer
  logic rst_sync_n;

  sync_2ff u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

  // One distribution flop per partition, so each can be placed beside the
  // logic it resets. The top takes the synchronizer output directly, because
  // its port flops must be in reset by the third edge after rst_n falls.
  logic [3:0] bank_rst_q;
  logic       ray_rst_q;

  always_ff @(posedge clk) begin
    bank_rst_q <= {4{rst_sync_n}};
    ray_rst_q  <= rst_sync_n;
  end

  assign bank_rst_n = bank_rst_q;
  assign ray_rst_n  = ray_rst_q;
  assign top_rst_n  = rst_sync_n | scan_mode;

  // Start-up
  always_ff @(posedge clk) begin
    if (!top_rst_n)
      init_done <= 1'b0;
    else
      init_done <= (&bank_sweep_done) & ray_sweep_done & config_loaded;
  end

endmodule
