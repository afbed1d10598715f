# ============================================================================
# checks.mk : the project's own checks of the built levels
# ============================================================================

CHECKS_DIR        ?= $(BUILD)/checks
CHECK_SIGNOFF_DIR  = $(or $(SIGNOFF_OUT),$(BUILD)/signoff)

# ----------------------------------------------------------------------------
# Floorplan, utilization and SLVT share
# ----------------------------------------------------------------------------
# Utilization is that of the placement, from which the outlines are derived.
floorplan-check-%:
	python3 scripts/check_floorplan.py --level $* --def $(BUILD)/$*/3_place.def --legal \
	    $(if $(filter node_cache,$*),--lef $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef))

floorplan-check: $(addprefix floorplan-check-,$(LEVELS))

slvt-check:
	python3 scripts/check_slvt.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.v)

# ----------------------------------------------------------------------------
# West-edge budgets of the ECO revision
# ----------------------------------------------------------------------------
# The routed top is timed on its sign-off parasitics with the clocks
# propagated.
eco-budget:
	python3 scripts/check_eco_budget.py --def $(BUILD)/node_cache/final.def \
	    --spef $(CHECK_SIGNOFF_DIR)/node_cache/parasitics/SS.spef

eco-budget-eco:
	python3 scripts/check_eco_budget.py --def $(ECO_OUT)/node_cache/final.def \
	    --spef $(CHECK_SIGNOFF_DIR)/node_cache_eco/parasitics/SS.spef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Each level's chains are flushed once its GDS is written, so that a
# make -j runs them beside the sign-off.
scan-shift-%: $(BUILD)/%/final.gds
	python3 scripts/scan_shift.py $* --build $(BUILD) --work $(CHECKS_DIR)/scan_shift

scan-shift: scan-shift-cache_bank scan-shift-ray_state scan-shift-node_cache

# The ECO adds no flop, so its top keeps the base's stitch record.
scan-shift-eco: $(ECO_OUT)/node_cache/final.gds
	python3 scripts/scan_shift.py node_cache --build $(BUILD) --netlist $(ECO_OUT)/node_cache/6_final.v \
	    --record $(BUILD)/node_cache/reports/scan_chains.txt --work $(CHECKS_DIR)/scan_shift_eco

slvt-check-eco:
	python3 scripts/check_slvt.py $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.v) $(ECO_OUT)/node_cache/6_final.v

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves at both corners.
FLAT_MACRO_LIBS = $(sort $(MACRO_LIBS_cache_bank) $(MACRO_LIBS_ray_state))
FLAT_LIBS_SS    = $(CELL_LIBS_slow) $(FLAT_MACRO_LIBS)
FLAT_LIBS_FF    = $(CELL_LIBS_fast) $(FLAT_MACRO_LIBS)
FLAT_RUNS       := func-SS shift-SS func-FF shift-FF

flat-timing-%:
	@mkdir -p $(CHECKS_DIR)
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	    FLAT_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) FLAT_BUILD_DIR=$(BUILD) \
	    FLAT_LIBS="$(FLAT_LIBS_$(word 2,$(subst -, ,$*)))" \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_$*.log 2>&1; \
	    status=$$?; grep -E '^(flat_timing|  (netlist|parasitics|earliest))' $(CHECKS_DIR)/flat_timing_$*.log \
	    || tail -20 $(CHECKS_DIR)/flat_timing_$*.log; exit $$status

flat-timing:
	$(MAKE) -k $(addprefix flat-timing-,$(FLAT_RUNS))

# The ECO revision, with its own top and functional constraints
flat-timing-eco-%:
	@mkdir -p $(CHECKS_DIR)
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	    FLAT_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR) FLAT_BUILD_DIR=$(BUILD) \
	    FLAT_TOP_SIGNOFF_DIR=$(CHECK_SIGNOFF_DIR)/node_cache_eco FLAT_TOP_BUILD_DIR=$(ECO_OUT)/node_cache \
	    FLAT_SDC=$(if $(filter func,$(word 1,$(subst -, ,$*))),$(ECO_SDC),$(SDC_DIR)/node_cache_shift.sdc) \
	    FLAT_LIBS="$(FLAT_LIBS_$(word 2,$(subst -, ,$*)))" \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_eco_$*.log 2>&1; \
	    status=$$?; grep -E '^(flat_timing|  (netlist|parasitics|earliest))' $(CHECKS_DIR)/flat_timing_eco_$*.log \
	    || tail -20 $(CHECKS_DIR)/flat_timing_eco_$*.log; exit $$status

flat-timing-eco:
	$(MAKE) -k $(addprefix flat-timing-eco-,$(FLAT_RUNS))

# ----------------------------------------------------------------------------
# IR drop across the levels
# ----------------------------------------------------------------------------
ir-sum:
	python3 scripts/check_ir_sum.py $(foreach level,$(LEVELS),--out $(level)=$(CHECK_SIGNOFF_DIR)/$(level))

ir-sum-eco:
	python3 scripts/check_ir_sum.py $(foreach level,$(PARTITIONS),--out $(level)=$(CHECK_SIGNOFF_DIR)/$(level)) \
	    --out node_cache=$(CHECK_SIGNOFF_DIR)/node_cache_eco

# ----------------------------------------------------------------------------
# RTL changes after freeze
# ----------------------------------------------------------------------------
rtl-changes:
	scripts/prove_rtl_changes.sh $(CHECKS_DIR)/rtl_changes

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
x-reset:
	X_RESET_OUT=$(CHECKS_DIR)/x_reset tests/x_reset/run.sh

# The checks that read the sign-off's own outputs (parasitics, drop)
CHECKS_AFTER_SIGNOFF := rtl-changes floorplan-check slvt-check eco-budget flat-timing ir-sum x-reset
ECO_CHECKS_AFTER_SIGNOFF := slvt-check-eco eco-budget-eco flat-timing-eco ir-sum-eco eco-compare eq-eco

checks:
	$(MAKE) -k $(CHECKS_AFTER_SIGNOFF) scan-shift

checks-eco:
	$(MAKE) -k $(ECO_CHECKS_AFTER_SIGNOFF) scan-shift-eco

.PHONY: floorplan-check slvt-check eco-budget scan-shift flat-timing ir-sum rtl-changes x-reset checks \
        flat-timing-eco ir-sum-eco eco-budget-eco scan-shift-eco slvt-check-eco checks-eco
