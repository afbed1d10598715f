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

# A hard placement blockage one halo wide around a macro or partition
proc add_keepout {inst halo} {
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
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
# An asynchronous input is bounded by set_max_delay alone, which the timer's
# own set-up check still lists as a port without delay and an unconstrained
# endpoint. Such an item passes when a bounded path leads from or to it.
proc bounded {kind name} {
    if {$kind eq "port"} {
        set objects [get_ports -quiet $name]
        set option -from
    } else {
        set objects [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        set option -to
    }
    if {![llength $objects]} {
        return 0
    }
    with_output_to_variable paths {report_checks $option $objects -format end}
    regexp {\(MET\)|\(VIOLATED\)} $paths
}

proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose}
    set faults {}
    set kind ""
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: .*missing set_input_delay} $line]} {
            set kind port
        } elseif {[regexp {^Warning: .*unconstrained endpoint} $line]} {
            set kind endpoint
        } elseif {[regexp {^Warning: } $line]} {
            set kind other
            lappend faults $line
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$kind eq "other" || ![bounded $kind $name]} {
                lappend faults "$kind $name"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 49] "\n"]
        error "check_constraints: [llength $faults] items unconstrained"
    }
    puts "check_constraints: every endpoint constrained"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Keeps the parts of each row that lie inside one of the boxes {x0 y0 x1 y1}
# (um), so that no cell can be placed elsewhere. The boxes must not overlap.
proc keep_rows_within {boxes} {
    set block [ord::get_db_block]
    set kept 0
    foreach row [$block getRows] {
        set box     [$row getBBox]
        set site    [$row getSite]
        set step    [$row getSpacing]
        set name    [$row getName]
        set orient  [$row getOrient]
        set origin_x [$box xMin]
        set bottom  [$box yMin]
        set top     [$box yMax]
        set pieces {}
        foreach keep $boxes {
            lassign [lmap value $keep {dbu $value}] x0 y0 x1 y1
            if {$bottom < $y0 || $top > $y1} continue
            set first [expr {max($origin_x, $x0)}]
            set last  [expr {min([$box xMax], $x1)}]
            set first [expr {$origin_x + (($first - $origin_x + $step - 1) / $step) * $step}]
            set count [expr {($last - $first) / $step}]
            if {$count > 0} {
                lappend pieces [list $first $count]
            }
        }
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece x count
            odb::dbRow_create $block ${name}_$index $site $x $bottom $orient HORIZONTAL $count $step
            incr index
            incr kept
        }
    }
    puts "keep_rows_within: $kept row pieces kept"
}
