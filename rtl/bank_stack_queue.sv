// ============================================================================
// bank_stack_queue.sv : two-entry holding register for ray-state lookups
// ============================================================================

module bank_stack_queue
  import node_cache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,

  input  logic                push_valid,
  input  logic [1:0]          push_kind,
  input  logic [RAY_W-1:0]    push_ray,
  input  logic [SECTOR_W-1:0] push_addr,
  input  logic [63:0]         push_entry,
  input  logic [255:0]        push_data,

  output logic                head_valid,
  output logic                head_index,
  output logic [1:0]          head_kind,
  output logic [RAY_W-1:0]    head_ray,
  output logic [SECTOR_W-1:0] head_addr,
  output logic [63:0]         head_entry,
  input  logic                issue,

  // a spill leaves its entry when written or when it misses
  input  logic                write_release,
  input  logic                write_index,
  input  logic                miss_release,
  input  logic                miss_index,
  output logic [255:0]        spill_data,

  output logic                credit
);

  wire rst_n_int = rst_n | scan_mode;

  // ---------------------------------------------------------------------------
  // Entry fields
  // ---------------------------------------------------------------------------

  logic [1:0]          valid;
  logic [1:0]          issued;
  logic                older;
  logic [1:0]          kind  [2];
  logic [RAY_W-1:0]    ray   [2];
  logic [SECTOR_W-1:0] addr  [2];
  logic [63:0]         entry [2];
  logic [255:0]        data  [2];

  wire push_index = valid[0];

  always_ff @(posedge clk) begin
    if (push_valid) begin
      kind[push_index]  <= push_kind;
      ray[push_index]   <= push_ray;
      addr[push_index]  <= push_addr;
      entry[push_index] <= push_entry;
    end
  end

  // spill data, one gated register per entry
  for (genvar i = 0; i < 2; i++) begin : g_data
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (push_valid && push_index == 1'(i) && push_kind == KIND_SPILL),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [255:0] value;

    always_ff @(posedge data_clk) begin
      value <= push_data;
    end

    assign data[i] = value;
  end

  assign spill_data = data[write_index];

  // ---------------------------------------------------------------------------
  // Issue order
  // ---------------------------------------------------------------------------

  wire older_ready = valid[older] && !issued[older];
  wire newer_ready = valid[!older] && !issued[!older];

  assign head_valid = older_ready || newer_ready;
  assign head_index = older_ready ? older : !older;
  assign head_kind  = kind[head_index];
  assign head_ray   = ray[head_index];
  assign head_addr  = addr[head_index];
  assign head_entry = entry[head_index];

  // A spill keeps its entry until its data is written, later entries do not.
  wire       issue_free = issue && head_kind != KIND_SPILL;
  logic [1:0] free;
  logic [1:0] valid_next;

  always_comb begin
    free = '0;
    if (issue_free) begin
      free[head_index] = 1'b1;
    end
    if (write_release) begin
      free[write_index] = 1'b1;
    end
    if (miss_release) begin
      free[miss_index] = 1'b1;
    end
    valid_next = valid & ~free;
    if (push_valid) begin
      valid_next[push_index] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // State and credits
  // ---------------------------------------------------------------------------

  logic [1:0] owed;
  wire  [1:0] freed      = {1'b0, free[0]} + {1'b0, free[1]};
  wire  [2:0] owed_total = {1'b0, owed} + {1'b0, freed};

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      valid  <= '0;
      issued <= '0;
      older  <= 1'b0;
      owed   <= '0;
      credit <= 1'b0;
    end else begin
      valid <= valid_next;
      for (int i = 0; i < 2; i++) begin
        if (push_valid && push_index == 1'(i)) begin
          issued[i] <= 1'b0;
        end else if (issue && head_index == 1'(i)) begin
          issued[i] <= 1'b1;
        end
      end
      if (push_valid) begin
        older <= valid_next[!push_index] ? !push_index : push_index;
      end else if (!valid_next[older]) begin
        older <= !older;
      end
      credit <= owed_total != 3'd0;
      owed   <= 2'(owed_total - {2'b0, owed_total != 3'd0});
    end
  end

endmodule
