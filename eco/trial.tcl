# ============================================================================
# trial.tcl : fill pin move on a copy of the routed top
# ============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set ::clock_tree_built 1
set checkpoint 6_final
source flow/load.tcl
source flow/settings_backend_$level.tcl

set trial_dir $::env(ECO_OUT)
set reports $trial_dir/reports
file mkdir $reports
set summary [open $reports/trial_summary.txt w]

set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc note {text} {
    puts "trial: $text"
    puts $::summary $text
    flush $::summary
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Worst slack of one port group, with its endpoint
proc worst_slack {ports side {delay max}} {
    set paths [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    set worst [lindex $paths 0]
    format "%.1f ps at %s" [sta::time_sta_ui [$worst slack]] [get_full_name [[$worst vertex] pin]]
}

proc report_port_slacks {stage} {
    set fill_in  [get_ports -filter "direction == input"  l2fill_*]
    set fill_out [get_ports -filter "direction == output" l2fill_*]
    set west_in  [get_ports -filter "direction == input"  {trv0_* trv1_* rsp0_* rsp1_*}]
    set west_out [get_ports -filter "direction == output" {trv0_* trv1_* rsp0_* rsp1_*}]
    note "$stage: fill in,  480 ps: [worst_slack $fill_in -from]"
    note "$stage: fill out, 480 ps: [worst_slack $fill_out -to]"
    note "$stage: fill in,  hold:   [worst_slack $fill_in -from min]"
    note "$stage: west in,  534 ps: [worst_slack $west_in -from]"
    note "$stage: west out, 480 ps: [worst_slack $west_out -to]"
    note "$stage: design setup: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    report_checks -from $fill_in -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        > $::reports/${stage}_fill_setup.rpt
    report_checks -from $fill_in -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} \
        > $::reports/${stage}_fill_hold.rpt
    report_checks -from $west_in -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        > $::reports/${stage}_west_setup.rpt
}

# Routing demand of each region, per layer, from the global router's
# guides: the guide length along the layer's direction against the track
# length that the supply wires leave free
proc report_region_usage {stage regions} {
    set block [ord::get_db_block]
    set layers {}
    foreach layer_name {M4 M5 M6 M7} {
        lappend layers [[ord::get_db_tech] findLayer $layer_name]
    }
    set capacity {}
    set demand {}
    foreach {name region} $regions {
        lassign $region x_low y_low x_high y_high
        foreach layer $layers {
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            set along [expr {$horizontal ? $x_high - $x_low : $y_high - $y_low}]
            set across [expr {$horizontal ? $y_high - $y_low : $x_high - $x_low}]
            dict set capacity $name $layer [expr {double($along) * $across / [$layer getPitch]}]
            dict set demand $name $layer 0.0
        }
    }

    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {$layer ni $layers} continue
                set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                foreach {name region} $regions {
                    set clip [clip_box $box $region]
                    if {$clip eq ""} continue
                    lassign $clip left bottom right top
                    set length [expr {$horizontal ? $right - $left : $top - $bottom}]
                    set width [expr {$horizontal ? $top - $bottom : $right - $left}]
                    set pitch [$layer getPitch]
                    dict set capacity $name $layer [expr {[dict get $capacity $name $layer] - \
                        $length * ($width + $pitch) / double($pitch)}]
                }
            }
        }
    }

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {$layer ni $layers} continue
            set box [$guide getBox]
            foreach {name region} $regions {
                set clip [clip_box $box $region]
                if {$clip eq ""} continue
                lassign $clip left bottom right top
                set length [expr {[$layer getDirection] eq "HORIZONTAL" ? $right - $left : $top - $bottom}]
                dict set demand $name $layer [expr {[dict get $demand $name $layer] + $length}]
            }
        }
    }

    foreach {name region} $regions {
        foreach layer $layers {
            set used [dict get $demand $name $layer]
            set free [dict get $capacity $name $layer]
            note [format "%s: %-8s %s guides %8.0f um of %8.0f um free track, %5.1f%%" $stage $name \
                [$layer getName] [microns $used] [microns $free] [expr {100.0 * $used / max($free, 1.0)}]]
        }
    }
}

proc clip_box {box region} {
    lassign $region x_low y_low x_high y_high
    set left   [expr {max([$box xMin], $x_low)}]
    set right  [expr {min([$box xMax], $x_high)}]
    set bottom [expr {max([$box yMin], $y_low)}]
    set top    [expr {min([$box yMax], $y_high)}]
    if {$left >= $right || $bottom >= $top} {
        return ""
    }
    list $left $bottom $right $top
}

# Congestion report lines whose box lies in a region
proc count_overflow {report region} {
    lassign $region x_low y_low x_high y_high
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> left bottom right top]} {
            if {[dbu $right] > $x_low && [dbu $left] < $x_high && [dbu $top] > $y_low && [dbu $bottom] < $y_high} {
                incr count
            }
        }
    }
    close $file
    return $count
}

