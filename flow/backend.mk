# ============================================================================
# backend.mk : partitions from placement to GDS and sign-off
# ============================================================================

SIGNOFF_OUT ?= $(BUILD)/signoff
KLAYOUT     ?= klayout
CELL_GDS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------
# $(1) level
define backend_rules
$(1)_BACKEND_ENV = $$($(1)_ENV) CELL_LIBS= MACRO_LIBS= \
    SLOW_LIBS="$$(CELL_LIBS_slow) $$(MACRO_LIBS_$(1))" \
    FAST_LIBS="$$(CELL_LIBS_fast) $$(MACRO_LIBS_$(1))"
$(1)_BACKEND_STAGE = $$($(1)_STAGE) flow/settings_backend_$(1).tcl $(OPTIONS_HOOK)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call backend_stage,$(1),cts)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/cts,$(BUILD)/$(1)/3_place.odb $$($(1)_BACKEND_STAGE) \
    flow/cts.tcl,$$($(1)_SETTINGS)))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/route
	$$(call backend_stage,$(1),route)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/route,$(BUILD)/$(1)/4_cts.odb $$($(1)_BACKEND_STAGE) \
    flow/route.tcl,$$($(1)_SETTINGS)))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/finish
	$$(call backend_stage,$(1),finish)

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/finish,$(BUILD)/$(1)/5_route.odb $$($(1)_BACKEND_STAGE) \
    flow/finish.tcl $(ROUTE_HOOK),$$($(1)_SETTINGS)))

# The stream's technology names its LEFs by absolute path, since KLayout
# counts relative ones from the folder of the DEF.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds
	sed -e 's|<lef-files>.*</lef-files>|$$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $$(MACRO_LEFS_$(1)),<lef-files>$$(abspath $$(lef))</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/$(1)/stream.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	    -rd tech_file=$(BUILD)/$(1)/stream.lyt -rd layer_map= -rd seal_file= -rd out_file=$$@ \
	    -rd in_files="$(CELL_GDS)" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(BUILD)/$(1)/logs/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/stream.log; false; }

$$(eval $$(call stamp_rule,$(BUILD)/$(1)/stamps/gds,$(BUILD)/$(1)/6_final.odb,$(CELL_GDS)))

cts-$(1):   $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
final-$(1): $(BUILD)/$(1)/6_final.odb
gds-$(1):   $(BUILD)/$(1)/final.gds

.PHONY: cts-$(1) route-$(1) final-$(1) gds-$(1)
endef

# $(1) level, $(2) stage script
define backend_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$($(1)_BACKEND_ENV) $(PNR_RUN) -log $(BUILD)/$(1)/logs/$(2).log flow/$(2).tcl > /dev/null 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2).log; false; }
	$(PNR_CHECK) $(BUILD)/$(1)/logs/$(2).log
endef

$(foreach level,$(PARTITIONS),$(eval $(call backend_rules,$(level))))
