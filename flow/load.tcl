# ============================================================================
# load.tcl : kit views, design and constraints for one stage
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source flow/procs.tcl
source flow/settings_$level.tcl

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# A stage starts from the netlist or from the checkpoint of the one before.
if {[info exists checkpoint]} {
    read_db $out_dir/$checkpoint.odb
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $level
}
read_sdc $::env(SDC)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform puts clock wires at 51 ohm/um, but the tree is routed on M5
# (19 ohm/um).
set_wire_rc -clock -layer M5

# The layout tool can estimate from the extraction rules instead.
if {[info exists ::env(PARASITICS_HOOK)]} {
    source $::env(PARASITICS_HOOK)
}

# Layers need their tracks, which the floorplan stage makes.
if {[info exists checkpoint]} {
    set_routing_layers -signal $route_layers
}

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------
# Weak and fractional sizes crowd the pins. Flops without a scan twin and
# latches never enter the netlist after synthesis.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]
