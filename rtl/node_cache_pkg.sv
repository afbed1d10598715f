// ============================================================================
// node_cache_pkg.sv : shared sizes, opcodes and address fields
// ============================================================================

package node_cache_pkg;

  // sizes
  localparam int RAYS          = 128;
  localparam int RAY_W         = 7;
  localparam int MSHR_W        = 6;
  localparam int STACK_DEPTH   = 8;
  localparam int SPILL_SECTORS = 16;
  localparam int RSP_CREDITS   = 16;
  localparam int L2_CREDITS    = 8;

  // address fields
  localparam int ADDR_W   = 52;
  localparam int NODE_W   = 46;   // bits 51:6
  localparam int SECTOR_W = 47;   // bits 51:5
  localparam int LINE_W   = 45;   // bits 51:7
  localparam int TAG_W    = 38;   // bits 51:14
  localparam int SET_W    = 5;    // bits 13:9
  localparam int BASE_W   = 36;   // spill base, bits 51:16

  // traversal opcodes
  localparam logic [1:0] OP_FETCH   = 2'd0;
  localparam logic [1:0] OP_POP     = 2'd1;
  localparam logic [1:0] OP_PUSH    = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  // bank lookup kinds
  localparam logic [1:0] KIND_FETCH  = 2'd0;
  localparam logic [1:0] KIND_POP    = 2'd1;
  localparam logic [1:0] KIND_SPILL  = 2'd2;
  localparam logic [1:0] KIND_REFILL = 2'd3;

endpackage
