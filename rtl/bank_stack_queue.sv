// ============================================================================
// bank_stack_queue.sv : three-entry holding register for ray-state lookups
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
  output logic [1:0]          head_index,
  output logic [1:0]          head_kind,
  output logic [RAY_W-1:0]    head_ray,
  output logic [SECTOR_W-1:0] head_addr,
  output logic [63:0]         head_entry,
  input  logic                issue,

  // a spill leaves its entry when written or when it misses
  input  logic                write_release,
  input  logic [1:0]          write_index,
  input  logic                miss_release,
  input  logic [1:0]          miss_index,
  output logic [255:0]        spill_data,

  output logic                credit
);

  localparam int DEPTH = 4;

  wire rst_n_int = rst_n | scan_mode;

  // ---------------------------------------------------------------------------
  // Entry fields
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]    valid;
  logic [1:0]          kind  [DEPTH];
  logic [RAY_W-1:0]    ray   [DEPTH];
  logic [SECTOR_W-1:0] addr  [DEPTH];
  logic [63:0]         entry [DEPTH];
  logic [255:0]        data  [DEPTH];

  // A push takes the lowest free entry. Credits keep one free.
  logic [1:0] push_index;

  always_comb begin
    push_index = 2'd0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        push_index = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && push_index == 2'(i)) begin
        kind[i]  <= push_kind;
        ray[i]   <= push_ray;
        addr[i]  <= push_addr;
        entry[i] <= push_entry;
      end
    end
  end

  // spill data, one gated register per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_data
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (push_valid && push_index == 2'(i) && push_kind == KIND_SPILL),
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

  // Entries that wait for issue, oldest first
  logic [1:0] order [DEPTH];
  logic [2:0] waiting;

  assign head_valid = waiting != 3'd0;
  assign head_index = order[0];
  assign head_kind  = kind[head_index];
  assign head_ray   = ray[head_index];
  assign head_addr  = addr[head_index];
  assign head_entry = entry[head_index];

  wire       shift        = issue && head_valid;
  wire [2:0] waiting_kept = waiting - {2'b0, shift};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && waiting_kept == 3'(i)) begin
        order[i] <= push_index;
      end else if (shift && i < DEPTH - 1) begin
        order[i] <= order[i + 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release and credits
  // ---------------------------------------------------------------------------

  // A spill keeps its entry until its data is written or it misses, other
  // kinds leave at issue.
  wire issue_free = shift && head_kind != KIND_SPILL;

  logic [DEPTH-1:0] free;

  always_comb begin
    free = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (issue_free && head_index == 2'(i)) begin
        free[i] = 1'b1;
      end
      if (write_release && write_index == 2'(i)) begin
        free[i] = 1'b1;
      end
      if (miss_release && miss_index == 2'(i)) begin
        free[i] = 1'b1;
      end
    end
  end

  // The issue arrives late, so it only selects between two counts.
  logic [2:0] owed;
  wire  [2:0] owed_early = owed + {2'b0, write_release} + {2'b0, miss_release};

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      valid   <= '0;
      waiting <= '0;
      owed    <= '0;
      credit  <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_valid && push_index == 2'(i)) begin
          valid[i] <= 1'b1;
        end else if (free[i]) begin
          valid[i] <= 1'b0;
        end
      end
      waiting <= waiting_kept + {2'b0, push_valid};
      credit  <= issue_free || owed_early != 3'd0;
      if (issue_free) begin
        owed <= owed_early;
      end else if (owed_early != 3'd0) begin
        owed <= owed_early - 3'd1;
      end else begin
        owed <= owed_early;
      end
    end
  end

endmodule
