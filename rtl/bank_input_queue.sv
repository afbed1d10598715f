// ============================================================================
// bank_input_queue.sv : four-entry queue of port lookups
// ============================================================================

module bank_input_queue
  import node_cache_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic [1:0]        push_valid,
  input  logic [RAY_W-1:0]  push_ray0,
  input  logic [NODE_W-1:0] push_addr0,
  input  logic [RAY_W-1:0]  push_ray1,
  input  logic [NODE_W-1:0] push_addr1,

  output logic              head_valid,
  output logic [RAY_W-1:0]  head_ray,
  output logic [NODE_W-1:0] head_addr,
  input  logic              pop,

  output logic              credit
);

  wire rst_n_int = rst_n | scan_mode;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [RAY_W-1:0]  ray  [4];
  logic [NODE_W-1:0] addr [4];
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;

  wire [1:0] second_slot = write_pointer + {1'b0, push_valid[0]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_valid[0] && write_pointer == 2'(i)) begin
        ray[i]  <= push_ray0;
        addr[i] <= push_addr0;
      end else if (push_valid[1] && second_slot == 2'(i)) begin
        ray[i]  <= push_ray1;
        addr[i] <= push_addr1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  wire [1:0] pushes = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};

  always_ff @(posedge clk) begin
    if (!rst_n_int) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + pushes;
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {1'b0, pushes} - {2'b0, pop};
      credit        <= pop;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_ray   = ray[read_pointer];
  assign head_addr  = addr[read_pointer];

endmodule
