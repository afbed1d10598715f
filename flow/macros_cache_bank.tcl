# ============================================================================
# macros_cache_bank.tcl : data and tag macros of the bank
# ============================================================================

# The macros stand against the north edge, so the strip along the south
# (port) edge holds the input and response registers. The fakeram pins all
# lie on one side (M4), read data at its lower end and address and clock at
# its upper end, so read data leaves towards the ports and the tag compare
# meets the data addresses near the north edge. Every pair faces a channel of
# its own logic:
#
#   | data 0 >| channel |< data 1 | tag 0,1 >| tags |< tag 2,3 | data 2 >| channel |< data 3 |
#
# MY puts the pins east, R0 keeps them west.

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

set data_macros [macros_of fakeram_256x128]
set tag_macros  [macros_of fakeram_32x46]
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram_32x46]   tag_width  tag_height

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Neighbouring columns without a channel are kept two halos apart, so no row
# is left between them. The three channels share what remains.
set abutted  [expr {2 * $macro_halo}]
set free     [expr {$core_right - $core_left - 4 * $data_width - 2 * $tag_width - 2 * $abutted}]
set channel  [expr {floor($free / 3.0 / 0.054) * 0.054}]

set x $core_left
set columns {}
foreach {width gap} [list \
        $data_width $channel  $data_width $abutted \
        $tag_width  $channel  $tag_width  $abutted \
        $data_width $channel  $data_width 0] {
    lappend columns $x
    set x [expr {$x + $width + $gap}]
}
# The last column lands on the east edge, whatever rounding left.
lset columns end [expr {$core_right - $data_width}]

lassign $columns data0_x data1_x tag0_x tag1_x data2_x data3_x

# place_macro moves each macro by up to one M4 pitch to put its pins on the
# tracks, so the flush edge is aimed one pitch low to stay inside the core.
set data_y [expr {$core_top - $data_height - 0.048}]
set tag_y  [expr {$core_top - $tag_height - 0.048}]

# ----------------------------------------------------------------------------
# Data macros
# ----------------------------------------------------------------------------
foreach inst $data_macros x [list $data0_x $data1_x $data2_x $data3_x] orient {MY R0 MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $data_y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Tag macros
# ----------------------------------------------------------------------------
# Two stacks against the north edge, level with the data address pins.
set tag_slots [list \
    $tag0_x $tag_y MY \
    $tag0_x [expr {$tag_y - $tag_height - $abutted}] MY \
    $tag1_x $tag_y R0 \
    $tag1_x [expr {$tag_y - $tag_height - $abutted}] R0]
foreach inst $tag_macros {x y orient} $tag_slots {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

foreach inst [concat $data_macros $tag_macros] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard blockage one halo wide around each macro keeps cells off its pins.
foreach inst [concat $data_macros $tag_macros] {
    add_keepout $inst $macro_halo
}
