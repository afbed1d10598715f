# ============================================================================
# eco.tcl : fill pin ECO on the routed top, to a routed database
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
source flow/margins_node_cache.tcl
source $::env(OPTIONS_HOOK)
source flow/limit_nets.tcl

set eco_dir $::env(ECO_OUT)/node_cache
set reports $eco_dir/reports
file mkdir $reports

set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Places and wires
# ----------------------------------------------------------------------------
# Master and place of every instance by name
proc instance_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Every net on a pin of a cell moved, resized or added since the given
# places, and every net given, loses its wire, so that the router takes it
# anew.
proc destroy_changed_wires {places {more_nets {}}} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]} {
            lassign [dict get $places $name] master x y
            if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} continue
        } elseif {[regexp $::physical_only [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net $more_nets {
        dict set nets [$net getName] $net
    }
    set destroyed 0
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: [dict size $nets] nets to route again, $destroyed of them had wires"
}

# ----------------------------------------------------------------------------
# Pin move and repeaters
# ----------------------------------------------------------------------------
remove_fillers
source eco/fill_window.tcl

global_route -start_incremental
source eco/fill_move.tcl
set port_nets [lmap name $fill_ports {[$block findBTerm $name] getNet}]
destroy_changed_wires $base_places $port_nets
global_route -end_incremental -congestion_report_file $reports/congestion_moved.rpt

# ----------------------------------------------------------------------------
# Repair on the fill nets
# ----------------------------------------------------------------------------
# Only the fill nets and their buffers may change. Every other net and
# instance, the fill input register and the clock tree among them, is held.
estimate_parasitics -global_routing
global_route -start_incremental

set free_nets {}
foreach name $fill_ports {
    foreach net [dict get $chains $name nets] {
        dict set free_nets [$net getName] 1
    }
}
set held_nets [lmap net [get_nets *] {
    expr {[dict exists $free_nets [get_full_name $net]] ? [continue] : $net}
}]
set held_cells [lmap cell [get_cells *] {
    expr {[dict exists $fill_buffers [get_full_name $cell]] ? [continue] : $cell}
}]
set_dont_touch $held_nets
set_dont_touch $held_cells
foreach name [dict keys $fill_buffers] {
    [$block findInst $name] setDoNotTouch 0
}

repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap} -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin $hold_missed_option

unset_dont_touch $held_nets
unset_dont_touch $held_cells
foreach inst $base_held {
    $inst setDoNotTouch 1
}
legalize_changed
destroy_changed_wires $base_places $port_nets
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
    $route_time_option $route_time_limit -verbose 1

# The partitions' abstracts carry no antenna values, so only the top's own
# nets are judged here.
if {[check_antennas -report_file $reports/antennas.rpt]} {
    repair_antennas
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
        $route_time_option $route_time_limit -verbose 1
    check_antennas -report_file $reports/antennas.rpt
}

# ----------------------------------------------------------------------------
# Slew and load on extracted routes
# ----------------------------------------------------------------------------
# The new fill wires couple into their neighbours, which can take a net
# that just met its slew limit over it (3 nets by 1.8 ps at most on a
# trial of r17). Those nets alone are repaired, every other net being held,
# and routed again.
# The nets of the mode inputs are checked with their case analysis lifted
# (limit_nets), as sign-off times them, and the constraints are read again
# after the repair.
extract_parasitics $extract_option
set limit_nets [limit_nets]
puts "eco: [llength $limit_nets] nets over a slew or load limit: [lrange $limit_nets 0 9]"
if {[llength $limit_nets]} {
    set routed_places [instance_places]
    global_route -start_incremental
    set held [lmap net [get_nets *] {
        expr {[get_full_name $net] in $limit_nets ? [continue] : $net}
    }]
    set_dont_touch $held
    repair_design -slew_margin $slew_margin $case_ports_option
    unset_dont_touch $held
    legalize_changed
    destroy_changed_wires $routed_places
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
        $route_time_option $route_time_limit -verbose 1
}
read_sdc $::env(SDC)
source flow/margins_node_cache.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, as in the base.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# ECO views
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db      $eco_dir/6_final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics $extract_option
report_clock_skew -corner slow
report_clock_skew -corner fast -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -from [get_ports l2fill_*] -corner slow -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} > $reports/fill_setup.rpt
report_checks -from [get_ports l2fill_*] -corner fast -path_delay min -group_path_count 5 \
    -fields {slew cap fanout} > $reports/fill_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/final_hold.rpt
# The limits are read as sign-off reads them, with the mode inputs' nets
# timed (limit_nets); this is the stage's last report.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
