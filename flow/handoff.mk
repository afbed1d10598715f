# ============================================================================
# handoff.mk : views of both revisions for chip integration
# ============================================================================

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_REVISIONS := base eco

# Top database and functional constraints of each revision. The ECO leaves
# the partitions alone, so both revisions take the base's.
HANDOFF_TOP_base  = $(ECO_BASE)/node_cache
HANDOFF_TOP_eco   = $(ECO_OUT)/node_cache
HANDOFF_FUNC_base = $(SDC_DIR)/node_cache_func.sdc
HANDOFF_FUNC_eco  = $(ECO_SDC)

HANDOFF_LABEL_base = base
HANDOFF_LABEL_eco  = ECO

HANDOFF_SCRIPTS = flow/handoff.tcl $(PARASITICS_HOOK)

# $(1) level, $(2) corner
handoff_libs = $(CELL_LIBS_$(2)) $(if $(filter node_cache,$(1)),\
    $(foreach p,$(PARTITIONS),$(ECO_BASE)/$(p)/views/$(p)_$(2).lib),$(MACRO_LIBS_$(1)))

# $(1) revision, $(2) level, $(3) corner, $(4) database, $(5) functional SDC
handoff_env = LEVEL=$(2) HANDOFF_CORNER=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1) \
    HANDOFF_DB=$(4) SDC=$(5) HANDOFF_LIBS="$(call handoff_libs,$(2),$(3))"

# ----------------------------------------------------------------------------
# Timing models, parasitics, netlists and the top's abstract
# ----------------------------------------------------------------------------
# One session a corner. The slow one also writes the netlist and, at the
# top, the abstract.

# $(1) revision, $(2) level, $(3) corner, $(4) database, $(5) functional SDC
define handoff_corner_rules
$(HANDOFF_DIR)/$(1)/$(2)_$(3).lib: $(HANDOFF_DIR)/stamps/$(1)_$(2)_$(3)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	$$(call handoff_env,$(1),$(2),$(3),$(4),$(5)) $$(PNR_RUN) -log $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log \
	    flow/handoff.tcl > /dev/null 2>&1 || { tail -30 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log; false; }
	$$(PNR_CHECK) $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log

$(HANDOFF_DIR)/$(1)/$(2)_$(3).spef: $(HANDOFF_DIR)/$(1)/$(2)_$(3).lib ;

$$(eval $$(call stamp_rule,$(HANDOFF_DIR)/stamps/$(1)_$(2)_$(3),$(4) $(5) $$(HANDOFF_SCRIPTS) \
    flow/settings_$(2).tcl $$(call handoff_libs,$(2),$(3)),$$(call handoff_env,$(1),$(2),$(3),$(4),$(5))))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(CORNERS),$(eval $(call handoff_corner_rules,$(revision),node_cache,$(corner),$(HANDOFF_TOP_$(revision))/6_final.odb,$(HANDOFF_FUNC_$(revision))))))
$(foreach p,$(PARTITIONS),$(foreach corner,$(CORNERS),$(eval $(call handoff_corner_rules,base,$(p),$(corner),$(ECO_BASE)/$(p)/6_final.odb,$(SDC_DIR)/$(p)_func.sdc))))

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(HANDOFF_DIR)/$(revision)/node_cache.v \
    $(HANDOFF_DIR)/$(revision)/node_cache.lef: $(HANDOFF_DIR)/$(revision)/node_cache_slow.lib ;))
$(foreach p,$(PARTITIONS),$(eval $(HANDOFF_DIR)/base/$(p).v: $(HANDOFF_DIR)/base/$(p)_slow.lib ;))

# ----------------------------------------------------------------------------
# Merged GDS of the ECO
# ----------------------------------------------------------------------------
# As the base's, with the base's partition layouts in place of their
# abstracts.
ECO_PARTITION_GDS  = $(foreach p,$(PARTITIONS),$(ECO_BASE)/$(p)/final.gds)
ECO_PARTITION_LEFS = $(foreach p,$(PARTITIONS),$(ECO_BASE)/$(p)/views/$(p).lef)

