// ============================================================================
// nc_port_in.sv : traversal port input register and skid buffer
// ============================================================================

module nc_port_in
  import node_cache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Traversal port
  input  logic        trv_valid,
  input  logic        trv_ready,
  input  logic [6:0]  trv_ray,
  input  logic [1:0]  trv_op,
  input  logic [63:0] trv_data,
  input  logic [2:0]  stamp,

  // Head towards the dispatcher
  output logic        head_valid,
  output logic [2:0]  head_stamp,
  output logic [6:0]  head_ray,
  output logic [1:0]  head_op,
  output logic [63:0] head_data,
  output logic [4:0]  head_dest,
  input  logic        head_take,

  // Entry behind the head
  output logic        next_valid,
  output logic [2:0]  next_stamp,

  // Head of the next cycle
  output logic        head_valid_next,
  output logic [2:0]  head_stamp_next,

  // At most two requests held after this edge
  output logic        room
);

  localparam int ENTRY_W = 3 + 7 + 2 + 64;

  // Input register
  logic               in_valid;
  logic [ENTRY_W-1:0] in_entry;

  // Skid buffer, entry 0 is the head
  logic [1:0]         skid_count;
  logic [ENTRY_W-1:0] skid_entry [2];

  // Head selection
  logic [ENTRY_W-1:0] head_entry;

  assign head_valid = (skid_count != 2'd0) | in_valid;
  assign head_entry = (skid_count != 2'd0) ? skid_entry[0] : in_entry;
  assign {head_stamp, head_ray, head_op, head_data} = head_entry;

  assign next_valid = (skid_count == 2'd2) | ((skid_count == 2'd1) & in_valid);
  assign next_stamp = (skid_count == 2'd2) ? skid_entry[1][ENTRY_W-1 -: 3] : in_entry[ENTRY_W-1 -: 3];

  // Moves between the input register and the skid buffer
  logic accept;
  logic skid_pop;
  logic skid_push;
  logic in_leaves;
  logic push_slot;

  assign accept    = trv_valid & trv_ready;
  assign skid_pop  = head_take & (skid_count != 2'd0);
  assign skid_push = in_valid
                   & ~(head_take & (skid_count == 2'd0))
                   & ~(~head_take & (skid_count == 2'd2));
  assign in_leaves = in_valid & ((head_take & (skid_count == 2'd0)) | skid_push);
  assign push_slot = (skid_count == 2'd2) | ((skid_count == 2'd1) & ~skid_pop);

  // Control state
  logic       in_valid_next;
  logic [1:0] skid_count_next;

  assign in_valid_next   = accept | (in_valid & ~in_leaves);
  assign skid_count_next = skid_count - {1'b0, skid_pop} + {1'b0, skid_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      in_valid   <= in_valid_next;
      skid_count <= skid_count_next;
    end
  end

  assign room = ({1'b0, skid_count_next} + {2'b0, in_valid_next}) <= 3'd2;

  // Head of the next cycle
  logic [2:0] in_stamp_next;
  logic [2:0] skid_stamp_next;

  assign in_stamp_next   = trv_ready ? stamp : in_entry[ENTRY_W-1 -: 3];
  assign skid_stamp_next = (skid_push & ~push_slot) ? in_entry[ENTRY_W-1 -: 3]
                         : skid_pop                 ? skid_entry[1][ENTRY_W-1 -: 3]
                         :                            skid_entry[0][ENTRY_W-1 -: 3];
  assign head_valid_next = (skid_count_next != 2'd0) | in_valid_next;
  assign head_stamp_next = (skid_count_next != 2'd0) ? skid_stamp_next : in_stamp_next;

  // Destination of the head, one-hot: bank 0 to 3, then the stack queue
  // It is registered from the head of the next cycle, which keeps the
  // decode off the dispatcher's paths into the banks. The register has no
  // reset, as the head's payload has none, and during a reset it follows
  // the input register, which is the head once the reset ends.
  function automatic logic [4:0] destination(input logic [ENTRY_W-1:0] entry);
    logic [1:0] op;
    logic [1:0] bank;

    op   = entry[65:64];
    bank = entry[8:7];
    return (op == OP_FETCH) ? {1'b0, 4'b0001 << bank} : 5'b10000;
  endfunction

  logic [ENTRY_W-1:0] in_entry_next;
  logic [ENTRY_W-1:0] skid_head_next;

  assign in_entry_next  = trv_ready ? {stamp, trv_ray, trv_op, trv_data} : in_entry;
  assign skid_head_next = (skid_push & ~push_slot) ? in_entry
                        : skid_pop                 ? skid_entry[1]
                        :                            skid_entry[0];

  always_ff @(posedge clk)
    head_dest <= destination((rst_n && skid_count_next != 2'd0) ? skid_head_next : in_entry_next);

  // Payload
  always_ff @(posedge clk) begin
    // Loaded on every cycle of ready, valid or not. Ready guarantees that the
    // register is free, and the enable stays off the input pins.
    if (trv_ready)
      in_entry <= {stamp, trv_ray, trv_op, trv_data};

    if (skid_pop)
      skid_entry[0] <= skid_entry[1];

    if (skid_push) begin
      if (push_slot)
        skid_entry[1] <= in_entry;
      else
        skid_entry[0] <= in_entry;
    end
  end

endmodule
