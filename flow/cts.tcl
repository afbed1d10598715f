# ============================================================================
# cts.tcl : clock tree and repair at both corners
# ============================================================================

# Both corners stay loaded from here on, so that setup is repaired at the
# slow corner and hold at the fast one in the same session.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set checkpoint 3_place
source flow/load.tcl
source flow/settings_backend_$level.tcl
source $::env(OPTIONS_HOOK)
set reports $out_dir/reports

set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer at each port that switches, and placement had
# left 74 of the bank's ports on logic gates. Every port but the clock and
# the mode inputs gets one, placed at its pin, ahead of the tree so that
# repair takes in its delay.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Placement sized the gates for the registers that they drive directly,
# up to ICGx8DC, whose enable setup at the slow corner is about 40 ps
# longer than a plain gate's. Behind the tree a gate drives a few buffers,
# and the enables from rsp_take missed by 36 ps on ICGx8DC_L and met on
# ICGx4_SL, so every gate is set to one size before the tree is balanced.
# The tree builder would size them up again, so they are held from here on.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate]
        set_dont_touch [get_cells [$inst getName]]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. Each macro's clock pin is taken off its net
# here and joined again once the register tree stands, so the macro is
# clocked from the clock gate that the register tree feeds. Placement
# leaves that gate near its enable logic, up to 80 um from the pin, and its
# output then drove that wire and the macro's 25 fF pin with a 430 ps slew,
# so the gate is moved beside the pin first and the tree reaches it there.
set macro_clocks {}
set macro_gates {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        lappend macro_clocks $iterm $net
        lappend macro_pins $pin

        set driver [[$net getFirstOutput] getInst]
        if {[llength [$net getITerms]] == 2 && ![[$driver getMaster] isBlock]} {
            set pin_box [$iterm getBBox]
            set gap [dbu [expr {$macro_halo + 0.5}]]
            if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
                set x [expr {[$macro_box xMin] - $gap - [[$driver getMaster] getWidth]}]
            } else {
                set x [expr {[$macro_box xMax] + $gap}]
            }
            $driver setLocation $x [$pin_box yMin]
            $driver setPlacementStatus PLACED
            lappend macro_gates $driver $pin
            puts "cts: [$driver getName] moved beside [$inst getName]"
        }
        $iterm disconnect
    }
}
detailed_placement
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list                     $clock_buffer \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    $cts_skew_option              $clock_max_skew

foreach {iterm net} $macro_clocks {
    $iterm connect $net
}

# Port budgets now refer to the register nearest the mean arrival,
# which the moves of the macros' gates below leave in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# A macro's gate sits at a leaf of the register tree, so the macro would be
# clocked a gate delay (about 70 ps at the slow corner) after the registers,
# and every input into it would need that much more hold on top of the
# macro's own 50 ps. Each gate is fed from its leaf or from the buffer one
# stage up, whichever brings the macro nearer the registers' mean arrival
# less the lead set for the macros. Nets further up span half the die and
# slow down under the extra wire, which moved every register under them
# by up to 28 ps in a trial.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}

proc output_of {inst} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"
}

# Clock pin latencies of the registers alone, by corner
proc register_arrivals {} {
    set macro_names [lmap pin $::macro_pins {get_full_name $pin}]
    set found {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        dict for {pin time} $pins {
            if {[get_full_name $pin] ni $macro_names} {
                dict set found $corner $pin $time
            }
        }
    }
    return $found
}

proc register_mean {corner} {
    set times [dict values [dict get [register_arrivals] $corner]]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

estimate_parasitics -placement
set target [expr {[register_mean slow] - $macro_clock_lead}]
set moves {}
foreach {gate macro_pin} $macro_gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set gate_delay [expr {[clock_arrival $macro_pin slow] - [clock_arrival [get_pins [$gate getName]/CLK] slow]}]
    set best $net
    set best_error inf
    for {set stage 0} {$stage < 2 && [set driver [$net getFirstOutput]] ne "NULL"} {incr stage} {
        set buffer [$driver getInst]
        set error [expr {abs([clock_arrival [output_of $buffer] slow] + $gate_delay - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
        if {[$buffer findITerm A] eq "NULL"} break
        set net [[$buffer findITerm A] getNet]
    }
    lappend moves $clock_pin $best
}
foreach {clock_pin net} $moves {
    unset_dont_touch [get_cells [[$clock_pin getInst] getName]]
    $clock_pin disconnect
    $clock_pin connect $net
    puts "cts: [[$clock_pin getInst] getName] fed from [$net getName]"
}

# Repair would size the gates up again for their loads and bring back the
# long enable setup, so they keep the size set above.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Tree as built
# ----------------------------------------------------------------------------
# Insertion and spread of the registers' clock pins at each corner, and the
# spread of those on port paths around the mean of all.
proc report_clock_arrivals {title} {
    set inputs [get_ports -filter "direction == input && name != clk && name !~ scan_*"]
    set port_registers [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set port_names [lsort -unique [lmap cell $port_registers {get_full_name $cell}]]
    dict for {corner pins} [register_arrivals] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offsets {}
        dict for {pin time} $pins {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[lsearch -sorted $port_names $cell] >= 0} {
                lappend offsets [expr {$time - $mean}]
            }
        }
        puts [format "%s %-4s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" \
            $title $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        if {[llength $offsets]} {
            puts [format "%s %-4s port registers %5d  from the mean %+6.1f to %+6.1f ps" \
                $title $corner [llength $offsets] \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
        foreach pin $::macro_pins {
            set time [clock_arrival $pin $corner]
            puts [format "%s %-4s macro %-40s %6.1f ps, %+6.1f from the mean" $title $corner \
                [get_full_name $pin] $time [expr {$time - $mean}]]
        }
    }
}

report_clock_arrivals tree
report_clock_skew -corner slow
report_clock_skew -corner fast -hold
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_supplies
check_constraints

estimate_parasitics -placement
report_clock_arrivals repaired
report_clock_latency
report_clock_skew -corner slow
report_clock_skew -corner fast -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db  $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
