# ============================================================================
# node_cache_shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode on: resets are held inactive and clock gates are open.
set_case_analysis 1 [get_ports scan_mode]
# Shift on: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# functional ports and core scan chains
set core_ports {trv0_* trv1_* rsp0_* rsp1_* l2req_* l2fill_* scan_*}
set core_in  [get_ports -filter {direction == input && name != scan_in[4]} $core_ports]
set core_out [get_ports -filter {direction == output && name != scan_out[4]} $core_ports]
set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------
set apb [at_mean_arrival apb_pclk]

# APB slave and APB scan chain
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[4]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[4]}]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and apb_preset_n enter two-flop synchronizers, and scan_mode holds the
# released resets inactive. The wire to the first stages keeps the functional
# bound of one core period.
set_max_delay 1067 -ignore_clock_latency -from [get_ports {rst_n apb_preset_n}]
# A synchronizer's first stage may go metastable, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n apb_preset_n}]

# ----------------------------------------------------------------------------
# APB and core crossings
# ----------------------------------------------------------------------------
# Chains never mix the two clocks, so only functional crossings join them. They
# keep the functional bound of one core period.
set_max_delay 1067 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The tester runs the two clocks without a fixed phase, so no hold check applies.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Status and the acknowledge toggle return into the APB domain.
set_max_delay 1067 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The tester runs the two clocks without a fixed phase, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
