// ============================================================================
// nc_dispatch.sv : in-order dispatch and request crossbar
// ============================================================================

module nc_dispatch
  import node_cache_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Acceptance stamp
  input  logic              accept_any,
  output logic [2:0]        stamp,

  // Port heads
  input  logic              head0_valid,
  input  logic [2:0]        head0_stamp,
  input  logic [6:0]        head0_ray,
  input  logic [1:0]        head0_op,
  input  logic [63:0]       head0_data,
  input  logic [4:0]        head0_dest,
  output logic              head0_take,
  input  logic              next0_valid,
  input  logic [2:0]        next0_stamp,
  input  logic              head0_valid_next,
  input  logic [2:0]        head0_stamp_next,

  input  logic              head1_valid,
  input  logic [2:0]        head1_stamp,
  input  logic [6:0]        head1_ray,
  input  logic [1:0]        head1_op,
  input  logic [63:0]       head1_data,
  input  logic [4:0]        head1_dest,
  output logic              head1_take,
  input  logic              next1_valid,
  input  logic [2:0]        next1_stamp,
  input  logic              head1_valid_next,
  input  logic [2:0]        head1_stamp_next,

  // Bank new-request queues
  output logic [1:0]        pq_valid [4],
  output logic [6:0]        pq_ray0  [4],
  output logic [NODE_W-1:0] pq_addr0 [4],
  output logic [6:0]        pq_ray1,
  output logic [NODE_W-1:0] pq_addr1,
  input  logic [3:0]        pq_credit,

  // Stack queue
  output logic [1:0]        stq_valid,
  output logic [6:0]        stq_ray0,
  output logic [1:0]        stq_op0,
  output logic [63:0]       stq_entry0,
  output logic [6:0]        stq_ray1,
  output logic [1:0]        stq_op1,
  output logic [63:0]       stq_entry1,
  input  logic [1:0]        stq_credit
);

  // Acceptance stamp
  // Stamps of live requests span at most four accepting edges, so a
  // three-bit stamp compared modulo 8 orders the two heads.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stamp <= 3'd0;
    else if (accept_any)
      stamp <= stamp + 3'd1;
  end

  // Older and younger head
  // The order of the heads is registered from the heads of the next cycle,
  // which keeps the stamp comparison off the paths into the banks.
  function automatic logic first_older(input logic       valid0,
                                       input logic [2:0] stamp0,
                                       input logic       valid1,
                                       input logic [2:0] stamp1);
    logic [2:0] stamp_diff;

    stamp_diff = stamp1 - stamp0;
    return ~valid1 | (valid0 & (stamp_diff < 3'd4));
  endfunction

  logic        port0_older;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port0_older <= 1'b1;
    else
      port0_older <= first_older(head0_valid_next, head0_stamp_next,
                                 head1_valid_next, head1_stamp_next);
  end

  logic        old_valid;
  logic [6:0]  old_ray;
  logic [1:0]  old_op;
  logic [63:0] old_data;
  logic        young_valid;
  logic [6:0]  young_ray;
  logic [1:0]  young_op;
  logic [63:0] young_data;
  logic [2:0]  young_stamp;

  assign old_valid   = head0_valid | head1_valid;
  assign old_ray     = port0_older ? head0_ray  : head1_ray;
  assign old_op      = port0_older ? head0_op   : head1_op;
  assign old_data    = port0_older ? head0_data : head1_data;
  assign young_valid = head0_valid & head1_valid;
  assign young_stamp = port0_older ? head1_stamp : head0_stamp;
  assign young_ray   = port0_older ? head1_ray  : head0_ray;
  assign young_op    = port0_older ? head1_op   : head0_op;
  assign young_data  = port0_older ? head1_data : head0_data;

  // Destinations, one-hot: bank 0 to 3, then the stack queue
  logic [4:0] old_dest;
  logic [4:0] young_dest;

  assign old_dest   = port0_older ? head0_dest : head1_dest;
  assign young_dest = port0_older ? head1_dest : head0_dest;

  // Credit counters
  logic [2:0] pq_count [4];
  logic [2:0] stq_count;
  logic [3:0] pq_one;
  logic [3:0] pq_two;
  logic       stq_one;
  logic       stq_two;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pq_one[b] = pq_count[b] != 3'd0;
      pq_two[b] = pq_count[b] >= 3'd2;
    end
  end

  assign stq_one = stq_count != 3'd0;
  assign stq_two = stq_count >= 3'd2;

  // Entry behind the older head
  // When the heads were accepted on different edges, the older port can hold
  // a second request that is still older than the younger head. The younger
  // head must then wait, or the two would reach their queue out of order.
  logic       behind_valid;
  logic [2:0] behind_diff;
  logic       behind_first;

  assign behind_valid = port0_older ? next0_valid : next1_valid;
  assign behind_diff  = young_stamp - (port0_older ? next0_stamp : next1_stamp);
  assign behind_first = behind_valid & (behind_diff < 3'd4)
                      & ~((behind_diff == 3'd0) & ~port0_older);

  // Grants in acceptance order
  logic [4:0] room_one;
  logic [4:0] room_two;
  logic       old_go;
  logic       young_go;
  logic       same_dest;

  assign room_one  = {stq_one, pq_one};
  assign room_two  = {stq_two, pq_two};
  assign same_dest = |(old_dest & young_dest);
  assign old_go    = old_valid & |(old_dest & room_one);
  assign young_go  = old_go & young_valid & ~behind_first
                   & (same_dest ? |(young_dest & room_two) : |(young_dest & room_one));

  assign head0_take = port0_older ? old_go : young_go;
  assign head1_take = port0_older ? young_go : old_go;

  // Bank queues
  logic [3:0] old_to_bank;
  logic [3:0] young_to_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      old_to_bank[b]   = old_go & old_dest[b];
      young_to_bank[b] = young_go & young_dest[b];
      pq_valid[b]      = {old_to_bank[b] & young_to_bank[b], old_to_bank[b] | young_to_bank[b]};
      pq_ray0[b]       = old_to_bank[b] ? old_ray : young_ray;
      pq_addr0[b]      = old_to_bank[b] ? old_data[51:6] : young_data[51:6];
    end
  end

  assign pq_ray1  = young_ray;
  assign pq_addr1 = young_data[51:6];

  // Stack queue
  logic old_to_stack;
  logic young_to_stack;

  assign old_to_stack   = old_go & old_dest[4];
  assign young_to_stack = young_go & young_dest[4];
  assign stq_valid      = {old_to_stack & young_to_stack, old_to_stack | young_to_stack};
  assign stq_ray0       = old_to_stack ? old_ray : young_ray;
  assign stq_op0        = old_to_stack ? old_op : young_op;
  assign stq_entry0     = old_to_stack ? old_data : young_data;
  assign stq_ray1       = young_ray;
  assign stq_op1        = young_op;
  assign stq_entry1     = young_data;

  // Credit update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++)
        pq_count[b] <= 3'd4;
      stq_count <= 3'd4;
    end else begin
      for (int b = 0; b < 4; b++)
        pq_count[b] <= pq_count[b]
                     - {2'b0, old_to_bank[b]} - {2'b0, young_to_bank[b]}
                     + {2'b0, pq_credit[b]};
      stq_count <= stq_count
                 - {2'b0, old_to_stack} - {2'b0, young_to_stack}
                 + {1'b0, stq_credit};
    end
  end

endmodule
