# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================

# The twin has two pins more (SI, SE), which odb's master swap refuses, so
# each flop is rebuilt under its own name and its nets are carried over.
# SI stays open until the chains are stitched after global placement.

set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set plain [llength [lsearch -all -regexp \
    [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan_swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
    error "scan_swap: $plain flops have no scan twin"
}
