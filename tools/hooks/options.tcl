# ============================================================================
# options.tcl : options that only the layout tool takes
# ============================================================================

# Bound on the skew that the tree builder may spend on timing
set cts_skew_option    -max_skew

# Wall-clock bound on one detailed route
set route_time_option  -droute_time_limit

# Hold repair of the endpoints that miss, leaving the others as they are
set hold_missed_option -hold_missed_only

# Extraction handed straight to the timer
set extract_option     -for_timing

# Electrical repair of nets under case analysis, such as the mode inputs
set case_ports_option  -case_ports
