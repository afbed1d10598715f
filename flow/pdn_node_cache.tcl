# ============================================================================
# pdn_node_cache.tcl : top power grid, M1 to M9
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows, straps and mesh
# ----------------------------------------------------------------------------
# M8 and M9 carry only power, as a mesh over the whole L fed from the bumps.
# M7 takes it down to the partitions' M6 pins and to the top's own M5 and
# M6 straps over the spine and the stem.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer [concat $strap_layers $mesh_layers] \
        width [concat $strap_width $mesh_width] \
        spacing [concat $strap_spacing $mesh_spacing] \
        pitch [concat $strap_pitch $mesh_pitch] {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$pitch / 4.0}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants more room between V6 and V8 cuts than pdngen leaves.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's M6 straps are its supply pins, met by the M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cache_bank ray_state} \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
