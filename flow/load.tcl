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

# Estimates follow the extraction rules, not the platform's fixed values,
# which put clock wires at 51 ohm/um against 19 on M5.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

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
