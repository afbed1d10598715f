# ============================================================================
# route.tcl : global route, repair, detailed route and antennas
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
source $::env(OPTIONS_HOOK)
set reports $out_dir/reports

set_routing_layers -signal $route_layers -clock $clock_layers
dict for {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# Strap ends at the pin edge
# ----------------------------------------------------------------------------
# The grid's vertical straps run on to the die edge, where the ports sit on
# the same layer, and each port within a spacing of a strap's end broke the
# end-of-line rules that the router cannot mend (154 markers in ray_state).
# The straps are cut back to just past the core, which keeps every via to
# the rails and the M6 straps.
set core [$block getCoreArea]
set top    [expr {[$core yMax] + [dbu $strap_overhang]}]
set bottom [expr {[$core yMin] - [dbu $strap_overhang]}]
set cut 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_layers} continue
            if {[$box yMax] <= $top && [$box yMin] >= $bottom} continue
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            lassign [list [$box xMin] [expr {max([$box yMin], $bottom)}] \
                          [$box xMax] [expr {min([$box yMax], $top)}]] x0 y0 x1 y1
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
            incr cut
        }
    }
}

# Where the straps met the die edge the grid also drew supply port shapes
# on M5, which would now stand alone among the signal ports. The supply
# ports of a partition are its M6 straps, so those shapes are removed.
set dropped 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $pin_layers} continue
            if {[$box yMax] <= $top && [$box yMin] >= $bottom} continue
            odb::dbBox_destroy $box
            incr dropped
        }
    }
}
puts "route: $cut straps cut back to the core, $dropped supply port shapes removed"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router accepts overflow where the tracks are free but the adjusted
# capacity is full, so the stage counts the congested edges itself and
# stops on any, before and after repair.
proc route_globally {report} {
    file delete -force $report
    global_route -congestion_iterations $::route_rounds -congestion_report_file $report -verbose
    set overflow 0
    if {[file exists $report]} {
        set congestion [open $report]
        set overflow [regexp -all {violation type} [read $congestion]]
        close $congestion
    }
    if {$overflow} {
        error "route: $overflow gcell edges overflow at global route"
    }
}

route_globally $reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup is repaired only where it fails, and hold only at ends under the
# margin. On ray_state, which met setup at global route, the repair still
# resized 4,573 cells for margin, and those cells and 560 hold buffers
# pushed one more wire through the mouth of the stack channel.
# The whole design is routed again after repair, since an incremental
# route of the changed nets left that edge over too.
repair_design -slew_margin $slew_margin
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin $hold_missed_option
detailed_placement
route_globally $reports/congestion_repaired.rpt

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
set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations \
    $route_time_option $route_time_limit -verbose 1]
detailed_route {*}$route_args

# ASAP7 states no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $reports/antennas.rpt]} {
    repair_antennas
    detailed_route {*}$route_args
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
