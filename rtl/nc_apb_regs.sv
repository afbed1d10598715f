// ============================================================================
// nc_apb_regs.sv : APB register block and APB-side crossings
// ============================================================================

module nc_apb_regs
  import node_cache_pkg::*;
(
  input  logic              apb_pclk,
  input  logic              apb_preset_n,
  input  logic              scan_mode,

  // APB
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // Configuration towards the core
  output logic              config_req,
  output logic [BASE_W-1:0] config_hold,
  input  logic              config_ack,
  input  logic              config_frozen,
  output logic              apb_quiet,

  // Status from the core
  input  logic              status_req,
  input  logic [6:0]        status_ray,
  output logic              status_ack
);

  localparam logic [31:0] BLOCK_ID     = 32'h4E43_0100;
  localparam logic [15:0] BASE_LO_INIT = 16'h0000;
  localparam logic [19:0] BASE_HI_INIT = 20'h00008;

  // ------------------------------------------------------------------------
  // Reset and crossings
  // ------------------------------------------------------------------------

  logic rst_sync_n;
  logic rst_n;

  sync_2ff u_rst_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (apb_preset_n),
    .q     (rst_sync_n)
  );

  assign rst_n = rst_sync_n | scan_mode;

  logic ack_sync;
  logic frozen_sync;
  logic status_req_sync;

  sync_2ff u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (config_ack),
    .q     (ack_sync)
  );

  sync_2ff u_frozen_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (config_frozen),
    .q     (frozen_sync)
  );

  sync_2ff u_status_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_sync)
  );

  // The block stays quiet after its reset until the core has frozen its
  // acknowledge and both toggle pairs match, so the reset itself never looks
  // like a transfer to the core.
  logic settled;

  assign settled = frozen_sync & (config_req == ack_sync) & (status_req_sync == status_ack);

  always_ff @(posedge apb_pclk) begin
    if (!rst_n)
      apb_quiet <= 1'b1;
    else if (apb_quiet && settled)
      apb_quiet <= 1'b0;
  end

  // ------------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------------

  logic busy;
  logic sel_id;
  logic sel_base_lo;
  logic sel_base_hi;
  logic sel_status;
  logic mapped;
  logic base_write;
  logic complete;

  assign busy        = config_req != ack_sync;
  assign sel_id      = apb_paddr[11:2] == 10'h000;
  assign sel_base_lo = apb_paddr[11:2] == 10'h002;
  assign sel_base_hi = apb_paddr[11:2] == 10'h003;
  assign sel_status  = apb_paddr[11:2] == 10'h004;
  assign mapped      = sel_id | sel_base_lo | sel_base_hi | sel_status;
  assign base_write  = apb_pwrite & (sel_base_lo | sel_base_hi);
  assign complete    = apb_psel & apb_penable & apb_pready;

  // Registers are word wide and the byte offset is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_offset;
  assign unused_offset = apb_paddr[1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic [15:0] base_lo;
  logic [19:0] base_hi;
  logic [15:0] base_lo_next;
  logic [19:0] base_hi_next;
  logic        base_update;
  logic        overflow;
  logic [6:0]  overflow_ray;

  assign base_update  = complete & base_write;
  assign base_lo_next = sel_base_lo ? apb_pwdata[31:16] : base_lo;
  assign base_hi_next = sel_base_hi ? apb_pwdata[19:0]  : base_hi;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      base_lo <= BASE_LO_INIT;
      base_hi <= BASE_HI_INIT;
    end else if (base_update) begin
      base_lo <= base_lo_next;
      base_hi <= base_hi_next;
    end
  end

  // Configuration transfer
  // The held copy changes only with a request toggle, or while the core is
  // known to be frozen, so the core never captures it in mid-change.
  always_ff @(posedge apb_pclk) begin
    if (base_update)
      config_hold <= {base_hi_next, base_lo_next};
    else if (apb_quiet && frozen_sync)
      config_hold <= {base_hi, base_lo};
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_quiet) begin
      if (frozen_sync)
        config_req <= ack_sync;
    end else if (base_update) begin
      config_req <= ~config_req;
    end
  end

  // Overflow status
  logic status_event;
  logic status_clear;

  assign status_event = ~apb_quiet & (status_req_sync != status_ack);
  assign status_clear = complete & apb_pwrite & sel_status & apb_pwdata[0];

  always_ff @(posedge apb_pclk) begin
    if (!rst_n || apb_quiet) begin
      status_ack <= 1'b0;
    end else if (status_event) begin
      status_ack <= status_req_sync;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      overflow     <= 1'b0;
      overflow_ray <= 7'd0;
    end else if (status_event && (!overflow || status_clear)) begin
      overflow     <= 1'b1;
      overflow_ray <= status_ray;
    end else if (status_clear) begin
      overflow     <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Completion and read data
  // ------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = 32'h0;
    if (sel_id)
      read_data = BLOCK_ID;
    if (sel_base_lo)
      read_data = {base_lo, 16'h0};
    if (sel_base_hi)
      read_data = {12'h0, base_hi};
    if (sel_status)
      read_data = {15'h0, busy, 1'b0, overflow_ray, 7'h0, overflow};
  end

  // A base write waits while a transfer is in flight; nothing completes
  // while the block is quiet. An access is answered from its access phase,
  // not its setup phase, so that a reset pulse just before the setup phase
  // has reached the registers through the synchronizer before data is read.
  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'h0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel && apb_penable && !apb_quiet && !(base_write && busy)) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= ~mapped;
      apb_prdata  <= apb_pwrite ? 32'h0 : read_data;
    end
  end

endmodule
