// ============================================================================
// nc_config_sync.sv : core-side configuration and status crossings
// ============================================================================

module nc_config_sync
  import node_cache_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Configuration from the APB side
  input  logic              config_req,
  input  logic [BASE_W-1:0] config_hold,
  input  logic              apb_quiet,
  output logic              config_ack,
  output logic              config_frozen,

  // Core configuration
  output logic [BASE_W-1:0] spill_base,
  output logic              config_loaded,

  // Overflow status
  input  logic              overflow_valid,
  input  logic [6:0]        overflow_ray,
  output logic              status_req,
  output logic [6:0]        status_ray,
  input  logic              status_ack
);

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------

  // These are not cleared by the core reset, so the freeze held by an APB
  // reset survives a core reset that overlaps it.
  logic req_sync;
  logic frozen;
  logic status_ack_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_req),
    .q     (req_sync)
  );

  sync_2ff u_quiet_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_quiet),
    .q     (frozen)
  );

  sync_2ff u_status_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // The freeze is reported one cycle after the acknowledge stops changing,
  // so the APB side sees the final acknowledge before it sees the freeze.
  always_ff @(posedge clk) begin
    config_frozen <= frozen;
  end

  // ------------------------------------------------------------------------
  // Configuration capture
  // ------------------------------------------------------------------------

  logic capture;

  assign capture = ~frozen & (~config_loaded | (req_sync != config_ack));

  // During a core reset the acknowledge follows the request, so a write made
  // meanwhile completes, and the capture after the reset takes its value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_loaded <= 1'b0;
      config_ack    <= frozen ? 1'b0 : req_sync;
    end else if (capture) begin
      config_loaded <= 1'b1;
      config_ack    <= req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && capture)
      spill_base <= config_hold;
  end

  // ------------------------------------------------------------------------
  // Overflow status
  // ------------------------------------------------------------------------

  logic       pending;
  logic [6:0] pending_ray;
  logic       send;
  logic       record;

  assign send   = pending & ~frozen & (status_req == status_ack_sync);
  assign record = overflow_valid & (~pending | send);

  always_ff @(posedge clk) begin
    if (!rst_n || frozen)
      pending <= 1'b0;
    else
      pending <= (pending & ~send) | record;
  end

  always_ff @(posedge clk) begin
    if (record)
      pending_ray <= overflow_ray;
  end

  // The request toggle belongs to the APB reset: it is cleared while the APB
  // side is quiet, and a core reset leaves a transfer in flight to finish.
  always_ff @(posedge clk) begin
    if (frozen)
      status_req <= 1'b0;
    else if (send)
      status_req <= ~status_req;
  end

  always_ff @(posedge clk) begin
    if (send)
      status_ray <= pending_ray;
  end

endmodule
