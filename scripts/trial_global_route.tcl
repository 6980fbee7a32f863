# Global route of a placed database before the clock tree, to judge congestion early.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
if { $::env(TRIAL_LAYER_ADJUSTMENT) } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_report_file $::env(GRT_REPORT) -allow_congestion -verbose
write_guides [file dirname $::env(GRT_REPORT)]/route.guide
