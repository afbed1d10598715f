# ============================================================================
# synth.tcl : synthesis of one level to ASAP7 cells
# ============================================================================

set top     $::env(LEVEL)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cells first, so that the first file sets ps and fF; macro views last.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Plain flops only where a scan twin exists (DFFHQNx1 to x3 pair with
# SDFHx1 to x3), so the floorplan stage can swap every register.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the sign-off RTL check
# and the equivalence checker pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach box $::env(BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results
report_cell_usage
report_checks -path_count 10 -format end
report_checks -path_count 3

write_netlist $out_dir/$top.v
