// ============================================================================
// nc_l2_arbiter.sv : L2 request arbiter, credits and output register
// ============================================================================

module nc_l2_arbiter
  import node_cache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Writebacks from the read-data FIFOs
  input  logic [3:0]          head_valid,
  input  logic [3:0]          head_kind,
  input  logic [SECTOR_W-1:0] head_addr [4],
  input  logic [255:0]        head_data [4],
  input  logic [3:0]          writeback_pending,
  output logic [3:0]          pop,

  // Line reads from the MSHR file
  input  logic                l2rd_valid,
  output logic                l2rd_ready,
  input  logic [MSHR_W-1:0]   l2rd_mshr,
  input  logic [LINE_W-1:0]   l2rd_addr,
  input  logic [3:0]          l2rd_mask,
  input  logic [1:0]          l2rd_way,

  // Fill target table write
  output logic                table_write,
  output logic [MSHR_W-1:0]   table_mshr,
  output logic [1:0]          table_bank,
  output logic [SET_W-1:0]    table_set,
  output logic [1:0]          table_way,

  // L2 request port
  output logic                l2req_valid,
  input  logic                l2req_ready,
  output logic                l2req_write,
  output logic [SECTOR_W-1:0] l2req_addr,
  output logic [3:0]          l2req_mask,
  output logic [MSHR_W-1:0]   l2req_id,
  output logic [255:0]        l2req_data,
  input  logic                l2req_credit
);

  localparam int READ_W = MSHR_W + LINE_W + 4;

  // ------------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------------

  logic [1:0]        stage_count;
  logic              stage_write_slot;
  logic              stage_read_slot;
  logic [READ_W-1:0] stage_entry [2];
  logic              stage_push;
  logic              stage_pop;

  assign l2rd_ready = stage_count != 2'd2;
  assign stage_push = l2rd_valid & l2rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count      <= 2'd0;
      stage_write_slot <= 1'b0;
      stage_read_slot  <= 1'b0;
    end else begin
      stage_count <= stage_count + {1'b0, stage_push} - {1'b0, stage_pop};
      if (stage_push)
        stage_write_slot <= ~stage_write_slot;
      if (stage_pop)
        stage_read_slot <= ~stage_read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push)
      stage_entry[stage_write_slot] <= {l2rd_mshr, l2rd_addr, l2rd_mask};
  end

  logic [MSHR_W-1:0] read_mshr;
  logic [LINE_W-1:0] read_addr;
  logic [3:0]        read_mask;

  assign {read_mshr, read_addr, read_mask} = stage_entry[stage_read_slot];

  // Fill target table
  assign table_write = stage_push;
  assign table_mshr  = l2rd_mshr;
  assign table_bank  = l2rd_addr[1:0];
  assign table_set   = l2rd_addr[6:2];
  assign table_way   = l2rd_way;

  // ------------------------------------------------------------------------
  // Arbitration
  // ------------------------------------------------------------------------

  logic       credit_q;
  logic [3:0] credit_count;
  logic       output_free;
  logic       can_load;

  assign output_free = ~l2req_valid | l2req_ready;
  assign can_load    = output_free & (credit_count != 4'd0);

  // Writebacks in round robin
  logic [3:0] writeback_request;
  logic [1:0] pointer;
  logic [1:0] chosen;
  logic       writeback_any;
  logic       writeback_go;

  assign writeback_request = head_valid & ~head_kind;

  always_comb begin
    logic [1:0] index;

    chosen = pointer;
    for (int i = 3; i >= 0; i--) begin
      index = pointer + i[1:0];
      if (writeback_request[index])
        chosen = index;
    end
  end

  assign writeback_any = writeback_request != 4'b0;
  assign writeback_go  = can_load & writeback_any;
  assign pop           = writeback_go ? (4'b1 << chosen) : 4'b0;

  // A read waits while any writeback is held, so that it never passes a
  // writeback of its own line.
  logic read_go;

  assign read_go   = can_load & (stage_count != 2'd0) & (writeback_pending == 4'b0);
  assign stage_pop = read_go;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 2'd0;
    else if (writeback_go)
      pointer <= chosen + 2'd1;
  end

  // Credits
  // Both next counts are formed from flops, and the ready pin only selects
  // between them.
  logic       load;
  logic [3:0] credit_keep;
  logic [3:0] credit_take;

  assign load        = writeback_go | read_go;
  assign credit_keep = credit_count + {3'b0, credit_q};
  assign credit_take = credit_keep - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q     <= 1'b0;
      credit_count <= 4'(L2_CREDITS);
    end else begin
      credit_q     <= l2req_credit;
      credit_count <= load ? credit_take : credit_keep;
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2req_valid <= 1'b0;
    else if (load)
      l2req_valid <= 1'b1;
    else if (l2req_ready)
      l2req_valid <= 1'b0;
  end

  // The gate is open during reset so that the control fields clear; the
  // address and data need no reset. The fields choose by writeback_any, which
  // equals writeback_go whenever the gate is open, to keep the ready pin off
  // their data inputs.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      l2req_write <= 1'b0;
      l2req_mask  <= 4'b0;
      l2req_id    <= '0;
    end else begin
      l2req_write <= writeback_any;
      l2req_mask  <= writeback_any ? 4'b0 : read_mask;
      l2req_id    <= writeback_any ? '0 : read_mshr;
    end
  end

  always_ff @(posedge gated_clk) begin
    l2req_addr <= writeback_any ? head_addr[chosen] : {read_addr, 2'b00};
    l2req_data <= writeback_any ? head_data[chosen] : 256'b0;
  end

endmodule
