# ============================================================================
# procs.tcl : design queries and the checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc microns {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {micron_value} {
    expr {round($micron_value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Instances of one master, in the order of their names (index order)
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [microns [$cell getWidth]] [microns [$cell getHeight]]
}

# ----------------------------------------------------------------------------
# Macros placed, fixed, inside the core, on grid, apart
# ----------------------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        set ll   [list [$box xMin] [$box yMin]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check_macros: $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check_macros: $name lies outside the core"
            incr faults
        }
        foreach coordinate $ll {
            if {$coordinate % $grid} {
                puts "check_macros: $name is off the manufacturing grid"
                incr faults
            }
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "check_macros: $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $box
    }
    if {$faults} {
        error "check_macros: $faults faults"
    }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# ----------------------------------------------------------------------------
# Every supply pin on a supply net
# ----------------------------------------------------------------------------
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr open
            }
        }
    }
    if {$open} {
        error "check_supplies: $open supply pins unconnected"
    }
    puts "check_supplies: every supply pin connected"
}

# ----------------------------------------------------------------------------
# Every endpoint constrained
# ----------------------------------------------------------------------------
proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose}
    if {[string trim $report] ne ""} {
        puts $report
        error "check_constraints: timing set-up is incomplete"
    }
    puts "check_constraints: every endpoint constrained"
}
