# ============================================================================
# pdn.tcl : partition power grid, M1 to M6
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows and straps
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top meets from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer $strap_layers width $strap_width spacing $strap_spacing pitch $strap_pitch {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$pitch / 4.0}] -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The fakerams bring VDD and VSS as M4 bars across their width. Denser M5
# straps over each macro take them up to the M6 straps.
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 [expr {$macro_halo / 2.0}]]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
