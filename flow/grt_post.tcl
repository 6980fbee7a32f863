# REPAIR ON GLOBAL ROUTE PARASITICS
# The flow's own repair after global routing is skipped, because its setup repair has no limit.
# Hold is repaired in full and setup is capped, as after the tree. Setup and slew are repaired with
# margins for what the route adds to the global route's estimate: in run D the detailed route cost about
# 23 ps of setup, and the FTQ select tree's index nets, one buffer to over 100 loads, came out above the
# slew limit once routed although this repair had left them within it on the estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*]

global_route -start_incremental
repair_design -slew_margin $::env(EYRE_GRT_SLEW_MARGIN) -cap_margin $::env(EYRE_GRT_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(EYRE_GRT_SETUP_MARGIN) -repair_tns 20 -max_iterations $::env(EYRE_GRT_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(EYRE_TREE_HOLD_MARGIN) -max_iterations $::env(EYRE_HOLD_ITERATIONS) \
    -max_buffer_percent $::env(EYRE_HOLD_BUFFER_PERCENT) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
