# ============================================================================
# settings_ray_state.tcl : ray-state partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site          asap7sc7p5t
set die_width     157.464
set die_height    112.860
set core_margin   1.080
set macro_halo    1.000
set stack_channel 22.000
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set route_layers  M2-M6

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_edge      top
set pin_layers    {M3 M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_script    flow/pdn.tcl
set power_grid_check {}
set strap_layers  {M5 M6}
set strap_width   {0.120 0.288}
set strap_spacing {0.072 0.096}
set strap_pitch   {5.400 5.400}
set macro_strap_width   0.120
set macro_strap_spacing 0.072
set macro_strap_pitch   2.160

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set repair_input_delays {}
set place_density 0.62
set scan_chains   {clk 4}
set scan_last_excluded {}
