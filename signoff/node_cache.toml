# ============================================================================
# node_cache.toml : sign-off of the top level
# ============================================================================
include = ["signoff/node_cache.limits.toml", "signoff/node_cache_bumps.toml"]
design  = "design.json"

# The merged GDS of the top holds all five partitions (410 MB).
patience = 2

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/node_cache/synth/node_cache.v"
def   = "build/node_cache/final.def"
gds   = "build/node_cache/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/node_cache_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/node_cache_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports hold still in functional mode and take the south-edge budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]

# ----------------------------------------------------------------------------
# SRAM macros inside the partitions
# ----------------------------------------------------------------------------
# The kit's fakeram models OR successive writes, and the 128x64 has none, so
# the project's own are used.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
# The views are written from each partition's final database, and the
# level check reads the verdict of each partition's own full run.
[[macro]]
name   = "cache_bank"
lef    = "build/cache_bank/views/cache_bank.lef"
gds    = "build/cache_bank/final.gds"
report = "build/signoff/cache_bank/report.json"
lib    = { slow = "build/cache_bank/views/cache_bank_slow.lib", typical = "build/cache_bank/views/cache_bank_typical.lib", fast = "build/cache_bank/views/cache_bank_fast.lib" }

[[macro]]
name   = "ray_state"
lef    = "build/ray_state/views/ray_state.lef"
gds    = "build/ray_state/final.gds"
report = "build/signoff/ray_state/report.json"
lib    = { slow = "build/ray_state/views/ray_state_slow.lib", typical = "build/ray_state/views/ray_state_typical.lib", fast = "build/ray_state/views/ray_state_fast.lib" }

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the APB slave decodes apb_paddr[11:2] and the two byte-address bits of the port are not read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_preset_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer in its own domain and distributed as a synchronous reset; apb_preset_n also enters a two-flop synchronizer in the core, which tells the configuration capture that the APB side is or may be in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_req", "u_apb_regs.apb_quiet", "u_apb_regs.status_ack"]
reason = "request toggle, quiet flag and status acknowledge from the APB domain, each into a two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.config_ack", "u_config_sync.config_frozen", "u_config_sync.status_req"]
reason = "configuration acknowledge, freeze flag and status toggle from the core, each into a two-flop synchronizer in the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.config_hold"]
reason = "SPILL_BASE is held in the APB domain and captured by the core when it leaves reset or while the synchronized request toggle differs from the acknowledge, both only once the synchronized APB reset pin and quiet flag show that the APB side has been through its reset"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.status_ray"]
reason = "the first overflowing ray is held in the core and captured in the APB domain only when the synchronized status toggle changes"
