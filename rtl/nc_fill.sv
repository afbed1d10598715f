// ============================================================================
// nc_fill.sv : fill input register, fill skid and target table
// ============================================================================

module nc_fill
  import node_cache_pkg::*;
#(
  parameter int MSHR_ENTRIES = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              init_done,

  // L2 fill port
  input  logic              l2fill_valid,
  output logic              l2fill_ready,
  input  logic [MSHR_W-1:0] l2fill_id,
  input  logic [1:0]        l2fill_sector,
  input  logic [255:0]      l2fill_data,

  // Fill target table write
  input  logic              table_write,
  input  logic [MSHR_W-1:0] table_mshr,
  input  logic [1:0]        table_bank,
  input  logic [SET_W-1:0]  table_set,
  input  logic [1:0]        table_way,

  // Spill from the stack unit
  input  logic              brq_valid,
  input  logic [1:0]        brq_bank,
  input  logic [1:0]        brq_kind,
  input  logic [255:0]      brq_data,

  // Banks
  output logic [3:0]        bank_fill_valid,
  output logic [SET_W-1:0]  bank_fill_set,
  output logic [1:0]        bank_fill_way,
  output logic [1:0]        bank_fill_sector,
  output logic [255:0]      bank_wdata [4],

  // Fill notice to the MSHR file
  output logic              notice_valid,
  output logic [MSHR_W-1:0] notice_mshr,
  output logic [1:0]        notice_sector
);

  localparam int TARGET_W = 2 + SET_W + 2;

  // ------------------------------------------------------------------------
  // Fill target table
  // ------------------------------------------------------------------------

  logic [TARGET_W-1:0] target_table [MSHR_ENTRIES];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHR_ENTRIES; m++)
      if (table_write && table_mshr == MSHR_W'(m))
        target_table[m] <= {table_bank, table_set, table_way};
  end

  // ------------------------------------------------------------------------
  // Fill input register and skid
  // ------------------------------------------------------------------------

  logic              input_valid;
  logic [MSHR_W-1:0] input_id;
  logic [1:0]        input_sector;
  logic [255:0]      input_data;

  logic              skid_valid;
  logic [MSHR_W-1:0] skid_id;
  logic [1:0]        skid_sector;
  logic [TARGET_W-1:0] skid_target;
  logic [255:0]      skid_data;

  logic [TARGET_W-1:0] input_target;

  always_comb begin
    input_target = '0;
    for (int m = 0; m < MSHR_ENTRIES; m++)
      if (input_id == MSHR_W'(m))
        input_target = target_table[m];
  end

  // Candidate, the skid first
  logic [MSHR_W-1:0]   fill_id;
  logic [1:0]          fill_sector;
  logic [TARGET_W-1:0] fill_target;
  logic [255:0]        fill_data;
  logic [1:0]          fill_bank;
  logic [SET_W-1:0]    fill_set;
  logic [1:0]          fill_way;
  logic                fill_pending;

  assign fill_pending = skid_valid | input_valid;
  assign fill_id      = skid_valid ? skid_id     : input_id;
  assign fill_sector  = skid_valid ? skid_sector : input_sector;
  assign fill_target  = skid_valid ? skid_target : input_target;
  assign fill_data    = skid_valid ? skid_data   : input_data;
  assign {fill_bank, fill_set, fill_way} = fill_target;

  // A spill to the same bank in this cycle wins the write-data bus
  logic [3:0] spill_to_bank;
  logic       fill_blocked;
  logic       fill_write;

  always_comb begin
    for (int b = 0; b < 4; b++)
      spill_to_bank[b] = brq_valid & (brq_kind == KIND_SPILL) & (brq_bank == b[1:0]);
  end

  assign fill_blocked = spill_to_bank[fill_bank];
  assign fill_write   = fill_pending & ~fill_blocked;

  // Register moves
  logic accept;
  logic input_leaves;
  logic skid_load;
  logic skid_valid_next;
  logic input_valid_next;

  assign accept           = l2fill_valid & l2fill_ready;
  assign skid_load        = input_valid & (skid_valid ? fill_write : fill_blocked);
  assign input_leaves     = input_valid & ~(skid_valid & fill_blocked);
  assign skid_valid_next  = skid_load | (skid_valid & fill_blocked);
  assign input_valid_next = accept | (input_valid & ~input_leaves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      skid_valid   <= 1'b0;
      l2fill_ready <= 1'b0;
    end else begin
      input_valid  <= input_valid_next;
      skid_valid   <= skid_valid_next;
      l2fill_ready <= init_done & ~(skid_valid_next & input_valid_next);
    end
  end

  // Input register payload
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_id     <= l2fill_id;
    input_sector <= l2fill_sector;
    input_data   <= l2fill_data;
  end

  // Skid payload
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id     <= input_id;
    skid_sector <= input_sector;
    skid_target <= input_target;
    skid_data   <= input_data;
  end

  // ------------------------------------------------------------------------
  // Bank write and fill notice
  // ------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_fill_valid[b] = fill_write & (fill_bank == b[1:0]);
      bank_wdata[b]      = spill_to_bank[b] ? brq_data : fill_data;
    end
  end

  assign bank_fill_set    = fill_set;
  assign bank_fill_way    = fill_way;
  assign bank_fill_sector = fill_sector;

  assign notice_valid  = fill_write;
  assign notice_mshr   = fill_id;
  assign notice_sector = fill_sector;

endmodule
