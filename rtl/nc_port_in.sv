// ============================================================================
// nc_port_in.sv : traversal port input register and skid buffer
// ============================================================================

module nc_port_in (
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
  input  logic        head_take,

  // Entry behind the head
  output logic        next_valid,
  output logic [2:0]  next_stamp,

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
