# ============================================================================
# finish_node_cache.tcl : top fill, final database and extracted timing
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
source flow/margins_node_cache.tcl
source $::env(OPTIONS_HOOK)
source flow/limit_nets.tcl
set reports $out_dir/reports

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# The last setup, hold, slew and load misses are repaired on extracted
# routes by the layout tool's own repair, which reroutes what it changes,
# moves late long nets to faster layers first, and undoes a round that
# loses. A check route after it routes the new nets and restores the
# patches that extraction drops from the wires it did not touch.
extract_parasitics $extract_option

# Slew and load are repaired on the nets that break a limit alone, every
# other net being held, since the repair otherwise also buffers thousands of
# nets over the partitions. Long nets in the crowded spine ran on low layers
# and read up to 358 ps at their loads. The nets of the mode inputs are
# checked and repaired with their case analysis lifted (limit_nets), and the
# constraints are read again after the repair.
set limit_nets [limit_nets]
puts "limits: [llength $limit_nets] nets over a slew or load limit: [lrange $limit_nets 0 9]"
if {[llength $limit_nets]} {
    set held [lmap net [get_nets *] {
        expr {[get_full_name $net] in $limit_nets ? [continue] : $net}
    }]
    set_dont_touch $held
    repair_design -slew_margin $slew_margin $case_ports_option
    unset_dont_touch $held
}
read_sdc $::env(SDC)
source flow/margins_node_cache.tcl

source $::env(ROUTE_HOOK)
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
    $route_time_option $route_time_limit -verbose 1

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
# Bumps
# ----------------------------------------------------------------------------
# VDD and VSS bumps stand in a checkerboard at bump_pitch over the L. Each
# pad feeds the M9 straps of its own net that lie under it, at three points
# along each strap, and the sign-off drop analysis takes these points as its
# sources. The list is written beside the sign-off configuration, which must
# also be read on a clean checkout.
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list \
                [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
}

set half [expr {$bump_pad / 2.0}]
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {($column + 0.5) * $bump_pitch + $half <= $die_width} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch + $half <= $die_height} {incr row} {
        set x [expr {($column + 0.5) * $bump_pitch}]
        set y [expr {($row + 0.5) * $bump_pitch}]
        if {$x + $half > $notch_x && $y + $half > $notch_y} continue
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        dict incr bumps $net_name
        foreach strap [dict get $straps $net_name] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $half - 1.0} continue
            foreach along {-6.0 0.0 6.0} {
                set point_y [expr {$y + $along}]
                if {$point_y >= $low && $point_y <= $high} {
                    dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
        }
    }
}

set bump_file [open $bump_list w]
puts $bump_file "# Bump feed points of the top's grid, written by its finishing stage"
puts $bump_file "\[power\]"
foreach net_name {VDD VSS} {
    puts $bump_file "sources.$net_name = \["
    puts $bump_file "    [join [dict get $sources $net_name] ",\n    "],"
    puts $bump_file "\]"
    puts "bumps: [dict get $bumps $net_name] $net_name bumps, [llength [dict get $sources $net_name]] feed points"
}
close $bump_file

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
# The limits are read as sign-off reads them, with the mode inputs' nets
# timed (limit_nets); this is the stage's last report.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
