# ============================================================================
# ray_state.toml : sign-off of the ray-state partition
# ============================================================================
include = "signoff/ray_state.limits.toml"
design  = "designs/ray_state.json"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/ray_state/synth/ray_state.v"
def   = "build/ray_state/final.def"
gds   = "build/ray_state/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ray_state_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ray_state_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of each path across the top, as derived in the timing
# constraints document (section 3).
[[timing.port]]
name      = ["ersp_take", "l2rd_ready"]
input_ns  = [0.0, 0.750]

[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.760]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# The kit's fakeram models OR successive writes, and the 128x64 has none, so
# the project's own are used.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["alloc_ack_hit*", "spill_ack_ray*"]
reason = "an acknowledged hit is handled like any reserved way and only one spill is ever outstanding, so the partition reads neither the banks' hit flags nor the spilled ray numbers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"
