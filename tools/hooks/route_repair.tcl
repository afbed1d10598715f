# ============================================================================
# route_repair.tcl : the layout tool's repair on extracted routes
# ============================================================================

# Each round extracts, repairs setup and hold, routes what changed and
# undoes a round that loses. A narrow miss also takes rounds that gain
# little, and the clocks of late registers may move. Slew and load are
# repaired too where the level's settings ask for it.
repair_routed_timing \
    -more_rounds \
    -all_gains \
    -setup_margin $routed_setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args   [list -droute_time_limit $route_time_limit] \
    {*}[expr {$routed_design_repair ? {} : {-skip_design}}]
