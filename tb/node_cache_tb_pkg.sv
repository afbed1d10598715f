// ============================================================================
// node_cache_tb_pkg.sv : testbench constants, memory image, scoreboard state
// ============================================================================

package node_cache_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and opcodes
  // --------------------------------------------------------------------------

  localparam int RAYS          = 128;
  localparam int STACK_DEPTH   = 8;
  localparam int SPILL_SECTORS = 16;
  localparam int STACK_LIMIT   = STACK_DEPTH + 4 * SPILL_SECTORS;
  localparam int RSP_CREDITS   = 16;
  localparam int L2_CREDITS    = 8;
  localparam int MSHR_ENTRIES  = 24;
  localparam int HIT_BOUND     = 8;
  localparam int REISSUE_BOUND = 5;

  localparam logic [1:0] OP_FETCH   = 2'd0;
  localparam logic [1:0] OP_POP     = 2'd1;
  localparam logic [1:0] OP_PUSH    = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h008;
  localparam logic [11:0] REG_SPILL_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;

  localparam logic [31:0] ID_VALUE           = 32'h4E43_0100;
  localparam logic [51:0] SPILL_BASE_RESET   = 52'h8_0000_0000;
  localparam logic [31:0] STATUS_CONFIG_BUSY = 32'h0001_0000;

  // --------------------------------------------------------------------------
  // Address regions of the traces
  // --------------------------------------------------------------------------

  // Node regions stay clear of every spill base that a test writes.
  localparam logic [51:0] TREE_BASE    = 52'h0_1000_0000;
  localparam logic [51:0] PRIM_BASE    = 52'h0_2000_0000;
  localparam logic [51:0] RANDOM_BASE  = 52'h0_3000_0000;
  localparam logic [51:0] COLD_BASE    = 52'h0_4000_0000;
  localparam logic [51:0] THRASH_BASE  = 52'h0_5000_0000;

  // --------------------------------------------------------------------------
  // Memory image
  // --------------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] image_sector(logic [46:0] sector);
    logic [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = mix64({15'd0, sector, 2'(word)});
    return data;
  endfunction

  function automatic logic [511:0] image_node(logic [51:0] address);
    logic [46:0] sector;
    sector = {address[51:6], 1'b0};
    return {image_sector(sector + 47'd1), image_sector(sector)};
  endfunction

  function automatic logic [46:0] spill_sector(logic [51:0] base, int ray, int depth);
    logic [51:0] address;
    address = base + 52'((depth * RAYS + ray) * 32);
    return address[51:5];
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that every simulator and start state gives one trace.
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = mix64({32'h9E37_79B9, seed}) | 64'd1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % 32'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Shared scoreboard state
  // --------------------------------------------------------------------------

  // spill base that the core is expected to use, and another that it may
  // hold instead after an APB reset
  logic [51:0] core_spill_base        = SPILL_BASE_RESET;
  logic [51:0] spill_base_other       = SPILL_BASE_RESET;
  bit          spill_base_other_valid = 0;

  // Every spilled version of a sector, so that a writeback can be matched.
  // A released stack leaves dirty sectors behind, so an older version may
  // still be written back after a newer spill was accepted.
  localparam int SPILL_VERSIONS = 8;
  logic [255:0] spill_history [logic [49:0]];
  int unsigned  spill_count   [logic [46:0]];

  function automatic void record_spill(logic [46:0] sector, logic [255:0] data);
    int unsigned count;
    count = 0;
    if (spill_count.exists(sector))
      count = spill_count[sector];
    spill_history[{sector, 3'(count % SPILL_VERSIONS)}] = data;
    spill_count[sector] = count + 1;
  endfunction

  function automatic bit spill_matches(logic [46:0] sector, logic [255:0] data);
    int unsigned count;
    if (!spill_count.exists(sector))
      return 0;
    count = spill_count[sector];
    for (int unsigned version = 0; version < SPILL_VERSIONS && version < count; version++)
      if (spill_history[{sector, 3'((count - 1 - version) % SPILL_VERSIONS)}] == data)
        return 1;
    return 0;
  endfunction

  function automatic bit is_spill_sector(logic [46:0] sector);
    return spill_count.exists(sector);
  endfunction

  // overflow expected in STATUS since the last clear
  bit       overflow_expected = 0;
  bit [6:0] overflow_ray      = 0;

  // completed FETCH and POP requests, in response order
  typedef struct packed {
    logic [6:0]  ray;
    logic        port;
    logic        empty;
    logic [63:0] entry;
  } completion_t;

  completion_t completions [$];

  // last response of each ray
  int unsigned response_edge    [RAYS];
  int unsigned response_latency [RAYS];

  // traversal request as queued by the driver
  typedef struct packed {
    logic [6:0]  ray;
    logic [1:0]  op;
    logic [63:0] data;
    logic [1:0]  port;
  } request_t;

  localparam logic [1:0] PORT_0   = 2'd0;
  localparam logic [1:0] PORT_1   = 2'd1;
  localparam logic [1:0] PORT_ANY = 2'd2;

endpackage
