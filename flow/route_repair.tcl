source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS OF THE ROUTE
# One SPEF, read for each corner, since with several corners a single read annotates only the first.
set ::clock_tree_built 1
read_sdc $::env(EYRE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

proc report_state {label} {
    puts "ROUTE REPAIR $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
report_state before

# CELLS BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
# Slew and capacitance first, then setup, then hold without breaking setup.
unset_dont_use [get_lib_cells HB*]
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(EYRE_ROUTE_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(EYRE_ROUTE_HOLD_MARGIN) -max_iterations $::env(EYRE_HOLD_ITERATIONS) -verbose

# LEFTOVER HOLD
# Hold repair can leave endpoints that it does not mend. Each one with setup to spare gets a delay
# cell in front of its pin. The endpoints are collected first, because a slack query frees the paths.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
set leftover 0
foreach name $endpoints {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 50} {
        puts "Hold left at $name: setup slack [get_property $pin slack_max] ps"
        continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
        -buffer_name hold_leftover_$leftover -net_name hold_leftover_net_$leftover
    incr leftover
}
utl::info FLW 932 "Route repair: $leftover delay cells on [llength $endpoints] hold endpoints left by repair."

# LEGALIZE THE CHANGES ONLY
# Cells that repair left alone are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
        if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
}
check_placement -verbose

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set removed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
utl::info FLW 931 "Route repair: [llength $changed] cells new, resized or moved, wires of $removed of [dict size $nets] nets removed."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_repair.log \
    -droute_end_iter $::env(EYRE_REPAIR_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log

# CHECK ON THE NEW ROUTE
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
report_state after
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
