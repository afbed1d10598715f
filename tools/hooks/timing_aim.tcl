# ============================================================================
# timing_aim.tcl : repair timing as sign-off reads it
# ============================================================================

# Timing by the tables alone, on estimated wires
set_signoff_aim -placed
