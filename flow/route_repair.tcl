# POST-ROUTE REPAIR, INSIDE THE ROUTER'S SESSION
# Sourced by the flow after the detailed route (POST_DETAIL_ROUTE_TCL). The repair runs in the
# router's own session because the router then reroutes only what the repair touched, as the flow's
# own antenna loop does. In a new session the router took every net for unrouted and laid new wires
# over the old ones (run C: 841,660 markers in its first pass).
set block [ord::get_db_block]

# The router's own result is kept first, so that a failed repair loses nothing.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# The route is written and extracted in a session of its own, which keeps the router's patches here.
proc route_repair_extract {} {
    set odb $::env(RESULTS_DIR)/5_2_route_extract.odb
    write_db $odb
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$::env(RESULTS_DIR)/5_2_route.spef \
        openroad -exit -no_init -threads $::env(NUM_CORES) $::env(EYRE_FLOW_DIR)/extract_route.tcl \
        >@ stdout 2>@ stderr
    file delete $odb
    # One SPEF, read for each corner, since with several corners a single read annotates only the first.
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
    }
}

proc route_repair_state {label} {
    puts "ROUTE REPAIR $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "max slew violations [sta::max_slew_violation_count], max capacitance violations\
        [sta::max_capacitance_violation_count]"
}

# PARASITICS OF THE ROUTE
# The placement estimate comes first, only so that repair has an estimate for the nets that it changes:
# without one it took them at the wire-load model (run E: slew met on the 16 nets it repaired by that
# estimate, and 68 pins still over the limit once rerouted). The extraction then replaces it on every
# net.
set ::clock_tree_built 1
read_sdc $::env(EYRE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
route_repair_extract
route_repair_state "before: extracted route"

# REPAIR AND REROUTE
# Off in run D's final route: with the extraction then in the router's session, the router's patches
# were lost, and the reroute after the repair took 50 minutes and lost setup again. On again from run E,
# with the extraction in a session of its own.
if {$::env(EYRE_ROUTE_REPAIR)} {
    # CELLS BEFORE REPAIR
    set ::route_repair_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::route_repair_before [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    # REPAIR
    # Slew and capacitance first, with margin, since the select tree's index nets came out of the route
    # above the slew limit (run C); then setup, then hold without breaking setup. Nets that the repair
    # changes are estimated from their placement; all others keep the extraction.
    unset_dont_use [get_lib_cells HB*]
    global_route -start_incremental
    repair_design -slew_margin $::env(EYRE_ROUTE_SLEW_MARGIN) -cap_margin $::env(EYRE_ROUTE_CAP_MARGIN) -verbose
    source $::env(EYRE_FLOW_DIR)/split_nets.tcl
    split_slow_nets $::env(EYRE_SPLIT_GROUP) $::env(EYRE_SPLIT_BUFFER)
    repair_timing -setup -setup_margin $::env(EYRE_ROUTE_SETUP_MARGIN) -repair_tns 100 \
        -max_iterations $::env(EYRE_ROUTE_SETUP_ITERATIONS) -verbose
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
        if {![dict exists $::route_repair_before $name]} {
            lappend changed $inst
        } elseif {[lindex [dict get $::route_repair_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::route_repair_before $name]} {
            $inst setPlacementStatus [lindex [dict get $::route_repair_before $name] 2]
            if {[lindex [dict get $::route_repair_before $name] 1] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
                lappend changed $inst
            }
        }
    }
    check_placement -verbose

    # REROUTE
    # Every net on a new, resized or moved cell loses its wires, and the router, still holding the rest
    # of the route, routes those nets again.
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

    # CHECK ON THE NEW ROUTE
    route_repair_extract
    route_repair_state "after: extracted route"
}

# THRESHOLD SWAPS
# The reroute moves neighbouring nets, so the last misses are fixed by swaps that need no new route.
source $::env(EYRE_FLOW_DIR)/vt_swap.tcl
vt_swap_repair $::env(EYRE_VT_SETUP_MARGIN) $::env(EYRE_VT_ROUNDS)
route_repair_state "after threshold swaps"
