# ============================================================================
# fill_window.tcl : window, pin slots and fill chains of the routed top
# ============================================================================

# Queries only: nothing in the design changes here.
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base instances
# ----------------------------------------------------------------------------
# Without physical-only cells, with the held ones and the clock tree apart
set physical_only {^(FILLER|TAPCELL|DECAP|ENDCAP)}
set base_places {}
set base_held {}
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical_only $master]} continue
    dict set base_places [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst isDoNotTouch]} {
        lappend base_held $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            dict set clock_cells [$inst getName] 1
        }
    }
}
puts "fill_window: [dict size $base_places] instances in the base, without physical-only cells"

# ----------------------------------------------------------------------------
# Window on the notch's east-facing edge
# ----------------------------------------------------------------------------
# The die outline's inner vertical edge faces the notch, and the window on
# it runs from the inner corner up to the halo of the partition above.
set outline [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
set edge_x ""
foreach point $outline {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set edge_x $x
        set corner_y $y
    }
}
if {$edge_x eq ""} {
    error "fill_window: the die outline has no inner corner"
}
set window_top [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $corner_y && [$box xMax] >= $edge_x - [dbu $channel]} {
        set window_top [expr {min($window_top, [$box yMin] - [dbu $macro_halo])}]
    }
}
puts "fill_window: x [microns $edge_x] um, y [microns $corner_y] to [microns $window_top] um"

# The junction runs from the halo of the partition west of it to the edge.
set junction_west 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $corner_y && [$box xMax] < $edge_x} {
        set junction_west [expr {max($junction_west, [$box xMax] + [dbu $macro_halo])}]
    }
}

# ----------------------------------------------------------------------------
# Pin slots
# ----------------------------------------------------------------------------
# Pins lie on every second track of M4 and M6, the edge's horizontal
# layers, clear of the M6 supply straps that reach the edge. They end two
# M5 pitches short of the edge, as the notch pins do, because the router
# takes the notch for a wide obstruction.
set pin_length 0.192
set clearance [dbu $notch_pin_inset]
set pin_end [expr {$edge_x - $clearance}]
set pin_x [microns [expr {$pin_end - [dbu $pin_length] / 2}]]
set slots {}
foreach layer_name $west_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box xMax] < $edge_x - [dbu 5] || [$box xMin] > $edge_x} continue
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set taken 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y - $half_width - $clearance < $corner_y || $y + $half_width + $clearance > $window_top} continue
        if {[incr taken] % 2 == 0} continue
        set clear 1
        foreach strap $straps {
            lassign $strap low high
            if {$y + $half_width + $clearance > $low && $y - $half_width - $clearance < $high} {
                set clear 0
            }
        }
        if {$clear} {
            lappend slots [list $y $layer_name [microns [$layer getWidth]]]
        }
    }
}
set slots [lsort -integer -index 0 $slots]

# Fill ports in bus order from the inner corner up
set fill_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match l2fill_* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $slots] < [llength $fill_ports]} {
    error "fill_window: [llength $slots] pin slots for [llength $fill_ports] fill ports"
}

# Spare slots are left out evenly along the window.
set step [expr {double([llength $slots]) / [llength $fill_ports]}]
set chosen {}
for {set index 0} {$index < [llength $fill_ports]} {incr index} {
    lappend chosen [lindex $slots [expr {int($index * $step)}]]
}
puts "fill_window: [llength $fill_ports] fill ports, [llength $slots] slots on every second track"

# ----------------------------------------------------------------------------
# Fill chains
# ----------------------------------------------------------------------------
# Each input runs through a chain of single-load buffers (port buffer and
# hold buffers) to the fill input register or the gate that it meets. The
# ready output is driven by one buffer beside its register.
set chains {}
foreach name $fill_ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set chain {}
    set nets [list $net]
    if {[$bterm getIoType] eq "INPUT"} {
        while {1} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set inst [[lindex $loads 0] getInst]
            if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
            lappend chain $inst
            set net [[$inst findITerm Y] getNet]
            lappend nets $net
        }
        set ends [lmap iterm $loads {$iterm getInst}]
    } else {
        set ends [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    }
    set end_x 0
    set end_y 0
    foreach inst $ends {
        set box [$inst getBBox]
        incr end_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $ends]}]
        incr end_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $ends]}]
    }
    dict set chains $name [dict create chain $chain nets $nets end [list $end_x $end_y]]
}
