# ============================================================================
# macros_node_cache.tcl : partitions around the spine and the stem
# ============================================================================

# The partitions are placed as blocks in three quarters of the L. The top's
# own cells live only in the T between them: the spine, which runs west to
# east under the notch, and the stem from the spine down to the south edge.
#
#   +----------------------+
#   | bank 0  |  | bank 1  |          notch
#   +---------+  +---------+--------------------------+
#   |                   spine                         |
#   +----------+ stem +---------+  +---------+---------+
#   |   | ray_state | | | bank 2  |  | bank 3  |
#   +----------------------------------------------------+
#
# Every partition's pin edge faces the spine: the banks keep their pins on
# their south edge, so banks 2 and 3 are mirrored about the x axis, and
# ray_state keeps its pins on its north edge.

set banks     [macros_of cache_bank]
set ray_state [lindex [macros_of ray_state] 0]
lassign [master_size cache_bank] bank_width bank_height
lassign [master_size ray_state]  state_width state_height

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# A partition's M3 and M5 pins meet their tracks only at x positions on the
# pin grid (0.144 um, a whole number of both pitches), so every x is rounded
# to it, towards the side that keeps the channels within their width.
proc on_grid {x direction} {
    global pin_grid
    set steps [expr {$x / $pin_grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    expr {$steps * $pin_grid}
}

set south_y      $edge_margin
set spine_bottom [expr {$south_y + $bank_height}]
set north_y      [expr {$spine_bottom + $spine_west}]
set stem_left    [expr {$notch_x - $stem_width}]

set bank0_x [on_grid $edge_margin up]
set bank1_x [on_grid [expr {$bank0_x + $bank_width + $channel}] down]
set bank2_x [on_grid $notch_x up]
set bank3_x [on_grid [expr {$bank2_x + $bank_width + $channel}] down]
set state_x [on_grid [expr {$stem_left - $state_width}] down]

set slots [list \
    [lindex $banks 0] $bank0_x $north_y R0 \
    [lindex $banks 1] $bank1_x $north_y R0 \
    [lindex $banks 2] $bank2_x $south_y MX \
    [lindex $banks 3] $bank3_x $south_y MX \
    $ray_state        $state_x $south_y R0]

foreach {inst x y orient} $slots {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    add_keepout $inst $macro_halo
}

# ----------------------------------------------------------------------------
# Spine and stem
# ----------------------------------------------------------------------------
# Rows stay only in the T, one halo clear of every partition as placed, so
# the plain channels between partitions and the corners of the quarters hold
# no cells.
proc edge_of {inst side} {
    set box [$inst getBBox]
    microns [$box $side]
}
set spine_low   [expr {max([edge_of [lindex $banks 2] yMax], [edge_of $ray_state yMax]) + $macro_halo}]
set spine_high  [expr {[edge_of [lindex $banks 0] yMin] - $macro_halo}]
set stem_left   [edge_of $ray_state xMax]
set stem_right  [edge_of [lindex $banks 2] xMin]
set east_high   [expr {$notch_y - $core_margin}]
set far_east    [expr {$die_width - $core_margin}]
keep_rows_within [list \
    [list $core_margin $spine_low $far_east $east_high] \
    [list $core_margin $east_high $notch_x $spine_high] \
    [list [expr {$stem_left + $macro_halo}] $core_margin [expr {$stem_right - $macro_halo}] $spine_low]]
