// ============================================================================
// apb_driver.sv : APB master for the register tests
// ============================================================================

module apb_driver
  import node_cache_tb_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_preset_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 64;

  int unsigned transfers   = 0;
  int unsigned wait_states = 0;

  // One transfer: setup phase, then access phase until pready. Signals
  // change at the falling edge and pready is judged 1 ns later, which is
  // what the slave sees at the next rising edge.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge apb_pclk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'd0;
    @(negedge apb_pclk);
    apb_penable = 1;
    waits = 0;
    #1;
    while (!apb_pready && waits < WAIT_LIMIT) begin
      @(negedge apb_pclk);
      #1;
      waits++;
      wait_states++;
    end
    if (!apb_pready)
      report_error($sformatf("APB transfer to %h got no pready", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    transfers++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    transfer(0, address, 32'd0, data, error);
  endtask

  // checked forms
  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic error;
    write(address, data, error);
    if (error)
      report_error($sformatf("APB write to %h answered with an error", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic        error;
    read(address, data, error);
    if (error)
      report_error($sformatf("APB read of %h answered with an error", address));
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, data,
                             expected, mask));
  endtask

  initial begin
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
  end

endmodule
