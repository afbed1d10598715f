# ============================================================================
# signoff.mk : whole sign-off runs of the levels, resumable by content
# ============================================================================
# A level's sign-off reruns only when the content of what it reads changes:
# its built views, the sources, benches and constraints, its configuration,
# the sign-off command's version and SIGNOFF_ARGS. A run that exits nonzero
# leaves no done file, so make runs it again; its reports stay for reading.
# SIGNOFF_ARGS_<level> (a core count, say) is not part of the stamp. The
# ECO revision's run takes ECO_SIGNOFF_ARGS, which default to SIGNOFF_ARGS.

SIGNOFF_VERSION := $(shell $(SIGNOFF) --version 2>/dev/null)
SIGNOFF_SOURCES := design.json $(wildcard designs/*.json rtl/*.sv tb/*.sv sim/*.sv constraints/*.sdc) \
                   signoff/pending signoff/node_cache_bumps.toml

ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# $(1) configuration
signoff_args = $(if $(filter node_cache_eco,$(1)),$(ECO_SIGNOFF_ARGS),$(SIGNOFF_ARGS))

# $(1) configuration, $(2) built files and reports that the run reads,
# $(3) configurations signed off before it
define signoff_rules
$(BUILD)/stamps/signoff_$(1).done: $(BUILD)/stamps/signoff_$(1) | $(foreach level,$(3),$(BUILD)/stamps/signoff_$(level).done)
	$(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) $(call signoff_args,$(1)) $(SIGNOFF_ARGS_$(1))
	touch $$@

$$(eval $$(call stamp_rule,$(BUILD)/stamps/signoff_$(1),$(SIGNOFF_SOURCES) \
    $(wildcard signoff/$(1).toml signoff/$(1).limits.toml) $(2),$(SIGNOFF_VERSION) $(call signoff_args,$(1))))

signoff-$(1): $(BUILD)/stamps/signoff_$(1).done

.PHONY: signoff-$(1)
endef

# $(1) level
signoff_views = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def $(BUILD)/$(1)/synth/$(1).v

$(foreach p,$(PARTITIONS),$(eval $(call signoff_rules,$(p),$(call signoff_views,$(p)))))

# The top's level check reads each partition's own verdict, so the
# partitions are signed off first.
$(eval $(call signoff_rules,node_cache,$(call signoff_views,node_cache) \
    $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(foreach corner,$(CORNERS),$(BUILD)/$(p)/views/$(p)_$(corner).lib) \
    $(SIGNOFF_OUT)/$(p)/report.json),$(PARTITIONS)))

# A partition's verdict is read by the top's run once that partition's own
# run is done.
$(foreach p,$(PARTITIONS),$(eval $(SIGNOFF_OUT)/$(p)/report.json: $(BUILD)/stamps/signoff_$(p).done ;))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.def: $(BUILD)/$(level)/6_final.odb ;))
