# ============================================================================
# settings_backend_node_cache.tcl : top level settings after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_layers           M5-M7
set clock_buffer           BUFx12_ASAP7_75t_L
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 40
set clock_max_skew         40

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
set trunk_buffer           BUFx12_ASAP7_75t_L
set trunk_tap_buffer       BUFx16f_ASAP7_75t_L
set trunk_delay_buffer     BUFx4_ASAP7_75t_L
set trunk_step             80.0
set trunk_tolerance        8.0
set trunk_view_slew        40.0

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
set route_threads          8

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
set bump_pitch             50.0
set bump_pad               16.0
set bump_list              signoff/node_cache_bumps.toml

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells             {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
