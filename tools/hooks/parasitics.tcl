# ============================================================================
# parasitics.tcl : wire estimates from the kit's extraction rules
# ============================================================================

# The rules replace the fixed values of the platform and of set_wire_rc,
# so estimates foretell extraction, clock wires included.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
