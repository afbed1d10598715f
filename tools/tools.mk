# ============================================================================
# tools.mk : tool commands and their options
# ============================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
SIGNOFF := signoff

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ASAP7 plain flops without a scan twin (DFFHQx4, negative edge, asynchronous
# set and clear) are barred, as are the kit's weak and fractional sizes.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* \
                  DFFASRHQN* DHL* DLL*

SYNTH_RUN = $(SYNTH) tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PNR_RUN   = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Commands that only this tool has, sourced by the stages
PARASITICS_HOOK := tools/hooks/parasitics.tcl
PLACE_HOOK      := tools/hooks/place_reports.tcl
ROUTE_HOOK      := tools/hooks/route_repair.tcl
OPTIONS_HOOK    := tools/hooks/options.tcl
AIM_HOOK        := tools/hooks/timing_aim.tcl

# Log lines that stop the flow: a constraint that names nothing, an
# unconstrained endpoint, a floating supply pin.
PNR_CHECK = tools/check_log.sh

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_RUN = tools/equiv.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF_EARLY = $(SIGNOFF) run signoff/$(1).toml --early $(2)

export THREADS SYNTH_DONT_USE PARASITICS_HOOK PLACE_HOOK ROUTE_HOOK OPTIONS_HOOK AIM_HOOK
