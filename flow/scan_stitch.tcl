# ============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ============================================================================

# Chains are stitched after the first global placement. Each clock domain
# named in scan_chains gets its own chains, so no chain mixes domains. The
# chains of a domain take vertical stripes of equal flop count, and each
# stripe is walked in bands that turn at either end, away from the port
# edge and back. SDFH has QN only, so every flop inverts the shifted data.

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------
# Walks back from the clock pin through clock gates and buffers to a port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Free scan ports
# ----------------------------------------------------------------------------
# The cells that tie a net to a constant, through buffers; empty if the net
# carries logic.
proc tie_cells {net} {
    set cells {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        lappend cells $driver
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            return $cells
        }
        if {![string match BUF* $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# A scan input that drives nothing and a scan output tied to a constant are
# left for this level's own chains. Partition chains at the top are already
# joined port to port in the RTL.
set free_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set in_net [$bterm getNet]
    if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} continue
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {$out_net ne "NULL" && ![llength [tie_cells $out_net]]} continue
    set box [$bterm getBBox]
    lappend free_ports [list $index [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
# Domains take the free ports in index order, as scan_chains lists them.
set free_ports [lsort -integer -index 0 $free_ports]

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
set named [dict keys $scan_chains]
foreach domain [dict keys $domains] {
    if {$domain ni $named} {
        error "scan_stitch: [llength [dict get $domains $domain]] flops on clock '$domain', which has no chain"
    }
}

set wanted [tcl::mathop::+ {*}[dict values $scan_chains]]
if {[llength $free_ports] < $wanted} {
    error "scan_stitch: $wanted chains wanted, [llength $free_ports] free scan port pairs"
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
proc excluded_last {name} {
    foreach pattern $::scan_last_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set die_top    [[$block getDieArea] yMax]
set band       [dbu 4.32]
set report     [open $out_dir/reports/scan_chains.txt w]
set next_port  0

dict for {domain count} $scan_chains {
    set by_x [lmap flop [dict get $domains $domain] {list [lindex [centre $flop] 0] $flop}]
    set flops [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
    set ports [lsort -integer -index 1 [lrange $free_ports $next_port [expr {$next_port + $count - 1}]]]
    incr next_port $count
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]

    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $ports $chain] index pin_x pin_y
        set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

        # bands, the first one at the port edge
        set bands {}
        foreach flop $stripe {
            lassign [centre $flop] x y
            if {$pin_y > $die_top / 2} {
                set y [expr {$die_top - $y}]
            }
            dict lappend bands [expr {$y / $band}] [list $x $flop]
        }
        set order {}
        set forward 1
        foreach key [lsort -integer [dict keys $bands]] {
            set row [lsort -integer -index 0 [dict get $bands $key]]
            if {!$forward} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap item $row {lindex $item 1}]
            set forward [expr {!$forward}]
        }

        # A chain must not end on the first stage of a synchronizer.
        set last [llength $order]
        while {$last > 1 && [excluded_last [[lindex $order [expr {$last - 1}]] getName]]} {
            incr last -1
        }
        if {$last < [llength $order]} {
            set order [concat [lrange $order $last end] [lrange $order 0 [expr {$last - 1}]]]
        }

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $previous
        }
        set position 0
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set qn [$flop findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
                $qn connect $previous
            }
            incr position
        }

        # The constant's buffer goes, and its tie cell once nothing else
        # reads it.
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            set cells [tie_cells $tied]
            $scan_out disconnect
            foreach cell $cells {
                set output [lindex [lmap iterm [$cell getITerms] {
                    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
                }] 0]
                set net [$output getNet]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} break
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
            }
        }
        $scan_out connect $previous

        puts $report "chain $index clock $domain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        foreach flop $order {
            puts $report "  [$flop getName]"
        }
        puts "scan_stitch: chain $index on $domain, [llength $order] flops"
    }
}
close $report

set open_si 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_si
    }
}
if {$open_si} {
    error "scan_stitch: $open_si scan flops left off every chain"
}