# ----------------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------------
# Fill cells would stand in the way of moved and new buffers.
remove_fillers
source eco/fill_window.tcl
note "base: [dict size $base_places] instances without physical-only cells"
note "window: x [microns $edge_x] um, y [microns $corner_y] to [microns $window_top] um\
    ([format %.2f [microns [expr {$window_top - $corner_y}]]] um)"
note "pins: [llength $fill_ports] fill ports, [llength $slots] slots on every second track"

# The global router skips nets that have wires and counts no track that
# they take, so every signal wire of the copy goes, and the whole top is
# routed globally again. Before and after are then both read from global
# routes.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
note "base: wires of $destroyed nets taken off the copy"
global_route -congestion_report_file $reports/congestion_base.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_port_slacks base

# Regions whose routing is judged: the window's corner of the spine, the
# junction between the partitions and the stem below it
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set partition_boxes [$inst getName] [$inst getBBox]
    }
}
set west_box [dict get $partition_boxes u_ray_state]
set east_box [dict get $partition_boxes u_bank2]
set regions [list \
    window   [list [expr {$edge_x - [dbu 20]}] [expr {$corner_y - [dbu 5]}] $edge_x $window_top] \
    junction [list [$west_box xMax] [$east_box yMax] [$east_box xMin] $corner_y] \
    stem     [list [$west_box xMax] [$east_box yMin] [$east_box xMin] [$east_box yMax]]]
report_region_usage base $regions
foreach {name region} $regions {
    note "base: $name [count_overflow $reports/congestion_base.rpt $region] gcell edges over capacity"
}

# ----------------------------------------------------------------------------
# Pin move and repeaters
# ----------------------------------------------------------------------------
global_route -start_incremental
source eco/fill_move.tcl
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
note "chains: [llength $moved_cells] buffers moved and [llength $added_cells] added along the fill nets"

estimate_parasitics -global_routing
report_port_slacks repeaters

# ----------------------------------------------------------------------------
# Sizing on the fill nets
# ----------------------------------------------------------------------------
# Only the buffers on the fill nets may change size or threshold. Every
# other instance, the fill input register and the clock tree among them,
# is held, and no buffer is added or taken out.
set held_cells [lmap cell [get_cells *] {
    expr {[dict exists $fill_buffers [get_full_name $cell]] ? [continue] : $cell}
}]
set_dont_touch $held_cells
foreach name [dict keys $fill_buffers] {
    [$block findInst $name] setDoNotTouch 0
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap} -skip_cell_moves
unset_dont_touch $held_cells
foreach inst $base_held {
    $inst setDoNotTouch 1
}
legalize_changed
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ----------------------------------------------------------------------------
# ECO figures
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_port_slacks eco
report_region_usage eco $regions
foreach {name region} $regions {
    note "eco: $name [count_overflow $reports/congestion_eco.rpt $region] gcell edges over capacity"
}

# Pins and tracks in the window
set span_low ""
set span_high ""
foreach layer_name $west_layers {
    set count 0
    foreach name $fill_ports {
        lassign [dict get $new_pins $name] pin_layer y
        if {$pin_layer ne $layer_name} continue
        incr count
        set span_low [expr {$span_low eq "" ? $y : min($span_low, $y)}]
        set span_high [expr {$span_high eq "" ? $y : max($span_high, $y)}]
    }
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    set tracks [expr {($window_top - $corner_y) / $pitch}]
    note [format "pins: %s %d pins on %d tracks of the window, %.1f%%" $layer_name $count $tracks \
        [expr {100.0 * $count / $tracks}]]
}
set span [microns [expr {$span_high - $span_low}]]
note [format "pins: span y %.3f to %.3f um, %.1f pins per um of span, %.1f per um of window" \
    [microns $span_low] [microns $span_high] [expr {[llength $fill_ports] / $span}] \
    [expr {[llength $fill_ports] / [microns [expr {$window_top - $corner_y}]]}]]

# Instances added, moved, resized and removed against the base
set added 0
set moved 0
set resized 0
set resized_elsewhere 0
set clock_changes 0
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $physical_only $master]} continue
    if {![dict exists $base_places $name]} {
        incr added
        continue
    }
    dict set seen $name 1
    lassign [dict get $base_places $name] base_master base_x base_y base_orient
    set clock_cell [dict exists $clock_cells $name]
    if {$master ne $base_master} {
        incr resized
        incr clock_changes $clock_cell
        if {![dict exists $fill_buffers $name]} {
            incr resized_elsewhere
        }
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $base_x $base_y $base_orient]} {
        incr moved
        incr clock_changes $clock_cell
    }
}
set removed [expr {[dict size $base_places] - [dict size $seen]}]
set count [dict size $base_places]
note [format "changes: %d added, %d moved, %d resized, %d removed of %d, %.2f%% added or moved" \
    $added $moved $resized $removed $count [expr {100.0 * ($added + $moved) / $count}]]
note "changes: $clock_changes clock tree cells moved or resized, $resized_elsewhere resized off the fill nets"

# Fill buffers by name, for the layout picture
set file [open $reports/fill_buffers.txt w]
puts $file [join [lsort [dict keys $fill_buffers]] "\n"]
close $file

write_db $trial_dir/trial.odb
write_def $trial_dir/trial.def
close $summary
