// ============================================================================
// node_cache.sv : node cache top level
// ============================================================================

module node_cache
  import node_cache_pkg::*;
(
  // Core clock and reset
  input  logic                clk,
  input  logic                rst_n,

  // Traversal requests
  input  logic                trv0_valid,
  output logic                trv0_ready,
  input  logic [6:0]          trv0_ray,
  input  logic [1:0]          trv0_op,
  input  logic [63:0]         trv0_data,
  input  logic                trv1_valid,
  output logic                trv1_ready,
  input  logic [6:0]          trv1_ray,
  input  logic [1:0]          trv1_op,
  input  logic [63:0]         trv1_data,

  // Node responses
  output logic                rsp0_valid,
  output logic [6:0]          rsp0_ray,
  output logic                rsp0_pop,
  output logic                rsp0_empty,
  output logic [511:0]        rsp0_node,
  output logic [63:0]         rsp0_entry,
  input  logic                rsp0_credit,
  output logic                rsp1_valid,
  output logic [6:0]          rsp1_ray,
  output logic                rsp1_pop,
  output logic                rsp1_empty,
  output logic [511:0]        rsp1_node,
  output logic [63:0]         rsp1_entry,
  input  logic                rsp1_credit,

  // L2 requests
  output logic                l2req_valid,
  input  logic                l2req_ready,
  output logic                l2req_write,
  output logic [46:0]         l2req_addr,
  output logic [3:0]          l2req_mask,
  output logic [5:0]          l2req_id,
  output logic [255:0]        l2req_data,
  input  logic                l2req_credit,

  // L2 fills
  input  logic                l2fill_valid,
  output logic                l2fill_ready,
  input  logic [5:0]          l2fill_id,
  input  logic [1:0]          l2fill_sector,
  input  logic [255:0]        l2fill_data,

  // APB
  input  logic                apb_pclk,
  input  logic                apb_preset_n,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // Scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [24:0]         scan_in,
  output logic [24:0]         scan_out
);

  // Must match the default of the ray-state partition
  localparam int MSHR_ENTRIES = 24;

  // ==========================================================================
  // Resets and start-up
  // ==========================================================================

  logic [3:0] bank_rst_n;
  logic       ray_rst_n;
  logic       top_rst_n;
  logic       init_done;
  logic [3:0] bank_sweep_done;
  logic       ray_sweep_done;
  logic       config_loaded;

  nc_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .bank_sweep_done (bank_sweep_done),
    .ray_sweep_done  (ray_sweep_done),
    .config_loaded   (config_loaded),
    .bank_rst_n      (bank_rst_n),
    .ray_rst_n       (ray_rst_n),
    .top_rst_n       (top_rst_n),
    .init_done       (init_done)
  );

  // ==========================================================================
  // APB registers and crossings
  // ==========================================================================

  logic              config_req;
  logic [BASE_W-1:0] config_hold;
  logic              config_ack;
  logic              config_frozen;
  logic              apb_quiet;
  logic              status_req;
  logic [6:0]        status_ray;
  logic              status_ack;
  logic [BASE_W-1:0] spill_base;
  logic              overflow_valid;
  logic [6:0]        overflow_ray;

  nc_apb_regs u_apb_regs (
    .apb_pclk      (apb_pclk),
    .apb_preset_n  (apb_preset_n),
    .scan_mode     (scan_mode),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .config_req    (config_req),
    .config_hold   (config_hold),
    .config_ack    (config_ack),
    .config_frozen (config_frozen),
    .apb_quiet     (apb_quiet),
    .status_req    (status_req),
    .status_ray    (status_ray),
    .status_ack    (status_ack)
  );

  nc_config_sync u_config_sync (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .config_req     (config_req),
    .config_hold    (config_hold),
    .apb_quiet      (apb_quiet),
    .apb_preset_n   (apb_preset_n),
    .config_ack     (config_ack),
    .config_frozen  (config_frozen),
    .spill_base     (spill_base),
    .config_loaded  (config_loaded),
    .overflow_valid (overflow_valid),
    .overflow_ray   (overflow_ray),
    .status_req     (status_req),
    .status_ray     (status_ray),
    .status_ack     (status_ack)
  );

  // ==========================================================================
  // Traversal ports and dispatch
  // ==========================================================================

  logic        trv_ready;
  logic [1:0]  port_room;
  logic [2:0]  stamp;

  logic        head0_valid;
  logic [2:0]  head0_stamp;
  logic [6:0]  head0_ray;
  logic [1:0]  head0_op;
  logic [63:0] head0_data;
  logic [4:0]  head0_dest;
  logic        head0_take;
  logic        next0_valid;
  logic [2:0]  next0_stamp;
  logic        head0_valid_next;
  logic [2:0]  head0_stamp_next;
  logic        head1_valid;
  logic [2:0]  head1_stamp;
  logic [6:0]  head1_ray;
  logic [1:0]  head1_op;
  logic [63:0] head1_data;
  logic [4:0]  head1_dest;
  logic        head1_take;
  logic        next1_valid;
  logic [2:0]  next1_stamp;
  logic        head1_valid_next;
  logic [2:0]  head1_stamp_next;

  // Ready is one flop for both ports
  always_ff @(posedge clk) begin
    if (!top_rst_n)
      trv_ready <= 1'b0;
    else
      trv_ready <= init_done & (&port_room);
  end

  assign trv0_ready = trv_ready;
  assign trv1_ready = trv_ready;

  nc_port_in u_port_in0 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .trv_valid       (trv0_valid),
    .trv_ready       (trv_ready),
    .trv_ray         (trv0_ray),
    .trv_op          (trv0_op),
    .trv_data        (trv0_data),
    .stamp           (stamp),
    .head_valid      (head0_valid),
    .head_stamp      (head0_stamp),
    .head_ray        (head0_ray),
    .head_op         (head0_op),
    .head_data       (head0_data),
    .head_dest       (head0_dest),
    .head_take       (head0_take),
    .next_valid      (next0_valid),
    .next_stamp      (next0_stamp),
    .head_valid_next (head0_valid_next),
    .head_stamp_next (head0_stamp_next),
    .room            (port_room[0])
  );

  nc_port_in u_port_in1 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .trv_valid       (trv1_valid),
    .trv_ready       (trv_ready),
    .trv_ray         (trv1_ray),
    .trv_op          (trv1_op),
    .trv_data        (trv1_data),
    .stamp           (stamp),
    .head_valid      (head1_valid),
    .head_stamp      (head1_stamp),
    .head_ray        (head1_ray),
    .head_op         (head1_op),
    .head_data       (head1_data),
    .head_dest       (head1_dest),
    .head_take       (head1_take),
    .next_valid      (next1_valid),
    .next_stamp      (next1_stamp),
    .head_valid_next (head1_valid_next),
    .head_stamp_next (head1_stamp_next),
    .room            (port_room[1])
  );

  logic [1:0]        pq_valid [4];
  logic [6:0]        pq_ray0  [4];
  logic [NODE_W-1:0] pq_addr0 [4];
  logic [6:0]        pq_ray1;
  logic [NODE_W-1:0] pq_addr1;
  logic [3:0]        pq_credit;

  logic [1:0]        stq_valid;
  logic [6:0]        stq_ray0;
  logic [1:0]        stq_op0;
  logic [63:0]       stq_entry0;
  logic [6:0]        stq_ray1;
  logic [1:0]        stq_op1;
  logic [63:0]       stq_entry1;
  logic [1:0]        stq_credit;

  nc_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .accept_any       (trv_ready & (trv0_valid | trv1_valid)),
    .stamp            (stamp),
    .head0_valid      (head0_valid),
    .head0_stamp      (head0_stamp),
    .head0_ray        (head0_ray),
    .head0_op         (head0_op),
    .head0_data       (head0_data),
    .head0_dest       (head0_dest),
    .head0_take       (head0_take),
    .next0_valid      (next0_valid),
    .next0_stamp      (next0_stamp),
    .head0_valid_next (head0_valid_next),
    .head0_stamp_next (head0_stamp_next),
    .head1_valid      (head1_valid),
    .head1_stamp      (head1_stamp),
    .head1_ray        (head1_ray),
    .head1_op         (head1_op),
    .head1_data       (head1_data),
    .head1_dest       (head1_dest),
    .head1_take       (head1_take),
    .next1_valid      (next1_valid),
    .next1_stamp      (next1_stamp),
    .head1_valid_next (head1_valid_next),
    .head1_stamp_next (head1_stamp_next),
    .pq_valid         (pq_valid),
    .pq_ray0          (pq_ray0),
    .pq_addr0         (pq_addr0),
    .pq_ray1          (pq_ray1),
    .pq_addr1         (pq_addr1),
    .pq_credit        (pq_credit),
    .stq_valid        (stq_valid),
    .stq_ray0         (stq_ray0),
    .stq_op0          (stq_op0),
    .stq_entry0       (stq_entry0),
    .stq_ray1         (stq_ray1),
    .stq_op1          (stq_op1),
    .stq_entry1       (stq_entry1),
    .stq_credit       (stq_credit)
  );

  // ==========================================================================
  // Ray-state partition
  // ==========================================================================

  logic                brq_valid;
  logic [1:0]          brq_bank;
  logic [1:0]          brq_kind;
  logic [6:0]          brq_ray;
  logic [SECTOR_W-1:0] brq_addr;
  logic [63:0]         brq_entry;
  logic [255:0]        brq_data;
  logic [3:0]          sq_credit;

  logic                alloc_valid;
  logic [1:0]          alloc_bank;
  logic [MSHR_W-1:0]   alloc_mshr;
  logic [LINE_W-1:0]   alloc_addr;
  logic [3:0]          alloc_credit;
  logic [3:0]          alloc_ack_valid;
  logic [MSHR_W-1:0]   alloc_ack_mshr [4];
  logic [3:0]          alloc_ack_ok;
  logic [1:0]          alloc_ack_way  [4];
  logic [3:0]          alloc_ack_hit;

  logic                release_valid;
  logic [1:0]          release_bank;
  logic [SET_W-1:0]    release_set;
  logic [1:0]          release_way;

  logic [3:0]          miss_valid;
  logic [1:0]          miss_kind  [4];
  logic [6:0]          miss_ray   [4];
  logic [SECTOR_W-1:0] miss_addr  [4];
  logic [63:0]         miss_entry [4];
  logic [3:0]          miss_wb;
  logic [3:0]          miss_credit;

  logic [3:0]          spill_ack_valid;
  logic [6:0]          spill_ack_ray [4];

  logic                refill_valid;
  logic [6:0]          refill_ray;
  logic [255:0]        refill_data;

  logic                l2rd_valid;
  logic                l2rd_ready;
  logic [MSHR_W-1:0]   l2rd_mshr;
  logic [LINE_W-1:0]   l2rd_addr;
  logic [3:0]          l2rd_mask;
  logic [1:0]          l2rd_way;

  logic                notice_valid;
  logic [MSHR_W-1:0]   notice_mshr;
  logic [1:0]          notice_sector;

  logic                ersp_valid;
  logic [6:0]          ersp_ray;
  logic                ersp_take;

  ray_state u_ray_state (
    .clk             (clk),
    .rst_n           (ray_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[24:21]),
    .scan_out        (scan_out[24:21]),
    .spill_base      (spill_base),
    .sweep_done      (ray_sweep_done),
    .stq_valid       (stq_valid),
    .stq_ray0        (stq_ray0),
    .stq_ray1        (stq_ray1),
    .stq_op0         (stq_op0),
    .stq_op1         (stq_op1),
    .stq_entry0      (stq_entry0),
    .stq_entry1      (stq_entry1),
    .stq_credit      (stq_credit),
    .brq_valid       (brq_valid),
    .brq_bank        (brq_bank),
    .brq_kind        (brq_kind),
    .brq_ray         (brq_ray),
    .brq_addr        (brq_addr),
    .brq_entry       (brq_entry),
    .brq_data        (brq_data),
    .brq_credit      (sq_credit),
    .alloc_valid     (alloc_valid),
    .alloc_bank      (alloc_bank),
    .alloc_mshr      (alloc_mshr),
    .alloc_addr      (alloc_addr),
    .alloc_credit    (alloc_credit),
    .alloc_ack_valid (alloc_ack_valid),
    .alloc_ack_mshr0 (alloc_ack_mshr[0]),
    .alloc_ack_mshr1 (alloc_ack_mshr[1]),
    .alloc_ack_mshr2 (alloc_ack_mshr[2]),
    .alloc_ack_mshr3 (alloc_ack_mshr[3]),
    .alloc_ack_ok0   (alloc_ack_ok[0]),
    .alloc_ack_ok1   (alloc_ack_ok[1]),
    .alloc_ack_ok2   (alloc_ack_ok[2]),
    .alloc_ack_ok3   (alloc_ack_ok[3]),
    .alloc_ack_way0  (alloc_ack_way[0]),
    .alloc_ack_way1  (alloc_ack_way[1]),
    .alloc_ack_way2  (alloc_ack_way[2]),
    .alloc_ack_way3  (alloc_ack_way[3]),
    .alloc_ack_hit0  (alloc_ack_hit[0]),
    .alloc_ack_hit1  (alloc_ack_hit[1]),
    .alloc_ack_hit2  (alloc_ack_hit[2]),
    .alloc_ack_hit3  (alloc_ack_hit[3]),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .release_set     (release_set),
    .release_way     (release_way),
    .miss_valid      (miss_valid),
    .miss_kind0      (miss_kind[0]),
    .miss_kind1      (miss_kind[1]),
    .miss_kind2      (miss_kind[2]),
    .miss_kind3      (miss_kind[3]),
    .miss_ray0       (miss_ray[0]),
    .miss_ray1       (miss_ray[1]),
    .miss_ray2       (miss_ray[2]),
    .miss_ray3       (miss_ray[3]),
    .miss_addr0      (miss_addr[0]),
    .miss_addr1      (miss_addr[1]),
    .miss_addr2      (miss_addr[2]),
    .miss_addr3      (miss_addr[3]),
    .miss_entry0     (miss_entry[0]),
    .miss_entry1     (miss_entry[1]),
    .miss_entry2     (miss_entry[2]),
    .miss_entry3     (miss_entry[3]),
    .miss_wb0        (miss_wb[0]),
    .miss_wb1        (miss_wb[1]),
    .miss_wb2        (miss_wb[2]),
    .miss_wb3        (miss_wb[3]),
    .miss_credit     (miss_credit),
    .spill_ack_valid (spill_ack_valid),
    .spill_ack_ray0  (spill_ack_ray[0]),
    .spill_ack_ray1  (spill_ack_ray[1]),
    .spill_ack_ray2  (spill_ack_ray[2]),
    .spill_ack_ray3  (spill_ack_ray[3]),
    .refill_valid    (refill_valid),
    .refill_ray      (refill_ray),
    .refill_data     (refill_data),
    .l2rd_valid      (l2rd_valid),
    .l2rd_ready      (l2rd_ready),
    .l2rd_mshr       (l2rd_mshr),
    .l2rd_addr       (l2rd_addr),
    .l2rd_mask       (l2rd_mask),
    .l2rd_way        (l2rd_way),
    .fill_valid      (notice_valid),
    .fill_mshr       (notice_mshr),
    .fill_sector     (notice_sector),
    .ersp_valid      (ersp_valid),
    .ersp_ray        (ersp_ray),
    .ersp_take       (ersp_take),
    .overflow_valid  (overflow_valid),
    .overflow_ray    (overflow_ray)
  );

  // ==========================================================================
  // Bank partitions
  // ==========================================================================

  // Routing by bank index. The stack unit's registers launch these paths, and
  // each bank registers them on arrival.
  logic [3:0]   sq_valid;
  logic [3:0]   bank_alloc_valid;
  logic [3:0]   bank_release_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sq_valid[b]           = brq_valid & (brq_bank == b[1:0]);
      bank_alloc_valid[b]   = alloc_valid & (alloc_bank == b[1:0]);
      bank_release_valid[b] = release_valid & (release_bank == b[1:0]);
    end
  end

  logic [3:0]          bank_fill_valid;
  logic [SET_W-1:0]    bank_fill_set;
  logic [1:0]          bank_fill_way;
  logic [1:0]          bank_fill_sector;
  logic [255:0]        bank_wdata [4];

  logic [3:0]          bank_rsp_valid;
  logic [6:0]          bank_rsp_ray   [4];
  logic [3:0]          bank_rsp_pop;
  logic [511:0]        bank_rsp_node  [4];
  logic [63:0]         bank_rsp_entry [4];
  logic [3:0]          bank_take;
  logic [3:0]          bank_port;

  logic [3:0]          rd_valid;
  logic [3:0]          rd_kind;
  logic [6:0]          rd_ray  [4];
  logic [SECTOR_W-1:0] rd_addr [4];
  logic [255:0]        rd_data [4];
  logic [3:0]          rd_credit;

  cache_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[8:5]),
    .scan_out        (scan_out[8:5]),
    .bank_id         (2'd0),
    .sweep_done      (bank_sweep_done[0]),
    .pq_valid        (pq_valid[0]),
    .pq_ray0         (pq_ray0[0]),
    .pq_ray1         (pq_ray1),
    .pq_addr0        (pq_addr0[0]),
    .pq_addr1        (pq_addr1),
    .pq_credit       (pq_credit[0]),
    .sq_valid        (sq_valid[0]),
    .sq_kind         (brq_kind),
    .sq_ray          (brq_ray),
    .sq_addr         (brq_addr),
    .sq_entry        (brq_entry),
    .sq_credit       (sq_credit[0]),
    .wdata           (bank_wdata[0]),
    .fill_valid      (bank_fill_valid[0]),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_sector     (bank_fill_sector),
    .alloc_valid     (bank_alloc_valid[0]),
    .alloc_mshr      (alloc_mshr),
    .alloc_addr      (alloc_addr),
    .alloc_credit    (alloc_credit[0]),
    .alloc_ack_valid (alloc_ack_valid[0]),
    .alloc_ack_mshr  (alloc_ack_mshr[0]),
    .alloc_ack_ok    (alloc_ack_ok[0]),
    .alloc_ack_way   (alloc_ack_way[0]),
    .alloc_ack_hit   (alloc_ack_hit[0]),
    .release_valid   (bank_release_valid[0]),
    .release_set     (release_set),
    .release_way     (release_way),
    .miss_valid      (miss_valid[0]),
    .miss_kind       (miss_kind[0]),
    .miss_ray        (miss_ray[0]),
    .miss_addr       (miss_addr[0]),
    .miss_entry      (miss_entry[0]),
    .miss_wb         (miss_wb[0]),
    .miss_credit     (miss_credit[0]),
    .spill_ack_valid (spill_ack_valid[0]),
    .spill_ack_ray   (spill_ack_ray[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_ray         (bank_rsp_ray[0]),
    .rsp_pop         (bank_rsp_pop[0]),
    .rsp_node        (bank_rsp_node[0]),
    .rsp_entry       (bank_rsp_entry[0]),
    .rsp_take        (bank_take[0]),
    .rd_valid        (rd_valid[0]),
    .rd_kind         (rd_kind[0]),
    .rd_ray          (rd_ray[0]),
    .rd_addr         (rd_addr[0]),
    .rd_data         (rd_data[0]),
    .rd_credit       (rd_credit[0])
  );

  cache_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[12:9]),
    .scan_out        (scan_out[12:9]),
    .bank_id         (2'd1),
    .sweep_done      (bank_sweep_done[1]),
    .pq_valid        (pq_valid[1]),
    .pq_ray0         (pq_ray0[1]),
    .pq_ray1         (pq_ray1),
    .pq_addr0        (pq_addr0[1]),
    .pq_addr1        (pq_addr1),
    .pq_credit       (pq_credit[1]),
    .sq_valid        (sq_valid[1]),
    .sq_kind         (brq_kind),
    .sq_ray          (brq_ray),
    .sq_addr         (brq_addr),
    .sq_entry        (brq_entry),
    .sq_credit       (sq_credit[1]),
    .wdata           (bank_wdata[1]),
    .fill_valid      (bank_fill_valid[1]),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_sector     (bank_fill_sector),
    .alloc_valid     (bank_alloc_valid[1]),
    .alloc_mshr      (alloc_mshr),
    .alloc_addr      (alloc_addr),
    .alloc_credit    (alloc_credit[1]),
    .alloc_ack_valid (alloc_ack_valid[1]),
    .alloc_ack_mshr  (alloc_ack_mshr[1]),
    .alloc_ack_ok    (alloc_ack_ok[1]),
    .alloc_ack_way   (alloc_ack_way[1]),
    .alloc_ack_hit   (alloc_ack_hit[1]),
    .release_valid   (bank_release_valid[1]),
    .release_set     (release_set),
    .release_way     (release_way),
    .miss_valid      (miss_valid[1]),
    .miss_kind       (miss_kind[1]),
    .miss_ray        (miss_ray[1]),
    .miss_addr       (miss_addr[1]),
    .miss_entry      (miss_entry[1]),
    .miss_wb         (miss_wb[1]),
    .miss_credit     (miss_credit[1]),
    .spill_ack_valid (spill_ack_valid[1]),
    .spill_ack_ray   (spill_ack_ray[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_ray         (bank_rsp_ray[1]),
    .rsp_pop         (bank_rsp_pop[1]),
    .rsp_node        (bank_rsp_node[1]),
    .rsp_entry       (bank_rsp_entry[1]),
    .rsp_take        (bank_take[1]),
    .rd_valid        (rd_valid[1]),
    .rd_kind         (rd_kind[1]),
    .rd_ray          (rd_ray[1]),
    .rd_addr         (rd_addr[1]),
    .rd_data         (rd_data[1]),
    .rd_credit       (rd_credit[1])
  );

  cache_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[16:13]),
    .scan_out        (scan_out[16:13]),
    .bank_id         (2'd2),
    .sweep_done      (bank_sweep_done[2]),
    .pq_valid        (pq_valid[2]),
    .pq_ray0         (pq_ray0[2]),
    .pq_ray1         (pq_ray1),
    .pq_addr0        (pq_addr0[2]),
    .pq_addr1        (pq_addr1),
    .pq_credit       (pq_credit[2]),
    .sq_valid        (sq_valid[2]),
    .sq_kind         (brq_kind),
    .sq_ray          (brq_ray),
    .sq_addr         (brq_addr),
    .sq_entry        (brq_entry),
    .sq_credit       (sq_credit[2]),
    .wdata           (bank_wdata[2]),
    .fill_valid      (bank_fill_valid[2]),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_sector     (bank_fill_sector),
    .alloc_valid     (bank_alloc_valid[2]),
    .alloc_mshr      (alloc_mshr),
    .alloc_addr      (alloc_addr),
    .alloc_credit    (alloc_credit[2]),
    .alloc_ack_valid (alloc_ack_valid[2]),
    .alloc_ack_mshr  (alloc_ack_mshr[2]),
    .alloc_ack_ok    (alloc_ack_ok[2]),
    .alloc_ack_way   (alloc_ack_way[2]),
    .alloc_ack_hit   (alloc_ack_hit[2]),
    .release_valid   (bank_release_valid[2]),
    .release_set     (release_set),
    .release_way     (release_way),
    .miss_valid      (miss_valid[2]),
    .miss_kind       (miss_kind[2]),
    .miss_ray        (miss_ray[2]),
    .miss_addr       (miss_addr[2]),
    .miss_entry      (miss_entry[2]),
    .miss_wb         (miss_wb[2]),
    .miss_credit     (miss_credit[2]),
    .spill_ack_valid (spill_ack_valid[2]),
    .spill_ack_ray   (spill_ack_ray[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_ray         (bank_rsp_ray[2]),
    .rsp_pop         (bank_rsp_pop[2]),
    .rsp_node        (bank_rsp_node[2]),
    .rsp_entry       (bank_rsp_entry[2]),
    .rsp_take        (bank_take[2]),
    .rd_valid        (rd_valid[2]),
    .rd_kind         (rd_kind[2]),
    .rd_ray          (rd_ray[2]),
    .rd_addr         (rd_addr[2]),
    .rd_data         (rd_data[2]),
    .rd_credit       (rd_credit[2])
  );

  cache_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[20:17]),
    .scan_out        (scan_out[20:17]),
    .bank_id         (2'd3),
    .sweep_done      (bank_sweep_done[3]),
    .pq_valid        (pq_valid[3]),
    .pq_ray0         (pq_ray0[3]),
    .pq_ray1         (pq_ray1),
    .pq_addr0        (pq_addr0[3]),
    .pq_addr1        (pq_addr1),
    .pq_credit       (pq_credit[3]),
    .sq_valid        (sq_valid[3]),
    .sq_kind         (brq_kind),
    .sq_ray          (brq_ray),
    .sq_addr         (brq_addr),
    .sq_entry        (brq_entry),
    .sq_credit       (sq_credit[3]),
    .wdata           (bank_wdata[3]),
    .fill_valid      (bank_fill_valid[3]),
    .fill_set        (bank_fill_set),
    .fill_way        (bank_fill_way),
    .fill_sector     (bank_fill_sector),
    .alloc_valid     (bank_alloc_valid[3]),
    .alloc_mshr      (alloc_mshr),
    .alloc_addr      (alloc_addr),
    .alloc_credit    (alloc_credit[3]),
    .alloc_ack_valid (alloc_ack_valid[3]),
    .alloc_ack_mshr  (alloc_ack_mshr[3]),
    .alloc_ack_ok    (alloc_ack_ok[3]),
    .alloc_ack_way   (alloc_ack_way[3]),
    .alloc_ack_hit   (alloc_ack_hit[3]),
    .release_valid   (bank_release_valid[3]),
    .release_set     (release_set),
    .release_way     (release_way),
    .miss_valid      (miss_valid[3]),
    .miss_kind       (miss_kind[3]),
    .miss_ray        (miss_ray[3]),
    .miss_addr       (miss_addr[3]),
    .miss_entry      (miss_entry[3]),
    .miss_wb         (miss_wb[3]),
    .miss_credit     (miss_credit[3]),
    .spill_ack_valid (spill_ack_valid[3]),
    .spill_ack_ray   (spill_ack_ray[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_ray         (bank_rsp_ray[3]),
    .rsp_pop         (bank_rsp_pop[3]),
    .rsp_node        (bank_rsp_node[3]),
    .rsp_entry       (bank_rsp_entry[3]),
    .rsp_take        (bank_take[3]),
    .rd_valid        (rd_valid[3]),
    .rd_kind         (rd_kind[3]),
    .rd_ray          (rd_ray[3]),
    .rd_addr         (rd_addr[3]),
    .rd_data         (rd_data[3]),
    .rd_credit       (rd_credit[3])
  );

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic       ersp_relay_valid;
  logic       ersp_relay_port;
  logic [6:0] ersp_relay_ray;

  nc_rsp_arbiter u_rsp_arbiter (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .bank_rsp_valid   (bank_rsp_valid),
    .ersp_valid       (ersp_valid),
    .ersp_ray         (ersp_ray),
    .bank_take        (bank_take),
    .bank_port        (bank_port),
    .ersp_take        (ersp_take),
    .ersp_relay_valid (ersp_relay_valid),
    .ersp_relay_port  (ersp_relay_port),
    .ersp_relay_ray   (ersp_relay_ray),
    .rsp_credit       ({rsp1_credit, rsp0_credit})
  );

  // Relays, one per bank so that each can be placed at its own tap
  logic [3:0]   relay_valid;
  logic [3:0]   relay_port;
  logic [6:0]   relay_ray   [4];
  logic [3:0]   relay_pop;
  logic [511:0] relay_node  [4];
  logic [63:0]  relay_entry [4];

  nc_rsp_relay u_relay0 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .take        (bank_take[0]),
    .port        (bank_port[0]),
    .rsp_ray     (bank_rsp_ray[0]),
    .rsp_pop     (bank_rsp_pop[0]),
    .rsp_node    (bank_rsp_node[0]),
    .rsp_entry   (bank_rsp_entry[0]),
    .relay_valid (relay_valid[0]),
    .relay_port  (relay_port[0]),
    .relay_ray   (relay_ray[0]),
    .relay_pop   (relay_pop[0]),
    .relay_node  (relay_node[0]),
    .relay_entry (relay_entry[0])
  );

  nc_rsp_relay u_relay1 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .take        (bank_take[1]),
    .port        (bank_port[1]),
    .rsp_ray     (bank_rsp_ray[1]),
    .rsp_pop     (bank_rsp_pop[1]),
    .rsp_node    (bank_rsp_node[1]),
    .rsp_entry   (bank_rsp_entry[1]),
    .relay_valid (relay_valid[1]),
    .relay_port  (relay_port[1]),
    .relay_ray   (relay_ray[1]),
    .relay_pop   (relay_pop[1]),
    .relay_node  (relay_node[1]),
    .relay_entry (relay_entry[1])
  );

  nc_rsp_relay u_relay2 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .take        (bank_take[2]),
    .port        (bank_port[2]),
    .rsp_ray     (bank_rsp_ray[2]),
    .rsp_pop     (bank_rsp_pop[2]),
    .rsp_node    (bank_rsp_node[2]),
    .rsp_entry   (bank_rsp_entry[2]),
    .relay_valid (relay_valid[2]),
    .relay_port  (relay_port[2]),
    .relay_ray   (relay_ray[2]),
    .relay_pop   (relay_pop[2]),
    .relay_node  (relay_node[2]),
    .relay_entry (relay_entry[2])
  );

  nc_rsp_relay u_relay3 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .take        (bank_take[3]),
    .port        (bank_port[3]),
    .rsp_ray     (bank_rsp_ray[3]),
    .rsp_pop     (bank_rsp_pop[3]),
    .rsp_node    (bank_rsp_node[3]),
    .rsp_entry   (bank_rsp_entry[3]),
    .relay_valid (relay_valid[3]),
    .relay_port  (relay_port[3]),
    .relay_ray   (relay_ray[3]),
    .relay_pop   (relay_pop[3]),
    .relay_node  (relay_node[3]),
    .relay_entry (relay_entry[3])
  );

  // Merge and port output registers
  nc_rsp_out #(.PORT(1'b0)) u_rsp_out0 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .relay_valid (relay_valid),
    .relay_port  (relay_port),
    .relay_ray   (relay_ray),
    .relay_pop   (relay_pop),
    .relay_node  (relay_node),
    .relay_entry (relay_entry),
    .ersp_valid  (ersp_relay_valid),
    .ersp_port   (ersp_relay_port),
    .ersp_ray    (ersp_relay_ray),
    .rsp_valid   (rsp0_valid),
    .rsp_ray     (rsp0_ray),
    .rsp_pop     (rsp0_pop),
    .rsp_empty   (rsp0_empty),
    .rsp_node    (rsp0_node),
    .rsp_entry   (rsp0_entry)
  );

  nc_rsp_out #(.PORT(1'b1)) u_rsp_out1 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .relay_valid (relay_valid),
    .relay_port  (relay_port),
    .relay_ray   (relay_ray),
    .relay_pop   (relay_pop),
    .relay_node  (relay_node),
    .relay_entry (relay_entry),
    .ersp_valid  (ersp_relay_valid),
    .ersp_port   (ersp_relay_port),
    .ersp_ray    (ersp_relay_ray),
    .rsp_valid   (rsp1_valid),
    .rsp_ray     (rsp1_ray),
    .rsp_pop     (rsp1_pop),
    .rsp_empty   (rsp1_empty),
    .rsp_node    (rsp1_node),
    .rsp_entry   (rsp1_entry)
  );

  // ==========================================================================
  // Fills
  // ==========================================================================

  logic              table_write;
  logic [MSHR_W-1:0] table_mshr;
  logic [1:0]        table_bank;
  logic [SET_W-1:0]  table_set;
  logic [1:0]        table_way;

  nc_fill #(.MSHR_ENTRIES(MSHR_ENTRIES)) u_fill (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .l2fill_valid     (l2fill_valid),
    .l2fill_ready     (l2fill_ready),
    .l2fill_id        (l2fill_id),
    .l2fill_sector    (l2fill_sector),
    .l2fill_data      (l2fill_data),
    .table_write      (table_write),
    .table_mshr       (table_mshr),
    .table_bank       (table_bank),
    .table_set        (table_set),
    .table_way        (table_way),
    .brq_valid        (brq_valid),
    .brq_bank         (brq_bank),
    .brq_kind         (brq_kind),
    .brq_data         (brq_data),
    .bank_fill_valid  (bank_fill_valid),
    .bank_fill_set    (bank_fill_set),
    .bank_fill_way    (bank_fill_way),
    .bank_fill_sector (bank_fill_sector),
    .bank_wdata       (bank_wdata),
    .notice_valid     (notice_valid),
    .notice_mshr      (notice_mshr),
    .notice_sector    (notice_sector)
  );

  // ==========================================================================
  // Read data, refills and L2 requests
  // ==========================================================================

  logic [3:0]          fifo_valid;
  logic [3:0]          fifo_kind;
  logic [6:0]          fifo_ray  [4];
  logic [SECTOR_W-1:0] fifo_addr [4];
  logic [255:0]        fifo_data [4];
  logic [3:0]          fifo_pop;
  logic [3:0]          writeback_pending;
  logic [3:0]          refill_pop;
  logic [3:0]          writeback_pop;

  assign fifo_pop = refill_pop | writeback_pop;

  nc_rd_fifo u_rd_fifo0 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid[0]),
    .rd_kind           (rd_kind[0]),
    .rd_ray            (rd_ray[0]),
    .rd_addr           (rd_addr[0]),
    .rd_data           (rd_data[0]),
    .rd_credit         (rd_credit[0]),
    .head_valid        (fifo_valid[0]),
    .head_kind         (fifo_kind[0]),
    .head_ray          (fifo_ray[0]),
    .head_addr         (fifo_addr[0]),
    .head_data         (fifo_data[0]),
    .pop               (fifo_pop[0]),
    .writeback_pending (writeback_pending[0])
  );

  nc_rd_fifo u_rd_fifo1 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid[1]),
    .rd_kind           (rd_kind[1]),
    .rd_ray            (rd_ray[1]),
    .rd_addr           (rd_addr[1]),
    .rd_data           (rd_data[1]),
    .rd_credit         (rd_credit[1]),
    .head_valid        (fifo_valid[1]),
    .head_kind         (fifo_kind[1]),
    .head_ray          (fifo_ray[1]),
    .head_addr         (fifo_addr[1]),
    .head_data         (fifo_data[1]),
    .pop               (fifo_pop[1]),
    .writeback_pending (writeback_pending[1])
  );

  nc_rd_fifo u_rd_fifo2 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid[2]),
    .rd_kind           (rd_kind[2]),
    .rd_ray            (rd_ray[2]),
    .rd_addr           (rd_addr[2]),
    .rd_data           (rd_data[2]),
    .rd_credit         (rd_credit[2]),
    .head_valid        (fifo_valid[2]),
    .head_kind         (fifo_kind[2]),
    .head_ray          (fifo_ray[2]),
    .head_addr         (fifo_addr[2]),
    .head_data         (fifo_data[2]),
    .pop               (fifo_pop[2]),
    .writeback_pending (writeback_pending[2])
  );

  nc_rd_fifo u_rd_fifo3 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid[3]),
    .rd_kind           (rd_kind[3]),
    .rd_ray            (rd_ray[3]),
    .rd_addr           (rd_addr[3]),
    .rd_data           (rd_data[3]),
    .rd_credit         (rd_credit[3]),
    .head_valid        (fifo_valid[3]),
    .head_kind         (fifo_kind[3]),
    .head_ray          (fifo_ray[3]),
    .head_addr         (fifo_addr[3]),
    .head_data         (fifo_data[3]),
    .pop               (fifo_pop[3]),
    .writeback_pending (writeback_pending[3])
  );

  nc_refill u_refill (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .head_valid   (fifo_valid),
    .head_kind    (fifo_kind),
    .head_ray     (fifo_ray),
    .head_data    (fifo_data),
    .pop          (refill_pop),
    .refill_valid (refill_valid),
    .refill_ray   (refill_ray),
    .refill_data  (refill_data)
  );

  nc_l2_arbiter u_l2_arbiter (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .head_valid        (fifo_valid),
    .head_kind         (fifo_kind),
    .head_addr         (fifo_addr),
    .head_data         (fifo_data),
    .writeback_pending (writeback_pending),
    .pop               (writeback_pop),
    .l2rd_valid        (l2rd_valid),
    .l2rd_ready        (l2rd_ready),
    .l2rd_mshr         (l2rd_mshr),
    .l2rd_addr         (l2rd_addr),
    .l2rd_mask         (l2rd_mask),
    .l2rd_way          (l2rd_way),
    .table_write       (table_write),
    .table_mshr        (table_mshr),
    .table_bank        (table_bank),
    .table_set         (table_set),
    .table_way         (table_way),
    .l2req_valid       (l2req_valid),
    .l2req_ready       (l2req_ready),
    .l2req_write       (l2req_write),
    .l2req_addr        (l2req_addr),
    .l2req_mask        (l2req_mask),
    .l2req_id          (l2req_id),
    .l2req_data        (l2req_data),
    .l2req_credit      (l2req_credit)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after synthesis
  assign scan_out[4:0] = 5'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] unused_scan_in;
  assign unused_scan_in = scan_in[4:0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
