# LONG NETS OVER THE SLEW LIMIT
# A net whose loads are still over the slew limit on the extracted route gets its loads split by place
# into groups of at most group_size, each behind a buffer of its own at the group's centroid. In run E
# one scan-enable net of 96 loads across three units came out at up to 363 ps, and repair_design left it
# alone. Expects the extracted parasitics loaded; returns the number of new buffers.

proc split_groups {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

proc split_slow_nets {group_size buffer_cell} {
    set report [sta::redirect_string_begin]
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {[llength $line] < 4 || [lindex $line end] ne "(VIOLATED)"} continue
        set pins [get_pins -quiet [lindex $line 0]]
        if {[llength $pins] == 0} continue
        dict set nets [get_full_name [get_nets -of_objects $pins]] 1
    }

    set buffers 0
    foreach name [dict keys $nets] {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set box [$inst getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [get_full_name $pin]]
        }
        if {[llength $loads] <= $group_size} {
            puts "SPLIT $name: [llength $loads] loads, left to the driver"
            continue
        }
        set groups [split_groups $loads $group_size]
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set pins [get_pins [lmap load $group {lindex $load 2}]]
            insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name split_slew_$buffers -net_name split_slew_net_$buffers
            incr buffers
        }
        puts "SPLIT $name: [llength $loads] loads in [llength $groups] groups"
    }
    utl::info FLW 935 "Split nets: [dict size $nets] nets over the slew limit, $buffers buffers."
    return $buffers
}

# CLOCK LEAVES OVER THE CLOCK SLEW LIMIT
# A leaf whose register clock pins are over the clock slew limit and lie far from its buffer gets a second
# buffer of the same cell, on the same net, at the centre of its sinks beyond `radius` um, which it then
# drives. In run L the buffer of one leaf of the update state's gated clock stood 45 um from thirteen of
# its seventeen sinks, which came out at up to 68.7 ps at TT against 60 ps. Moving such a buffer to its
# sinks lengthens the wire above it instead: tried on run L, that raised the moved buffer's own input to
# 99 ps. The limit is set on the clock domain for this query only, at the corner where sign-off judges
# clock slew, and only register clock pins of standard cells count, as in sign-off's clock slew check;
# the limit so set reaches data pins too, and set_max_transition -clock_path flagged none of them.
proc slow_clock_nets {limit corner} {
    set_max_transition $limit [all_clocks]
    set report [sta::redirect_string_begin]
    report_check_types -max_slew -violators -corner $corner
    set report [sta::redirect_string_end]
    set_max_transition 1000 [all_clocks]
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {[llength $line] < 4 || [lindex $line end] ne "(VIOLATED)"} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict incr nets [$net getName]
    }
    return $nets
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_slow_clock_leaves {limit corner radius} {
    set radius [ord::microns_to_dbu $radius]
    set block [ord::get_db_block]
    set buffers 0
    dict for {name count} [slow_clock_nets $limit $corner] {
        set net [$block findNet $name]
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "CLOCK SPLIT $name: $count pins over, not driven by a buffer, left alone"
            continue
        }
        lassign [inst_centre $driver] dx dy
        set far {}
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [inst_centre [$iterm getInst]] x y
            if {abs($x - $dx) + abs($y - $dy) > $radius} {
                lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $far] < 2} {
            puts "CLOCK SPLIT $name: $count pins over, [llength $far] sinks beyond the radius, left alone"
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set cell [[$driver getMaster] getName]
        insert_buffer -buffer_cell $cell -load_pins $far \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name split_clock_$buffers -net_name split_clock_net_$buffers
        foreach new [$block getNets] {
            if {[string match split_clock_net_$buffers* [$new getName]]} {
                $new setSigType CLOCK
            }
        }
        puts "CLOCK SPLIT $name: $count pins over; [llength $far] of [llength $sinks] sinks to a second $cell at\
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y], the first at [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]"
        incr buffers
    }
    utl::info FLW 936 "Clock leaves over the slew limit: $buffers second buffers."
    return $buffers
}
