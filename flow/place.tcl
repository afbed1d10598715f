# ============================================================================
# place.tcl : repair, legal placement and setup repair at the slow corner
# ============================================================================

set checkpoint 2_gpl
source flow/load.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Repair aims some inputs later than their budget, where the top's share of
# their loop is the tighter one. The reports below time the constraints as
# written.
estimate_parasitics -placement
dict for {ports delay} $repair_input_delays {
    set_input_delay -max $delay -clock clk [get_ports $ports]
}
repair_timing -setup
if {[dict size $repair_input_delays]} {
    read_sdc $::env(SDC)
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
set reports $out_dir/reports
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -fields {slew cap fanout} > $reports/place_register_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Threshold mix of the logic cells (taps and macros left out)
set mix {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr mix $vt
}
set logic [tcl::mathop::+ {*}[dict values $mix]]
dict for {vt count} $mix {
    puts [format "threshold %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $logic}]]
}

# The layout tool's own reports, failing paths and a trial global route
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}

write_db      $out_dir/3_place.odb
write_def     $out_dir/3_place.def
write_verilog $out_dir/3_place.v
