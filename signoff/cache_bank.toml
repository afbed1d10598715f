# ============================================================================
# cache_bank.toml : sign-off of the bank partition
# ============================================================================
include = "signoff/cache_bank.limits.toml"
design  = "designs/cache_bank.json"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/cache_bank/synth/cache_bank.v"
def   = "build/cache_bank/final.def"
gds   = "build/cache_bank/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cache_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cache_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of each path across the top, as derived in the timing
# constraints document (section 3).
[[timing.port]]
name      = ["rsp_take"]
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
# The kit's fakeram models OR successive writes, so the project's own are used.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"
