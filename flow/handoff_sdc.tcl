# ============================================================================
# handoff_sdc.tcl : one mode's constraints as the timer resolved them
# ============================================================================

set level $::env(LEVEL)
set mode  $::env(HANDOFF_MODE)
file mkdir $::env(HANDOFF_OUT)

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DB)

source $::env(PARASITICS_HOOK)
source $::env(OPTIONS_HOOK)
extract_parasitics $extract_option

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraints are read on the extracted tree with both corners loaded,
# so that each port delay takes the register nearest the mean clock arrival
# at both corners. The writer names that register's clock pin, and the file
# then needs no procedure to be read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(HANDOFF_OUT)/${level}_$mode.sdc
