# ============================================================================
# node_cache_func.sdc : top level, functional mode, ECO budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1067  [get_ports clk]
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
# Scan mode off: resets act and clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_mode]
# Shift off: every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# traversal requests and node responses, west edge
set west_in  [get_ports -filter "direction == input"  {trv0_* trv1_* rsp0_* rsp1_*}]
set west_out [get_ports -filter "direction == output" {trv0_* trv1_* rsp0_* rsp1_*}]
set_input_delay  {*}$core -max 534 $west_in
set_input_delay  {*}$core -min 0   $west_in
set_output_delay {*}$core -max 480 $west_out
set_output_delay {*}$core -min 0   $west_out

# L2 request, south edge, and fill, notch east-facing edge
set l2_in  [get_ports -filter "direction == input"  {l2req_* l2fill_*}]
set l2_out [get_ports -filter "direction == output" {l2req_* l2fill_*}]
set_input_delay  {*}$core -max 480 $l2_in
set_input_delay  {*}$core -min 0   $l2_in
set_output_delay {*}$core -max 480 $l2_out
set_output_delay {*}$core -min 0   $l2_out

# scan ports
# Scan ports hold still in this mode. They take the budget of the south-edge
# ports, so that they stay timed without an exception. Chain 4 shifts the APB
# registers and is timed against apb_pclk below.
set core_scan_in  [get_ports -filter {name != scan_in[4]} scan_in*]
set core_scan_out [get_ports -filter {name != scan_out[4]} scan_out*]
set_input_delay  {*}$core -max 480 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 480 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------
set apb [at_mean_arrival apb_pclk]

# APB slave
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# APB scan chain
set_input_delay  {*}$apb -max 5000 [get_ports {scan_in[4]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and apb_preset_n enter two-flop synchronizers. The wire to the first
# stages is bounded by one core period so that release reaches every stage in
# the same cycle of its clock.
set_max_delay 1067 -ignore_clock_latency -from [get_ports {rst_n apb_preset_n}]
# A synchronizer's first stage may go metastable, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n apb_preset_n}]

# ----------------------------------------------------------------------------
# APB and core crossings
# ----------------------------------------------------------------------------
# Configuration crosses as held data behind a synchronized toggle. The data
# settles within one core period, well before the toggle leaves its two-flop
# synchronizer.
set_max_delay 1067 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Status and the acknowledge toggle return the same way into the APB domain.
set_max_delay 1067 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
