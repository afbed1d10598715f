# ============================================================================
# route_node_cache.tcl : top global route, repair and detailed route
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set ::clock_tree_built 1
set checkpoint 4_cts
source flow/load.tcl
source flow/settings_backend_$level.tcl
source flow/margins_node_cache.tcl
set reports $out_dir/reports

set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Any overflow stops the stage here, with the congestion map written.
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
source $::env(AIM_HOOK)

# The electrical repair is left to the tree stage. On global routes it takes
# every net that runs into or over a partition for one that needs sharper
# edges, and put 47,000 buffers into 43,600 nets of the top, which no limit
# asks for.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/grt_hold.rpt

write_db $out_dir/5_1_grt.odb

# Detailed routing starts only from timing within reach of an ECO.
set setup_worst [sta::worst_slack_cmd max]
if {$setup_worst < -$route_setup_reach} {
    error "route: setup misses by [format %.1f [expr {-$setup_worst}]] ps at global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# The partitions' abstracts carry no antenna values, so only the top's own
# nets are judged here.
if {[check_antennas -report_file $reports/antennas.rpt]} {
    repair_antennas
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $reports/antennas.rpt
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose
check_supplies
report_design_area

write_db  $out_dir/5_route.odb
write_def $out_dir/5_route.def
