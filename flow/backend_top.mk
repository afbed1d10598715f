# ============================================================================
# backend_top.mk : top level from placement to merged GDS and sign-off
# ============================================================================

# $(1) corner
top_views = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(1).lib)

node_cache_BACKEND_ENV = $(node_cache_ENV) CELL_LIBS= MACRO_LIBS= \
    SLOW_LIBS="$(CELL_LIBS_slow) $(call top_views,slow)" \
    FAST_LIBS="$(CELL_LIBS_fast) $(call top_views,fast)"
node_cache_BACKEND_STAGE = $(node_cache_STAGE) flow/settings_backend_node_cache.tcl flow/margins_node_cache.tcl $(OPTIONS_HOOK) \
    $(call top_views,slow) $(call top_views,fast)

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------
$(BUILD)/node_cache/4_cts.odb: $(BUILD)/node_cache/stamps/cts
	$(call backend_stage,node_cache,cts_node_cache)

$(eval $(call stamp_rule,$(BUILD)/node_cache/stamps/cts,$(BUILD)/node_cache/3_place.odb \
    $(node_cache_BACKEND_STAGE) flow/cts_node_cache.tcl,$(node_cache_SETTINGS)))

$(BUILD)/node_cache/5_route.odb: $(BUILD)/node_cache/stamps/route
	$(call backend_stage,node_cache,route_node_cache)

$(eval $(call stamp_rule,$(BUILD)/node_cache/stamps/route,$(BUILD)/node_cache/4_cts.odb \
    $(node_cache_BACKEND_STAGE) flow/route_node_cache.tcl $(AIM_HOOK),$(node_cache_SETTINGS)))

$(BUILD)/node_cache/6_final.odb: $(BUILD)/node_cache/stamps/finish
	$(call backend_stage,node_cache,finish_node_cache)

$(eval $(call stamp_rule,$(BUILD)/node_cache/stamps/finish,$(BUILD)/node_cache/5_route.odb \
    $(node_cache_BACKEND_STAGE) flow/finish_node_cache.tcl flow/limit_nets.tcl $(ROUTE_HOOK),$(node_cache_SETTINGS)))

# ----------------------------------------------------------------------------
# Merged GDS
# ----------------------------------------------------------------------------
# The partitions' own layouts replace their abstracts. The kit has no
# layout of the fake RAMs, which stay empty cells inside the partitions.
TOP_PARTITION_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)

$(BUILD)/node_cache/final.gds: $(BUILD)/node_cache/stamps/gds
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_node_cache),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/node_cache/stream.lyt
	$(KLAYOUT) -zz -rd top=node_cache -rd layout_def=$(BUILD)/node_cache/final.def \
	    -rd tech=$(BUILD)/node_cache/stream.lyt -rd cells="$(CELL_GDS)" \
	    -rd partitions="$(TOP_PARTITION_GDS)" -rd empty='fakeram.*' -rd out=$@ \
	    -r flow/merge_node_cache.py > $(BUILD)/node_cache/logs/stream.log 2>&1 \
	    || { tail -20 $(BUILD)/node_cache/logs/stream.log; false; }
	@test -s $@ || { tail -20 $(BUILD)/node_cache/logs/stream.log; false; }

$(eval $(call stamp_rule,$(BUILD)/node_cache/stamps/gds,$(BUILD)/node_cache/6_final.odb \
    $(TOP_PARTITION_GDS) $(MACRO_LEFS_node_cache) flow/merge_node_cache.py,$(CELL_GDS)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
cts-node_cache:   $(BUILD)/node_cache/4_cts.odb
route-node_cache: $(BUILD)/node_cache/5_route.odb
final-node_cache: $(BUILD)/node_cache/6_final.odb
gds-node_cache:   $(BUILD)/node_cache/final.gds

picture-final-node_cache: $(BUILD)/node_cache/6_final.odb
	$(node_cache_ENV) PICTURE_DEF=$(BUILD)/node_cache/final.def PICTURE_PNG=doc/images/node_cache.png \
	    PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	    > $(BUILD)/node_cache/logs/picture_final.log 2>&1

.PHONY: cts-node_cache route-node_cache final-node_cache gds-node_cache picture-final-node_cache
