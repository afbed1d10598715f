# node_cache: the top level of the ray-tracing node cache
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.067

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.067
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = ["trv*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.373]

[[timing.port]]
name = ["l2req*", "l2fill*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["apb*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_fetch_rate"
min = 1.7

[[goal]]
figure = "bench_hit_latency"
max = 8

[[goal]]
figure = "bench_reissue_latency"
max = 5

# Outline at RTL freeze: 739.692 x 462.240 um at 1.6:1 without its north-east
# quarter (256,436 um2); the figure is the outline's bounding box
[[goal]]
figure = "die_area_um2"
max = 341916
