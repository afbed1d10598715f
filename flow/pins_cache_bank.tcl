# ============================================================================
# pins_cache_bank.tcl : bank ports on the edge that faces the spine
# ============================================================================

# Every port sits on the south edge. Banks 2 and 3 are placed mirrored about
# the x axis at the top, so this one edge faces the spine in all four.
# Wide buses take the stretch below the macros that source or sink them:
# the response node under the data macros, the rest under the tag stacks.

set die_right [microns [[$block getDieArea] xMax]]
set middle    [expr {$die_right / 2.0}]

set others [lmap bterm [$block getBTerms] {
    expr {[$bterm getName] eq "clk" ? [continue] : [$bterm getName]}
}]
set_io_pin_constraint -pin_names $others -region $pin_edge:*
set_io_pin_constraint -pin_names clk \
    -region $pin_edge:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 2.0
