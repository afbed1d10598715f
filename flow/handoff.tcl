# ============================================================================
# handoff.tcl : one corner's hand-off views of a final database
# ============================================================================

set level   $::env(LEVEL)
set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_OUT)
set work    $::env(HANDOFF_WORK)
file mkdir $handoff $work

source flow/settings_$level.tcl

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# One corner is loaded, since with several loaded every view takes the slow
# corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# The constraints are read without their driving cells, which would count
# into every arc of the timing model. The partitions' constraints leave
# theirs out under timing_model_view, and the top's lines are dropped here.
set ::clock_tree_built 1
set ::timing_model_view 1
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $work/${level}_${corner}_model.sdc
set sdc [open $model_sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $sdc
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
source $::env(PARASITICS_HOOK)
extract_parasitics
write_spef $handoff/${level}_$corner.spef
read_spef  $handoff/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib

if {$corner ne "slow"} {
    exit
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Fill and tap cells hold no logic and are left out.
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $physical $handoff/$level.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The partitions' abstracts come from their own flow. The top's blocks the
# die's bounding box on every layer, the notch included, where the shader
# core's texture L1 is placed, so each blockage is cut back to the L: the
# south half and the north-west quarter.
if {![info exists notch_x]} {
    exit
}
write_abstract_lef -bloat_occupied_layers $work/$level.lef

set raw [open $work/$level.lef]
set lines [split [read $raw] "\n"]
close $raw
set south [format {RECT  0 0 %.3f %.3f ;} $die_width $notch_y]
set north [format {RECT  0 %.3f %.3f %.3f ;} $notch_y $notch_x $die_height]
set cut 0
set kept {}
foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0 0 ([0-9.]+) ([0-9.]+) ;$} $line -> indent width height] &&
        abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3} {
        lappend kept "$indent$south" "$indent$north"
        incr cut
    } else {
        lappend kept $line
    }
}
if {!$cut} {
    error "handoff: the abstract holds no blockage over the die"
}
set lef [open $handoff/$level.lef w]
puts -nonewline $lef [join $kept "\n"]
close $lef
puts "handoff: $cut blockages cut back to the L"
