# ============================================================================
# node_cache_eco.limits.toml : west-edge port budgets of the ECO revision
# ============================================================================

kind = "block"
kit  = "asap7"

# The first entry that matches a port binds, so this file is included ahead
# of the top's own limits, whose base budgets it replaces for these ports.
[[timing.port]]
name      = ["trv*", "rsp*"]
modes     = ["func"]
input_ns  = [0.0, 0.534]
output_ns = [0.0, 0.480]
