// ============================================================================
// rs_mshr_file.sv : miss status holding registers and miss decisions
// ============================================================================

module rs_mshr_file
  import node_cache_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,

  // Current miss from the intake
  input  logic                     miss_valid,
  input  logic [1:0]               miss_kind,
  input  logic [RAY_W-1:0]         miss_ray,
  input  logic [SECTOR_W-1:0]      miss_addr,
  input  logic [63:0]              miss_entry,
  input  logic                     miss_wb,
  output logic                     miss_take,

  // Ray record write buffer
  output logic                     record_write,
  output logic [RAY_W-1:0]         record_ray,
  output logic [63:0]              record_data,

  // List writes
  output logic                     link_valid,
  output logic [RAY_W-1:0]         link_index,
  output logic [RAY_W-1:0]         link_value,
  output logic                     wait_append_valid,
  output logic [RAY_W-1:0]         wait_append_head,
  output logic [RAY_W-1:0]         wait_append_tail,
  output logic                     bits_valid,
  output logic [RAY_W-1:0]         bits_ray,
  output logic                     bits_node,
  output logic                     bits_pop,

  // Walker load
  output logic                     done_any,
  output logic                     load_valid,
  output logic [RAY_W-1:0]         load_head,
  output logic [RAY_W-1:0]         load_tail,
  output logic                     load_empty,
  output logic [3:0]               load_refill,
  output logic [LINE_W-1:0]        load_line,
  output logic [1:0]               load_way,
  input  logic                     load_ready,

  // Stack unit notices
  output logic                     spill_miss,
  output logic                     retry_valid,
  output logic [RAY_W-1:0]         retry_ray,
  output logic [3:0]               retry_group_mask,
  output logic [4:0]               retry_group_high,
  output logic                     free_any,

  // Allocation commands and acknowledges
  output logic                     alloc_valid,
  output logic [1:0]               alloc_bank,
  output logic [MSHR_W-1:0]        alloc_mshr,
  output logic [LINE_W-1:0]        alloc_addr,
  input  logic [3:0]               alloc_credit,
  input  logic [3:0]               ack_valid,
  input  logic [3:0][MSHR_W-1:0]   ack_mshr,
  input  logic [3:0]               ack_ok,
  input  logic [3:0][1:0]          ack_way,

  // L2 read requests
  output logic                     l2rd_valid,
  input  logic                     l2rd_ready,
  output logic [MSHR_W-1:0]        l2rd_mshr,
  output logic [LINE_W-1:0]        l2rd_addr,
  output logic [3:0]               l2rd_mask,
  output logic [1:0]               l2rd_way,

  // Fill notice
  input  logic                     fill_valid,
  input  logic [MSHR_W-1:0]        fill_mshr,
  input  logic [1:0]               fill_sector,

  // Line under walk
  input  logic                     walk_active,
  input  logic [LINE_W-1:0]        walk_line
);

  logic rst_n_int;
  assign rst_n_int = rst_n | scan_mode;

  typedef enum logic [2:0] {
    ST_FREE  = 3'd0,
    ST_ALLOC = 3'd1,
    ST_OPEN  = 3'd2,
    ST_DONE  = 3'd3,
    ST_FAIL  = 3'd4
  } mshr_state_t;

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  mshr_state_t       state      [ENTRIES];
  logic              sent       [ENTRIES];
  logic [LINE_W-1:0] line       [ENTRIES];
  logic [1:0]        way        [ENTRIES];
  logic [3:0]        requested  [ENTRIES];
  logic [3:0]        issued     [ENTRIES];
  logic [3:0]        received   [ENTRIES];
  logic [RAY_W-1:0]  head       [ENTRIES];
  logic [RAY_W-1:0]  tail       [ENTRIES];
  logic              list_empty [ENTRIES];
  logic [3:0]        refill     [ENTRIES];

  // ==========================================================================
  // Line match and free entry
  // ==========================================================================

  logic [LINE_W-1:0]  miss_line;
  logic [3:0]         miss_sectors;
  logic               miss_is_refill;
  logic               miss_is_spill;
  logic [ENTRIES-1:0] live_match;
  logic [ENTRIES-1:0] done_match;
  logic [ENTRIES-1:0] free_vec;
  logic [ENTRIES-1:0] fail_vec;
  logic [ENTRIES-1:0] done_vec;

  assign miss_line      = miss_addr[SECTOR_W-1:2];
  assign miss_is_refill = (miss_kind == KIND_REFILL);
  assign miss_is_spill  = (miss_kind == KIND_SPILL);
  assign miss_sectors   = miss_is_refill ? (4'b0001 << miss_addr[1:0])
                                         : (miss_addr[1] ? 4'b1100 : 4'b0011);

  logic [ENTRIES-1:0] complete;

  // An entry whose last sector is written this cycle counts as done, so
  // that a join cannot change the list that the walker takes at this edge.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live_match[i] = ((state[i] == ST_ALLOC) || ((state[i] == ST_OPEN) && !complete[i]))
                      && (line[i] == miss_line);
      done_match[i] = ((state[i] == ST_DONE) || complete[i]) && (line[i] == miss_line);
      free_vec[i]   = (state[i] == ST_FREE);
      fail_vec[i]   = (state[i] == ST_FAIL);
      done_vec[i]   = (state[i] == ST_DONE);
    end
  end

  logic               free_found;
  logic [ENTRIES-1:0] free_onehot;
  logic               fail_found;
  logic [ENTRIES-1:0] fail_onehot;

  // Lowest set bit, so that synthesis builds a prefix tree, not a chain
  assign free_onehot = free_vec & (~free_vec + ENTRIES'(1));
  assign fail_onehot = fail_vec & (~fail_vec + ENTRIES'(1));
  assign free_found  = |free_vec;
  assign fail_found  = |fail_vec;

  // Registered for the wait list and the refill retries, which only need to
  // know that an MSHR was free a cycle ago. A late retry is parked again.
  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      free_any <= 1'b0;
    end else begin
      free_any <= free_found;
    end
  end

  // ==========================================================================
  // Miss decision
  // ==========================================================================

  logic             any_live;
  logic             any_done;
  logic [RAY_W-1:0] join_tail;
  logic             join_empty;

  always_comb begin
    join_tail  = '0;
    join_empty = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      join_tail  = join_tail | ({RAY_W{live_match[i]}} & tail[i]);
      join_empty = join_empty | (live_match[i] & list_empty[i]);
    end
  end

  assign any_live = |live_match;
  // A line under walk counts as done. A second MSHR on it would reserve the
  // way again, and the walk's release would then free the way under it.
  assign any_done = (|done_match) | (walk_active & (walk_line == miss_line));

  // The fail splice owns the wait list for its cycle, so the miss waits.
  logic act;
  logic act_join;
  logic act_alloc;
  logic act_park;

  assign miss_take = miss_valid & !fail_found;
  assign act       = miss_take & !miss_is_spill;
  assign act_join  = act & !miss_wb & any_live;
  assign act_alloc = act & !miss_wb & !any_live & !any_done & free_found;
  assign act_park  = act & !act_join & !act_alloc;

  assign spill_miss = miss_take & miss_is_spill;

  // Node lookups park on the wait list, refills on the retry bits
  assign retry_valid = act_park & miss_is_refill;
  assign retry_ray   = miss_ray;

  assign bits_valid = act & !miss_is_refill;
  assign bits_ray   = miss_ray;
  assign bits_node  = miss_addr[1];
  assign bits_pop   = (miss_kind == KIND_POP);

  // Every node miss writes its record, since a refused allocation later
  // moves the whole list onto the wait list, which reads it.
  assign record_write = act & !miss_is_refill;
  assign record_ray   = miss_ray;
  assign record_data  = (miss_kind == KIND_POP) ? miss_entry
                                                : {12'd0, miss_addr, 5'd0};

  assign link_valid = act_join & !miss_is_refill & !join_empty;
  assign link_index = join_tail;
  assign link_value = miss_ray;

  // ==========================================================================
  // Fail splice
  // ==========================================================================

  logic [RAY_W-1:0]  fail_head;
  logic [RAY_W-1:0]  fail_tail;
  logic              fail_empty;
  logic [3:0]        fail_refill;
  logic [LINE_W-1:0] fail_line;

  always_comb begin
    fail_head   = '0;
    fail_tail   = '0;
    fail_empty  = 1'b0;
    fail_refill = '0;
    fail_line   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      fail_head   = fail_head   | ({RAY_W{fail_onehot[i]}} & head[i]);
      fail_tail   = fail_tail   | ({RAY_W{fail_onehot[i]}} & tail[i]);
      fail_empty  = fail_empty  | (fail_onehot[i] & list_empty[i]);
      fail_refill = fail_refill | ({4{fail_onehot[i]}} & refill[i]);
      fail_line   = fail_line   | ({LINE_W{fail_onehot[i]}} & line[i]);
    end
  end

  assign wait_append_valid = (fail_found & !fail_empty) | (act_park & !miss_is_refill);
  assign wait_append_head  = fail_found ? fail_head : miss_ray;
  assign wait_append_tail  = fail_found ? fail_tail : miss_ray;

  assign retry_group_mask = fail_found ? fail_refill : 4'b0000;
  assign retry_group_high = fail_line[4:0];

  // ==========================================================================
  // Fill notice
  // ==========================================================================

  // The notice is registered, decoded, at F+1. The completion test and the
  // walker load then take the cycle up to F+2.
  logic [ENTRIES-1:0] fill_hit;
  logic [3:0]         fill_bit;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      fill_hit <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        fill_hit[i] <= fill_valid && (fill_mshr == MSHR_W'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_bit <= 4'b0001 << fill_sector;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      complete[i] = fill_hit[i] && (state[i] == ST_OPEN)
                    && ((requested[i] & ~received[i] & ~fill_bit) == 4'b0000);
    end
  end

  // ==========================================================================
  // Walker load
  // ==========================================================================

  // The candidate register names one done entry whenever any is done. An
  // entry that completes while no other waits goes to the walker directly.
  logic [ENTRIES-1:0] cand;
  logic               cand_valid;
  logic               complete_any;
  logic [ENTRIES-1:0] load_onehot;
  logic               load_fire;

  assign complete_any = |complete;
  assign load_onehot  = cand_valid ? cand : complete;
  assign load_valid   = cand_valid | complete_any;
  assign done_any     = load_valid;
  assign load_fire    = load_valid & load_ready;

  always_comb begin
    load_head   = '0;
    load_tail   = '0;
    load_empty  = 1'b0;
    load_refill = '0;
    load_line   = '0;
    load_way    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      load_head   = load_head   | ({RAY_W{load_onehot[i]}} & head[i]);
      load_tail   = load_tail   | ({RAY_W{load_onehot[i]}} & tail[i]);
      load_empty  = load_empty  | (load_onehot[i] & list_empty[i]);
      load_refill = load_refill | ({4{load_onehot[i]}} & refill[i]);
      load_line   = load_line   | ({LINE_W{load_onehot[i]}} & line[i]);
      load_way    = load_way    | ({2{load_onehot[i]}} & way[i]);
    end
  end

  // Next candidate, round robin among the entries that were already done,
  // and an entry completing now only after all of them
  logic [ENTRIES-1:0] wait_vec;
  logic [ENTRIES-1:0] wait_above;
  logic [ENTRIES-1:0] wait_pick;
  logic               wait_found;

  logic [ENTRIES-1:0] loaded_above;

  assign wait_vec   = done_vec & ~cand;
  assign wait_above = wait_vec & loaded_above;
  assign wait_found = |wait_vec;
  assign wait_pick  = (|wait_above) ? (wait_above & (~wait_above + ENTRIES'(1)))
                                    : (wait_vec & (~wait_vec + ENTRIES'(1)));

  // Entries above the last candidate loaded, for the round robin
  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      loaded_above <= '0;
    end else if (load_fire && cand_valid) begin
      loaded_above <= ~((cand - ENTRIES'(1)) | cand);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      cand_valid <= 1'b0;
      cand       <= '0;
    end else if (!load_fire) begin
      cand_valid <= load_valid;
      cand       <= load_onehot;
    end else if (cand_valid) begin
      cand_valid <= wait_found | complete_any;
      cand       <= wait_found ? wait_pick : complete;
    end else begin
      cand_valid <= 1'b0;
      cand       <= '0;
    end
  end

  // ==========================================================================
  // Allocation sender
  // ==========================================================================

  logic [3:0]         alloc_avail;
  logic [ENTRIES-1:0] send_vec;
  logic [ENTRIES-1:0] send_onehot;
  logic               send_found;
  logic [LINE_W-1:0]  send_line;
  logic [MSHR_W-1:0]  send_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      send_vec[i] = (state[i] == ST_ALLOC) && !sent[i] && alloc_avail[line[i][1:0]];
    end
  end

  assign send_onehot = send_vec & (~send_vec + ENTRIES'(1));
  assign send_found  = |send_vec;

  always_comb begin
    send_line  = '0;
    send_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      send_line  = send_line  | ({LINE_W{send_onehot[i]}} & line[i]);
      send_index = send_index | ({MSHR_W{send_onehot[i]}} & MSHR_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      alloc_valid <= 1'b0;
      alloc_bank  <= '0;
      alloc_mshr  <= '0;
      alloc_avail <= 4'b1111;
    end else begin
      alloc_valid <= send_found;
      if (send_found) begin
        alloc_bank <= send_line[1:0];
        alloc_mshr <= send_index;
      end
      for (int b = 0; b < 4; b++) begin
        if (alloc_credit[b]) begin
          alloc_avail[b] <= 1'b1;
        end else if (send_found && send_line[1:0] == 2'(b)) begin
          alloc_avail[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_found) begin
      alloc_addr <= send_line;
    end
  end

  // ==========================================================================
  // L2 read sender
  // ==========================================================================

  logic [ENTRIES-1:0] read_onehot;
  logic               read_found;
  logic [LINE_W-1:0]  read_line;
  logic [3:0]         read_mask;
  logic [1:0]         read_way;
  logic [MSHR_W-1:0]  read_index;
  logic               read_load;

  logic [ENTRIES-1:0] read_vec;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_vec[i] = (state[i] == ST_OPEN) && ((requested[i] & ~issued[i]) != 4'b0000);
    end
  end

  assign read_onehot = read_vec & (~read_vec + ENTRIES'(1));
  assign read_found  = |read_vec;

  always_comb begin
    read_line  = '0;
    read_mask  = '0;
    read_way   = '0;
    read_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_line  = read_line  | ({LINE_W{read_onehot[i]}} & line[i]);
      read_mask  = read_mask  | ({4{read_onehot[i]}} & requested[i] & ~issued[i]);
      read_way   = read_way   | ({2{read_onehot[i]}} & way[i]);
      read_index = read_index | ({MSHR_W{read_onehot[i]}} & MSHR_W'(i));
    end
  end

  // A read is chosen whenever the skid register is empty, so that the late
  // l2rd_ready only steers the output register.
  logic              skid_valid;
  logic [MSHR_W-1:0] skid_mshr;
  logic [LINE_W-1:0] skid_addr;
  logic [3:0]        skid_mask;
  logic [1:0]        skid_way;
  logic              out_free;

  assign read_load = read_found & !skid_valid;
  assign out_free  = !l2rd_valid | l2rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_free & (skid_valid | read_load);
    end
  end

  // The skid's fields follow every choice, and only its valid bit looks at
  // l2rd_ready.
  always_ff @(posedge clk) begin
    if (read_load) begin
      skid_mshr <= read_index;
      skid_addr <= read_line;
      skid_mask <= read_mask;
      skid_way  <= read_way;
    end
  end

  // Output register
  // Its clock is gated by the ready test, so the late l2rd_ready reaches one
  // gate enable instead of every field.
  logic l2rd_clk;

  clock_gate u_l2rd_gate (
    .clk         (clk),
    .enable      (out_free | !rst_n_int),
    .test_enable (scan_en),
    .gated_clk   (l2rd_clk)
  );

  always_ff @(posedge l2rd_clk) begin
    if (!rst_n_int) begin
      l2rd_valid <= 1'b0;
      l2rd_mshr  <= '0;
      l2rd_mask  <= '0;
      l2rd_way   <= '0;
    end else begin
      l2rd_valid <= skid_valid | read_load;
      l2rd_mshr  <= skid_valid ? skid_mshr : read_index;
      l2rd_mask  <= skid_valid ? skid_mask : read_mask;
      l2rd_way   <= skid_valid ? skid_way  : read_way;
    end
  end

  always_ff @(posedge l2rd_clk) begin
    l2rd_addr <= skid_valid ? skid_addr : read_line;
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  // Acknowledges are registered as they arrive and decoded a cycle later
  logic [3:0]              ack_held_valid;
  logic [3:0][MSHR_W-1:0]  ack_held_mshr;
  logic [3:0]              ack_held_ok;
  logic [3:0][1:0]         ack_held_way;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      ack_held_valid <= '0;
    end else begin
      ack_held_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_held_mshr <= ack_mshr;
    ack_held_ok   <= ack_ok;
    ack_held_way  <= ack_way;
  end

  logic [ENTRIES-1:0] alloc_sel;
  logic [3:0]         join_add   [ENTRIES];
  logic [3:0]         fill_add   [ENTRIES];
  logic [3:0]         req_next   [ENTRIES];
  logic [3:0]         rcv_next   [ENTRIES];
  logic [ENTRIES-1:0] ack_hit;
  logic [ENTRIES-1:0] ack_good;
  logic [1:0]         ack_way_sel [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_sel[i] = act_alloc & free_onehot[i];
      join_add[i]  = (act_join & live_match[i]) ? miss_sectors : 4'b0000;
      fill_add[i]  = fill_hit[i] ? fill_bit : 4'b0000;
      req_next[i]  = requested[i] | join_add[i];
      rcv_next[i]  = received[i] | fill_add[i];
      ack_hit[i]     = 1'b0;
      ack_good[i]    = 1'b0;
      ack_way_sel[i] = '0;
      for (int b = 0; b < 4; b++) begin
        if (ack_held_valid[b] && ack_held_mshr[b] == MSHR_W'(i)) begin
          ack_hit[i]     = 1'b1;
          ack_good[i]    = ack_held_ok[b];
          ack_way_sel[i] = ack_held_way[b];
        end
      end
    end
  end

  // Control
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n_int) begin
        state[i] <= ST_FREE;
      end else begin
        case (state[i])
          ST_FREE: begin
            if (alloc_sel[i]) begin
              state[i] <= ST_ALLOC;
            end
          end
          ST_ALLOC: begin
            if (ack_hit[i]) begin
              state[i] <= ack_good[i] ? ST_OPEN : ST_FAIL;
            end
          end
          ST_OPEN: begin
            if (complete[i]) begin
              state[i] <= (load_fire && !cand_valid) ? ST_FREE : ST_DONE;
            end
          end
          ST_DONE: begin
            if (load_fire && cand[i]) begin
              state[i] <= ST_FREE;
            end
          end
          default: begin
            if (fail_onehot[i]) begin
              state[i] <= ST_FREE;
            end
          end
        endcase
      end
    end
  end

  // Fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_sel[i]) begin
        sent[i]       <= 1'b0;
        line[i]       <= miss_line;
        requested[i]  <= miss_sectors;
        issued[i]     <= 4'b0000;
        received[i]   <= 4'b0000;
        head[i]       <= miss_ray;
        tail[i]       <= miss_ray;
        list_empty[i] <= miss_is_refill;
        refill[i]     <= miss_is_refill ? miss_sectors : 4'b0000;
      end else begin
        if (send_onehot[i]) begin
          sent[i] <= 1'b1;
        end
        if (ack_hit[i]) begin
          way[i] <= ack_way_sel[i];
        end
        requested[i] <= req_next[i];
        received[i]  <= rcv_next[i];
        if (read_load && read_onehot[i]) begin
          issued[i] <= issued[i] | read_mask;
        end
        if (act_join && live_match[i]) begin
          if (miss_is_refill) begin
            refill[i] <= refill[i] | miss_sectors;
          end else begin
            tail[i]       <= miss_ray;
            list_empty[i] <= 1'b0;
            if (list_empty[i]) begin
              head[i] <= miss_ray;
            end
          end
        end
      end
    end
  end

endmodule
