# ============================================================================
# finish.tcl : fill, final database and extracted timing
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set ::clock_tree_built 1
set checkpoint 5_route
source flow/load.tcl
source flow/settings_backend_$level.tcl
set reports $out_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires on M1.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db      $out_dir/6_final.odb
write_def     $out_dir/final.def
write_verilog $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
report_clock_latency
report_clock_skew -corner slow
report_clock_skew -corner fast -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
