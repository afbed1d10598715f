# ============================================================================
# settings_backend_cache_bank.tcl : bank partition settings after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set port_buffer            BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_layers           M4-M6
set clock_buffer           BUFx12_ASAP7_75t_L
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 40
set clock_max_skew         40
set clock_gate             ICGx4_ASAP7_75t_SL
set macro_clock_lead       15

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set setup_margin           0
set hold_margin            10

# Sign-off found ray_state's slews up to 4% over the 320 ps limit at the
# slow corner where the flow's own timing saw none.
set slew_margin            10

# The routed repair keeps a margin, since sign-off read setup 3 ps worse
# than the flow's own extraction.
set routed_setup_margin    5
set routed_design_repair   1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Horizontal wires over the SRAMs have M6 alone, since the macros block
# M1 to M4 and their own straps crowd M5. Between two supply straps M6 has
# four tracks, of which the usual 25% reserve left three, and 56 edges over
# the data macros needed four. M5 and M6 hold no cell pins, so they keep a
# smaller reserve or none.
set route_adjustments      {M2 0.25 M3 0.20 M4 0.25 M5 0.10 M6 0.0}
set route_rounds           100
set route_setup_reach      30
set route_iterations       64
set route_time_limit       2400
set strap_overhang         0.100

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells             {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
