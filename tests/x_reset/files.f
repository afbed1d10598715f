sim/fakeram_32x46.sv
sim/fakeram_256x128.sv
sim/fakeram7_128x64.sv
rtl/node_cache_pkg.sv
rtl/bank_input_queue.sv
rtl/bank_response_fifo.sv
rtl/bank_stack_queue.sv
rtl/bank_state.sv
rtl/bank_writeback_buffer.sv
rtl/cache_bank.sv
rtl/clock_gate.sv
rtl/nc_apb_regs.sv
rtl/nc_config_sync.sv
rtl/nc_dispatch.sv
rtl/nc_fill.sv
rtl/nc_l2_arbiter.sv
rtl/nc_port_in.sv
rtl/nc_rd_fifo.sv
rtl/nc_refill.sv
rtl/nc_reset.sv
rtl/nc_rsp_arbiter.sv
rtl/nc_rsp_out.sv
rtl/nc_rsp_relay.sv
rtl/node_cache.sv
rtl/ray_state.sv
rtl/rs_bank_request.sv
rtl/rs_miss_intake.sv
rtl/rs_mshr_file.sv
rtl/rs_stack_unit.sv
rtl/rs_walker.sv
rtl/sram_128x64.sv
rtl/sram_256x128.sv
rtl/sram_32x46.sv
rtl/sync_2ff.sv
tb/node_cache_tb_pkg.sv
tests/x_reset/x_reset_tb.sv
