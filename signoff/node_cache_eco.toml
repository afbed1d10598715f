# ============================================================================
# node_cache_eco.toml : sign-off of the top level, ECO revision
# ============================================================================
# The ECO's own budgets come first, since the first budget that matches a
# port binds.
include = ["signoff/node_cache_eco.limits.toml", "signoff/node_cache.limits.toml",
           "signoff/node_cache_bumps.toml"]
design  = "design.json"

# The merged GDS of the top holds all five partitions (410 MB).
patience = 2

# Build folders of the base revision and of the ECO
[vars]
base = "build"
eco  = "build/eco"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# The RTL is the base's, so the ECO is proved against the base's synthesis.
[files]
synth = "$base/node_cache/synth/node_cache.v"
def   = "$eco/node_cache/final.def"
gds   = "$eco/node_cache/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Shift mode gives every core port 5 ns at 100 MHz by name, whatever its
# edge, so the base's shift constraints serve the ECO unchanged.
[[mode]]
name = "func"
sdc  = ["eco/node_cache_func.sdc"]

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
# Frozen against the base
# ----------------------------------------------------------------------------
# The ECO moves the fill pins and adds, moves and resizes buffers on the
# fill nets and on the few nets that its new wires push over a slew limit,
# which logic allows. The cells moved and added (about 1,500) and the
# rerouted nets rule out netlist, placement and base_layers. The supply mesh
# on M8 and M9 is never routed by the ECO.
# pin_order is not kept: in the base the fill pins lie between the L2
# request pins on the south edge, so 80 request pins that keep their shape
# and place get a request pin in place of a fill pin as their neighbour
# (the first run of this check on the final base failed on exactly those).
# "pins" holds every other pin to its shape, layer and place, which fixes
# their order along each edge.
[frozen]
start  = "$base/node_cache/final.def"
keep   = ["clock_tree", "logic", "outline", "ports", "pins"]
layers = ["M8", "V8", "M9"]
except = ["l2fill_*"]
reason = "the ECO moves the 266 l2fill_* pins from the south edge to the notch's east-facing inner edge, so their shapes, edge and order change; no other pin moves"

# ----------------------------------------------------------------------------
# Faults special to this design
# ----------------------------------------------------------------------------
# The workload run must fail by itself when the fetch rate falls under 1.7.
# The patch slows the bench's L2 model in that run alone (64 to 80 cycles for
# 16 to 32), which brings the rate to 1.683 per cycle; the other runs pass.
[[fault]]
patch = "tests/cases/faults/slow_l2.patch"
fails = "bench"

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
# The ECO leaves the partitions as the base built them, and the level check
# reads the verdict of each partition's own full run.
[[macro]]
name   = "cache_bank"
lef    = "$base/cache_bank/views/cache_bank.lef"
gds    = "$base/cache_bank/final.gds"
report = "$base/signoff/cache_bank/report.json"
lib    = { slow = "$base/cache_bank/views/cache_bank_slow.lib", typical = "$base/cache_bank/views/cache_bank_typical.lib", fast = "$base/cache_bank/views/cache_bank_fast.lib" }

[[macro]]
name   = "ray_state"
lef    = "$base/ray_state/views/ray_state.lef"
gds    = "$base/ray_state/final.gds"
report = "$base/signoff/ray_state/report.json"
lib    = { slow = "$base/ray_state/views/ray_state_slow.lib", typical = "$base/ray_state/views/ray_state_typical.lib", fast = "$base/ray_state/views/ray_state_fast.lib" }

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
