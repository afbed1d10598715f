# ============================================================================
# finish.tcl : timing ECO, fill, final database and views
# ============================================================================

set ::clock_tree_built 1
source $::env(OPTIONS_HOOK)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# A run with VIEW_CORNER set writes that corner's views of the final
# database and nothing else. It loads that corner alone, since with several
# loaded every view takes the slow corner's clock-to-output, and reads the
# constraints without their driving cell, which would count into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set timing_model_view 1
    set corner $::env(VIEW_CORNER)
    set checkpoint 6_final
    source flow/load.tcl
    set views $out_dir/views
    file mkdir $views

    extract_parasitics $extract_option
    write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$level.lef

        # Pin order, along the edge
        set order [open $views/${level}_pins.txt w]
        puts $order [format "%-24s %-6s %-5s %10s %10s" port dir layer x_um y_um]
        set rows {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
                        [[$box getTechLayer] getName] \
                        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
                }
            }
        }
        foreach row [lsort -real -index 3 [lsort -real -index 4 $rows]] {
            puts $order [format "%-24s %-6s %-5s %10.3f %10.3f" {*}$row]
        }
        close $order
    }
    exit
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set checkpoint 5_route
source flow/load.tcl
source flow/settings_backend_$level.tcl
set reports $out_dir/reports

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# Slew and load are repaired first on extracted routes, then the last
# timing misses by the layout tool's own repair, which reroutes what it
# changes. A check route after it routes the new nets and restores the
# patches that extraction drops from the wires it did not touch. The mode
# inputs are held constant by the constraints, so the timer gives their
# trees no slew, and an x1 inverter in ray_state's scan_en tree drove ten
# loads at 333 ps against the 320 ps limit. Their case analysis is lifted
# for this repair and the constraints are read again after it.
extract_parasitics $extract_option
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin $case_ports_option
read_sdc $::env(SDC)
detailed_placement
global_route -end_incremental

if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}
detailed_route -output_drc $reports/eco_drc.rpt $route_time_option $route_time_limit -verbose 1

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
extract_parasitics $extract_option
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
