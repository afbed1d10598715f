# ============================================================================
# settings_backend_node_cache.tcl : top level settings after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
set port_buffer            BUFx2_ASAP7_75t_R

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
set trunk_trim_buffers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                            BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set setup_margin           0
set hold_margin            10
set slew_margin            10
set enable_slew_margin     30
set enable_wire_length     60
set routed_setup_margin    5
# The electrical repair on extracted routes takes every net into or over a
# partition for one that needs sharper edges, and its 6,800 buffers cost
# 240 ps of setup, so the top repairs slew in the tree stage instead.
set routed_design_repair   0
# Extra output budget on the core scan outputs in the functional mode
# (margins_node_cache.tcl), in ps
set scan_out_margin        40
# Extra hold budget on the core inputs (margins_node_cache.tcl), in ps
set input_hold_margin      25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The spine's horizontal layers were sized at about 74% of their tracks,
# so the upper layers keep 90% for the router.
set route_adjustments      {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
# The response arbiter's loop (a bank's rsp_valid to every bank's rsp_take)
# misses by about 180 ps once the tree stands, which only a registered
# grant in the RTL can mend. Anything worse still stops the route.
set route_setup_reach      200
# The router settles within 20 rounds on the top. What stays after them is
# at the notch pins, which further rounds do not move.
set route_iterations       20
set route_threads          8
set route_time_limit       2400

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
set bump_pitch             50.0
set bump_pad               16.0
set bump_list              signoff/node_cache_bumps.toml

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The filler placer fills a gap with the threshold of the cells beside it,
# and the top's rows hold all three.
set fill_cells             {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
