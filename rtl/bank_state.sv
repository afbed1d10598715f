// ============================================================================
// bank_state.sv : live line, valid, dirty, reservation and pLRU state
// ============================================================================

module bank_state
  import node_cache_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // read of one set
  input  logic [SET_W-1:0] read_set,
  output logic [3:0]       read_valid    [4],
  output logic [3:0]       read_dirty    [4],
  output logic [3:0]       read_present,
  output logic [3:0]       read_reserved,
  output logic [2:0]       read_plru,

  // lookup result
  input  logic             update,
  input  logic [SET_W-1:0] update_set,
  input  logic [1:0]       update_way,
  input  logic [3:0]       valid_set,
  input  logic [3:0]       valid_clear,
  input  logic [3:0]       dirty_set,
  input  logic [3:0]       dirty_clear,
  input  logic             reserve,
  input  logic             allocate,

  // fill beat
  input  logic             fill,
  input  logic [SET_W-1:0] fill_set,
  input  logic [1:0]       fill_way,
  input  logic [1:0]       fill_sector,

  // end of a walk
  input  logic             release_way,
  input  logic [SET_W-1:0] release_set,
  input  logic [1:0]       release_index
);

  localparam int SETS = 1 << SET_W;

  wire rst_n_int = rst_n | scan_mode;

  logic [3:0] valid    [SETS][4];
  logic [3:0] dirty    [SETS][4];
  logic [3:0] present  [SETS];
  logic [3:0] reserved [SETS];
  logic [2:0] plru     [SETS];

  // ---------------------------------------------------------------------------
  // Held update
  // ---------------------------------------------------------------------------

  // A lookup's update is written one cycle after its compare, which keeps
  // the tag compare off the enables of the state flops. The read port adds
  // the held update, so the next lookup still sees it.
  logic             held;
  logic [SET_W-1:0] held_set;
  logic [1:0]       held_way;
  logic [3:0]       held_valid_set;
  logic [3:0]       held_valid_clear;
  logic [3:0]       held_dirty_set;
  logic [3:0]       held_dirty_clear;
  logic             held_reserve;
  logic             held_allocate;

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      held <= 1'b0;
    end else begin
      held <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      held_set         <= update_set;
      held_way         <= update_way;
      held_valid_set   <= valid_set;
      held_valid_clear <= valid_clear;
      held_dirty_set   <= dirty_set;
      held_dirty_clear <= dirty_clear;
      held_reserve     <= reserve;
      held_allocate    <= allocate;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  wire       bypass     = held && held_set == read_set;
  wire [3:0] bypass_way = bypass ? 4'b0001 << held_way : 4'b0000;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_valid[w] = valid[read_set][w];
      read_dirty[w] = dirty[read_set][w];
      if (bypass_way[w]) begin
        read_valid[w] = (read_valid[w] & ~held_valid_clear) | held_valid_set;
        read_dirty[w] = (read_dirty[w] & ~held_dirty_clear) | held_dirty_set;
      end
    end
  end

  assign read_present  = present[read_set] | (held_allocate ? bypass_way : 4'b0000);
  assign read_reserved = reserved[read_set] | (held_reserve ? bypass_way : 4'b0000);

  always_comb begin
    read_plru = plru[read_set];
    if (bypass) begin
      read_plru[0] = !held_way[1];
      if (held_way[1]) begin
        read_plru[2] = !held_way[0];
      end else begin
        read_plru[1] = !held_way[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sector state
  // ---------------------------------------------------------------------------

  // A fill and a lookup update can meet in one line only on different sectors,
  // so both apply as bit masks.
  wire [3:0] fill_mask = 4'b0001 << fill_sector;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < 4; w++) begin
        automatic logic [3:0] v = valid[s][w];
        automatic logic [3:0] d = dirty[s][w];
        if (held && held_set == SET_W'(s) && held_way == 2'(w)) begin
          v = (v & ~held_valid_clear) | held_valid_set;
          d = (d & ~held_dirty_clear) | held_dirty_set;
        end
        if (fill && fill_set == SET_W'(s) && fill_way == 2'(w)) begin
          v = v | fill_mask;
          d = d & ~fill_mask;
        end
        if (!rst_n_int) begin
          v = '0;
          d = '0;
        end
        valid[s][w] <= v;
        dirty[s][w] <= d;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line present, reservations and pLRU
  // ---------------------------------------------------------------------------

  // A way matches only while its flag is set. The sweep writes tag 0 into
  // every way, so without the flag a line with tag 0 would match four ways.
  // The flag stays set when a victim way takes a new line.

  // plru[0] points to the older half, plru[1] and plru[2] to the older way of
  // ways 0-1 and ways 2-3.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!rst_n_int) begin
        present[s]  <= '0;
        reserved[s] <= '0;
        plru[s]     <= '0;
      end else begin
        for (int w = 0; w < 4; w++) begin
          if (held && held_allocate && held_set == SET_W'(s) && held_way == 2'(w)) begin
            present[s][w] <= 1'b1;
          end
        end
        for (int w = 0; w < 4; w++) begin
          if (held && held_reserve && held_set == SET_W'(s) && held_way == 2'(w)) begin
            reserved[s][w] <= 1'b1;
          end else if (release_way && release_set == SET_W'(s) && release_index == 2'(w)) begin
            reserved[s][w] <= 1'b0;
          end
        end
        if (held && held_set == SET_W'(s)) begin
          plru[s][0] <= !held_way[1];
          if (held_way[1]) begin
            plru[s][2] <= !held_way[0];
          end else begin
            plru[s][1] <= !held_way[0];
          end
        end
      end
    end
  end

endmodule
