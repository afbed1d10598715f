# ============================================================================
# pins_node_cache.tcl : top ports by interface and edge
# ============================================================================

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# West edge: traversal requests and node responses
# ----------------------------------------------------------------------------
# Both span the west end of the spine, where the port registers sit.
set_io_pin_constraint -pin_names [ports_matching {trv0_* trv1_* rsp0_* rsp1_*}] \
    -region left:$spine_low-$spine_high

# ----------------------------------------------------------------------------
# South edge: L2 requests and fills
# ----------------------------------------------------------------------------
# At the foot of the stem, beside the L2 request registers and arbiter.
set_io_pin_constraint -pin_names [ports_matching {l2req_* l2fill_*}] \
    -region bottom:[expr {$stem_left + $macro_halo}]-[expr {$stem_right - $macro_halo}]

# ----------------------------------------------------------------------------
# Notch, north-facing edge: APB, scan, clock and reset
# ----------------------------------------------------------------------------
# The clock and the reset enter at the inner corner, the point of the L
# nearest its centroid, and APB and scan follow them east in this order. The
# pin placer takes regions on the outer edges only, so these pins are set
# one by one on M5 tracks, two tracks apart. The router counts the notch as
# an obstruction, and a wide one, so each pin ends two track pitches short
# of the notch floor, beyond the 72 nm spacing to wide metal.
set notch_ports [concat clk rst_n apb_pclk apb_preset_n \
    [lsort -dictionary [ports_matching {apb_p*}]] \
    [lsort -dictionary [ports_matching {scan_*}]]]
set x [expr {$notch_x + $notch_pin_offset}]
set x [expr {$m5_track_offset + ceil(($x - $m5_track_offset) / $m5_track_pitch) * $m5_track_pitch}]
set y [expr {$notch_y - $notch_pin_inset - [lindex $notch_pin_size 1] / 2.0}]
set placed {}
foreach port $notch_ports {
    if {$port in $placed} continue
    place_pin -pin_name $port -layer M5 -location [list [format %.3f $x] [format %.3f $y]] \
        -pin_size $notch_pin_size
    lappend placed $port
    set x [expr {$x + $notch_pin_step}]
}

place_pins -hor_layers $west_layers -ver_layers $south_layers -corner_avoidance 2.0 \
    -min_distance 1 -min_distance_in_tracks
