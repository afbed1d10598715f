// ============================================================================
// cache_bank.sv : one 16 KB bank of the node cache
// ============================================================================

module cache_bank
  import node_cache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,
  input  logic [1:0]          bank_id,
  output logic                sweep_done,

  // port lookups
  input  logic [1:0]          pq_valid,
  input  logic [RAY_W-1:0]    pq_ray0,
  input  logic [RAY_W-1:0]    pq_ray1,
  input  logic [NODE_W-1:0]   pq_addr0,
  input  logic [NODE_W-1:0]   pq_addr1,
  output logic                pq_credit,

  // ray-state lookups
  input  logic                sq_valid,
  input  logic [1:0]          sq_kind,
  input  logic [RAY_W-1:0]    sq_ray,
  input  logic [SECTOR_W-1:0] sq_addr,
  input  logic [63:0]         sq_entry,
  output logic                sq_credit,
  input  logic [255:0]        wdata,

  // fill beats
  input  logic                fill_valid,
  input  logic [SET_W-1:0]    fill_set,
  input  logic [1:0]          fill_way,
  input  logic [1:0]          fill_sector,

  // allocation
  input  logic                alloc_valid,
  input  logic [MSHR_W-1:0]   alloc_mshr,
  input  logic [LINE_W-1:0]   alloc_addr,
  output logic                alloc_credit,
  output logic                alloc_ack_valid,
  output logic [MSHR_W-1:0]   alloc_ack_mshr,
  output logic                alloc_ack_ok,
  output logic [1:0]          alloc_ack_way,
  output logic                alloc_ack_hit,
  input  logic                release_valid,
  input  logic [SET_W-1:0]    release_set,
  input  logic [1:0]          release_way,

  // misses
  output logic                miss_valid,
  output logic [1:0]          miss_kind,
  output logic [RAY_W-1:0]    miss_ray,
  output logic [SECTOR_W-1:0] miss_addr,
  output logic [63:0]         miss_entry,
  output logic                miss_wb,
  input  logic                miss_credit,

  // spill acknowledge
  output logic                spill_ack_valid,
  output logic [RAY_W-1:0]    spill_ack_ray,

  // responses
  output logic                rsp_valid,
  output logic [RAY_W-1:0]    rsp_ray,
  output logic                rsp_pop,
  output logic [511:0]        rsp_node,
  output logic [63:0]         rsp_entry,
  input  logic                rsp_take,

  // writeback and refill data
  output logic                rd_valid,
  output logic                rd_kind,
  output logic [RAY_W-1:0]    rd_ray,
  output logic [SECTOR_W-1:0] rd_addr,
  output logic [255:0]        rd_data,
  input  logic                rd_credit
);

  wire rst_n_int = rst_n | scan_mode;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ===========================================================================
  // Tag sweep
  // ===========================================================================

  logic             sweep_active;
  logic [SET_W-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      sweep_active <= 1'b1;
      sweep_set    <= '0;
      sweep_done   <= 1'b0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (&sweep_set) begin
        sweep_active <= 1'b0;
        sweep_done   <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Fill register
  // ===========================================================================

  // Fill beats are written one cycle after they arrive. The beat then claims
  // the data macros from a register, which keeps the late fill inputs out of
  // the pipeline stall.
  logic             fill_held;
  logic [SET_W-1:0] fill_held_set;
  logic [1:0]       fill_held_way;
  logic [1:0]       fill_held_sector;
  logic [255:0]     fill_held_data;
  logic             fill_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_held_set    <= fill_set;
      fill_held_way    <= fill_way;
      fill_held_sector <= fill_sector;
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_held_data <= wdata;
  end

  // ===========================================================================
  // Lookup sources
  // ===========================================================================

  logic                pq_head_valid;
  logic [RAY_W-1:0]    pq_head_ray;
  logic [NODE_W-1:0]   pq_head_addr;
  logic                pq_issue;

  bank_input_queue u_input_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .push_valid (pq_valid),
    .push_ray0  (pq_ray0),
    .push_addr0 (pq_addr0),
    .push_ray1  (pq_ray1),
    .push_addr1 (pq_addr1),
    .head_valid (pq_head_valid),
    .head_ray   (pq_head_ray),
    .head_addr  (pq_head_addr),
    .pop        (pq_issue),
    .credit     (pq_credit)
  );

  logic                sq_head_valid;
  logic [1:0]          sq_head_index;
  logic [1:0]          sq_head_kind;
  logic [RAY_W-1:0]    sq_head_ray;
  logic [SECTOR_W-1:0] sq_head_addr;
  logic [63:0]         sq_head_entry;
  logic                sq_issue;
  logic                spill_written;
  logic                spill_missed;
  logic [1:0]          s1_sq_index;
  logic [1:0]          s2_sq_index;
  logic [255:0]        spill_data;

  bank_stack_queue u_stack_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .push_valid    (sq_valid),
    .push_kind     (sq_kind),
    .push_ray      (sq_ray),
    .push_addr     (sq_addr),
    .push_entry    (sq_entry),
    .push_data     (wdata),
    .head_valid    (sq_head_valid),
    .head_index    (sq_head_index),
    .head_kind     (sq_head_kind),
    .head_ray      (sq_head_ray),
    .head_addr     (sq_head_addr),
    .head_entry    (sq_head_entry),
    .issue         (sq_issue),
    .write_release (spill_written),
    .write_index   (s2_sq_index),
    .miss_release  (spill_missed),
    .miss_index    (s1_sq_index),
    .spill_data    (spill_data),
    .credit        (sq_credit)
  );

  // allocation holding register
  logic              alloc_held;
  logic [MSHR_W-1:0] alloc_held_mshr;
  logic [LINE_W-1:0] alloc_held_line;
  logic              alloc_issue;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      alloc_held_mshr <= alloc_mshr;
      alloc_held_line <= alloc_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      alloc_held   <= 1'b0;
      alloc_credit <= 1'b0;
    end else begin
      alloc_held   <= alloc_valid || (alloc_held && !alloc_issue);
      alloc_credit <= alloc_issue;
    end
  end

  // ===========================================================================
  // Stage 0: select and tag read
  // ===========================================================================

  logic                s1_valid;
  logic                s1_alloc;
  logic [1:0]          s1_kind;
  logic                go2;
  logic                s1_go;
  logic [2:0]          buffer_used;
  logic [2:0]          miss_avail;

  logic tag_held;

  wire s1_tag_writer = s1_valid && (s1_alloc || s1_kind == KIND_SPILL);

  // One tag write can wait for a free cycle of the macros, so a second
  // allocation or spill waits until it has gone.
  wire writer_ok = !tag_held && !s1_tag_writer;
  wire s1_refill     = s1_valid && !s1_alloc && s1_kind == KIND_REFILL;

  // A victim may need all four buffer entries, a refill one.
  wire buffer_empty = buffer_used == 3'd0 && !s1_refill;
  wire buffer_room  = s1_refill ? buffer_used <= 3'd2 : buffer_used <= 3'd3;
  wire miss_room    = miss_avail != 3'd0;

  logic sq_ready;

  always_comb begin
    case (sq_head_kind)
      KIND_SPILL:  sq_ready = buffer_empty && writer_ok;
      KIND_REFILL: sq_ready = buffer_room;
      default:     sq_ready = 1'b1;
    endcase
  end

  wire select_sq    = sq_head_valid && miss_room && sq_ready;
  wire select_alloc = !select_sq && alloc_held && buffer_empty && writer_ok;
  wire select_pq    = !select_sq && !select_alloc && pq_head_valid && miss_room;

  // An allocation or spill that waits for the held tag write closes the slot,
  // so that the write can go in the free cycle.
  wire writer_waiting = (alloc_held && buffer_empty) || (sq_head_valid && sq_head_kind == KIND_SPILL);
  wire slot_open      = !sweep_active && !(tag_held && writer_waiting) && (!s1_valid || s1_go);

  assign sq_issue    = slot_open && select_sq;
  assign alloc_issue = slot_open && select_alloc;
  assign pq_issue    = slot_open && select_pq;

  wire issue = sq_issue || alloc_issue || pq_issue;

  logic [SECTOR_W-1:0] s0_addr;
  logic [1:0]          s0_kind;
  logic [RAY_W-1:0]    s0_ray;
  logic [63:0]         s0_entry;

  always_comb begin
    if (select_sq) begin
      s0_addr  = sq_head_addr;
      s0_kind  = sq_head_kind;
      s0_ray   = sq_head_ray;
      s0_entry = sq_head_kind == KIND_POP ? sq_head_entry : '0;
    end else if (select_alloc) begin
      s0_addr  = {alloc_held_line, 2'b00};
      s0_kind  = KIND_FETCH;
      s0_ray   = '0;
      s0_entry = '0;
    end else begin
      s0_addr  = {pq_head_addr, 1'b0};
      s0_kind  = KIND_FETCH;
      s0_ray   = pq_head_ray;
      s0_entry = '0;
    end
  end

  // ===========================================================================
  // Stage 1: tag compare and state update
  // ===========================================================================

  logic [RAY_W-1:0]    s1_ray;
  logic [SECTOR_W-1:0] s1_addr;
  logic [63:0]         s1_entry;
  logic [MSHR_W-1:0]   s1_mshr;
  logic                s1_forward;

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_alloc    <= select_alloc;
      s1_kind     <= s0_kind;
      s1_ray      <= s0_ray;
      s1_addr     <= s0_addr;
      s1_entry    <= s0_entry;
      s1_mshr     <= alloc_held_mshr;
      s1_sq_index <= sq_head_index;
      s1_forward  <= held_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      s1_valid <= 1'b0;
    end else if (!s1_valid || s1_go) begin
      s1_valid <= issue;
    end
  end

  wire [TAG_W-1:0] s1_tag    = s1_addr[SECTOR_W-1:9];
  wire [SET_W-1:0] s1_set    = s1_addr[8:4];
  wire [1:0]       s1_sector = s1_addr[1:0];

  // tag macros
  logic [45:0] tag_rdata [4];
  logic [45:0] tag_seen  [4];
  logic [3:0]  tag_write_way;

  // Held tag write
  logic [SET_W-1:0] tag_held_set;
  logic [1:0]       tag_held_way;
  logic [45:0]      tag_held_word;
  logic             held_forward;

  // A lookup whose tag read comes before the held write reaches the macro
  // takes the held tag for that way.
  for (genvar w = 0; w < 4; w++) begin : g_tag_seen
    assign tag_seen[w] = (s1_forward && tag_held_way == 2'(w)) ? tag_held_word : tag_rdata[w];
  end

  // live line state
  logic [3:0] state_valid [4];
  logic [3:0] state_dirty [4];
  logic [3:0] state_present;
  logic [3:0] state_reserved;
  logic [2:0] state_plru;

  // match
  logic [3:0] match;
  logic       match_any;
  logic [1:0] match_way;

  always_comb begin
    match_any = 1'b0;
    match_way = '0;
    for (int w = 3; w >= 0; w--) begin
      match[w] = state_present[w] && tag_seen[w][45:8] == s1_tag;
      if (match[w]) begin
        match_any = 1'b1;
        match_way = 2'(w);
      end
    end
  end

  // victim: pLRU among ways that are not reserved
  wire [3:0] free_way   = ~state_reserved;
  wire       victim_ok  = |free_way;
  wire       low_ok     = free_way[0] || free_way[1];
  wire       high_ok    = free_way[2] || free_way[3];
  wire       victim_hi  = (state_plru[0] && high_ok) || !low_ok;
  wire       victim_lo  = victim_hi ? ((state_plru[2] && free_way[3]) || !free_way[2])
                                    : ((state_plru[1] && free_way[1]) || !free_way[0]);
  wire [1:0] victim_way = {victim_hi, victim_lo};

  logic buffer_hit;

  wire [3:0] hit_valid   = state_valid[match_way];
  wire [3:0] sector_mask = 4'b0001 << s1_sector;
  wire [3:0] node_mask   = s1_sector[1] ? 4'b1100 : 4'b0011;
  wire [3:0] victim_dirty_sectors = state_dirty[victim_way];

  wire is_lookup = !s1_alloc && (s1_kind == KIND_FETCH || s1_kind == KIND_POP);
  wire is_spill  = !s1_alloc && s1_kind == KIND_SPILL;
  wire is_refill = !s1_alloc && s1_kind == KIND_REFILL;

  wire lookup_hit   = match_any && (hit_valid & node_mask) == node_mask;
  wire refill_hit   = match_any && (hit_valid & sector_mask) != 4'b0000;
  wire spill_way    = match_any || victim_ok;
  // An allocation issues only into an empty buffer, so it never meets a held
  // writeback of its own line.
  wire alloc_victim = !match_any && victim_ok;
  wire alloc_ok     = match_any || alloc_victim;

  wire tag_write   = (is_spill && !match_any && victim_ok) || (s1_alloc && alloc_victim);
  wire [1:0] target_way = match_any ? match_way : victim_way;

  wire s1_miss = (is_lookup && !lookup_hit) || (is_refill && !refill_hit) || (is_spill && !spill_way);
  wire s1_use  = (is_lookup && lookup_hit) || (is_refill && refill_hit) || (is_spill && spill_way)
              || (s1_alloc && alloc_ok);

  wire s1_advance = s1_valid && s1_go;

  wire [3:0] new_valid = is_spill ? sector_mask : 4'b0000;
  wire [3:0] dirty_drop = tag_write ? 4'b1111 : (is_refill ? sector_mask : 4'b0000);
  wire [3:0] victim_sectors = tag_write ? victim_dirty_sectors : 4'b0000;

  assign spill_missed = s1_advance && is_spill && !spill_way;

  bank_state u_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .read_set      (s1_set),
    .read_valid    (state_valid),
    .read_dirty    (state_dirty),
    .read_present  (state_present),
    .read_reserved (state_reserved),
    .read_plru     (state_plru),
    .update        (s1_advance && s1_use),
    .update_set    (s1_set),
    .update_way    (target_way),
    .valid_set     (new_valid),
    .valid_clear   (tag_write ? 4'b1111 : 4'b0000),
    .dirty_set     (new_valid),
    .dirty_clear   (dirty_drop),
    .reserve       (s1_alloc),
    .allocate      (tag_write),
    .fill          (fill_held),
    .fill_set      (fill_held_set),
    .fill_way      (fill_held_way),
    .fill_sector   (fill_held_sector),
    .release_way   (release_valid),
    .release_set   (release_set),
    .release_index (release_way)
  );

  // miss credits, held from issue until the lookup is known to hit
  wire miss_taken    = issue && !select_alloc;
  wire miss_returned = s1_advance && !s1_alloc && !s1_miss;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      miss_avail <= 3'd4;
    end else begin
      miss_avail <= miss_avail - {2'b0, miss_taken} + {2'b0, miss_returned} + {2'b0, miss_credit};
    end
  end

  // tag macro ports
  // An allocation or spill leaves its tag write in a register, which is
  // written into the macro in the next cycle without a lookup. The macros'
  // read port returns the old word of a written address, so the write also
  // waits while a lookup stands in stage 1 on its tag read.
  wire tag_update = s1_advance && tag_write;
  wire tag_drain  = tag_held && !issue && !sweep_active && (!s1_valid || s1_go);

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      tag_held <= 1'b0;
    end else if (tag_update) begin
      tag_held <= 1'b1;
    end else if (tag_drain) begin
      tag_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_update) begin
      tag_held_set  <= s1_set;
      tag_held_way  <= target_way;
      tag_held_word <= {s1_tag, new_valid, new_valid};
    end
  end

  assign held_forward = (tag_held && tag_held_set == s0_addr[8:4])
                     || (tag_update && s1_set == s0_addr[8:4]);

  for (genvar w = 0; w < 4; w++) begin : g_tag_write
    assign tag_write_way[w] = tag_drain && tag_held_way == 2'(w);
  end

  wire [SET_W-1:0] tag_addr  = sweep_active ? sweep_set : (tag_drain ? tag_held_set : s0_addr[8:4]);
  wire [45:0]      tag_wdata = sweep_active ? 46'd0 : tag_held_word;
  wire [3:0]       tag_ce    = {4{sweep_active || issue}} | tag_write_way;
  wire [3:0]       tag_we    = {4{sweep_active}} | tag_write_way;

  logic [3:0] tag_clk;

  for (genvar w = 0; w < 4; w++) begin : g_tag_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_ce[w]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[w])
    );
  end

  sram_32x46 u_tag0 (
    .clk   (tag_clk[0]),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  sram_32x46 u_tag1 (
    .clk   (tag_clk[1]),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  sram_32x46 u_tag2 (
    .clk   (tag_clk[2]),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[2])
  );

  sram_32x46 u_tag3 (
    .clk   (tag_clk[3]),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[3])
  );

  // ===========================================================================
  // Stage 2: data macro access
  // ===========================================================================

  // Pending accesses, in the order they are made: victim node 0, victim
  // node 1, spill write, then a node read or a refill read.
  logic                s2_victim0;
  logic                s2_victim1;
  logic                s2_spill;
  logic                s2_response;
  logic                s2_refill;
  logic [3:0]          s2_victim_sectors;
  logic [1:0]          s2_way;
  logic [1:0]          s2_kind;
  logic [RAY_W-1:0]    s2_ray;
  logic [SET_W-1:0]    s2_set;
  logic [1:0]          s2_sector;
  logic [63:0]         s2_entry;
  logic                rsp_room;

  // Stage 2 holding entry
  // A node or refill read that finds stage 2 busy waits here, so that a fill
  // beat taking the data macros costs stage 2 a cycle but not the tag
  // pipeline. Allocations and spills never wait here, because their victim
  // reads must be made before a later fill can reuse the way.
  logic                held_valid;
  logic                held_response;
  logic [1:0]          held_way;
  logic [1:0]          held_kind;
  logic [RAY_W-1:0]    held_ray;
  logic [SET_W-1:0]    held_set;
  logic [1:0]          held_sector;
  logic [63:0]         held_entry;

  wire access_victim0  = s2_victim0;
  wire access_victim1  = !s2_victim0 && s2_victim1;
  wire access_spill    = !s2_victim0 && !s2_victim1 && s2_spill;
  wire access_response = s2_response;
  wire access_refill   = s2_refill;

  wire s2_pending = s2_victim0 || s2_victim1 || s2_spill || s2_response || s2_refill;
  wire s2_last    = !(s2_victim0 && s2_victim1) && !((s2_victim0 || s2_victim1) && s2_spill);

  // A fill beat owns the data macros in its cycle.
  wire s2_allowed = !fill_held && (!s2_response || rsp_room);
  wire s2_access  = s2_pending && s2_allowed;

  assign go2           = !s2_pending || (s2_last && s2_allowed);
  assign spill_written = s2_access && access_spill;

  wire s1_may_hold = !s1_alloc && s1_kind != KIND_SPILL;
  wire s1_to_s2    = s1_advance && go2 && !held_valid;
  wire s1_to_held  = s1_advance && !s1_to_s2;
  wire held_to_s2  = go2 && held_valid;

  assign s1_go = s1_may_hold ? (go2 || !held_valid) : (go2 && !held_valid);

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      held_valid <= 1'b0;
    end else if (s1_to_held) begin
      held_valid <= (is_lookup && lookup_hit) || (is_refill && refill_hit);
    end else if (held_to_s2) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_to_held) begin
      held_response <= is_lookup;
      held_way      <= target_way;
      held_kind     <= s1_kind;
      held_ray      <= s1_ray;
      held_set      <= s1_set;
      held_sector   <= s1_sector;
      held_entry    <= s1_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (held_to_s2) begin
      s2_victim_sectors <= 4'b0000;
      s2_way            <= held_way;
      s2_kind           <= held_kind;
      s2_ray            <= held_ray;
      s2_set            <= held_set;
      s2_sector         <= held_sector;
      s2_entry          <= held_entry;
    end else if (s1_to_s2) begin
      s2_victim_sectors <= victim_sectors;
      s2_way            <= target_way;
      s2_kind           <= s1_kind;
      s2_ray            <= s1_ray;
      s2_set            <= s1_set;
      s2_sector         <= s1_sector;
      s2_entry          <= s1_entry;
      s2_sq_index       <= s1_sq_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      s2_victim0      <= 1'b0;
      s2_victim1      <= 1'b0;
      s2_spill        <= 1'b0;
      s2_response     <= 1'b0;
      s2_refill       <= 1'b0;
      miss_valid      <= 1'b0;
      alloc_ack_valid <= 1'b0;
    end else begin
      if (held_to_s2) begin
        s2_victim0  <= 1'b0;
        s2_victim1  <= 1'b0;
        s2_spill    <= 1'b0;
        s2_response <= held_response;
        s2_refill   <= !held_response;
      end else if (go2) begin
        s2_victim0  <= s1_to_s2 && victim_sectors[1:0] != 2'b00;
        s2_victim1  <= s1_to_s2 && victim_sectors[3:2] != 2'b00;
        s2_spill    <= s1_to_s2 && is_spill && spill_way;
        s2_response <= s1_to_s2 && is_lookup && lookup_hit;
        s2_refill   <= s1_to_s2 && is_refill && refill_hit;
      end else if (s2_access) begin
        if (access_victim0) begin
          s2_victim0 <= 1'b0;
        end
        if (access_victim1) begin
          s2_victim1 <= 1'b0;
        end
      end
      miss_valid      <= s1_advance && s1_miss;
      alloc_ack_valid <= s1_advance && s1_alloc;
    end
  end

  // Port registers
  // These repeat stage 2 fields so that each drives its port alone.
  always_ff @(posedge clk) begin
    if (s1_advance) begin
      alloc_ack_mshr <= s1_mshr;
      alloc_ack_ok   <= alloc_ok;
      alloc_ack_way  <= target_way;
      alloc_ack_hit  <= match_any;
      miss_kind      <= s1_kind;
      miss_ray       <= s1_ray;
      miss_addr      <= s1_addr;
      miss_entry     <= s1_entry;
      miss_wb        <= buffer_hit;
    end
  end

  // data macro ports
  wire       access_node = access_victim0 ? 1'b0 : (access_victim1 ? 1'b1 : s2_sector[1]);
  wire [7:0] data_addr   = fill_held ? {fill_held_way, fill_held_set, fill_held_sector[1]}
                                     : {s2_way, s2_set, access_node};
  wire       data_we     = fill_held || access_spill;

  logic [1:0] access_sectors;

  always_comb begin
    if (access_response) begin
      access_sectors = 2'b11;
    end else if (access_victim0) begin
      access_sectors = s2_victim_sectors[1:0];
    end else if (access_victim1) begin
      access_sectors = s2_victim_sectors[3:2];
    end else begin
      access_sectors = s2_sector[0] ? 2'b10 : 2'b01;
    end
  end

  wire [1:0] fill_sectors = fill_held_sector[0] ? 2'b10 : 2'b01;
  wire [1:0] data_sectors = fill_held ? fill_sectors : (s2_access ? access_sectors : 2'b00);
  wire [3:0] data_ce      = {{2{data_sectors[1]}}, {2{data_sectors[0]}}};

  wire [255:0] sector_wdata = fill_held ? fill_held_data : spill_data;

  logic [3:0]   data_clk;
  logic [127:0] data_rdata [4];

  for (genvar k = 0; k < 4; k++) begin : g_data_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_ce[k]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[k])
    );
  end

  sram_256x128 u_data0 (
    .clk   (data_clk[0]),
    .ce    (data_ce[0]),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (sector_wdata[127:0]),
    .rdata (data_rdata[0])
  );

  sram_256x128 u_data1 (
    .clk   (data_clk[1]),
    .ce    (data_ce[1]),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (sector_wdata[255:128]),
    .rdata (data_rdata[1])
  );

  sram_256x128 u_data2 (
    .clk   (data_clk[2]),
    .ce    (data_ce[2]),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (sector_wdata[127:0]),
    .rdata (data_rdata[2])
  );

  sram_256x128 u_data3 (
    .clk   (data_clk[3]),
    .ce    (data_ce[3]),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (sector_wdata[255:128]),
    .rdata (data_rdata[3])
  );

  // ===========================================================================
  // Stage 3: read data
  // ===========================================================================

  logic             s3_response;
  logic             s3_buffer;
  logic [1:0]       s3_sectors;
  logic             s3_pop;
  logic [RAY_W-1:0] s3_ray;
  logic [63:0]      s3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      s3_response     <= 1'b0;
      s3_buffer       <= 1'b0;
      spill_ack_valid <= 1'b0;
    end else begin
      s3_response     <= s2_access && access_response;
      s3_buffer       <= s2_access && (access_refill || access_victim0 || access_victim1);
      spill_ack_valid <= spill_written;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_access) begin
      s3_sectors <= access_sectors;
    end
    if (s2_access && (access_response || access_spill)) begin
      s3_ray <= s2_ray;
    end
    if (s2_access && access_response) begin
      s3_pop   <= s2_kind == KIND_POP;
      s3_entry <= s2_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_written) begin
      spill_ack_ray <= s2_ray;
    end
  end

  wire [511:0] node_rdata = {data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]};

  bank_response_fifo u_response_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .push       (s3_response),
    .push_ray   (s3_ray),
    .push_pop   (s3_pop),
    .push_node  (node_rdata),
    .push_entry (s3_entry),
    .room       (rsp_room),
    .rsp_valid  (rsp_valid),
    .rsp_ray    (rsp_ray),
    .rsp_pop    (rsp_pop),
    .rsp_node   (rsp_node),
    .rsp_entry  (rsp_entry),
    .rsp_take   (rsp_take)
  );

  bank_writeback_buffer u_writeback_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .reserve_victim (s1_advance && victim_sectors != 4'b0000),
    .victim_sectors (victim_sectors),
    .victim_line    ({tag_seen[victim_way][45:8], s1_set, bank_id}),
    .reserve_refill (s1_advance && is_refill && refill_hit),
    .refill_ray     (s1_ray),
    .write          (s3_buffer),
    .write_sectors  (s3_sectors),
    .write_low      (node_rdata[255:0]),
    .write_high     (node_rdata[511:256]),
    .used           (buffer_used),
    .search_line    (s1_addr[SECTOR_W-1:4]),
    .search_hit     (buffer_hit),
    .rd_valid       (rd_valid),
    .rd_kind        (rd_kind),
    .rd_ray         (rd_ray),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_credit      (rd_credit)
  );

endmodule
