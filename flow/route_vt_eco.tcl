source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EYRE_VT_ROUTE) 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(EYRE_SDC)
set_propagated_clock [all_clocks]
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/$::env(EYRE_VT_ROUTE) EXTRACT_SPEF=$::env(RESULTS_DIR)/5_2_route_vt.spef \
    openroad -exit -no_init -threads $::env(NUM_CORES) $::env(EYRE_FLOW_DIR)/extract_route.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_vt.spef
}

proc vt_state {label} {
    puts "VT SWAP $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "max slew violations [sta::max_slew_violation_count]"
}
vt_state before
source $::env(EYRE_FLOW_DIR)/vt_swap.tcl
vt_swap_repair $::env(EYRE_VT_SETUP_MARGIN) $::env(EYRE_VT_ROUNDS)
vt_state after
orfs_write_db $::env(RESULTS_DIR)/5_2_route_vt.odb
