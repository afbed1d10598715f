# ============================================================================
# cache_bank.toml : sign-off of the bank partition
# ============================================================================
include = "signoff/cache_bank.limits.toml"
design  = "designs/cache_bank.json"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/cache_bank/synth.v"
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
