# ============================================================================
# flat_timing.tcl : timing of the whole hierarchy, flat
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set signoff_dir   $::env(FLAT_SIGNOFF_DIR)
set build_dir     $::env(FLAT_BUILD_DIR)
set libs          $::env(FLAT_LIBS)
set top_dir       [expr {[info exists ::env(FLAT_TOP_SIGNOFF_DIR)] ? $::env(FLAT_TOP_SIGNOFF_DIR) : [file join $signoff_dir node_cache]}]
set top_build     [expr {[info exists ::env(FLAT_TOP_BUILD_DIR)] ? $::env(FLAT_TOP_BUILD_DIR) : [file join $build_dir node_cache]}]
set sdc           [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/node_cache_${mode}.sdc"}]
set skew_max      100.0
set insertion_max 595.0
set partitions    {u_bank0 cache_bank u_bank1 cache_bank u_bank2 cache_bank u_bank3 cache_bank u_ray_state ray_state}
set missing       {}
set untreed       {}

# The top's sign-off folder is that of its revision.
proc level_dir {level} {
    global signoff_dir top_dir
    return [expr {$level eq "node_cache" ? $top_dir : [file join $signoff_dir $level]}]
}

proc level_netlist {level} {
    global build_dir top_build missing untreed
    set routed [file join [level_dir $level] layout final.v]
    if {[file exists $routed]} {
        return $routed
    }
    set folder [expr {$level eq "node_cache" ? $top_build : [file join $build_dir $level]}]
    foreach stage {final.v 6_final.v 3_place.v 2_gpl.v} {
        set path [file join $folder $stage]
        if {[file exists $path]} {
            lappend missing "$level: no routed netlist at $routed, read $path"
            if {$stage in {3_place.v 2_gpl.v}} {
                lappend untreed $level
            }
            return $path
        }
    }
    lappend missing "$level: no netlist at all"
    return ""
}

proc level_spef {level} {
    global corner missing
    set found [glob -nocomplain [file join [level_dir $level] parasitics ${corner}*.spef]]
    if {[llength $found] != 1} {
        lappend missing "$level: [llength $found] parasitics files for $corner under [file join [level_dir $level] parasitics], wires not timed"
        return ""
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}

set netlists {}
foreach level {cache_bank ray_state node_cache} {
    set path [level_netlist $level]
    if {$path ne ""} {
        read_verilog $path
        dict set netlists $level $path
    }
}
if {![dict exists $netlists node_cache] || [dict size $netlists] < 3} {
    puts "flat_timing: FAIL, a level has no netlist"
    foreach line $missing { puts "  not read: $line" }
    exit 1
}
link_design node_cache

set spefs {}
set level_spefs {}
foreach level {cache_bank ray_state} {
    dict set level_spefs $level [level_spef $level]
}
foreach {instance level} $partitions {
    set spef [dict get $level_spefs $level]
    if {$spef ne ""} {
        read_spef -path $instance $spef
        lappend spefs "$instance $spef"
    }
}
set top_spef [level_spef node_cache]
if {$top_spef ne ""} {
    read_spef $top_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A level without its clock tree would load the clock port with thousands of
# pins, so the clocks stay ideal until every level has its tree.
set ::clock_tree_built [expr {[llength $untreed] == 0}]
source $sdc

# The SDC's set_load is not seen on a net whose parasitics were read first,
# so the top's parasitics are read again.
if {$top_spef ne ""} {
    read_spef $top_spef
}

puts "flat_timing: mode $mode, corner $corner, constraints $sdc"
dict for {level path} $netlists {
    puts "  netlist $level: $path"
}
foreach line $spefs {
    puts "  parasitics [lindex $line 0]: [lindex $line 1]"
}
if {$top_spef ne ""} {
    puts "  parasitics node_cache: $top_spef"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set failed 0
set check [expr {$corner eq "FF" ? "min" : "max"}]
set name  [expr {$check eq "min" ? "hold" : "setup"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set count [sta::endpoint_violation_count $check]
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
if {$worst < 0} {
    incr failed
}
puts [format "flat_timing: %-5s %-5s %2s  worst %8.1f ps  total %10.1f ps  %6d endpoints  %s" \
    $name $mode $corner $worst $total $count $verdict]

foreach path [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    puts [format "flat_timing: path %8.1f ps  %s -> %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
report_checks -path_delay $check -group_path_count 3 -digits 1

# ----------------------------------------------------------------------------
# Clock arrival at every flop
# ----------------------------------------------------------------------------
foreach clock [expr {$::clock_tree_built ? {clk apb_pclk} : {}}] {
    set latest -1e9
    set earliest 1e9
    set flops 0
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match "*DF*" [get_property $cell ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} {
            continue
        }
        incr flops
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    if {$flops == 0} {
        puts "flat_timing: no flop on $clock  FAIL"
        incr failed
        continue
    }
    set skew [expr {$latest - $earliest}]
    set skew_verdict [expr {$skew <= $skew_max ? "PASS" : "FAIL"}]
    set insertion_verdict [expr {$latest <= $insertion_max ? "PASS" : "FAIL"}]
    if {$skew > $skew_max || $latest > $insertion_max} {
        incr failed
    }
    puts [format "flat_timing: %-8s %6d flops  insertion %6.1f to %6.1f ps" $clock $flops $earliest $latest]
    puts [format "flat_timing: %-8s skew      %6.1f ps (at most %.0f)  %s" $clock $skew $skew_max $skew_verdict]
    puts [format "flat_timing: %-8s insertion %6.1f ps (at most %.0f) at %s  %s" \
        $clock $latest $insertion_max $latest_pin $insertion_verdict]
    puts "  earliest at $earliest_pin"
}

if {!$::clock_tree_built} {
    lappend missing "clock trees of [join $untreed {, }], clocks ideal and skew and insertion not measured"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach line $missing {
    puts "flat_timing: not read: $line"
}
if {[llength $missing]} {
    puts "flat_timing: $mode $corner FAIL, the hierarchy is not complete"
    exit 1
}
puts "flat_timing: $mode $corner [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
