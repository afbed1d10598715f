// ============================================================================
// x_reset_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module x_reset_tb;
  import node_cache_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // Both resets are applied together. With +order=apb_first the APB reset
  // is released first and the core reset after +reset_edges=N clk edges.
  // With +order=core_first the core reset is released after eight edges,
  // while the APB side is still in reset, and the APB reset ten APB cycles
  // later, and each side is judged from its own release.
  real         period_ns     = 1.067;
  real         apb_period_ns = 10.0;
  int          reset_edges   = 80;
  string       order         = "apb_first";
  logic        clk           = 0;
  logic        apb_pclk      = 0;
  logic        rst_n;
  logic        apb_preset_n;
  int unsigned unknowns      = 0;
  bit          checking      = 0;
  bit          apb_checking  = 0;

  initial forever #(period_ns / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         trv0_valid = 0, trv1_valid = 0;
  logic         trv0_ready, trv1_ready;
  logic [6:0]   trv0_ray = 0, trv1_ray = 0;
  logic [1:0]   trv0_op = 0, trv1_op = 0;
  logic [63:0]  trv0_data = 0, trv1_data = 0;
  logic         rsp0_valid, rsp1_valid, rsp0_pop, rsp1_pop, rsp0_empty, rsp1_empty;
  logic [6:0]   rsp0_ray, rsp1_ray;
  logic [511:0] rsp0_node, rsp1_node;
  logic [63:0]  rsp0_entry, rsp1_entry;
  logic         rsp0_credit = 0, rsp1_credit = 0;
  logic         l2req_valid, l2req_write;
  logic         l2req_ready = 0, l2req_credit = 0;
  logic [46:0]  l2req_addr;
  logic [3:0]   l2req_mask;
  logic [5:0]   l2req_id;
  logic [255:0] l2req_data;
  logic         l2fill_valid = 0, l2fill_ready;
  logic [5:0]   l2fill_id = 0;
  logic [1:0]   l2fill_sector = 0;
  logic [255:0] l2fill_data = 0;
  logic         apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic         apb_pready, apb_pslverr;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0, apb_prdata;
  logic [24:0]  scan_out;

  node_cache dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .trv0_valid    (trv0_valid),
    .trv0_ready    (trv0_ready),
    .trv0_ray      (trv0_ray),
    .trv0_op       (trv0_op),
    .trv0_data     (trv0_data),
    .trv1_valid    (trv1_valid),
    .trv1_ready    (trv1_ready),
    .trv1_ray      (trv1_ray),
    .trv1_op       (trv1_op),
    .trv1_data     (trv1_data),
    .rsp0_valid    (rsp0_valid),
    .rsp0_ray      (rsp0_ray),
    .rsp0_pop      (rsp0_pop),
    .rsp0_empty    (rsp0_empty),
    .rsp0_node     (rsp0_node),
    .rsp0_entry    (rsp0_entry),
    .rsp0_credit   (rsp0_credit),
    .rsp1_valid    (rsp1_valid),
    .rsp1_ray      (rsp1_ray),
    .rsp1_pop      (rsp1_pop),
    .rsp1_empty    (rsp1_empty),
    .rsp1_node     (rsp1_node),
    .rsp1_entry    (rsp1_entry),
    .rsp1_credit   (rsp1_credit),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (l2req_ready),
    .l2req_write   (l2req_write),
    .l2req_addr    (l2req_addr),
    .l2req_mask    (l2req_mask),
    .l2req_id      (l2req_id),
    .l2req_data    (l2req_data),
    .l2req_credit  (l2req_credit),
    .l2fill_valid  (l2fill_valid),
    .l2fill_ready  (l2fill_ready),
    .l2fill_id     (l2fill_id),
    .l2fill_sector (l2fill_sector),
    .l2fill_data   (l2fill_data),
    .apb_pclk      (apb_pclk),
    .apb_preset_n  (apb_preset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (25'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  wire [12:0] core_controls = {trv0_ready, trv1_ready, rsp0_valid, rsp1_valid, rsp0_pop, rsp1_pop,
                               rsp0_empty, rsp1_empty, l2req_valid, l2req_write, l2fill_ready,
                               1'b0, 1'b0};
  wire [1:0]  apb_controls  = {apb_pready, apb_pslverr};

  always @(negedge clk)
    if (checking && $isunknown(core_controls)) begin
      unknowns++;
      if (unknowns <= 8)
        $error("core control outputs unknown at %0t: %b", $time, core_controls);
    end

  always @(negedge apb_pclk)
    if (apb_checking && $isunknown(apb_controls)) begin
      unknowns++;
      if (unknowns <= 8)
        $error("APB control outputs unknown at %0t: %b", $time, apb_controls);
    end

  // --------------------------------------------------------------------------
  // First accesses
  // --------------------------------------------------------------------------

  localparam logic [51:0] NODE = 52'h0_1000_0080;

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 32) begin
      @(negedge apb_pclk);
      waits++;
    end
    data = apb_prdata;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic fetch_node();
    int waited;

    // a FETCH waits at the port for ready
    @(negedge clk);
    trv0_valid = 1;
    trv0_ray = 7'd5;
    trv0_op = OP_FETCH;
    trv0_data = {12'd0, NODE};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (trv0_ready !== 1'b1 && waited < 200);
    @(negedge clk);
    trv0_valid = 0;

    // the L2 read and its two beats
    l2req_ready = 1;
    waited = 0;
    while (l2req_valid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (l2req_valid !== 1'b1 || l2req_write !== 1'b0 || l2req_addr !== {NODE[51:7], 2'd0}
        || l2req_mask !== 4'b0011)
      $error("first L2 request wrong: valid %b write %b address %h mask %b", l2req_valid,
             l2req_write, l2req_addr, l2req_mask);
    @(negedge clk);
    l2req_ready = 0;
    for (int sector = 0; sector < 2; sector++) begin
      l2fill_valid = 1;
      l2fill_id = l2req_id;
      l2fill_sector = 2'(sector);
      l2fill_data = image_sector({NODE[51:7], 2'(sector)});
      @(negedge clk);
      while (l2fill_ready !== 1'b1)
        @(negedge clk);
    end
    l2fill_valid = 0;

    // the response
    waited = 0;
    while (rsp0_valid !== 1'b1 && rsp1_valid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (rsp0_valid === 1'b1 ? (rsp0_ray !== 7'd5 || rsp0_node !== image_node(NODE))
                            : (rsp1_valid !== 1'b1 || rsp1_ray !== 7'd5 || rsp1_node !== image_node(NODE)))
      $error("first response missing or wrong");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic read_id();
    logic [31:0] data;
    apb_read(REG_ID, data);
    if (data !== ID_VALUE)
      $error("ID read %h after reset", data);
  endtask

  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("order=%s", order));
    if (order != "apb_first" && order != "core_first")
      $fatal(1, "unknown order %s", order);

    // inputs known, state unknown
    rst_n = 1;
    apb_preset_n = 1;
    #(2.2 * apb_period_ns);
    rst_n = 0;
    apb_preset_n = 0;

    if (order == "apb_first") begin
      fork
        begin
          repeat (8) @(posedge apb_pclk);
          #(apb_period_ns * 0.3);
          apb_preset_n = 1;
        end
        begin
          repeat (reset_edges) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1;
        end
      join
      checking = 1;
      apb_checking = 1;
      fork
        fetch_node();
        read_id();
      join
    end else begin
      fork
        begin
          repeat (8) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1;
          checking = 1;
          fetch_node();
        end
        begin
          repeat (10) @(posedge apb_pclk);
          #(apb_period_ns * 0.3);
          apb_preset_n = 1;
          apb_checking = 1;
          read_id();
        end
      join
    end
    repeat (20) @(posedge clk);

    if (unknowns != 0)
      $error("%0d samples of unknown control outputs", unknowns);
    $display("x_reset: %0d unknown samples", unknowns);
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: no finish after 20 us");
    $finish;
  end

endmodule
