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
  input  logic              apb_preset_n,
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

  // The default SPILL_BASE, 0x8_0000_0000: the reset values of the APB
  // registers SPILL_BASE_HI (bits 51:32) and SPILL_BASE_LO (bits 31:16).
  localparam logic [BASE_W-1:0] SPILL_BASE_INIT = {20'h00008, 16'h0000};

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

  // The APB reset pin itself, so that the core knows the APB side is or may
  // be in reset before that side's own synchronizer has acted, and even
  // while apb_pclk is stopped.
  logic apb_pin_n;

  sync_2ff u_apb_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_preset_n),
    .q     (apb_pin_n)
  );

  // The freeze is reported one cycle after the acknowledge stops changing,
  // so the APB side sees the final acknowledge before it sees the freeze.
  always_ff @(posedge clk) begin
    config_frozen <= frozen;
  end

  // ------------------------------------------------------------------------
  // Trust in the APB side
  // ------------------------------------------------------------------------

  // The APB side's held copy and request toggle mean something only once
  // that side has been through its reset: its reset pin has been low, and
  // since then the side has been quiet and has left quiet again. Neither the
  // core reset nor the power-up state can set the flag, because it is
  // cleared while the pin is low, and both resets are low at power-on.
  logic apb_armed;
  logic apb_trusted;

  always_ff @(posedge clk) begin
    if (!apb_pin_n) begin
      apb_armed   <= 1'b0;
      apb_trusted <= 1'b0;
    end else if (frozen) begin
      apb_armed   <= 1'b1;
      apb_trusted <= 1'b0;
    end else if (apb_armed) begin
      apb_armed   <= 1'b0;
      apb_trusted <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Configuration capture
  // ------------------------------------------------------------------------

  // After a core reset the core takes the held copy if the APB side is
  // trusted and not quiet, and otherwise the default at once, since an APB
  // side that is or may still be in reset holds, or is about to hold, the
  // default. A request toggle is taken only from a trusted side.
  logic capture;
  logic capture_default;

  assign capture         = apb_trusted & ~frozen & (~config_loaded | (req_sync != config_ack));
  assign capture_default = ~apb_trusted & ~config_loaded;

  // During a core reset the acknowledge follows the request of a trusted APB
  // side, so a write made meanwhile completes, and the capture after the
  // reset takes its value. Otherwise it is held at 0, a known value that the
  // APB side takes over when it leaves its own reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_loaded <= 1'b0;
      config_ack    <= (frozen || !apb_trusted) ? 1'b0 : req_sync;
    end else if (capture) begin
      config_loaded <= 1'b1;
      config_ack    <= req_sync;
    end else if (capture_default) begin
      config_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && capture)
      spill_base <= config_hold;
    else if (rst_n && capture_default)
      spill_base <= SPILL_BASE_INIT;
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
