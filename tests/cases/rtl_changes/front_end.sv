// ============================================================================
// front_end.sv : both port input stages and the dispatcher
// ============================================================================

module `FRONT_END
  import node_cache_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              trv_ready,

  input  logic              trv0_valid,
  input  logic [6:0]        trv0_ray,
  input  logic [1:0]        trv0_op,
  input  logic [63:0]       trv0_data,
  input  logic              trv1_valid,
  input  logic [6:0]        trv1_ray,
  input  logic [1:0]        trv1_op,
  input  logic [63:0]       trv1_data,
  output logic [1:0]        port_room,
  output logic [2:0]        stamp,

  output logic [1:0]        pq_valid [4],
  output logic [6:0]        pq_ray0  [4],
  output logic [NODE_W-1:0] pq_addr0 [4],
  output logic [6:0]        pq_ray1,
  output logic [NODE_W-1:0] pq_addr1,
  input  logic [3:0]        pq_credit,

  output logic [1:0]        stq_valid,
  output logic [6:0]        stq_ray0,
  output logic [1:0]        stq_op0,
  output logic [63:0]       stq_entry0,
  output logic [6:0]        stq_ray1,
  output logic [1:0]        stq_op1,
  output logic [63:0]       stq_entry1,
  input  logic [1:0]        stq_credit
);

  logic        head_valid [2];
  logic [2:0]  head_stamp [2];
  logic [6:0]  head_ray   [2];
  logic [1:0]  head_op    [2];
  logic [63:0] head_data  [2];
  logic        head_take  [2];
  logic        next_valid [2];
  logic [2:0]  next_stamp [2];
  logic [4:0]  head_dest  [2];
  logic        head_valid_next [2];
  logic [2:0]  head_stamp_next [2];

  `PORT_IN u_port_in0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .trv_valid  (trv0_valid),
    .trv_ready  (trv_ready),
    .trv_ray    (trv0_ray),
    .trv_op     (trv0_op),
    .trv_data   (trv0_data),
    .stamp      (stamp),
    .head_valid (head_valid[0]),
    .head_stamp (head_stamp[0]),
    .head_ray   (head_ray[0]),
    .head_op    (head_op[0]),
    .head_data  (head_data[0]),
    .head_take  (head_take[0]),
    .next_valid (next_valid[0]),
    .next_stamp (next_stamp[0]),
`ifndef FROZEN
    .head_dest       (head_dest[0]),
    .head_valid_next (head_valid_next[0]),
    .head_stamp_next (head_stamp_next[0]),
`endif
    .room       (port_room[0])
  );

  `PORT_IN u_port_in1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .trv_valid  (trv1_valid),
    .trv_ready  (trv_ready),
    .trv_ray    (trv1_ray),
    .trv_op     (trv1_op),
    .trv_data   (trv1_data),
    .stamp      (stamp),
    .head_valid (head_valid[1]),
    .head_stamp (head_stamp[1]),
    .head_ray   (head_ray[1]),
    .head_op    (head_op[1]),
    .head_data  (head_data[1]),
    .head_take  (head_take[1]),
    .next_valid (next_valid[1]),
    .next_stamp (next_stamp[1]),
`ifndef FROZEN
    .head_dest       (head_dest[1]),
    .head_valid_next (head_valid_next[1]),
    .head_stamp_next (head_stamp_next[1]),
`endif
    .room       (port_room[1])
  );

  `DISPATCH u_dispatch (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept_any  (trv_ready & (trv0_valid | trv1_valid)),
    .stamp       (stamp),
    .head0_valid (head_valid[0]),
    .head0_stamp (head_stamp[0]),
    .head0_ray   (head_ray[0]),
    .head0_op    (head_op[0]),
    .head0_data  (head_data[0]),
    .head0_take  (head_take[0]),
    .next0_valid (next_valid[0]),
    .next0_stamp (next_stamp[0]),
`ifndef FROZEN
    .head0_dest       (head_dest[0]),
    .head0_valid_next (head_valid_next[0]),
    .head0_stamp_next (head_stamp_next[0]),
`endif
    .head1_valid (head_valid[1]),
    .head1_stamp (head_stamp[1]),
    .head1_ray   (head_ray[1]),
    .head1_op    (head_op[1]),
    .head1_data  (head_data[1]),
    .head1_take  (head_take[1]),
    .next1_valid (next_valid[1]),
    .next1_stamp (next_stamp[1]),
`ifndef FROZEN
    .head1_dest       (head_dest[1]),
    .head1_valid_next (head_valid_next[1]),
    .head1_stamp_next (head_stamp_next[1]),
`endif
    .pq_valid    (pq_valid),
    .pq_ray0     (pq_ray0),
    .pq_addr0    (pq_addr0),
    .pq_ray1     (pq_ray1),
    .pq_addr1    (pq_addr1),
    .pq_credit   (pq_credit),
    .stq_valid   (stq_valid),
    .stq_ray0    (stq_ray0),
    .stq_op0     (stq_op0),
    .stq_entry0  (stq_entry0),
    .stq_ray1    (stq_ray1),
    .stq_op1     (stq_op1),
    .stq_entry1  (stq_entry1),
    .stq_credit  (stq_credit)
  );

endmodule
