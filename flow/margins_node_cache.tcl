# ============================================================================
# margins_node_cache.tcl : flow-only margins on the top's constraints
# ============================================================================

# Read after the constraints in each stage that repairs timing. Each margin
# only tightens a budget of the constraints for the layout tool's repair;
# sign-off reads the constraints as they are.

# Flat timing of r15e read the path from bank 3 to scan_out[18] at -18.5 ps
# in the functional mode, 29.6 ps worse than the top did on the partitions'
# views: flat, the register at the mean arrival that the port budget refers
# to sits 56.7 ps earlier in the tree than the bank's launching register.
# The core chains' scan outputs are held tighter by that much and some,
# so that repair leaves room for the flat reading.
set_output_delay {*}[at_mean_arrival clk] -max [expr {480 + $scan_out_margin}] \
    [get_ports -filter {name != scan_out[4]} scan_out*]
