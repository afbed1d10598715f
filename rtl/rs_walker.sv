// ============================================================================
// rs_walker.sv : ray lists, reissue walker and wait list
// ============================================================================

module rs_walker
  import node_cache_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  // List writes from the MSHR file
  input  logic              link_valid,
  input  logic [RAY_W-1:0]  link_index,
  input  logic [RAY_W-1:0]  link_value,
  input  logic              wait_append_valid,
  input  logic [RAY_W-1:0]  wait_append_head,
  input  logic [RAY_W-1:0]  wait_append_tail,
  input  logic              bits_valid,
  input  logic [RAY_W-1:0]  bits_ray,
  input  logic              bits_node,
  input  logic              bits_pop,

  // Walker load from a completed MSHR
  input  logic              load_valid,
  input  logic [RAY_W-1:0]  load_head,
  input  logic [RAY_W-1:0]  load_tail,
  input  logic              load_empty,
  input  logic [3:0]        load_refill,
  input  logic [LINE_W-1:0] load_line,
  input  logic [1:0]        load_way,
  output logic              load_ready,

  // Reissue towards the bank request register
  input  logic [3:0]        bank_ready,
  input  logic              record_stolen,
  output logic              issue_valid,
  output logic [1:0]        issue_kind,
  output logic [RAY_W-1:0]  issue_ray,
  output logic [SECTOR_W-1:0] issue_addr,

  // Ray record read port
  output logic              walk_active,
  output logic [LINE_W-1:0] walk_line,
  output logic [RAY_W-1:0]  record_addr,

  // Wait list release
  input  logic              wait_release,
  output logic              wait_nonempty,
  output logic [RAY_W-1:0]  wait_ray,
  output logic              wait_pop,

  // Walk end
  output logic              walk_end,
  output logic [1:0]        release_bank,
  output logic [SET_W-1:0]  release_set,
  output logic [1:0]        release_way
);

  logic rst_n_int;
  assign rst_n_int = rst_n | scan_mode;

  // ==========================================================================
  // Per-ray flops
  // ==========================================================================

  logic [RAY_W-1:0] next_ptr [RAYS];
  logic [RAYS-1:0]  node_bit;
  logic [RAYS-1:0]  pop_bit;

  // ==========================================================================
  // Walker registers
  // ==========================================================================

  logic              active;
  logic              stale;
  logic [RAY_W-1:0]  cur;
  logic [RAY_W-1:0]  tail;
  logic              at_tail;
  logic              list_empty;
  logic [3:0]        refill;
  logic [LINE_W-1:0] line;
  logic [1:0]        way;

  // Walker step
  logic [RAY_W-1:0] next_sel;
  logic             in_refill;
  logic [1:0]       refill_pick;
  logic [3:0]       refill_clear;
  logic             refill_last;
  logic             last;
  logic             go;
  logic             finishing;
  logic             load_fire;

  assign next_sel  = next_ptr[cur];
  assign in_refill = |refill;

  always_comb begin
    refill_pick  = 2'd0;
    refill_clear = 4'b0001;
    if (refill[0]) begin
      refill_pick  = 2'd0;
      refill_clear = 4'b0001;
    end else if (refill[1]) begin
      refill_pick  = 2'd1;
      refill_clear = 4'b0010;
    end else if (refill[2]) begin
      refill_pick  = 2'd2;
      refill_clear = 4'b0100;
    end else begin
      refill_pick  = 2'd3;
      refill_clear = 4'b1000;
    end
  end

  assign refill_last = ((refill & ~refill_clear) == 4'b0000);
  assign last        = in_refill ? (refill_last & list_empty) : at_tail;
  assign go          = active & !stale & !record_stolen & bank_ready[line[1:0]];
  assign finishing   = go & last;
  assign load_ready  = (!active | finishing) & !record_stolen;
  assign load_fire   = load_valid & load_ready;

  assign issue_valid = go;
  assign issue_kind  = in_refill ? KIND_REFILL : (pop_bit[cur] ? KIND_POP : KIND_FETCH);
  assign issue_ray   = in_refill ? {line[4:0], refill_pick} : cur;
  assign issue_addr  = in_refill ? {line, refill_pick} : {line, node_bit[cur], 1'b0};

  // Record address
  // The record is read one cycle ahead of the issue, so the address follows
  // the pointer select directly instead of the cur register.
  assign walk_active = active;
  assign walk_line   = line;
  always_comb begin
    if (load_fire) begin
      record_addr = load_head;
    end else if (go && !in_refill) begin
      record_addr = next_sel;
    end else begin
      record_addr = cur;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      active <= 1'b0;
      stale  <= 1'b0;
      cur    <= '0;
    end else begin
      stale <= active & record_stolen & !finishing;
      if (load_fire) begin
        active <= 1'b1;
        cur    <= load_head;
      end else if (finishing) begin
        active <= 1'b0;
      end else if (go && !in_refill) begin
        cur <= next_sel;
      end
    end
  end

  // End test for the next pointer, a cycle ahead of its use
  always_ff @(posedge clk) begin
    if (load_fire) begin
      at_tail <= (load_head == load_tail);
    end else if (go && !in_refill) begin
      at_tail <= (next_sel == tail);
    end
  end

  always_ff @(posedge clk) begin
    if (load_fire) begin
      tail       <= load_tail;
      list_empty <= load_empty;
      refill     <= load_refill;
      line       <= load_line;
      way        <= load_way;
    end else if (go && in_refill) begin
      refill <= refill & ~refill_clear;
    end
  end

  // Release at walk end
  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      walk_end     <= 1'b0;
      release_bank <= '0;
      release_set  <= '0;
      release_way  <= '0;
    end else begin
      walk_end <= finishing;
      if (finishing) begin
        release_bank <= line[1:0];
        release_set  <= line[6:2];
        release_way  <= way;
      end
    end
  end

  // ==========================================================================
  // Wait list
  // ==========================================================================

  logic             wait_empty;
  logic [RAY_W-1:0] wait_head;
  logic [RAY_W-1:0] wait_tail;
  logic             empty_after;
  logic [RAY_W-1:0] head_after;

  assign wait_nonempty = !wait_empty;
  assign wait_ray      = wait_head;
  assign wait_pop      = pop_bit[wait_head];

  assign empty_after = wait_empty | (wait_release & (wait_head == wait_tail));
  assign head_after  = wait_release ? next_ptr[wait_head] : wait_head;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      wait_empty <= 1'b1;
      wait_head  <= '0;
      wait_tail  <= '0;
    end else if (wait_append_valid) begin
      wait_empty <= 1'b0;
      wait_head  <= empty_after ? wait_append_head : head_after;
      wait_tail  <= wait_append_tail;
    end else begin
      wait_empty <= empty_after;
      wait_head  <= head_after;
    end
  end

  // ==========================================================================
  // Pointer and bit writes
  // ==========================================================================

  // Exactly one list write per cycle: the MSHR file never links and appends
  // to the wait list in the same cycle.
  logic             ptr_write;
  logic [RAY_W-1:0] ptr_index;
  logic [RAY_W-1:0] ptr_value;

  assign ptr_write = link_valid | (wait_append_valid & !empty_after);
  assign ptr_index = link_valid ? link_index : wait_tail;
  assign ptr_value = link_valid ? link_value : wait_append_head;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      if (ptr_write && ptr_index == RAY_W'(r)) begin
        next_ptr[r] <= ptr_value;
      end
      if (bits_valid && bits_ray == RAY_W'(r)) begin
        node_bit[r] <= bits_node;
        pop_bit[r]  <= bits_pop;
      end
    end
  end

endmodule
