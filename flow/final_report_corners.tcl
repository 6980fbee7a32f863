# PARASITICS BY CORNER
# The flow reads its SPEF without a corner, which annotates the first corner alone, and the fast corner
# is then timed on wire estimates (hold -0.74 ps at FF on the ECO, where its extraction reads +4.5 ps).
# Each corner reads the extraction here, and the report and its metrics are written again.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 940 "No extraction for the final report: $spef is missing."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_metrics 6 "finish"

foreach corner $::env(CORNERS) {
  utl::info FLW 941 [format "Final timing %s: setup WNS %.2f ps, hold WNS %.2f ps." $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
