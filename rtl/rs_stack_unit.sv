// ============================================================================
// rs_stack_unit.sv : traversal stacks with spill and refill
// ============================================================================

module rs_stack_unit
  import node_cache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [BASE_W-1:0]   spill_base,

  // Stack queue
  input  logic [1:0]          stq_valid,
  input  logic [RAY_W-1:0]    stq_ray0,
  input  logic [RAY_W-1:0]    stq_ray1,
  input  logic [1:0]          stq_op0,
  input  logic [1:0]          stq_op1,
  input  logic [63:0]         stq_entry0,
  input  logic [63:0]         stq_entry1,
  output logic [1:0]          stq_credit,

  // Bank request
  output logic                out_valid,
  output logic [1:0]          out_kind,
  output logic [RAY_W-1:0]    out_ray,
  output logic [SECTOR_W-1:0] out_addr,
  output logic [63:0]         out_entry,
  output logic [255:0]        out_data,
  input  logic                out_take,

  // Spill and refill results
  input  logic                spill_ack,
  input  logic                spill_miss,
  input  logic                walk_end,
  input  logic                refill_valid,
  input  logic [RAY_W-1:0]    refill_ray,
  input  logic [255:0]        refill_data,

  // Refill retries
  input  logic                retry_valid,
  input  logic [RAY_W-1:0]    retry_ray,
  input  logic [3:0]          retry_group_mask,
  input  logic [4:0]          retry_group_high,
  input  logic                free_any,

  // Empty response and overflow
  output logic                ersp_valid,
  output logic [RAY_W-1:0]    ersp_ray,
  input  logic                ersp_take,
  output logic                overflow_valid,
  output logic [RAY_W-1:0]    overflow_ray
);

  logic rst_n_int;
  assign rst_n_int = rst_n | scan_mode;

  // ==========================================================================
  // Refill input register
  // ==========================================================================

  // Refill data is written into the macros a cycle after it arrives, so the
  // port does not reach the macro enables. The ray stays busy until then.
  logic             refill_held;
  logic [RAY_W-1:0] refill_held_ray;
  logic [255:0]     refill_held_data;
  logic             refill_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      refill_held <= 1'b0;
    end else begin
      refill_held <= refill_valid;
    end
  end

  clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_valid),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_held_ray  <= refill_ray;
    refill_held_data <= refill_data;
  end

  // ==========================================================================
  // Stack queue
  // ==========================================================================

  localparam int QWORD_W = RAY_W + 2 + 64;

  logic [1:0]         q_wr;
  logic [1:0]         q_rd;
  logic [2:0]         q_count;
  logic [3:0][QWORD_W-1:0] q_word;
  logic               q_pop;
  logic [1:0]         q_wr_second;

  // The first free slot takes slot 0's operation, or slot 1's when slot 0 is
  // idle. Only this shared select sees stq_valid, not every queue entry.
  logic [QWORD_W-1:0] first_word;

  assign q_wr_second = q_wr + {1'b0, stq_valid[0]};
  assign first_word  = stq_valid[0] ? {stq_ray0, stq_op0, stq_entry0}
                                    : {stq_ray1, stq_op1, stq_entry1};

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic               slot_clk;
    logic               take_first;
    logic               take_second;
    logic [QWORD_W-1:0] word;

    assign take_first  = stq_valid[0] & (q_wr == 2'(s));
    assign take_second = stq_valid[1] & (q_wr_second == 2'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first | take_second),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= (q_wr == 2'(s)) ? first_word : {stq_ray1, stq_op1, stq_entry1};
    end

    assign q_word[s] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      q_wr    <= '0;
      q_rd    <= '0;
      q_count <= '0;
    end else begin
      q_wr    <= q_wr + {1'b0, stq_valid[0]} + {1'b0, stq_valid[1]};
      q_rd    <= q_rd + {1'b0, q_pop};
      q_count <= q_count + {2'b00, stq_valid[0]} + {2'b00, stq_valid[1]} - {2'b00, q_pop};
    end
  end

  logic             head_valid;
  logic [RAY_W-1:0] head_ray;
  logic [1:0]       head_op;
  logic [63:0]      head_entry;

  assign head_valid = (q_count != 3'd0);
  assign {head_ray, head_op, head_entry} = q_word[q_rd];

  // ==========================================================================
  // Per-ray stack state
  // ==========================================================================

  logic [3:0] count [RAYS];
  logic       base  [RAYS];
  logic [4:0] depth [RAYS];
  logic       busy  [RAYS];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    SQ_IDLE   = 2'd0,
    SQ_DATA   = 2'd1,
    SQ_REFILL = 2'd2
  } seq_state_t;

  typedef enum logic [2:0] {
    OP_KIND_PUSH     = 3'd0,
    OP_KIND_SPILL    = 3'd1,
    OP_KIND_OVERFLOW = 3'd2,
    OP_KIND_POP      = 3'd3,
    OP_KIND_EMPTY    = 3'd4,
    OP_KIND_RELEASE  = 3'd5
  } op_kind_t;

  typedef enum logic [1:0] {
    SP_IDLE = 2'd0,
    SP_OUT  = 2'd1,
    SP_WAIT = 2'd2
  } spill_state_t;

  seq_state_t   seq;
  spill_state_t spill_state;
  logic         walk_seen;

  // Registered operation
  op_kind_t         op_kind;
  logic [RAY_W-1:0] op_ray;
  logic             op_macro;
  logic [7:0]       op_word;
  logic             op_half;
  logic [3:0]       op_count;
  logic             op_base;
  logic [4:0]       op_depth;
  logic             op_busy;
  logic             op_refill;
  logic [3:0]       op_sector;

  // Refill retry bits
  logic [RAYS-1:0]  retry;
  logic             pick_valid;
  logic [RAY_W-1:0] pick_ray;

  // Task choice in SQ_IDLE
  logic             idle;
  logic             do_resend;
  logic             do_retry;
  logic [RAY_W-1:0] sel_ray;
  logic [3:0]       sel_count;
  logic             sel_base;
  logic [4:0]       sel_depth;
  logic             sel_busy;

  assign idle      = (seq == SQ_IDLE);
  assign do_resend = idle & (spill_state == SP_WAIT) & walk_seen & !out_valid;
  assign do_retry  = idle & !do_resend & pick_valid & free_any & !out_valid;
  assign sel_ray   = do_retry ? pick_ray : head_ray;
  assign sel_count = count[sel_ray];
  assign sel_base  = base[sel_ray];
  assign sel_depth = depth[sel_ray];
  assign sel_busy  = busy[sel_ray];

  // Slots of the new top (push) and the current top (pop)
  logic [2:0] push_slot;
  logic [2:0] pop_slot;

  assign push_slot = {sel_base, 2'b00} + sel_count[2:0];
  assign pop_slot  = {sel_base, 2'b00} + sel_count[2:0] - 3'd1;

  // Operation decode
  logic     try_op;
  logic     start;
  op_kind_t a_kind;
  logic     a_read0;
  logic     a_read1;
  logic     a_ok;
  logic     a_macro;
  logic [7:0] a_word;
  logic     a_half;
  logic [3:0] a_count;
  logic     a_base;
  logic [4:0] a_depth;
  logic     a_busy;
  logic     a_refill;
  logic [3:0] a_sector;

  assign try_op = idle & !do_resend & !do_retry & head_valid & !sel_busy;

  always_comb begin
    a_kind   = OP_KIND_RELEASE;
    a_read0  = 1'b0;
    a_read1  = 1'b0;
    a_ok     = 1'b1;
    a_macro  = 1'b0;
    a_word   = {sel_ray, sel_base};
    a_half   = 1'b0;
    a_count  = sel_count;
    a_base   = sel_base;
    a_depth  = sel_depth;
    a_busy   = 1'b0;
    a_refill = 1'b0;
    a_sector = sel_depth[3:0];
    case (head_op)
      OP_PUSH: begin
        if (sel_count != 4'd8) begin
          a_kind  = OP_KIND_PUSH;
          a_macro = push_slot[1];
          a_word  = {sel_ray, push_slot[2]};
          a_half  = push_slot[0];
          a_read0 = !push_slot[1];
          a_read1 = push_slot[1];
          a_ok    = !refill_held;
          a_count = sel_count + 4'd1;
        end else if (sel_depth != 5'd16) begin
          // The new top lands in slot 0 of the group being spilled
          a_kind  = OP_KIND_SPILL;
          a_read0 = 1'b1;
          a_read1 = 1'b1;
          a_ok    = !refill_held & (spill_state == SP_IDLE) & !out_valid;
          a_count = 4'd5;
          a_base  = !sel_base;
          a_depth = sel_depth + 5'd1;
          a_busy  = 1'b1;
        end else begin
          a_kind = OP_KIND_OVERFLOW;
        end
      end
      OP_POP: begin
        if (sel_count != 4'd0) begin
          a_kind   = OP_KIND_POP;
          a_macro  = pop_slot[1];
          a_word   = {sel_ray, pop_slot[2]};
          a_half   = pop_slot[0];
          a_read0  = !pop_slot[1];
          a_read1  = pop_slot[1];
          a_ok     = !refill_held & !out_valid;
          a_count  = sel_count - 4'd1;
          a_refill = (sel_count == 4'd1) & (sel_depth != 5'd0);
          a_busy   = a_refill;
          a_depth  = a_refill ? sel_depth - 5'd1 : sel_depth;
          a_sector = sel_depth[3:0] - 4'd1;
        end else begin
          a_kind = OP_KIND_EMPTY;
          a_ok   = !ersp_valid;
        end
      end
      default: begin
        a_kind  = OP_KIND_RELEASE;
        a_count = 4'd0;
        a_depth = 5'd0;
      end
    endcase
  end

  assign start = try_op & a_ok;

  // Data stage
  logic data_stage;
  logic data_write;
  logic data_abort;
  logic commit;

  assign data_stage = (seq == SQ_DATA);
  assign data_abort = data_stage & ((op_kind == OP_KIND_PUSH) | (op_kind == OP_KIND_SPILL)) & refill_held;
  assign data_write = data_stage & ((op_kind == OP_KIND_PUSH) | (op_kind == OP_KIND_SPILL)) & !refill_held;
  assign commit     = data_stage & !data_abort;
  assign q_pop      = commit;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      seq <= SQ_IDLE;
    end else begin
      case (seq)
        SQ_IDLE: begin
          if (start) begin
            seq <= SQ_DATA;
          end
        end
        SQ_DATA: begin
          if (data_abort) begin
            seq <= SQ_IDLE;
          end else if (op_kind == OP_KIND_POP && op_refill) begin
            seq <= SQ_REFILL;
          end else begin
            seq <= SQ_IDLE;
          end
        end
        default: begin
          if (!out_valid) begin
            seq <= SQ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_kind   <= a_kind;
      op_ray    <= sel_ray;
      op_macro  <= a_macro;
      op_word   <= a_word;
      op_half   <= a_half;
      op_count  <= a_count;
      op_base   <= a_base;
      op_depth  <= a_depth;
      op_busy   <= a_busy;
      op_refill <= a_refill;
      op_sector <= a_sector;
    end
  end

  // ==========================================================================
  // Stack macros
  // ==========================================================================

  logic [127:0] rd0;
  logic [127:0] rd1;
  logic [127:0] rd_op;
  logic [127:0] merged;
  logic [7:0]   refill_word;
  logic         ce0;
  logic         ce1;
  logic         we0;
  logic         we1;
  logic [7:0]   addr0;
  logic [7:0]   addr1;
  logic [127:0] wd0;
  logic [127:0] wd1;

  assign rd_op       = op_macro ? rd1 : rd0;
  assign merged      = op_half ? {head_entry, rd_op[63:0]} : {rd_op[127:64], head_entry};
  assign refill_word = {refill_held_ray, base[refill_held_ray]};

  // Refill data has no back-pressure, so it takes both macros in the cycle
  // it arrives and the sequencer waits or repeats its own access.
  always_comb begin
    if (refill_held) begin
      ce0   = 1'b1;
      ce1   = 1'b1;
      we0   = 1'b1;
      we1   = 1'b1;
      addr0 = refill_word;
      addr1 = refill_word;
      wd0   = refill_held_data[127:0];
      wd1   = refill_held_data[255:128];
    end else begin
      ce0   = (start & a_read0) | (data_write & !op_macro);
      ce1   = (start & a_read1) | (data_write & op_macro);
      we0   = data_write & !op_macro;
      we1   = data_write & op_macro;
      addr0 = data_stage ? op_word : a_word;
      addr1 = data_stage ? op_word : a_word;
      wd0   = merged;
      wd1   = merged;
    end
  end

  logic stack0_clk;
  logic stack1_clk;

  clock_gate u_stack0_gate (
    .clk         (clk),
    .enable      (ce0),
    .test_enable (scan_en),
    .gated_clk   (stack0_clk)
  );

  clock_gate u_stack1_gate (
    .clk         (clk),
    .enable      (ce1),
    .test_enable (scan_en),
    .gated_clk   (stack1_clk)
  );

  sram_256x128 u_stack0 (
    .clk   (stack0_clk),
    .ce    (ce0),
    .we    (we0),
    .addr  (addr0),
    .wdata (wd0),
    .rdata (rd0)
  );

  sram_256x128 u_stack1 (
    .clk   (stack1_clk),
    .ce    (ce1),
    .we    (we1),
    .addr  (addr1),
    .wdata (wd1),
    .rdata (rd1)
  );

  // ==========================================================================
  // Per-ray state update
  // ==========================================================================

  logic [RAY_W-1:0] spill_ray;
  logic             spill_ack_held;

  // The acknowledge is registered before it clears the ray's busy bit
  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      spill_ack_held <= 1'b0;
    end else begin
      spill_ack_held <= spill_ack;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      if (!rst_n_int) begin
        count[r] <= 4'd0;
        base[r]  <= 1'b0;
        depth[r] <= 5'd0;
        busy[r]  <= 1'b0;
      end else begin
        if (commit && op_ray == RAY_W'(r)) begin
          count[r] <= op_count;
          base[r]  <= op_base;
          depth[r] <= op_depth;
          busy[r]  <= op_busy;
        end
        if (refill_held && refill_held_ray == RAY_W'(r)) begin
          count[r] <= 4'd4;
          busy[r]  <= 1'b0;
        end
        if (spill_ack_held && spill_ray == RAY_W'(r)) begin
          busy[r] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Spill buffer
  // ==========================================================================

  logic                spill_capture;
  logic                spill_clk;
  logic [SECTOR_W-1:0] spill_addr;
  logic [255:0]        spill_data;

  assign spill_capture = data_write & (op_kind == OP_KIND_SPILL);

  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_capture),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_data <= {rd1, rd0};
    spill_addr <= {spill_base, op_sector, op_ray};
    spill_ray  <= op_ray;
  end

  assign out_data = spill_data;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      spill_state <= SP_IDLE;
      walk_seen   <= 1'b0;
    end else begin
      if (spill_capture || do_resend) begin
        walk_seen <= 1'b0;
      end else if (walk_end) begin
        walk_seen <= 1'b1;
      end
      if (spill_capture || do_resend) begin
        spill_state <= SP_OUT;
      end else if (spill_ack_held) begin
        spill_state <= SP_IDLE;
      end else if (spill_miss) begin
        spill_state <= SP_WAIT;
      end
    end
  end

  // ==========================================================================
  // Refill retries
  // ==========================================================================

  localparam int GROUPS = RAYS / 16;

  logic [RAYS-1:0]   retry_lowest;
  logic [RAY_W-1:0]  retry_first;
  logic              retry_found;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [3:0]        group_low [GROUPS];

  // Lowest set bit in two levels, sixteen rays and then eight groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_retry_group
    logic [15:0] bits;
    logic [15:0] lowest;

    assign bits         = retry[16*g +: 16];
    assign lowest       = bits & (~bits + 16'd1);
    assign group_any[g] = |bits;

    always_comb begin
      group_low[g] = '0;
      for (int k = 0; k < 16; k++) begin
        group_low[g] = group_low[g] | ({4{lowest[k]}} & 4'(k));
      end
    end

    assign retry_lowest[16*g +: 16] = {16{group_first[g]}} & lowest;
  end

  assign group_first = group_any & (~group_any + GROUPS'(1));
  assign retry_found = |group_any;

  always_comb begin
    retry_first = '0;
    for (int g = 0; g < GROUPS; g++) begin
      retry_first = retry_first | ({RAY_W{group_first[g]}} & {3'(g), group_low[g]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      retry      <= '0;
      pick_valid <= 1'b0;
      pick_ray   <= '0;
    end else begin
      for (int r = 0; r < RAYS; r++) begin
        if ((retry_valid && retry_ray == RAY_W'(r)) ||
            (retry_group_mask[r % 4] && retry_group_high == 5'(r / 4))) begin
          retry[r] <= 1'b1;
        end else if (!pick_valid && retry_lowest[r]) begin
          retry[r] <= 1'b0;
        end
      end
      if (!pick_valid && retry_found) begin
        pick_valid <= 1'b1;
        pick_ray   <= retry_first;
      end else if (do_retry) begin
        pick_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic out_pop;
  logic out_spill;
  logic out_refill;

  assign out_pop    = commit & (op_kind == OP_KIND_POP);
  assign out_spill  = spill_capture;
  assign out_refill = (seq == SQ_REFILL) & !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      out_valid <= 1'b0;
      out_kind  <= '0;
      out_ray   <= '0;
    end else begin
      if (out_pop) begin
        out_valid <= 1'b1;
        out_kind  <= KIND_POP;
        out_ray   <= op_ray;
      end else if (out_spill || do_resend) begin
        out_valid <= 1'b1;
        out_kind  <= KIND_SPILL;
        out_ray   <= out_spill ? op_ray : spill_ray;
      end else if (out_refill) begin
        out_valid <= 1'b1;
        out_kind  <= KIND_REFILL;
        out_ray   <= op_ray;
      end else if (do_retry) begin
        out_valid <= 1'b1;
        out_kind  <= KIND_REFILL;
        out_ray   <= pick_ray;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  logic [63:0] pop_entry;

  assign pop_entry = op_half ? rd_op[127:64] : rd_op[63:0];

  always_ff @(posedge clk) begin
    if (out_pop) begin
      out_addr  <= {pop_entry[ADDR_W-1:6], 1'b0};
      out_entry <= pop_entry;
    end else if (out_spill) begin
      out_addr <= {spill_base, op_sector, op_ray};
    end else if (do_resend) begin
      out_addr <= spill_addr;
    end else if (out_refill) begin
      out_addr <= {spill_base, op_sector, op_ray};
    end else if (do_retry) begin
      out_addr <= {spill_base, sel_depth[3:0], pick_ray};
    end
  end

  // ==========================================================================
  // Empty response, overflow and queue credit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      ersp_valid     <= 1'b0;
      ersp_ray       <= '0;
      overflow_valid <= 1'b0;
      overflow_ray   <= '0;
      stq_credit     <= 2'd0;
    end else begin
      stq_credit     <= {1'b0, q_pop};
      overflow_valid <= commit & (op_kind == OP_KIND_OVERFLOW);
      if (commit && op_kind == OP_KIND_OVERFLOW) begin
        overflow_ray <= op_ray;
      end
      if (commit && op_kind == OP_KIND_EMPTY) begin
        ersp_valid <= 1'b1;
        ersp_ray   <= op_ray;
      end else if (ersp_take) begin
        ersp_valid <= 1'b0;
      end
    end
  end

endmodule
