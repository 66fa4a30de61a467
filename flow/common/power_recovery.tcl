# Cells are sized down, or given a higher threshold voltage, where setup keeps its margin, and the moved
# and resized cells are routed again. The guides are written anew, since the stage wrote them before this hook.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
write_guides $::env(RESULTS_DIR)/route.guide
