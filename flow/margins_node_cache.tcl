# ============================================================================
# margins_node_cache.tcl : flow-only margins on the top's constraints
# ============================================================================

# Read after the constraints in each stage that repairs timing. Each margin
# only tightens a budget of the constraints for the layout tool's repair;
# sign-off reads the constraints as they are.

# The ECO revision keeps the base's west-edge paths, so the base is repaired
# to the ECO's tighter west-edge budgets (534 ps in, 480 ps out). The hold
# margins below are set after them, since these budgets reset -min to 0.
source constraints/node_cache_eco_budget.sdc

# Flat timing of r15e read the path from bank 3 to scan_out[18] at -18.5 ps
# in the functional mode, 29.6 ps worse than the top did on the partitions'
# views: flat, the register at the mean arrival that the port budget refers
# to sits 56.7 ps earlier in the tree than the bank's launching register.
# The core chains' scan outputs are held tighter by that much and some,
# so that repair leaves room for the flat reading.
set_output_delay {*}[at_mean_arrival clk] -max [expr {480 + $scan_out_margin}] \
    [get_ports -filter {name != scan_out[4]} scan_out*]

# Flat timing of r16a read hold at FF from 27 core inputs (25 l2fill_data
# bits, scan_in[3], rsp0_credit) down to -10.9 ps, where the flow read at
# least +10.9 ps: flat, the register at the mean arrival sits 22 ps earlier
# than on the partitions' views, and registers near the ports arrive later
# than the mean. The core inputs' hold budget is held tighter by more than
# that gap, so that hold repair leaves room for the flat reading.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] \
    [get_ports -filter "direction == input" {trv0_* trv1_* rsp0_* rsp1_* l2req_* l2fill_*}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] \
    [get_ports -filter {name != scan_in[4]} scan_in*]
