{
  "top": "node_cache",
  "files": [
    "rtl/node_cache_pkg.sv",
    "rtl/bank_input_queue.sv",
    "rtl/bank_response_fifo.sv",
    "rtl/bank_stack_queue.sv",
    "rtl/bank_state.sv",
    "rtl/bank_writeback_buffer.sv",
    "rtl/cache_bank.sv",
    "rtl/clock_gate.sv",
    "rtl/nc_apb_regs.sv",
    "rtl/nc_config_sync.sv",
    "rtl/nc_dispatch.sv",
    "rtl/nc_fill.sv",
    "rtl/nc_l2_arbiter.sv",
    "rtl/nc_port_in.sv",
    "rtl/nc_rd_fifo.sv",
    "rtl/nc_refill.sv",
    "rtl/nc_reset.sv",
    "rtl/nc_rsp_arbiter.sv",
    "rtl/nc_rsp_out.sv",
    "rtl/nc_rsp_relay.sv",
    "rtl/node_cache.sv",
    "rtl/ray_state.sv",
    "rtl/rs_bank_request.sv",
    "rtl/rs_miss_intake.sv",
    "rtl/rs_mshr_file.sv",
    "rtl/rs_stack_unit.sv",
    "rtl/rs_walker.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_32x46.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.067,
      "target_ns": 1.067
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "node_cache_tb",
    "files": [
      "sim/fakeram_32x46.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_128x64.sv",
      "tb/node_cache_tb_pkg.sv",
      "tb/traversal_driver.sv",
      "tb/response_checker.sv",
      "tb/l2_model.sv",
      "tb/apb_driver.sv",
      "tb/node_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stack",
      "+test=misses",
      "+test=credits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=short_resets",
      "+test=replacement +watchdog=200000",
      "+test=reset_order +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_overlap +verilator+rand+reset+2 +verilator+seed+23"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/node_cache_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeram7_128x64",
    "cache_bank",
    "ray_state"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_node_cache.tcl",
    "sdc": [
      "constraints/node_cache_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fetch_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
