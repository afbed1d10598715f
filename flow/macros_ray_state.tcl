# ============================================================================
# macros_ray_state.tcl : stack and ray record macros
# ============================================================================

# The macros stand against the south edge, away from the port edge on the
# north. The two stack macros are a mirrored pair around the stack unit's
# channel, each turned so that its read data (the spill sector) lies at its
# north end, towards the ports. The ray record macro sits in the south-east
# corner, its pins facing west into the MSHR file and wait list:
#
#   | stack 0 >| stack unit |< stack 1 |   MSHR file, walker, wait list  |< record |
#
# R180 puts the pins east, MX keeps them west, both with read data at the top.

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]

set stack_macros  [macros_of fakeram_256x128]
set record_macros [macros_of fakeram7_128x64]
lassign [master_size fakeram_256x128] stack_width  stack_height
lassign [master_size fakeram7_128x64] record_width record_height

# place_macro moves each macro by up to one M4 pitch to put its pins on the
# tracks, so the flush edges are aimed one pitch inside the core.
set macro_y [expr {$core_bottom + 0.048}]

# ----------------------------------------------------------------------------
# Stack macros
# ----------------------------------------------------------------------------
set stack_slots [list \
    $core_left R180 \
    [expr {$core_left + $stack_width + $stack_channel}] MX]
foreach inst $stack_macros {x orient} $stack_slots {
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Ray record macro
# ----------------------------------------------------------------------------
foreach inst $record_macros {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$core_right - $record_width - 0.048}] $macro_y] -orientation MX
}

foreach inst [concat $stack_macros $record_macros] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard blockage one halo wide around each macro keeps cells off its pins.
foreach inst [concat $stack_macros $record_macros] {
    add_keepout $inst $macro_halo
}
