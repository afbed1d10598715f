// ============================================================================
// bank_response_fifo.sv : two-entry response FIFO with room check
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

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;

  wire [WIDTH-1:0] incoming = {push_ray, push_pop, push_entry, push_node};
  wire             take     = rsp_take && head_valid;

  wire head_load = take ? (tail_valid || push) : (push && !head_valid);
  wire tail_load = push && (take ? tail_valid : head_valid);

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (take && tail_valid) ? tail : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid ? (!take || tail_valid || push) : push;
      tail_valid <= take ? (tail_valid && push) : (tail_valid || (head_valid && push));
    end
  end

  // ---------------------------------------------------------------------------
  // Room check
  // ---------------------------------------------------------------------------

  // A read started now pushes two edges later. It needs at most one entry
  // left after the next edge whatever is taken then. The take of this cycle
  // arrives late, so it only selects between two early terms.
  wire [1:0] held       = {1'b0, head_valid} + {1'b0, tail_valid} + {1'b0, push};
  wire       room_alone = held <= 2'd1;
  wire       room_taken = held <= 2'd2;

  assign room = room_alone || (take && room_taken);

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  assign rsp_valid = head_valid;
  assign {rsp_ray, rsp_pop, rsp_entry, rsp_node} = head;

endmodule
