# ============================================================================
# cts_node_cache.tcl : top clock trunk, leaf trees and repair
# ============================================================================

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
set db [ord::get_db]

set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between each port and whatever it meets: a gate,
# a register or a partition's pin. Every port that meets anything but a
# buffer gets one, placed at its pin, ahead of the tree so that repair
# takes in its delay. The clocks are left to the tree, and scan_en to the
# tree that the repair below builds for it; it is a constant in both modes.
#
# In r15e the buffers came from a plain insert_buffer on the port's net:
# that left an output's other loads (the read-data registers' hold muxes)
# on the port's net, and later repairs took 10 input buffers out again, so
# 17 ports met logic at sign-off. In r16b the 82 ports that met gates had
# their buffers, and 7 that met a register or a partition's pin directly
# still failed. Here the port's net keeps only the port and the buffer,
# every other pin moves to a net of its own, and the buffers are held
# against removal and resizing.
set gate_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {clk apb_pclk scan_en}} continue
    foreach net [get_nets -quiet -of_objects $port] {
        foreach pin [get_pins -quiet -of_objects $net] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} continue
            if {[[$inst getMaster] isBlock] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend gate_ports [get_full_name $port]
                break
            }
        }
    }
}
set gate_ports [lsort -unique $gate_ports]
set buffer_master [$db findMaster $port_buffer]
set core [$block getCoreArea]
set port_buffers {}
set index 0
foreach name $gate_ports {
    set bterm [$block findBTerm $name]
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block port_net_$index]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$index]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }
    # At the pin, pulled inside the core; the legalizer takes it from there.
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers port_buffer_$index
    incr index
}
global_connect
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $gate_ports] ports buffered"
detailed_placement

# ----------------------------------------------------------------------------
# Partition clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would hang the partitions on a macro tree of their own,
# balanced apart from the top's registers. Their clock pins are taken off
# the clock net here and fed by the trunk below once the leaf trees stand.
set clock_net [$block findNet clk]
set partition_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend partition_pins $iterm
}
puts "cts: [llength $partition_pins] partition clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list                     $clock_buffer \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    $cts_skew_option              $clock_max_skew
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# Each partition gets a chain of its own from the clock port: a head buffer
# at the port, repeaters every trunk_step um along the spine and a tap
# beside the clock pin. The chains run parallel, so each can be delayed on
# its own when the leaves are balanced below.
proc center_of {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Puts count buffers in front of a load pin, on the load's side of its net
proc insert_delay {load prefix count} {
    global trunk_delay_buffer block
    set net [$load getNet]
    lassign [center_of [$load getBBox]] x y
    $load disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_delay_[incr ::delay_serial]
        set buffer [add_buffer $trunk_delay_buffer $name $x $y]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $load connect $net
}
set delay_serial 0

set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
lassign [center_of $port_box] port_x port_y

set trunk_heads {}
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [center_of [$iterm getBBox]] pin_x pin_y
    set into_spine [expr {$pin_y > $port_y ? -3.0 : 3.0}]
    set tap_y [expr {$pin_y + $into_spine}]
    set length [expr {abs($pin_x - $port_x) + abs($tap_y - $port_y)}]
    set segments [expr {max(1, int(ceil($length / $trunk_step)))}]

    set net $clock_net
    for {set index 0} {$index <= $segments} {incr index} {
        set distance [expr {$length * $index / $segments}]
        set along [expr {min($distance, abs($pin_x - $port_x))}]
        set x [expr {$port_x + ($pin_x > $port_x ? $along : -$along)}]
        set down [expr {max(0.0, $distance - abs($pin_x - $port_x))}]
        set y [expr {$port_y + ($tap_y > $port_y ? $down : -$down)}]
        set master [expr {$index == $segments ? $trunk_tap_buffer : $trunk_buffer}]
        set buffer [add_buffer $master clk_trunk_${name}_$index $x $y]
        [$buffer findITerm A] connect $net
        if {$index == 0} {
            dict set trunk_heads $name [$buffer findITerm A]
        }
        # A net named like its buffer has its parasitic nodes read as the
        # buffer's pins, and those nets lose their parasitics.
        set net [odb::dbNet_create $block clk_trunk_${name}_${index}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    puts [format "cts: trunk to %s, %.0f um in %d segments" $name $length $segments]
}
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance against the partitions
# ----------------------------------------------------------------------------
# A partition's registers see its pin arrival plus the latency of its own
# tree, which its timing view gives as max_clock_tree_path on the clock
# pin, read at the slew that the tap gives. The top's registers and the partitions' are brought to one mean at
# the slow corner: the leaf trees are delayed first if any chain is too
# slow to meet them, then each chain is padded up to its mark.
proc view_latency {master {corner slow}} {
    global view_latencies trunk_view_slew
    if {[dict exists $view_latencies $master $corner]} {
        return [dict get $view_latencies $master $corner]
    }
    set latency 0.0
    foreach lib $::env([string toupper $corner]_LIBS) {
        if {[file tail $lib] ne "${master}_$corner.lib"} continue
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} \
                $text -> template values]} break
        set values [split $values ,]
        if {$template eq "scalar"} {
            set latency [lindex $values 0]
            break
        }
        set at [string first "lu_table_template($template)" $text]
        regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> slews
        set slews [split $slews ,]
        set latency [lindex $values end]
        for {set index 1} {$index < [llength $slews]} {incr index} {
            set high [lindex $slews $index]
            if {$trunk_view_slew > $high} continue
            set low [lindex $slews $index-1]
            set share [expr {($trunk_view_slew - $low) / ($high - $low)}]
            set latency [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
            break
        }
    }
    dict set view_latencies $master $corner $latency
    return $latency
}
set view_latencies {}

proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc register_mean {corner} {
    set times [dict values [dict get [::clock_arrival::sinks clk] $corner]]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Pin arrival less its mark, for each partition
proc partition_errors {mean} {
    set errors {}
    foreach iterm $::partition_pins {
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/clk]
        set mark [expr {$mean - [view_latency [[$inst getMaster] getName]]}]
        dict set errors [$inst getName] [expr {[arrival $pin slow] - $mark}]
    }
    return $errors
}

set leaf_loads {}
foreach iterm [$clock_net getITerms] {
    if {![string match clk_trunk_* [[$iterm getInst] getName]]} {
        lappend leaf_loads $iterm
    }
}

set probe [lindex [dict values $trunk_heads] 0]
set before [arrival [get_pins [[$probe getInst] getName]/Y] slow]
insert_delay $probe probe 1
estimate_parasitics -placement
set step [expr {[arrival [get_pins [[$probe getInst] getName]/Y] slow] - $before}]
puts [format "cts: one delay buffer adds %.1f ps" $step]

set late [tcl::mathfunc::max {*}[dict values [partition_errors [register_mean slow]]]]
if {$late > $trunk_tolerance} {
    set count [expr {int(ceil($late / $step))}]
    foreach load $leaf_loads {
        insert_delay $load leaf $count
    }
    estimate_parasitics -placement
    puts "cts: leaf trees delayed by $count buffers"
}

set mean [register_mean slow]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {name error} [partition_errors $mean] {
        set count [expr {int(round(-$error / $step))}]
        if {$count > 0} {
            insert_delay [dict get $trunk_heads $name] [string map {. _} $name] $count
            set changed 1
        }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

# What is left, within half a step, is trimmed by the strength of each
# chain's head buffer, which drives the chain's first segment.
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set head [[dict get $trunk_heads $name] getInst]
    set best [[$head getMaster] getName]
    set best_error [expr {abs([dict get [partition_errors $mean] $name])}]
    foreach master $trunk_trim_buffers {
        $head swapMaster [$db findMaster $master]
        set error [expr {abs([dict get [partition_errors $mean] $name])}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $head swapMaster [$db findMaster $best]
    puts [format "cts: head of the trunk to %s is %s, %.1f ps from its mark" $name $best $best_error]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets now refer to the register nearest the mean arrival.
read_sdc $::env(SDC)
source flow/margins_node_cache.tcl

# ----------------------------------------------------------------------------
# Tree as built
# ----------------------------------------------------------------------------
# Insertion and spread of the top's registers at each corner, those on port
# paths against the mean, and each partition's pin with its own latency.
proc report_clock_arrivals {title} {
    set inputs [get_ports -filter "direction == input && name != clk && name != apb_pclk && name !~ scan_*"]
    set port_registers [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set port_names [lsort -unique [lmap cell $port_registers {get_full_name $cell}]]
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offsets {}
        dict for {pin time} $pins {
            if {[lsearch -sorted $port_names [get_full_name [get_cells -of_objects $pin]]] >= 0} {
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
        foreach iterm $::partition_pins {
            set inst [$iterm getInst]
            set time [arrival [get_pins [$inst getName]/clk] $corner]
            set latency [view_latency [[$inst getMaster] getName] $corner]
            puts [format "%s %-4s partition %-12s pin %6.1f ps, own tree %6.1f, registers %+6.1f from the mean" \
                $title $corner [$inst getName] $time $latency [expr {$time + $latency - $mean}]]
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
# The mode inputs are held constant by the constraints, so the timer gives
# their trees no slew, and scan_en leaves reached 335 ps after routing
# against the 320 ps limit. Their case analysis is lifted for the electrical
# repair, which keeps a margin for what routing adds, and the constraints are
# read again after it. The repair on extracted routes cannot do this at the
# top, where it also buffers thousands of nets over the partitions.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin $case_ports_option

# The scan_en tree spreads each leaf over a hundred microns, and its routed
# wires came out half again as long as estimated (a BUFx8 leaf with 33
# loads and 271 um read 373 ps). Its nets alone are repaired again with
# shorter wires and a wider margin, every other net being held.
set enable_nets {}
set pending [get_nets -of_objects [get_ports scan_en]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend enable_nets [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend pending {*}[get_nets -quiet -of_objects $output]
        }
    }
}
set held [lmap net [get_nets *] {
    expr {[get_full_name $net] in $enable_nets ? [continue] : $net}
}]
puts "scan_en tree: [llength $enable_nets] nets, [llength $held] held"
set_dont_touch $held
repair_design -slew_margin $enable_slew_margin -max_wire_length $enable_wire_length $case_ports_option
unset_dont_touch $held
read_sdc $::env(SDC)
source flow/margins_node_cache.tcl
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_macros
check_supplies

# Inputs that load nothing (apb_paddr[1:0], the byte address within a word)
# read as unconstrained endpoints once the port delays refer to a register's
# clock pin. Those may stand, and any other item stops the stage.
set unloaded [lmap port [all_inputs] {
    expr {[llength [[[sta::sta_to_db_port $port] getNet] getITerms]] ? [continue] : [get_full_name $port]}
}]
if {[catch {check_constraints} message]} {
    if {![regexp {: (\d+) items} $message -> count] || $count != [llength $unloaded]} {
        error $message
    }
    puts "check_constraints: only the unloaded inputs $unloaded"
}

estimate_parasitics -placement
report_clock_arrivals repaired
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
