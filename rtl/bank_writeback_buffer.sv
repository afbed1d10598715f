// ============================================================================
// bank_writeback_buffer.sv : read-data queue for writebacks and refills
// ============================================================================

module bank_writeback_buffer
  import node_cache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,

  // entries reserved by a lookup
  input  logic                reserve_victim,
  input  logic [3:0]          victim_sectors,
  input  logic [LINE_W-1:0]   victim_line,
  input  logic                reserve_refill,
  input  logic [RAY_W-1:0]    refill_ray,

  // sector data from the data macros
  input  logic                write,
  input  logic [1:0]          write_sectors,
  input  logic [255:0]        write_low,
  input  logic [255:0]        write_high,

  // occupancy and line search
  output logic [2:0]          used,
  input  logic [LINE_W-3:0]   search_line,
  output logic                search_hit,

  // read-data port
  output logic                rd_valid,
  output logic                rd_kind,
  output logic [RAY_W-1:0]    rd_ray,
  output logic [SECTOR_W-1:0] rd_addr,
  output logic [255:0]        rd_data,
  input  logic                rd_credit
);

  localparam int DEPTH = 4;

  wire rst_n_int = rst_n | scan_mode;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Entry 0 is the head and drives the port. Entries are reserved in order at
  // the tail and take their data in the same order.
  logic [DEPTH-1:0]    taken;
  logic [DEPTH-1:0]    ready;
  logic                kind [DEPTH];
  logic [RAY_W-1:0]    ray  [DEPTH];
  logic [SECTOR_W-1:0] addr [DEPTH];
  logic [255:0]        data [DEPTH];

  logic [DEPTH-1:0]    taken_next;
  logic [DEPTH-1:0]    ready_next;
  logic                kind_next [DEPTH];
  logic [RAY_W-1:0]    ray_next  [DEPTH];
  logic [SECTOR_W-1:0] addr_next [DEPTH];
  logic [255:0]        data_next [DEPTH];
  logic [DEPTH-1:0]    data_load;
  logic                ready_head;
  logic                kind_head;
  logic [RAY_W-1:0]    ray_head;
  logic [SECTOR_W-1:0] addr_head;

  // The port and the shift each get their own copy of the send flag, so the
  // port flop drives only the port.
  logic                sending;

  always_comb begin
    automatic int tail  = 0;
    automatic int first = DEPTH;

    // shift out the entry sent this cycle
    for (int i = 0; i < DEPTH; i++) begin
      if (sending && i < DEPTH - 1) begin
        taken_next[i] = taken[i + 1];
        ready_next[i] = ready[i + 1];
        kind_next[i]  = kind[i + 1];
        ray_next[i]   = ray[i + 1];
        addr_next[i]  = addr[i + 1];
        data_next[i]  = data[i + 1];
      end else if (sending) begin
        taken_next[i] = 1'b0;
        ready_next[i] = 1'b0;
        kind_next[i]  = kind[i];
        ray_next[i]   = ray[i];
        addr_next[i]  = addr[i];
        data_next[i]  = data[i];
      end else begin
        taken_next[i] = taken[i];
        ready_next[i] = ready[i];
        kind_next[i]  = kind[i];
        ray_next[i]   = ray[i];
        addr_next[i]  = addr[i];
        data_next[i]  = data[i];
      end
      data_load[i] = sending;
    end

    // data for the oldest waiting entries
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (taken_next[i] && !ready_next[i]) begin
        first = i;
      end
    end
    if (write) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (i == first) begin
          ready_next[i] = 1'b1;
          data_next[i]  = write_sectors[0] ? write_low : write_high;
          data_load[i]  = 1'b1;
        end
        if (i == first + 1 && write_sectors == 2'b11) begin
          ready_next[i] = 1'b1;
          data_next[i]  = write_high;
          data_load[i]  = 1'b1;
        end
      end
    end

    // Reservations land behind every taken entry, so the head is ready or not
    // before they are made. Sending on this keeps the lookup off the credits.
    ready_head = ready_next[0];
    kind_head  = kind_next[0];
    ray_head   = ray_next[0];
    addr_head  = addr_next[0];

    // reservations at the tail
    for (int i = 0; i < DEPTH; i++) begin
      if (taken_next[i]) begin
        tail = i + 1;
      end
    end
    if (reserve_refill) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (i == tail) begin
          taken_next[i] = 1'b1;
          ready_next[i] = 1'b0;
          kind_next[i]  = 1'b1;
          ray_next[i]   = refill_ray;
        end
      end
    end
    if (reserve_victim) begin
      for (int s = 0; s < 4; s++) begin
        if (victim_sectors[s]) begin
          for (int i = 0; i < DEPTH; i++) begin
            if (i == tail) begin
              taken_next[i] = 1'b1;
              ready_next[i] = 1'b0;
              kind_next[i]  = 1'b0;
              addr_next[i]  = {victim_line, 2'(s)};
            end
          end
          tail = tail + 1;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_data
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [255:0] value;

    always_ff @(posedge data_clk) begin
      value <= data_next[i];
    end

    assign data[i] = value;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      kind[i] <= kind_next[i];
      ray[i]  <= ray_next[i];
      addr[i] <= addr_next[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Control and credits
  // ---------------------------------------------------------------------------

  logic [1:0] credits;
  wire        send = ready_head && credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      taken    <= '0;
      ready    <= '0;
      rd_valid <= 1'b0;
      sending  <= 1'b0;
      credits  <= 2'd2;
    end else begin
      taken    <= taken_next;
      ready    <= ready_next;
      rd_valid <= send;
      sending  <= send;
      credits  <= credits - {1'b0, send} + {1'b0, rd_credit};
    end
  end

  always_comb begin
    used = '0;
    for (int i = 0; i < DEPTH; i++) begin
      used = used + {2'b0, taken[i]};
    end
  end

  // ---------------------------------------------------------------------------
  // Line search and port
  // ---------------------------------------------------------------------------

  always_comb begin
    search_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (taken[i] && !kind[i] && addr[i][SECTOR_W-1:4] == search_line) begin
        search_hit = 1'b1;
      end
    end
  end

  // The port registers repeat the head entry, which also feeds the shift and
  // the line search.
  always_ff @(posedge clk) begin
    if (send) begin
      rd_kind <= kind_head;
      rd_ray  <= ray_head;
      rd_addr <= addr_head;
    end
  end

  assign rd_data = data[0];

endmodule
