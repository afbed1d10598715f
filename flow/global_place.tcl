# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

set checkpoint 1_floorplan
source flow/load.tcl

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# The chains add one short net to every flop, so a short incremental pass is
# enough to take them in.
global_placement -incremental -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db      $out_dir/2_gpl.odb
write_def     $out_dir/2_gpl.def
write_verilog $out_dir/2_gpl.v
