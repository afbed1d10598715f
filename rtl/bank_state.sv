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
  // Read port
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_valid[w] = valid[read_set][w];
      read_dirty[w] = dirty[read_set][w];
    end
  end

  assign read_present  = present[read_set];
  assign read_reserved = reserved[read_set];
  assign read_plru     = plru[read_set];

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
        if (update && update_set == SET_W'(s) && update_way == 2'(w)) begin
          v = (v & ~valid_clear) | valid_set;
          d = (d & ~dirty_clear) | dirty_set;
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
          if (update && allocate && update_set == SET_W'(s) && update_way == 2'(w)) begin
            present[s][w] <= 1'b1;
          end
        end
        for (int w = 0; w < 4; w++) begin
          if (update && reserve && update_set == SET_W'(s) && update_way == 2'(w)) begin
            reserved[s][w] <= 1'b1;
          end else if (release_way && release_set == SET_W'(s) && release_index == 2'(w)) begin
            reserved[s][w] <= 1'b0;
          end
        end
        if (update && update_set == SET_W'(s)) begin
          plru[s][0] <= !update_way[1];
          if (update_way[1]) begin
            plru[s][2] <= !update_way[0];
          end else begin
            plru[s][1] <= !update_way[0];
          end
        end
      end
    end
  end

endmodule
