// ============================================================================
// ray_state.sv : ray-state partition
// ============================================================================

module ray_state
  import node_cache_pkg::*;
#(
  parameter int MSHR_ENTRIES = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  input  logic [BASE_W-1:0]   spill_base,
  output logic                sweep_done,

  // Stack queue
  input  logic [1:0]          stq_valid,
  input  logic [RAY_W-1:0]    stq_ray0,
  input  logic [RAY_W-1:0]    stq_ray1,
  input  logic [1:0]          stq_op0,
  input  logic [1:0]          stq_op1,
  input  logic [63:0]         stq_entry0,
  input  logic [63:0]         stq_entry1,
  output logic [1:0]          stq_credit,

  // Bank requests
  output logic                brq_valid,
  output logic [1:0]          brq_bank,
  output logic [1:0]          brq_kind,
  output logic [RAY_W-1:0]    brq_ray,
  output logic [SECTOR_W-1:0] brq_addr,
  output logic [63:0]         brq_entry,
  output logic [255:0]        brq_data,
  input  logic [3:0]          brq_credit,

  // Allocation
  output logic                alloc_valid,
  output logic [1:0]          alloc_bank,
  output logic [MSHR_W-1:0]   alloc_mshr,
  output logic [LINE_W-1:0]   alloc_addr,
  input  logic [3:0]          alloc_credit,
  input  logic [3:0]          alloc_ack_valid,
  input  logic [MSHR_W-1:0]   alloc_ack_mshr0,
  input  logic [MSHR_W-1:0]   alloc_ack_mshr1,
  input  logic [MSHR_W-1:0]   alloc_ack_mshr2,
  input  logic [MSHR_W-1:0]   alloc_ack_mshr3,
  input  logic                alloc_ack_ok0,
  input  logic                alloc_ack_ok1,
  input  logic                alloc_ack_ok2,
  input  logic                alloc_ack_ok3,
  input  logic [1:0]          alloc_ack_way0,
  input  logic [1:0]          alloc_ack_way1,
  input  logic [1:0]          alloc_ack_way2,
  input  logic [1:0]          alloc_ack_way3,
  input  logic                alloc_ack_hit0,
  input  logic                alloc_ack_hit1,
  input  logic                alloc_ack_hit2,
  input  logic                alloc_ack_hit3,

  // Way release
  output logic                release_valid,
  output logic [1:0]          release_bank,
  output logic [SET_W-1:0]    release_set,
  output logic [1:0]          release_way,

  // Bank misses
  input  logic [3:0]          miss_valid,
  input  logic [1:0]          miss_kind0,
  input  logic [1:0]          miss_kind1,
  input  logic [1:0]          miss_kind2,
  input  logic [1:0]          miss_kind3,
  input  logic [RAY_W-1:0]    miss_ray0,
  input  logic [RAY_W-1:0]    miss_ray1,
  input  logic [RAY_W-1:0]    miss_ray2,
  input  logic [RAY_W-1:0]    miss_ray3,
  input  logic [SECTOR_W-1:0] miss_addr0,
  input  logic [SECTOR_W-1:0] miss_addr1,
  input  logic [SECTOR_W-1:0] miss_addr2,
  input  logic [SECTOR_W-1:0] miss_addr3,
  input  logic [63:0]         miss_entry0,
  input  logic [63:0]         miss_entry1,
  input  logic [63:0]         miss_entry2,
  input  logic [63:0]         miss_entry3,
  input  logic                miss_wb0,
  input  logic                miss_wb1,
  input  logic                miss_wb2,
  input  logic                miss_wb3,
  output logic [3:0]          miss_credit,

  // Spill acknowledges
  input  logic [3:0]          spill_ack_valid,
  input  logic [RAY_W-1:0]    spill_ack_ray0,
  input  logic [RAY_W-1:0]    spill_ack_ray1,
  input  logic [RAY_W-1:0]    spill_ack_ray2,
  input  logic [RAY_W-1:0]    spill_ack_ray3,

  // Refill data
  input  logic                refill_valid,
  input  logic [RAY_W-1:0]    refill_ray,
  input  logic [255:0]        refill_data,

  // L2 reads
  output logic                l2rd_valid,
  input  logic                l2rd_ready,
  output logic [MSHR_W-1:0]   l2rd_mshr,
  output logic [LINE_W-1:0]   l2rd_addr,
  output logic [3:0]          l2rd_mask,
  output logic [1:0]          l2rd_way,

  // Fill notice
  input  logic                fill_valid,
  input  logic [MSHR_W-1:0]   fill_mshr,
  input  logic [1:0]          fill_sector,

  // Empty response and overflow
  output logic                ersp_valid,
  output logic [RAY_W-1:0]    ersp_ray,
  input  logic                ersp_take,
  output logic                overflow_valid,
  output logic [RAY_W-1:0]    overflow_ray
);

  logic rst_n_int;
  assign rst_n_int = rst_n | scan_mode;

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // An ack hit is handled like any reserved way, and only one spill is ever
  // outstanding, so these inputs are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, alloc_ack_hit0, alloc_ack_hit1, alloc_ack_hit2, alloc_ack_hit3,
                           spill_ack_ray0, spill_ack_ray1, spill_ack_ray2, spill_ack_ray3};
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // State init
  // ==========================================================================

  // Stack and MSHR state is in flops with reset, so no sweep is needed
  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Miss intake
  // ==========================================================================

  logic                miss_cur_valid;
  logic [1:0]          miss_cur_kind;
  logic [RAY_W-1:0]    miss_cur_ray;
  logic [SECTOR_W-1:0] miss_cur_addr;
  logic [63:0]         miss_cur_entry;
  logic                miss_cur_wb;
  logic                miss_cur_take;

  rs_miss_intake u_miss_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .in_valid   (miss_valid),
    .in_kind    ({miss_kind3, miss_kind2, miss_kind1, miss_kind0}),
    .in_ray     ({miss_ray3, miss_ray2, miss_ray1, miss_ray0}),
    .in_addr    ({miss_addr3, miss_addr2, miss_addr1, miss_addr0}),
    .in_entry   ({miss_entry3, miss_entry2, miss_entry1, miss_entry0}),
    .in_wb      ({miss_wb3, miss_wb2, miss_wb1, miss_wb0}),
    .in_credit  (miss_credit),
    .miss_valid (miss_cur_valid),
    .miss_kind  (miss_cur_kind),
    .miss_ray   (miss_cur_ray),
    .miss_addr  (miss_cur_addr),
    .miss_entry (miss_cur_entry),
    .miss_wb    (miss_cur_wb),
    .miss_take  (miss_cur_take)
  );

  // ==========================================================================
  // MSHR file
  // ==========================================================================

  logic              record_write;
  logic [RAY_W-1:0]  record_write_ray;
  logic [63:0]       record_write_data;
  logic              link_valid;
  logic [RAY_W-1:0]  link_index;
  logic [RAY_W-1:0]  link_value;
  logic              wait_append_valid;
  logic [RAY_W-1:0]  wait_append_head;
  logic [RAY_W-1:0]  wait_append_tail;
  logic              bits_valid;
  logic [RAY_W-1:0]  bits_ray;
  logic              bits_node;
  logic              bits_pop;
  logic              done_any;
  logic              load_valid;
  logic [RAY_W-1:0]  load_head;
  logic [RAY_W-1:0]  load_tail;
  logic              load_empty;
  logic [3:0]        load_refill;
  logic [LINE_W-1:0] load_line;
  logic [1:0]        load_way;
  logic              load_ready;
  logic              spill_miss;
  logic              retry_valid;
  logic [RAY_W-1:0]  retry_ray;
  logic [3:0]        retry_group_mask;
  logic [4:0]        retry_group_high;
  logic              free_any;
  logic              walk_active;
  logic [LINE_W-1:0] walk_line;

  rs_mshr_file #(
    .ENTRIES (MSHR_ENTRIES)
  ) u_mshr_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .miss_valid        (miss_cur_valid),
    .miss_kind         (miss_cur_kind),
    .miss_ray          (miss_cur_ray),
    .miss_addr         (miss_cur_addr),
    .miss_entry        (miss_cur_entry),
    .miss_wb           (miss_cur_wb),
    .miss_take         (miss_cur_take),
    .record_write      (record_write),
    .record_ray        (record_write_ray),
    .record_data       (record_write_data),
    .link_valid        (link_valid),
    .link_index        (link_index),
    .link_value        (link_value),
    .wait_append_valid (wait_append_valid),
    .wait_append_head  (wait_append_head),
    .wait_append_tail  (wait_append_tail),
    .bits_valid        (bits_valid),
    .bits_ray          (bits_ray),
    .bits_node         (bits_node),
    .bits_pop          (bits_pop),
    .done_any          (done_any),
    .load_valid        (load_valid),
    .load_head         (load_head),
    .load_tail         (load_tail),
    .load_empty        (load_empty),
    .load_refill       (load_refill),
    .load_line         (load_line),
    .load_way          (load_way),
    .load_ready        (load_ready),
    .spill_miss        (spill_miss),
    .retry_valid       (retry_valid),
    .retry_ray         (retry_ray),
    .retry_group_mask  (retry_group_mask),
    .retry_group_high  (retry_group_high),
    .free_any          (free_any),
    .alloc_valid       (alloc_valid),
    .alloc_bank        (alloc_bank),
    .alloc_mshr        (alloc_mshr),
    .alloc_addr        (alloc_addr),
    .alloc_credit      (alloc_credit),
    .ack_valid         (alloc_ack_valid),
    .ack_mshr          ({alloc_ack_mshr3, alloc_ack_mshr2, alloc_ack_mshr1, alloc_ack_mshr0}),
    .ack_ok            ({alloc_ack_ok3, alloc_ack_ok2, alloc_ack_ok1, alloc_ack_ok0}),
    .ack_way           ({alloc_ack_way3, alloc_ack_way2, alloc_ack_way1, alloc_ack_way0}),
    .l2rd_valid        (l2rd_valid),
    .l2rd_ready        (l2rd_ready),
    .l2rd_mshr         (l2rd_mshr),
    .l2rd_addr         (l2rd_addr),
    .l2rd_mask         (l2rd_mask),
    .l2rd_way          (l2rd_way),
    .fill_valid        (fill_valid),
    .fill_mshr         (fill_mshr),
    .fill_sector       (fill_sector),
    .walk_active       (walk_active),
    .walk_line         (walk_line)
  );

  // ==========================================================================
  // Ray record
  // ==========================================================================

  // Writes wait one cycle in a buffer that always wins the port, so that a
  // miss never waits for the walker and a bank never waits for its credit.
  logic             wbuf_valid;
  logic [RAY_W-1:0] wbuf_ray;
  logic [63:0]      wbuf_data;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      wbuf_valid <= 1'b0;
    end else begin
      wbuf_valid <= record_write;
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      wbuf_ray  <= record_write_ray;
      wbuf_data <= record_write_data;
    end
  end

  logic [RAY_W-1:0] walk_record_addr;
  logic             wait_nonempty;
  logic [RAY_W-1:0] wait_ray;
  logic             wait_pop;
  logic             release_room;
  logic             release_read;
  logic             walker_owns;
  logic             record_ce;
  logic [RAY_W-1:0] record_addr;
  logic [63:0]      record_rdata;
  logic             record_clk;

  assign walker_owns  = walk_active | done_any;
  assign release_read = wait_nonempty & free_any & release_room & !wbuf_valid & !walker_owns;
  assign record_ce    = wbuf_valid | walker_owns | release_read;

  always_comb begin
    if (wbuf_valid) begin
      record_addr = wbuf_ray;
    end else if (walker_owns) begin
      record_addr = walk_record_addr;
    end else begin
      record_addr = wait_ray;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_ce),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  sram_128x64 u_record (
    .clk   (record_clk),
    .ce    (record_ce),
    .we    (wbuf_valid),
    .addr  (record_addr),
    .wdata (wbuf_data),
    .rdata (record_rdata)
  );

  // ==========================================================================
  // Ray lists and walker
  // ==========================================================================

  logic [3:0]          bank_ready;
  logic                walk_valid;
  logic [1:0]          walk_kind;
  logic [RAY_W-1:0]    walk_ray;
  logic [SECTOR_W-1:0] walk_addr;
  logic                walk_end;

  rs_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .link_valid        (link_valid),
    .link_index        (link_index),
    .link_value        (link_value),
    .wait_append_valid (wait_append_valid),
    .wait_append_head  (wait_append_head),
    .wait_append_tail  (wait_append_tail),
    .bits_valid        (bits_valid),
    .bits_ray          (bits_ray),
    .bits_node         (bits_node),
    .bits_pop          (bits_pop),
    .load_valid        (load_valid),
    .load_head         (load_head),
    .load_tail         (load_tail),
    .load_empty        (load_empty),
    .load_refill       (load_refill),
    .load_line         (load_line),
    .load_way          (load_way),
    .load_ready        (load_ready),
    .bank_ready        (bank_ready),
    .record_stolen     (wbuf_valid),
    .issue_valid       (walk_valid),
    .issue_kind        (walk_kind),
    .issue_ray         (walk_ray),
    .issue_addr        (walk_addr),
    .walk_active       (walk_active),
    .walk_line         (walk_line),
    .record_addr       (walk_record_addr),
    .wait_release      (release_read),
    .wait_nonempty     (wait_nonempty),
    .wait_ray          (wait_ray),
    .wait_pop          (wait_pop),
    .walk_end          (walk_end),
    .release_bank      (release_bank),
    .release_set       (release_set),
    .release_way       (release_way)
  );

  assign release_valid = walk_end;

  // ==========================================================================
  // Stack unit
  // ==========================================================================

  logic                stack_valid;
  logic [1:0]          stack_kind;
  logic [RAY_W-1:0]    stack_ray;
  logic [SECTOR_W-1:0] stack_addr;
  logic [63:0]         stack_entry;
  logic                stack_take;

  rs_stack_unit u_stack_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .spill_base       (spill_base),
    .stq_valid        (stq_valid),
    .stq_ray0         (stq_ray0),
    .stq_ray1         (stq_ray1),
    .stq_op0          (stq_op0),
    .stq_op1          (stq_op1),
    .stq_entry0       (stq_entry0),
    .stq_entry1       (stq_entry1),
    .stq_credit       (stq_credit),
    .out_valid        (stack_valid),
    .out_kind         (stack_kind),
    .out_ray          (stack_ray),
    .out_addr         (stack_addr),
    .out_entry        (stack_entry),
    .out_data         (brq_data),
    .out_take         (stack_take),
    .spill_ack        (|spill_ack_valid),
    .spill_miss       (spill_miss),
    .walk_end         (walk_end),
    .refill_valid     (refill_valid),
    .refill_ray       (refill_ray),
    .refill_data      (refill_data),
    .retry_valid      (retry_valid),
    .retry_ray        (retry_ray),
    .retry_group_mask (retry_group_mask),
    .retry_group_high (retry_group_high),
    .free_any         (free_any),
    .ersp_valid       (ersp_valid),
    .ersp_ray         (ersp_ray),
    .ersp_take        (ersp_take),
    .overflow_valid   (overflow_valid),
    .overflow_ray     (overflow_ray)
  );

  // ==========================================================================
  // Bank request register
  // ==========================================================================

  rs_bank_request u_bank_request (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .brq_credit   (brq_credit),
    .bank_ready   (bank_ready),
    .walk_valid   (walk_valid),
    .walk_kind    (walk_kind),
    .walk_ray     (walk_ray),
    .walk_addr    (walk_addr),
    .record_data  (record_rdata),
    .release_read (release_read),
    .release_ray  (wait_ray),
    .release_pop  (wait_pop),
    .release_room (release_room),
    .stack_valid  (stack_valid),
    .stack_kind   (stack_kind),
    .stack_ray    (stack_ray),
    .stack_addr   (stack_addr),
    .stack_entry  (stack_entry),
    .stack_take   (stack_take),
    .brq_valid    (brq_valid),
    .brq_bank     (brq_bank),
    .brq_kind     (brq_kind),
    .brq_ray      (brq_ray),
    .brq_addr     (brq_addr),
    .brq_entry    (brq_entry)
  );

endmodule
