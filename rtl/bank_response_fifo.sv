// ============================================================================
// bank_response_fifo.sv : three-entry response FIFO with room check
// ============================================================================

module bank_response_fifo
  import node_cache_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             scan_en,

  input  logic             push,
  input  logic [RAY_W-1:0] push_ray,
  input  logic             push_pop,
  input  logic [511:0]     push_node,
  input  logic [63:0]      push_entry,

  // room for a push two edges later
  output logic             room,

  output logic             rsp_valid,
  output logic [RAY_W-1:0] rsp_ray,
  output logic             rsp_pop,
  output logic [511:0]     rsp_node,
  output logic [63:0]      rsp_entry,
  input  logic             rsp_take
);

  localparam int WIDTH = RAY_W + 1 + 512 + 64;

  wire rst_n_int = rst_n | scan_mode;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The take arrives late in the cycle, so it only enables the clock gates and
  // never selects data.
  logic [2:0]       valid;
  logic [WIDTH-1:0] entry [3];

  wire [WIDTH-1:0] incoming = {push_ray, push_pop, push_entry, push_node};
  wire             take     = rsp_take && valid[0];

  logic [2:0] load;

  assign load[0] = take ? (valid[1] || push) : (push && !valid[0]);
  assign load[1] = take ? (valid[2] || (valid[1] && push)) : (push && valid[0] && !valid[1]);
  assign load[2] = push && (take ? valid[2] : valid[1]);

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    if (i < 2) begin : g_shift
      always_ff @(posedge entry_clk) begin
        value <= valid[i + 1] ? entry[i + 1] : incoming;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        value <= incoming;
      end
    end

    assign entry[i] = value;
  end

  wire [1:0] count      = {1'b0, valid[0]} + {1'b0, valid[1]} + {1'b0, valid[2]};
  wire [1:0] count_next = count - {1'b0, take} + {1'b0, push};

  // rsp_valid repeats valid[0], so that the port flop has no other load.
  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      valid     <= '0;
      rsp_valid <= 1'b0;
    end else begin
      valid     <= {count_next == 2'd3, count_next >= 2'd2, count_next != 2'd0};
      rsp_valid <= count_next != 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Room check
  // ---------------------------------------------------------------------------

  // A read started now pushes two edges later, after the push that stage 3
  // holds now. Counting no take keeps the check on registers alone.
  assign room = {1'b0, count} + {2'b0, push} <= 3'd2;

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  assign {rsp_ray, rsp_pop, rsp_entry, rsp_node} = entry[0];

endmodule
