# ============================================================================
# views.tcl : abstract and timing view of a placed partition
# ============================================================================

# The views stand for the partition at the top until it is routed, so both
# are marked as estimates. The SDC is read without its driving cell, which
# would otherwise count into every arc of the timing view. Each run loads
# one corner's cells and writes that corner's view, and the slow run also
# writes the abstract.

set timing_model_view 1
set corner $::env(VIEW_CORNER)
set checkpoint 3_place
source flow/load.tcl

set views $out_dir/views
file mkdir $views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the partition uses is blocked over its whole area, so the
# top reaches it only at its pins and crosses it on M7.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef.raw

    set raw [open $views/$level.lef.raw]
    set text [read $raw]
    close $raw
    set lef [open $views/$level.lef w]
    puts $lef "# $level abstract, an estimate from placement before routing"
    puts -nonewline $lef $text
    close $lef
    file delete $views/$level.lef.raw
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
