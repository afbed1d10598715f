# ============================================================================
# settings_node_cache.tcl : top level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The L: a 1.6:1 rectangle without its north-east quarter. Corners lie on
# the site and row grid (0.054 and 0.27 um).
set site          asap7sc7p5t
set die_width     739.692
set die_height    462.240
set core_margin   1.080
set edge_margin   2.000
set channel       12.000
set pin_grid      0.144
set stem_width    32.000
set spine_west    134.000
set macro_halo    1.000
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set route_layers  M2-M7

set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set die_polygon [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
                     $notch_x $die_height  0 $die_height]
set core_polygon [list \
    $core_margin $core_margin \
    [expr {$die_width - $core_margin}] $core_margin \
    [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] \
    [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
    [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] \
    $core_margin [expr {$die_height - $core_margin}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set west_layers   {M4 M6}
set south_layers  {M5 M7}
set notch_pin_offset 2.016
set notch_pin_step   0.096
set notch_pin_size   {0.024 0.192}
set notch_pin_inset  0.096
set m5_track_offset  0.012
set m5_track_pitch   0.048

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_script    flow/pdn_node_cache.tcl
# The top is fed from bumps, which are no pins of the layout.
set power_grid_check -dont_require_terminals
set strap_layers  {M5 M6}
set strap_width   {0.120 0.288}
set strap_spacing {0.072 0.096}
set strap_pitch   {5.400 5.400}
# A partition's current enters the top through its M6 supply straps, which
# are 0.288 um wide (1.3 ohm/um) and meet the top only under M7. M7 at a
# 4 um pitch brings every point of those straps within 2 um of a via.
set mesh_layers   {M7 M8 M9}
set mesh_width    {0.544 2.000 2.000}
set mesh_spacing  {0.256 2.000 2.000}
set mesh_pitch    {4.000 8.000 8.000}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set repair_input_delays {}
set place_density 0.50
set scan_chains   {clk 4 apb_pclk 1}
set scan_last_excluded {*.meta*}
