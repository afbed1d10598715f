# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, power grid, scan flops
# ============================================================================

source flow/load.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_box  [list 0 0 $die_width $die_height]
set core_box [list $core_margin $core_margin \
                  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
if {[info exists die_polygon]} {
    initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
} else {
    initialize_floorplan -die_area $die_box -core_area $core_box -site $site
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------
source flow/macros_$level.tcl
source flow/pins_$level.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $pdn_script
pdngen

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning {*}$power_grid_check
}

report_design_area
write_db  $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
