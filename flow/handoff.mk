# ============================================================================
# handoff.mk : views of both revisions for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Equivalence of the ECO
# ----------------------------------------------------------------------------
# The ECO's netlist is proved against the frozen RTL, with the base's
# synthesis as hints, in the ECO's own build folder.
eq-eco: $(ECO_OUT)/node_cache/6_final.odb
	$(call EQUIV_ENV,node_cache) BUILD_DIR=$(ECO_OUT) SYNTH_DIR=$(ECO_BASE)/node_cache/synth \
	    $(EQUIV_RUN) node_cache $(ECO_OUT)/node_cache/6_final.v

.PHONY: eq-eco
