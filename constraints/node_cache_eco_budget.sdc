# ============================================================================
# node_cache_eco_budget.sdc : west-edge ECO budgets, read after func
# ============================================================================

# ----------------------------------------------------------------------------
# Traversal requests and node responses
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set west_in  [get_ports -filter "direction == input"  {trv0_* trv1_* rsp0_* rsp1_*}]
set west_out [get_ports -filter "direction == output" {trv0_* trv1_* rsp0_* rsp1_*}]
set_input_delay  {*}$core -max 534 $west_in
set_input_delay  {*}$core -min 0   $west_in
set_output_delay {*}$core -max 480 $west_out
set_output_delay {*}$core -min 0   $west_out
