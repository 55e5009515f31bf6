# ANTENNAS
# Repaired with a margin, so that the detailed routes, which differ from the global ones, still pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