$(ECO_OUT)/node_cache/final.gds: $(ECO_OUT)/stamps/gds
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(ECO_PARTITION_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO_OUT)/node_cache/stream.lyt
	$(KLAYOUT) -zz -rd top=node_cache -rd layout_def=$(ECO_OUT)/node_cache/final.def \
	    -rd tech=$(ECO_OUT)/node_cache/stream.lyt -rd cells="$(CELL_GDS)" \
	    -rd partitions="$(ECO_PARTITION_GDS)" -rd empty='fakeram.*' -rd out=$@ \
	    -r flow/merge_node_cache.py > $(ECO_OUT)/logs/stream.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/logs/stream.log; false; }
	@test -s $@ || { tail -20 $(ECO_OUT)/logs/stream.log; false; }

$(eval $(call stamp_rule,$(ECO_OUT)/stamps/gds,$(ECO_OUT)/node_cache/6_final.odb \
    $(ECO_PARTITION_GDS) $(ECO_PARTITION_LEFS) flow/merge_node_cache.py,$(CELL_GDS)))

gds-eco: $(ECO_OUT)/node_cache/final.gds

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode's constraints are written by the timer from the final database,
# with the clock tree built, so that no delay depends on the sign-off's
# procedures. Both corners are loaded, so that the register that the port
# delays count from is near the mean clock arrival at both.

# $(1) revision, $(2) level, $(3) database, $(4) mode, $(5) SDC
handoff_sdc_env = LEVEL=$(2) HANDOFF_MODE=$(4) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_DB=$(3) SDC=$(5) \
    HANDOFF_SLOW_LIBS="$(call handoff_libs,$(2),slow)" HANDOFF_FAST_LIBS="$(call handoff_libs,$(2),fast)"

# $(1) revision, $(2) level, $(3) database, $(4) mode, $(5) SDC
define handoff_sdc_rules
$(HANDOFF_DIR)/$(1)/$(2)_$(4).sdc: $(HANDOFF_DIR)/stamps/$(1)_$(2)_$(4)_sdc
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	$$(call handoff_sdc_env,$(1),$(2),$(3),$(4),$(5)) $$(PNR_RUN) -log $(HANDOFF_DIR)/logs/$(1)_$(2)_$(4)_sdc.log \
	    flow/handoff_sdc.tcl > /dev/null 2>&1 || { tail -30 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(4)_sdc.log; false; }
	$$(PNR_CHECK) $(HANDOFF_DIR)/logs/$(1)_$(2)_$(4)_sdc.log
	@test -s $$@

$$(eval $$(call stamp_rule,$(HANDOFF_DIR)/stamps/$(1)_$(2)_$(4)_sdc,$(3) $(5) flow/handoff_sdc.tcl $$(PARASITICS_HOOK) $$(OPTIONS_HOOK) \
    $$(call handoff_libs,$(2),slow) $$(call handoff_libs,$(2),fast),$$(call handoff_sdc_env,$(1),$(2),$(3),$(4),$(5))))
endef

# ----------------------------------------------------------------------------
# Layouts, abstracts, constraints and pin order
# ----------------------------------------------------------------------------
# The GDS files are links to the build's own. The pin order is read from
# each final DEF, which is written with the final database.

# $(1) revision, $(2) level, $(3) layout folder, $(4) functional SDC
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(2).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	ln -sf $$(abspath $$<) $$@

$$(eval $$(call handoff_sdc_rules,$(1),$(2),$(3)/6_final.odb,func,$(4)))
$$(eval $$(call handoff_sdc_rules,$(1),$(2),$(3)/6_final.odb,shift,$(SDC_DIR)/$(2)_shift.sdc))

