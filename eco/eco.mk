# ============================================================================
# eco.mk : fill pin ECO on a routed base
# ============================================================================

ECO_BASE ?= $(BUILD)
ECO_OUT  ?= $(BUILD)/eco
ECO_SDC  := eco/node_cache_func.sdc

# $(1) corner
eco_libs = $(CELL_LIBS_$(1)) $(foreach p,$(PARTITIONS),$(ECO_BASE)/$(p)/views/$(p)_$(1).lib)
ECO_PARTITION_LIBS = $(foreach p,$(PARTITIONS),$(ECO_BASE)/$(p)/views/$(p)_slow.lib $(ECO_BASE)/$(p)/views/$(p)_fast.lib)

ECO_ENV = LEVEL=node_cache OUT_DIR=$(ECO_BASE)/node_cache SDC=$(ECO_SDC) CELL_LIBS= MACRO_LIBS= \
    SLOW_LIBS="$(call eco_libs,slow)" FAST_LIBS="$(call eco_libs,fast)" ECO_OUT=$(ECO_OUT)
ECO_SCRIPTS = eco/fill_window.tcl eco/fill_move.tcl $(ECO_SDC) flow/load.tcl flow/procs.tcl \
    flow/settings_node_cache.tcl flow/settings_backend_node_cache.tcl flow/limit_nets.tcl

# $(1) script, $(2) log name
define eco_stage
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports $(ECO_OUT)/node_cache
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_OUT)/logs/$(2).log $(1) > /dev/null 2>&1 \
	    || { tail -30 $(ECO_OUT)/logs/$(2).log; false; }
	$(PNR_CHECK) $(ECO_OUT)/logs/$(2).log
endef

# ----------------------------------------------------------------------------
# Trial at global route
# ----------------------------------------------------------------------------
eco-trial: $(ECO_BASE)/node_cache/6_final.odb eco/trial.tcl $(ECO_SCRIPTS)
	$(call eco_stage,eco/trial.tcl,trial)
	@cat $(ECO_OUT)/reports/trial_summary.txt

# Window, junction and stem, with the fill buffers highlighted
ECO_PICTURE_AREA ?= 330 60 372 252

eco-trial-picture: $(ECO_OUT)/trial.def
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(foreach p,$(PARTITIONS),$(ECO_BASE)/$(p)/views/$(p).lef)" \
	    PICTURE_DEF=$< PICTURE_CELLS=$(ECO_OUT)/reports/fill_buffers.txt PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	    PICTURE_RESOLUTION=0.08 PICTURE_PNG=$(ECO_OUT)/reports/window.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash eco/picture.tcl > $(ECO_OUT)/logs/picture.log 2>&1

.PHONY: eco-trial eco-trial-picture

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------
$(ECO_OUT)/node_cache/6_final.odb: $(ECO_OUT)/stamps/eco
	$(call eco_stage,eco/eco.tcl,eco)

$(eval $(call stamp_rule,$(ECO_OUT)/stamps/eco,$(ECO_BASE)/node_cache/6_final.odb eco/eco.tcl $(ECO_SCRIPTS) \
    flow/margins_node_cache.tcl $(OPTIONS_HOOK) $(ECO_PARTITION_LIBS),$(ECO_ENV) THREADS=$(THREADS)))

$(ECO_OUT)/node_cache/final.def $(ECO_OUT)/node_cache/6_final.v: $(ECO_OUT)/node_cache/6_final.odb ;

eco: $(ECO_OUT)/node_cache/6_final.odb

.PHONY: eco

# ----------------------------------------------------------------------------
# Changes against the base
# ----------------------------------------------------------------------------
# A partition that the ECO leaves alone is compared with its own base.
eco_partition_def = $(or $(wildcard $(ECO_OUT)/$(1)/final.def),$(ECO_BASE)/$(1)/final.def)

eco-compare: $(ECO_OUT)/node_cache/6_final.odb
	python3 scripts/compare_eco.py --top node_cache $(ECO_BASE)/node_cache/final.def $(ECO_OUT)/node_cache/final.def \
	    $(foreach p,$(PARTITIONS),--partition $(p) $(ECO_BASE)/$(p)/final.def $(call eco_partition_def,$(p)))

# The ECO's window, junction and stem on M4 and M6, with the instances that
# the ECO added or moved highlighted (doc/images/eco_window.png)
eco-picture: $(ECO_OUT)/node_cache/6_final.odb
	@mkdir -p $(ECO_OUT)/reports
	python3 scripts/compare_eco.py --top node_cache $(ECO_BASE)/node_cache/final.def $(ECO_OUT)/node_cache/final.def \
	    --changed $(ECO_OUT)/reports/changed_instances.txt > /dev/null
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(foreach p,$(PARTITIONS),$(ECO_BASE)/$(p)/views/$(p).lef)" \
	    PICTURE_DEF=$(ECO_OUT)/node_cache/final.def PICTURE_CELLS=$(ECO_OUT)/reports/changed_instances.txt \
	    PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_RESOLUTION=0.16 PICTURE_PNG=doc/images/eco_window.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash eco/picture.tcl > $(ECO_OUT)/logs/picture.log 2>&1

.PHONY: eco-picture

eco-compare-test:
	python3 tests/cases/compare_eco/run.py $(BUILD)/checks/compare_eco

.PHONY: eco-compare eco-compare-test

# ----------------------------------------------------------------------------
# Sign-off of the ECO revision
# ----------------------------------------------------------------------------
# Each top's whole sign-off peaks above 30 GB, so the ECO's waits for the
# base's. It reads the base's synthesis and final DEF (the frozen start) and
# the partitions' own verdicts, and plants the faults of tests/cases/faults.
$(eval $(call signoff_rules,node_cache_eco,$(ECO_OUT)/node_cache/final.gds $(ECO_OUT)/node_cache/final.def \
    $(ECO_SDC) signoff/node_cache.limits.toml $(wildcard tests/cases/faults/*.patch) $(BUILD)/node_cache/synth/node_cache.v $(BUILD)/node_cache/final.def \
    $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(foreach corner,$(CORNERS),$(BUILD)/$(p)/views/$(p)_$(corner).lib) \
    $(SIGNOFF_OUT)/$(p)/report.json),$(PARTITIONS) node_cache))
