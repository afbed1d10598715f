# ============================================================================
# pins_ray_state.tcl : ray-state ports on the edge that faces the spine
# ============================================================================

# Every port sits on the north edge. The clock pin is kept near the east end,
# which faces the junction where the top's clock trunk arrives.

set die_right [microns [[$block getDieArea] xMax]]
set clock_x   [expr {$die_right - 10.0}]

set others [lmap bterm [$block getBTerms] {
    expr {[$bterm getName] eq "clk" ? [continue] : [$bterm getName]}
}]
set_io_pin_constraint -pin_names $others -region $pin_edge:*
set_io_pin_constraint -pin_names clk \
    -region $pin_edge:[expr {$clock_x - 1.0}]-[expr {$clock_x + 1.0}]

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 2.0
