# ============================================================================
# fill_move.tcl : fill pins onto the window, fill buffers along the path
# ============================================================================

# Runs inside an incremental session of the global router, after
# fill_window.tcl.

# ----------------------------------------------------------------------------
# Route points and legalization
# ----------------------------------------------------------------------------
# Point at a distance along a route of horizontal and vertical segments
proc along_route {points distance} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set share [expr {$length ? double($distance) / $length : 0.0}]
            return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
        }
        set distance [expr {$distance - $length}]
    }
    lindex $points end
}

proc route_length {points} {
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

# Legalizes moved, resized and new cells, every other cell being locked
proc legalize_changed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $::base_places $name]} continue
        lassign [dict get $::base_places $name] master x y
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Pin move
# ----------------------------------------------------------------------------
set new_pins {}
foreach name $fill_ports slot $chosen {
    lassign $slot y layer_name width
    place_pin -pin_name $name -layer $layer_name -location [list $pin_x [microns $y]] \
        -pin_size [list $pin_length $width]
    dict set new_pins $name [list $layer_name $y]
}

# ----------------------------------------------------------------------------
# Repeaters along the fill nets
# ----------------------------------------------------------------------------
# Each path runs west from the window, down the junction and across to its
# register. The legs down the junction are spread over its width in the
# order of the registers, since legs at the registers' own x crowded the
# stem's mouth at the corner of ray_state beyond what the router could
# finish. Each path is cut into equal stages of at most stage_length, with
# one buffer at the start of each. An input's whole
# chain, hold buffers included, spreads along the path, the first buffer
# beside the pin, since the hold buffers' delay at the register would take
# the time that the longer path needs. A chain shorter than its stages
# gets new buffers behind its first one. The ready output gets new
# buffers, the last beside the pin, and its driver stays at the register.
set stage_length [dbu 40]
set repeater BUFx4_ASAP7_75t_R
set half_row [dbu 0.135]
set moved_cells {}
set added_cells {}

# The port buffers are held against repair in the base and are freed for
# the move, then held again.
foreach inst $base_held {
    $inst setDoNotTouch 0
}

set leg_low [expr {$junction_west + [dbu 2]}]
set leg_high [expr {$edge_x - [dbu $core_margin] - [dbu 2]}]
set by_register [lsort -integer -index 1 [lmap name $fill_ports {list $name [lindex [dict get $chains $name end] 0]}]]
set legs {}
set index 0
foreach pair $by_register {
    dict set legs [lindex $pair 0] [expr {$leg_low + ($leg_high - $leg_low) * (2 * $index + 1) / (2 * [llength $fill_ports])}]
    incr index
}

foreach name $fill_ports {
    set bterm [$block findBTerm $name]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set chain [dict get $chains $name chain]
    set start [list [expr {$edge_x - [dbu $core_margin] - [dbu 1]}] [lindex [dict get $new_pins $name] 1]]
    set end [dict get $chains $name end]
    set leg [dict get $legs $name]
    set route [list $start [list $leg [lindex $start 1]] [list $leg [lindex $end 1]] $end]
    set length [route_length $route]
    set stages [expr {max(1, int(ceil(double($length) / $stage_length)))}]
    if {$input} {
        set stages [expr {max($stages, [llength $chain])}]
    }

    set missing [expr {$input ? $stages - [llength $chain] : $stages}]
    for {set index 0} {$index < $missing} {incr index} {
        if {$input && [llength $chain]} {
            set net [[[lindex $chain 0] findITerm Y] getNet]
        } else {
            set net [$bterm getNet]
        }
        set buffer [insert_buffer -buffer_cell $repeater -net [get_nets [$net getName]] \
            -buffer_name eco_fill_buffer -net_name eco_fill_net]
        set inst [$block findInst [get_full_name $buffer]]
        lappend added_cells $inst
        dict set chains $name nets [concat [dict get $chains $name nets] \
            [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]]
    }

    # Buffers in order from the pin
    set placed {}
    if {$input} {
        set net [$bterm getNet]
        while {[llength $placed] < $stages} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set inst [[lindex $loads 0] getInst]
            if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
            lappend placed $inst
            set net [[$inst findITerm Y] getNet]
        }
    } else {
        set net [$bterm getNet]
        while {[llength $placed] < $stages} {
            set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            set inst [[lindex $drivers 0] getInst]
            lappend placed $inst
            set net [[$inst findITerm A] getNet]
        }
    }

    set index 0
    foreach inst $placed {
        lassign [along_route $route [expr {$length * $index / $stages}]] x y
        $inst setLocation $x [expr {$y - $half_row}]
        if {$inst ni $added_cells} {
            lappend moved_cells $inst
        }
        incr index
    }
}
foreach inst $base_held {
    $inst setDoNotTouch 1
}
puts "fill_move: [llength $moved_cells] buffers moved and [llength $added_cells] added along the fill nets"
legalize_changed

# ----------------------------------------------------------------------------
# Fill buffers
# ----------------------------------------------------------------------------
# Every buffer on a fill net, which later repair alone may change
set fill_buffers {}
foreach name $fill_ports {
    foreach net [dict get $chains $name nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                dict set fill_buffers [$inst getName] 1
            }
        }
    }
}
