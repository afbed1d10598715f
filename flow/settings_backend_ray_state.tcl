# ============================================================================
# settings_backend_ray_state.tcl : ray-state partition settings after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_layers           M4-M6
set clock_buffer           BUFx12_ASAP7_75t_L
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 40
set clock_max_skew         40
set macro_clock_gate       ICGx4_ASAP7_75t_R
set macro_clock_lead       15

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set setup_margin           0
set hold_margin            10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment       0.25
set route_setup_reach      30
set route_iterations       64
set route_time_limit       2400
set strap_overhang         0.100

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells             {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