$(HANDOFF_DIR)/$(1)/$(2).pins: $(3)/6_final.odb scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $(3)/final.def $$@ --revision $(HANDOFF_LABEL_$(1))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_level_rules,$(revision),node_cache,$(HANDOFF_TOP_$(revision)),$(HANDOFF_FUNC_$(revision)))))
$(foreach p,$(PARTITIONS),$(eval $(call handoff_level_rules,base,$(p),$(ECO_BASE)/$(p),$(SDC_DIR)/$(p)_func.sdc)))

# The partitions' abstracts are those that the top was built with.
$(foreach p,$(PARTITIONS),$(eval $(HANDOFF_DIR)/base/$(p).lef: $(ECO_BASE)/$(p)/views/$(p).lef ; \
    @mkdir -p $$(@D) && cp $$< $$@))

# Views of each level in a revision
HANDOFF_VIEWS = $(foreach level,$(1),$(level).gds $(level).lef $(level).v $(level).pins \
    $(foreach corner,$(CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
    $(foreach mode,func shift,$(level)_$(mode).sdc))

# The ECO takes the base's partition views as they are.
HANDOFF_PARTITION_VIEWS := $(call HANDOFF_VIEWS,$(PARTITIONS))

$(addprefix $(HANDOFF_DIR)/eco/,$(HANDOFF_PARTITION_VIEWS)): $(HANDOFF_DIR)/eco/%: $(HANDOFF_DIR)/base/%
	@mkdir -p $(@D)
	ln -sf ../base/$* $@

handoff-base handoff-eco: handoff-%: $(addprefix $(HANDOFF_DIR)/%/,$(call HANDOFF_VIEWS,$(LEVELS)))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# The committed pin order files are copies of the hand-off's.
handoff-pins-doc: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/node_cache.pins)
	@mkdir -p doc/pins
	$(foreach revision,$(HANDOFF_REVISIONS),cp $(HANDOFF_DIR)/$(revision)/node_cache.pins doc/pins/node_cache_$(revision).pins;)

# ----------------------------------------------------------------------------
# Delivered constraints in a plain timer
# ----------------------------------------------------------------------------
# Each SDC is read with the delivered netlist and libraries of its level, in
# a session that refuses source. The check reads what the folder holds and
# builds nothing, so a missing view fails it.

# $(1) revision, $(2) level
handoff_check_libs = $(CELL_LIBS_slow) $(if $(filter node_cache,$(2)),\
    $(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(1)/$(p)_slow.lib),$(MACRO_LIBS_$(2)))

# $(1) revision, $(2) level
define handoff_sdc_check_rules
handoff-sdc-check-$(1)-$(2):
	python3 scripts/check_handoff_sdc.py --top $(2) --netlist $(HANDOFF_DIR)/$(1)/$(2).v \
	    --libs $$(call handoff_check_libs,$(1),$(2)) --sdc $(foreach mode,func shift,$(HANDOFF_DIR)/$(1)/$(2)_$(mode).sdc)

.PHONY: handoff-sdc-check-$(1)-$(2)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),\
    $(eval $(call handoff_sdc_check_rules,$(revision),$(level)))))

handoff-sdc-check: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),handoff-sdc-check-$(revision)-$(level)))

# ----------------------------------------------------------------------------
# Equivalence of the ECO
# ----------------------------------------------------------------------------
# The ECO's netlist is proved against the frozen RTL, with the base's
# synthesis as hints, in the ECO's own build folder.
eq-eco: $(ECO_OUT)/node_cache/6_final.odb
	$(call EQUIV_ENV,node_cache) BUILD_DIR=$(ECO_OUT) SYNTH_DIR=$(ECO_BASE)/node_cache/synth \
	    $(EQUIV_RUN) node_cache $(ECO_OUT)/node_cache/6_final.v

.PHONY: handoff handoff-base handoff-eco handoff-pins-doc handoff-sdc-check gds-eco eq-eco
