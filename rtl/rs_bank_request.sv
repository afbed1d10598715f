// ============================================================================
// rs_bank_request.sv : bank request arbiter, credits and output register
// ============================================================================

module rs_bank_request
  import node_cache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  // Bank credits
  input  logic [3:0]          brq_credit,
  output logic [3:0]          bank_ready,

  // Walker, already checked against its bank's credit
  input  logic                walk_valid,
  input  logic [1:0]          walk_kind,
  input  logic [RAY_W-1:0]    walk_ray,
  input  logic [SECTOR_W-1:0] walk_addr,

  // Ray record read data
  input  logic [63:0]         record_data,

  // Wait list release
  input  logic                release_read,
  input  logic [RAY_W-1:0]    release_ray,
  input  logic                release_pop,
  output logic                release_room,

  // Stack unit
  input  logic                stack_valid,
  input  logic [1:0]          stack_kind,
  input  logic [RAY_W-1:0]    stack_ray,
  input  logic [SECTOR_W-1:0] stack_addr,
  input  logic [63:0]         stack_entry,
  output logic                stack_take,

  // Bank request register
  output logic                brq_valid,
  output logic [1:0]          brq_bank,
  output logic [1:0]          brq_kind,
  output logic [RAY_W-1:0]    brq_ray,
  output logic [SECTOR_W-1:0] brq_addr,
  output logic [63:0]         brq_entry
);

  logic rst_n_int;
  assign rst_n_int = rst_n | scan_mode;

  // ==========================================================================
  // Credits, four per bank
  // ==========================================================================

  logic [3:0][2:0] credit;
  logic [3:0][2:0] credit_next;
  logic [3:0]      spend;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_next[b] = credit[b] + {2'b0, brq_credit[b]} - {2'b0, spend[b]};
    end
  end

  // The test for a free credit is registered with the count
  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      credit     <= {4{3'd4}};
      bank_ready <= 4'b1111;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit[b]     <= credit_next[b];
        bank_ready[b] <= (credit_next[b] != 3'd0);
      end
    end
  end

  // ==========================================================================
  // Wait list release stages
  // ==========================================================================

  // The record answers one cycle after the read, so the ray waits a cycle
  // in read_* before its pointer or entry is held in hold_*.
  logic             read_valid;
  logic [RAY_W-1:0] read_ray;
  logic             read_pop;
  logic             hold_valid;
  logic [RAY_W-1:0] hold_ray;
  logic             hold_pop;
  logic [63:0]      hold_entry;
  logic [1:0]       hold_bank;
  logic             hold_take;

  assign release_room = !read_valid & !hold_valid;
  assign hold_bank    = hold_entry[8:7];

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_valid <= release_read;
      if (read_valid) begin
        hold_valid <= 1'b1;
      end else if (hold_take) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_read) begin
      read_ray <= release_ray;
      read_pop <= release_pop;
    end
    if (read_valid) begin
      hold_ray   <= read_ray;
      hold_pop   <= read_pop;
      hold_entry <= record_data;
    end
  end

  // ==========================================================================
  // Arbitration: walker, wait list, stack unit
  // ==========================================================================

  logic [1:0] stack_bank;

  assign stack_bank = stack_addr[3:2];
  assign hold_take  = !walk_valid & hold_valid & bank_ready[hold_bank];
  assign stack_take = !walk_valid & !hold_take & stack_valid & bank_ready[stack_bank];

  always_comb begin
    spend = 4'b0000;
    if (walk_valid) begin
      spend[walk_addr[3:2]] = 1'b1;
    end else if (hold_take) begin
      spend[hold_bank] = 1'b1;
    end else if (stack_take) begin
      spend[stack_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      brq_valid <= 1'b0;
      brq_bank  <= '0;
      brq_kind  <= '0;
      brq_ray   <= '0;
    end else begin
      brq_valid <= walk_valid | hold_take | stack_take;
      if (walk_valid) begin
        brq_bank <= walk_addr[3:2];
        brq_kind <= walk_kind;
        brq_ray  <= walk_ray;
      end else if (hold_take) begin
        brq_bank <= hold_bank;
        brq_kind <= hold_pop ? KIND_POP : KIND_FETCH;
        brq_ray  <= hold_ray;
      end else if (stack_take) begin
        brq_bank <= stack_bank;
        brq_kind <= stack_kind;
        brq_ray  <= stack_ray;
      end
    end
  end

  // A FETCH carries a zero entry, so that its response does too
  always_ff @(posedge clk) begin
    if (walk_valid) begin
      brq_addr  <= walk_addr;
      brq_entry <= (walk_kind == KIND_POP) ? record_data : 64'd0;
    end else if (hold_take) begin
      brq_addr  <= {hold_entry[ADDR_W-1:6], 1'b0};
      brq_entry <= hold_pop ? hold_entry : 64'd0;
    end else if (stack_take) begin
      brq_addr  <= stack_addr;
      brq_entry <= stack_entry;
    end
  end

endmodule
