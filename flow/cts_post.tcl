set block [ord::get_db_block]

# REGISTER TREE LEAVES
# Walk the tree from the clock port through the tree's buffers, stopping at clock gates. A net that
# reaches register clock pins is a leaf of the ungated register tree.
proc register_tree_leaves {block} {
    set leaves {}
    set visited {}
    set queue [list [$block findNet clk]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {0 0}
}

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside the leaf buffer nearest to it, driven from the
# same net, so that the macro is clocked with the registers around it. A macro clock pin loads 25 fF,
# five times a leaf's registers, and hung on the leaf itself it slowed that leaf's edge past the
# clock slew limit and made its port registers late (run C).
set leaves [register_tree_leaves $block]
puts "Register tree leaf nets: [llength $leaves]"
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set count 0
foreach pin $::macro_clock_pins {
    lassign $pin inst_name mterm_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $mterm_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net $leaves {
        lassign [net_driver_location $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$count]
    set net [odb::dbNet_create $block macro_clock_net_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Macro clock pin %s/%s on its own buffer beside %s, %.1f um from the pin" $inst_name $mterm_name \
        [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
    incr count
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# at_mean_arrival gives a reference pin only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(EYRE_SDC)
estimate_parasitics -placement

# GATED BRANCHES
# A clock gate's enable is checked at the gate's own clock pin, so a gate whose sinks are clocked
# much later than the gate loses that difference on its enable path.
source $::env(EYRE_FLOW_DIR)/report_gated_branches.tcl
report_gated_branches 20

# SETUP AND HOLD
# The HB delay cells are barred during placement so that setup repair never picks them.
if {![info exists ::env(EYRE_CTS_REPAIR)] || $::env(EYRE_CTS_REPAIR)} {
    unset_dont_use [get_lib_cells HB*]
    repair_timing -setup -setup_margin 0 -repair_tns 20 -max_iterations $::env(EYRE_CTS_SETUP_ITERATIONS) -verbose
    # Hold repair stalled twice on an endpoint that it could not mend, and then kept adding a buffer
    # an iteration for nothing, so it runs with a smaller margin and capped iterations and buffers.
    # Hold cells may not break setup, since with that allowed the repair put up to 14 delay cells
    # into the training write-data path to the macros.
    repair_timing -hold -hold_margin $::env(EYRE_TREE_HOLD_MARGIN) -max_iterations $::env(EYRE_HOLD_ITERATIONS) \
        -max_buffer_percent $::env(EYRE_HOLD_BUFFER_PERCENT) -verbose
    detailed_placement
    check_placement -verbose
    report_gated_branches 10
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
