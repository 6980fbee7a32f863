set block [ord::get_db_block]

# REGISTER TREE LEAVES
# Walk the tree from the clock port through the tree's buffers, stopping at clock gates. A net that
# reaches register or clock gate clock pins is a leaf of the ungated register tree.
proc sink_kind {master} {
    if {[string match *DFF* $master] || [string match SDF* $master]} {
        return register
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return ""
}

proc is_clock_sink {master} {
    expr {[sink_kind $master] ne ""}
}

# A leaf's kinds of sink: a leaf that clocks only gates is earlier than one that clocks registers.
proc leaf_kinds {net} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set kind [sink_kind [[[$iterm getInst] getMaster] getName]]
        if {$kind ne "" && [lsearch -exact $kinds $kind] < 0} {
            lappend kinds $kind
        }
    }
    return $kinds
}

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
            } elseif {[is_clock_sink $master]} {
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

# STRAY SINKS
# The tree builder's clustering can leave a sink far from its leaf buffer: in run C's tree the
# clock gate of u_history sat 95 um from the leaf of three FTQ entry gates, at 66 ps of clock slew
# (TT, placement parasitics). A sink more than EYRE_STRAY_SINK_UM from its leaf buffer moves to the
# nearest leaf that clocks sinks of its kind, register or clock gate, so that its arrival stays.
proc move_stray_sinks {block leaves limit} {
    set drivers {}
    foreach net $leaves {
        lappend drivers [list $net [net_driver_location $net] [leaf_kinds $net]]
    }
    set moved 0
    foreach net $leaves {
        lassign [net_driver_location $net] dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [sink_kind [[$inst getMaster] getName]]
            if {$kind eq ""} continue
            lassign [$inst getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) <= $limit} continue
            set best ""
            set best_distance 0
            foreach entry $drivers {
                lassign $entry other location kinds
                if {[lsearch -exact $kinds $kind] < 0} continue
                lassign $location ox oy
                set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq $net} continue
            $iterm disconnect
            $iterm connect $best
            puts [format "Stray clock sink %s moved from %s to %s, %.1f um from its buffer" [$inst getName] \
                [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
            incr moved
        }
    }
    return $moved
}

# LEAF BUFFERS AT THEIR SINKS
# The tree builder leaves some leaf buffers at the branch point above them rather than among their
# sinks, most often below clock gates: in run C's tree the leaf of 19 u_train.u_update_state
# registers was driven from 35 um away, at 74 ps of clock slew (TT, placement parasitics). A leaf
# buffer more than EYRE_LEAF_OFFSET_UM from the centroid of its sinks moves to that centroid;
# detailed placement then legalizes it. The wire above it, driven by a buffer with no register
# load, takes the length instead.
proc centre_leaf_buffers {block limit} {
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set sx 0
        set sy 0
        set sinks 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_clock_sink $master]} {
                lassign [$inst getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr sinks
            } elseif {[string match BUF* $master]} {
                incr buffers
            }
        }
        if {$sinks == 0 || $buffers > 0} continue
        set cx [expr {$sx / $sinks}]
        set cy [expr {$sy / $sinks}]
        lassign [$driver getLocation] dx dy
        if {abs($dx - $cx) + abs($dy - $cy) <= $limit} continue
        $driver setLocation $cx $cy
        incr moved
    }
    return $moved
}

set leaves [register_tree_leaves $block]
puts "Register tree leaf nets: [llength $leaves]"
set stray [move_stray_sinks $block $leaves [expr {int($::env(EYRE_STRAY_SINK_UM) * 1000)}]]
set centred [centre_leaf_buffers $block [expr {int($::env(EYRE_LEAF_OFFSET_UM) * 1000)}]]
utl::info FLW 933 "Clock tree: $stray stray sinks moved to a nearer leaf, $centred leaf buffers moved to their sinks."

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside the nearest leaf buffer that clocks registers,
# driven from the same net, so that the macro is clocked with the registers around it. A leaf of clock
# gates alone is clocked early and would make the macro's write data miss. A macro clock pin loads 25 fF,
# five times a leaf's registers, and hung on the leaf itself it slowed that leaf's edge past the
# clock slew limit and made its port registers late (run C).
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
        if {[lsearch -exact [leaf_kinds $net] register] < 0} continue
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
