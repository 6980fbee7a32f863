source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(EYRE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(EYRE_FLOW_DIR)/cts_pre.tcl
repair_clock_inverters
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# TRIAL_CTS_REPAIR=1 runs the flow's setup and hold repair after the tree as well
set ::env(EYRE_CTS_REPAIR) $::env(TRIAL_CTS_REPAIR)
source $::env(EYRE_FLOW_DIR)/cts_post.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end

# SLACK AND SKEW BY CORNER
foreach scene {slow fast} {
    puts "worst setup slack $scene:"
    report_checks -path_delay max -scenes $scene -format slack_only
    puts "worst hold slack $scene:"
    report_checks -path_delay min -scenes $scene -format slack_only
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# CELLS BY CLASS
source [file join [file dirname [info script]] cell_class.tcl]
set classes [dict create]
set tree [dict create clkbuf 0 clkload 0 delaybuf 0]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr classes [cell_class $inst]
    foreach prefix {clkbuf clkload delaybuf} {
        if {[string match ${prefix}* [$inst getName]]} {
            dict incr tree $prefix
        }
    }
}
set placed 0
foreach class [lsort [dict keys $classes]] {
    set count [dict get $classes $class]
    puts [format "TRIAL class %-14s %7d" $class $count]
    if {$class ni {tap fill macro}} {
        incr placed $count
    }
}
puts [format "TRIAL placed cells %7d" $placed]
dict for {prefix count} $tree {
    puts [format "TRIAL tree %-10s %7d" $prefix $count]
}
