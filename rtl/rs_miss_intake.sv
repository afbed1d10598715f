// ============================================================================
// rs_miss_intake.sv : per-bank miss queues and round-robin pick
// ============================================================================

module rs_miss_intake
  import node_cache_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_mode,

  // Bank misses
  input  logic [3:0]                in_valid,
  input  logic [3:0][1:0]           in_kind,
  input  logic [3:0][RAY_W-1:0]     in_ray,
  input  logic [3:0][SECTOR_W-1:0]  in_addr,
  input  logic [3:0][63:0]          in_entry,
  input  logic [3:0]                in_wb,
  output logic [3:0]                in_credit,

  // Current miss
  output logic                      miss_valid,
  output logic [1:0]                miss_kind,
  output logic [RAY_W-1:0]          miss_ray,
  output logic [SECTOR_W-1:0]       miss_addr,
  output logic [63:0]               miss_entry,
  output logic                      miss_wb,
  input  logic                      miss_take
);

  logic rst_n_int;
  assign rst_n_int = rst_n | scan_mode;

  localparam int WORD_W = 2 + RAY_W + SECTOR_W + 64 + 1;

  // ==========================================================================
  // Queues, four entries per bank
  // ==========================================================================

  // Each bank holds a miss credit for its lookup in the compare stage as well
  // as for its misses in flight, so two credits would let one outstanding
  // miss halve the bank's lookup rate for the four cycles of the loop.

  logic [3:0][1:0]         wr_ptr;
  logic [3:0][1:0]         rd_ptr;
  logic [3:0][2:0]         fill;
  logic [3:0]              pop;
  logic [3:0][WORD_W-1:0]  head_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0][WORD_W-1:0] slot_word;
    logic [WORD_W-1:0]      in_word;

    assign in_word = {in_kind[b], in_ray[b], in_addr[b], in_entry[b], in_wb[b]};

    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic              slot_clk;
      logic              slot_load;
      logic [WORD_W-1:0] word;

      assign slot_load = in_valid[b] & (wr_ptr[b] == 2'(s));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= in_word;
      end

      assign slot_word[s] = word;
    end

    assign head_word[b] = slot_word[rd_ptr[b]];

    always_ff @(posedge clk) begin
      if (!rst_n_int) begin
        wr_ptr[b] <= 2'd0;
        rd_ptr[b] <= 2'd0;
        fill[b]   <= 3'd0;
      end else begin
        if (in_valid[b]) begin
          wr_ptr[b] <= wr_ptr[b] + 2'd1;
        end
        if (pop[b]) begin
          rd_ptr[b] <= rd_ptr[b] + 2'd1;
        end
        fill[b] <= fill[b] + {2'b0, in_valid[b]} - {2'b0, pop[b]};
      end
    end
  end

  // ==========================================================================
  // Round-robin pick into the current miss register
  // ==========================================================================

  logic [1:0]        last;
  logic [3:0]        ready;
  logic              found;
  logic [1:0]        pick;
  logic              load;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ready[b] = (fill[b] != 3'd0);
    end
  end

  always_comb begin
    found = 1'b0;
    pick  = 2'd0;
    for (int k = 1; k <= 4; k++) begin
      if (!found && ready[2'(last + 2'(k))]) begin
        found = 1'b1;
        pick  = 2'(last + 2'(k));
      end
    end
  end

  assign load = found & (!miss_valid | miss_take);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop[b] = load & (pick == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      last       <= 2'd3;
      miss_valid <= 1'b0;
      in_credit  <= 4'b0000;
    end else begin
      in_credit <= pop;
      if (load) begin
        last       <= pick;
        miss_valid <= 1'b1;
      end else if (miss_take) begin
        miss_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {miss_kind, miss_ray, miss_addr, miss_entry, miss_wb} <= head_word[pick];
    end
  end

endmodule
