# ============================================================================
# picture.tcl : fill buffers and window on the layout picture
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Fill buffers highlighted over the placed cells
set file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
        gui::highlight_inst $name 0
    }
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M6" visible true
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
