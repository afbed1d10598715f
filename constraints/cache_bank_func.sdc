# ============================================================================
# cache_bank_func.sdc : bank partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1067 [get_ports clk]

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

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode off: resets act and clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_mode]
# Shift off: every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# The flow sets timing_model_view while it writes this partition's timing
# views, because a driving cell on the clock port would count into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# top-level routing into the partition
set routed_in [get_ports -filter {direction == input && name != clk && name != rst_n && name !~ scan_* && name != rsp_take} *]
set_input_delay  {*}$core -max 600 $routed_in
set_input_delay  {*}$core -min 0   $routed_in

# decisions the top returns in the same cycle
set_input_delay  {*}$core -max 750 [get_ports {rsp_take}]
set_input_delay  {*}$core -min 0   [get_ports {rsp_take}]

# registered outputs
set registered_out [get_ports -filter {direction == output && name !~ scan_out*} *]
set_output_delay {*}$core -max 760 $registered_out
set_output_delay {*}$core -min 0   $registered_out

# synchronized reset from the top
set_input_delay  {*}$core -max 400 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# scan chains
# Scan ports hold still in this mode. They take the budgets of the other ports,
# so that they stay timed without an exception.
set_input_delay  {*}$core -max 600 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 760 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
