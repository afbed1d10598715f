# ============================================================================
# Makefile : node cache build, from RTL to GDS at every level
# ============================================================================

include tools/tools.mk

BUILD      := build
PARTITIONS := cache_bank ray_state
LEVELS     := $(PARTITIONS) node_cache

# ----------------------------------------------------------------------------
# Kit views (ASAP7)
# ----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(1) corner letters (SS, TT, FF); the first release of each group
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))

CELL_LIBS_slow    := $(call corner_libs,SS)
CELL_LIBS_typical := $(call corner_libs,TT)
CELL_LIBS_fast    := $(call corner_libs,FF)
CELL_LIBS         := $(CELL_LIBS_slow)
CORNERS           := slow typical fast

MACROS_cache_bank := fakeram_32x46 fakeram_256x128
MACROS_ray_state  := fakeram_256x128 fakeram7_128x64

MACRO_LEFS_cache_bank := $(foreach m,$(MACROS_cache_bank),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS_cache_bank := $(foreach m,$(MACROS_cache_bank),$(LIB_DIR)/$(m).lib)
MACRO_LEFS_ray_state  := $(foreach m,$(MACROS_ray_state),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS_ray_state  := $(foreach m,$(MACROS_ray_state),$(LIB_DIR)/$(m).lib)

# Synthesis of the top keeps the partitions as black boxes with no timing, so
# it needs no layout of theirs. Its layout sees them through their views.
SYNTH_LIBS_cache_bank := $(MACRO_LIBS_cache_bank)
SYNTH_LIBS_ray_state  := $(MACRO_LIBS_ray_state)
BLACKBOXES_node_cache := $(PARTITIONS)

CLOCKS_cache_bank := 'clk'
CLOCKS_ray_state  := 'clk'
CLOCKS_node_cache := 'clk', 'apb_pclk'
MACRO_LEFS_node_cache := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
MACRO_LIBS_node_cache := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_slow.lib)

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_LIBS

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
RTL_FILES := $(wildcard rtl/*_pkg.sv) \
             $(filter-out %_pkg.sv rtl/fakeram%,$(sort $(wildcard rtl/*.sv)))

# Each partition is synthesized from its own files, so that a change in the
# top's RTL does not rebuild the partitions.
RTL_FILES_cache_bank := rtl/node_cache_pkg.sv $(sort $(wildcard rtl/bank_*.sv)) rtl/cache_bank.sv \
                        rtl/clock_gate.sv rtl/sram_32x46.sv rtl/sram_256x128.sv
RTL_FILES_ray_state  := rtl/node_cache_pkg.sv $(sort $(wildcard rtl/rs_*.sv)) rtl/ray_state.sv \
                        rtl/clock_gate.sv rtl/sram_128x64.sv rtl/sram_256x128.sv
RTL_FILES_node_cache := $(RTL_FILES)
SDC_DIR   ?= constraints
SDC_MODE  ?= func
SDC_INCLUDE_DIR := /opt/signoff

export SDC_INCLUDE_DIR

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage waits on a stamp that holds the hashes of its inputs and of its
# settings, and that is rewritten only when one of them changes.
STAMP := flow/stamp.sh

# $(1) stamp, $(2) input files, $(3) settings
define stamp_rule
$(1): $(2) $(STAMP) FORCE
	@$(STAMP) $$@ '$(3)' $(2)
endef

FORCE:

.PHONY: FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# The partitions' views are written from their final databases, or from
# their placements with VIEW_STAGE=place, which is as far as CI takes them.
VIEW_STAGE ?= final

# $(1) level
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV  = LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$(SDC_DIR)/$(1)_$(SDC_MODE).sdc \
            MACRO_LEFS="$$(MACRO_LEFS_$(1))" MACRO_LIBS="$$(MACRO_LIBS_$(1))"
$(1)_STAGE = flow/load.tcl flow/procs.tcl flow/settings_$(1).tcl $(SDC_DIR)/$(1)_$(SDC_MODE).sdc \
            $(PARASITICS_HOOK) $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1))
$(1)_SETTINGS = $$($(1)_ENV) THREADS=$(THREADS)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	$$($(1)_ENV) MACRO_LIBS="$$(SYNTH_LIBS_$(1))" SYNTH_DIR=$(BUILD)/$(1)/synth \
	    BLACKBOXES="$$(BLACKBOXES_$(1))" RTL_FILES="$$(RTL_FILES_$(1))" $$(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/synth.log; false; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/logs/synth.log

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/synth,$$(RTL_FILES_$(1)) \
    $(SDC_DIR)/$(1)_$(SDC_MODE).sdc tools/synth.tcl $$(SYNTH_LIBS_$(1)),$$($(1)_SETTINGS) $$(SYNTH_DONT_USE)))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),floorplan,NETLIST=$(BUILD)/$(1)/synth/$(1).v)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/floorplan,$(BUILD)/$(1)/synth/$(1).v $$($(1)_STAGE) \
    flow/floorplan.tcl flow/macros_$(1).tcl flow/pins_$(1).tcl flow/scan_swap.tcl $$(wildcard flow/pdn*.tcl) \
    $$(FLOORPLAN_VIEWS_$(1)),$$($(1)_SETTINGS)))

$(BUILD)/$(1)/2_gpl.odb: $(BUILD)/$(1)/stamps/global_place
	$$(call run_stage,$(1),global_place,)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/global_place,$(BUILD)/$(1)/1_floorplan.odb $$($(1)_STAGE) \
    flow/global_place.tcl flow/scan_stitch.tcl,$$($(1)_SETTINGS)))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call run_stage,$(1),place,)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/place,$(BUILD)/$(1)/2_gpl.odb $$($(1)_STAGE) \
    flow/place.tcl $(PLACE_HOOK),$$($(1)_SETTINGS)))

synth-$(1):     $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
gpl-$(1):       $(BUILD)/$(1)/2_gpl.odb
place-$(1):     $(BUILD)/$(1)/3_place.odb

eq-$(1): $(BUILD)/$(1)/2_gpl.odb
	$$($(1)_ENV) $$(call EQUIV_ENV,$(1)) $$(EQUIV_RUN) $(1) $(BUILD)/$(1)/2_gpl.v

eq-place-$(1): $(BUILD)/$(1)/3_place.odb
	$$($(1)_ENV) $$(call EQUIV_ENV,$(1)) $$(EQUIV_RUN) $(1) $(BUILD)/$(1)/3_place.v

early-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(call SIGNOFF_EARLY,$(1),$$(or $$(wildcard $(BUILD)/$(1)/3_place.def),$$(wildcard $(BUILD)/$(1)/2_gpl.def),$(BUILD)/$(1)/synth/$(1).v))

picture-$(1):
	$$($(1)_ENV) PICTURE_DEF=$$(lastword $$(wildcard $(BUILD)/$(1)/*.def)) \
	    PICTURE_PNG=$(BUILD)/$(1)/reports/layout.png PICTURE_RESOLUTION=0.15 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

clean-$(1):
	rm -rf $(BUILD)/$(1)

.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) eq-$(1) eq-place-$(1) early-$(1) \
        picture-$(1) clean-$(1)
endef

# Views of a partition
# Each corner's timing view is written in a session of its own, since a
# view written with several corners loaded takes the slow clock-to-output.
VIEW_SOURCE_place = 3_place.odb
VIEW_SOURCE_final = 6_final.odb
VIEW_SCRIPT_place = flow/views.tcl
VIEW_SCRIPT_final = flow/finish.tcl

# $(1) partition
define view_rules
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/stamps/views_%
	@mkdir -p $(BUILD)/$(1)/views
	$$(call run_stage,$(1),$$(basename $$(notdir $$(VIEW_SCRIPT_$$(VIEW_STAGE)))),VIEW_CORNER=$$* CELL_LIBS="$$(CELL_LIBS_$$*)",views_$$*)

$(BUILD)/$(1)/stamps/views_%: $(BUILD)/$(1)/$$(VIEW_SOURCE_$$(VIEW_STAGE)) $$($(1)_STAGE) $$(VIEW_SCRIPT_$$(VIEW_STAGE)) \
        $(OPTIONS_HOOK) $(STAMP) FORCE
	@$(STAMP) $$@ '$$($(1)_SETTINGS) VIEW_STAGE=$$(VIEW_STAGE) VIEW_CORNER=$$*' \
	    $(BUILD)/$(1)/$$(VIEW_SOURCE_$$(VIEW_STAGE)) $$($(1)_STAGE) $$(VIEW_SCRIPT_$$(VIEW_STAGE)) $(OPTIONS_HOOK)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow.lib

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

.PHONY: views-$(1)
endef

# The top's floorplan waits for the partitions' views.
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef \
                     $(foreach corner,$(CORNERS),$(BUILD)/$(p)/views/$(p)_$(corner).lib))
FLOORPLAN_VIEWS_node_cache := $(PARTITION_VIEWS)

# $(1) level
EQUIV_ENV = MACRO_LIBS="$(SYNTH_LIBS_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_FILES_$(1))" \
            BUILD_DIR=$(BUILD) SYNTH_DIR=$(BUILD)/$(1)/synth CLOCKS="$(CLOCKS_$(1))"

# $(1) level, $(2) stage script, $(3) extra environment, $(4) log name
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$($(1)_ENV) $(3) $(PNR_RUN) -log $(BUILD)/$(1)/logs/$(or $(4),$(2)).log flow/$(2).tcl > /dev/null 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(or $(4),$(2)).log; false; }
	$(PNR_CHECK) $(BUILD)/$(1)/logs/$(or $(4),$(2)).log
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# ----------------------------------------------------------------------------
# Whole levels
# ----------------------------------------------------------------------------
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The top's early run reads the partitions' timing views, so both partitions
# are placed as far as their views.
ci:
	$(SIGNOFF) run signoff/node_cache.toml --only lock,design,bench,coverage,mutants
	scripts/prove_rtl_changes.sh $(BUILD)/checks/rtl_changes
	$(MAKE) gpl-cache_bank
	$(MAKE) eq-cache_bank
	python3 scripts/check_floorplan.py
	$(MAKE) -j2 VIEW_STAGE=place views-cache_bank views-ray_state
	$(MAKE) -j3 early-cache_bank early-ray_state early-node_cache
	$(MAKE) eco-compare-test

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level of both revisions to GDS, the whole sign-off of each
# (partitions first, since the tops read their verdicts, and the ECO's top
# after the base's) with the scan flushes beside them, then the project's
# checks that read the sign-off's outputs. A failing step does not stop the
# others, and the exit code reports any failure. Under make -j the levels,
# their sign-offs and the flushes run side by side; SIGNOFF_ARGS reaches
# every sign-off run and SIGNOFF_ARGS_<level> that level's alone, such as
# its core count. Finished sign-offs are not repeated after a stop.
signoff:
	$(MAKE) -k signoff-node_cache signoff-node_cache_eco scan-shift scan-shift-eco; status=$$?; \
	$(MAKE) -k $(CHECKS_AFTER_SIGNOFF) $(ECO_CHECKS_AFTER_SIGNOFF) || status=1; exit $$status

model:
	$(MAKE) -C model

.PHONY: synth place ci signoff model

include flow/backend.mk

include flow/backend_top.mk

include flow/signoff.mk

include eco/eco.mk

include flow/handoff.mk

include scripts/checks.mk
