# ============================================================================
# views.tcl : abstract and timing view of a placed partition
# ============================================================================

# The views stand for the partition at the top until it is routed, so both
# are marked as estimates. The SDC is read without its driving cell, which
# would otherwise count into every arc of the timing view.

set timing_model_view 1
set checkpoint 3_place
source flow/load.tcl

set views $out_dir/views
file mkdir $views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the partition uses is blocked over its whole area, so the
# top reaches it only at its pins and crosses it on M7.
write_abstract_lef -bloat_occupied_layers $views/$level.lef.raw

set raw [open $views/$level.lef.raw]
set text [read $raw]
close $raw
set lef [open $views/$level.lef w]
puts $lef "# $level abstract, an estimate from placement before routing"
puts -nonewline $lef $text
close $lef
file delete $views/$level.lef.raw

# ----------------------------------------------------------------------------
# Timing view, slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow $views/${level}_slow.lib
