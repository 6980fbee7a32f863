# THRESHOLD SWAPS ON THE ROUTED DATABASE
# An LVT cell and its SLVT twin share the layout of every pin and differ only in the implant, so a swap
# between them needs no new route. The last setup and slew misses are fixed by LVT to SLVT swaps.
# Hold is left alone: SLVT to LVT swaps on hold paths, tried on run D, cost 461 ps of setup elsewhere.
# Expects the extracted parasitics loaded.

proc vt_twin {master_name from to} {
    if {![string match *_ASAP7_75t_$from $master_name]} {
        return ""
    }
    set twin [string range $master_name 0 end-[string length $from]]$to
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        return ""
    }
    return $twin
}

proc vt_swappable {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# The pins are collected first, because a swap or a slack query frees the path objects.
proc vt_swap_path_cells {paths from to} {
    set block [ord::get_db_block]
    set pins {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port]} {
                dict set pins [get_full_name $pin] 1
            }
        }
    }
    set swapped 0
    foreach name [dict keys $pins] {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![vt_swappable $inst]} continue
        set twin [vt_twin [[$inst getMaster] getName] $from $to]
        if {$twin eq ""} continue
        replace_cell $cell $twin
        incr swapped
    }
    return $swapped
}

proc vt_slew_drivers {} {
    set drivers {}
    set report [sta::redirect_string_begin]
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {[llength $line] < 4 || [lindex $line end] ne "(VIOLATED)"} continue
        set pins [get_pins -quiet [lindex $line 0]]
        if {[llength $pins] == 0} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

proc vt_swap_repair {setup_margin rounds} {
    set block [ord::get_db_block]
    set total 0

    # SETUP
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 400 -endpoint_path_count 1]
        if {[llength $paths] == 0} break
        set swapped [vt_swap_path_cells $paths L SL]
        puts "VT SWAP setup round $round: [llength $paths] endpoints below $setup_margin ps, $swapped cells to SLVT"
        incr total $swapped
        if {$swapped == 0} break
    }

    # SLEW
    for {set round 1} {$round <= $rounds} {incr round} {
        set swapped 0
        foreach name [vt_slew_drivers] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            if {$inst eq "NULL" || ![vt_swappable $inst]} continue
            set twin [vt_twin [[$inst getMaster] getName] L SL]
            if {$twin eq ""} continue
            replace_cell [get_cells $name] $twin
            incr swapped
        }
        puts "VT SWAP slew round $round: $swapped drivers to SLVT"
        incr total $swapped
        if {$swapped == 0} break
    }

    utl::info FLW 934 "Threshold swaps on the routed database: $total."
}
