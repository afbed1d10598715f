# ============================================================================
# place_reports.tcl : the layout tool's own reports after placement
# ============================================================================

report_failing_paths -format tsv -file $reports/place_failing.tsv

# A trial global route of a copy tells whether the placement will route.
check_routability -allow_congestion -report_file $reports/place_congestion.rpt
