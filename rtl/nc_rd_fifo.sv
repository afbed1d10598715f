// ============================================================================
// nc_rd_fifo.sv : two-sector read-data FIFO of one bank
// ============================================================================

module nc_rd_fifo
  import node_cache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Bank read data
  input  logic                rd_valid,
  input  logic                rd_kind,
  input  logic [6:0]          rd_ray,
  input  logic [SECTOR_W-1:0] rd_addr,
  input  logic [255:0]        rd_data,
  output logic                rd_credit,

  // Head
  output logic                head_valid,
  output logic                head_kind,
  output logic [6:0]          head_ray,
  output logic [SECTOR_W-1:0] head_addr,
  output logic [255:0]        head_data,
  input  logic                pop,

  // A writeback is held or arriving
  output logic                writeback_pending
);

  // Pointers
  logic [1:0] valid;
  logic       write_slot;
  logic       read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= 2'b00;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      rd_credit  <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++)
        valid[s] <= (valid[s] & ~(pop & (read_slot == s[0])))
                  | (rd_valid & (write_slot == s[0]));
      if (rd_valid)
        write_slot <= ~write_slot;
      if (pop)
        read_slot <= ~read_slot;
      rd_credit <= pop;
    end
  end

  // Entries, each clocked only when written
  for (genvar s = 0; s < 2; s++) begin : g_entry
    logic                kind;
    logic [6:0]          ray;
    logic [SECTOR_W-1:0] addr;
    logic [255:0]        data;
    logic                gated_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rd_valid & (write_slot == s)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kind <= rd_kind;
      ray  <= rd_ray;
      addr <= rd_addr;
      data <= rd_data;
    end
  end

  // Head
  assign head_valid = valid[read_slot];
  assign head_kind  = read_slot ? g_entry[1].kind : g_entry[0].kind;
  assign head_ray   = read_slot ? g_entry[1].ray  : g_entry[0].ray;
  assign head_addr  = read_slot ? g_entry[1].addr : g_entry[0].addr;
  assign head_data  = read_slot ? g_entry[1].data : g_entry[0].data;

  assign writeback_pending = (valid[0] & ~g_entry[0].kind)
                           | (valid[1] & ~g_entry[1].kind)
                           | (rd_valid & ~rd_kind);

endmodule
