# ============================================================================
# limit_nets.tcl : nets over a slew or load limit, as sign-off reads them
# ============================================================================

# The constraints hold the mode inputs constant, and the layout tool's timer
# gives the nets under that case analysis no slew, where sign-off times them
# with the slews that they have. The case analysis of the mode inputs is
# therefore lifted while the limits are checked, and the caller reads the
# constraints again once it has repaired the nets.
proc limit_nets {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    foreach line [split $limits "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            set object [get_pins -quiet $name]
            if {![llength $object]} {
                set object [get_ports -quiet $name]
            }
            if {![llength $object]} {
                error "limit_nets: no pin or port $name"
            }
            lappend nets {*}[lmap net [get_nets -quiet -of_objects $object] {get_full_name $net}]
        } elseif {[regexp {VIOLATED} $line]} {
            error "limit_nets: line not read: $line"
        }
    }
    lsort -unique $nets
}
