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
