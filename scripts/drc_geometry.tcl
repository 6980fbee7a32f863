read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_row {out kind name box} {
    upvar dbu dbu
    puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set out [open $::env(DUMP) w]
puts $out "kind,name,x0,y0,x1,y1"
box_row $out die - [$block getDieArea]
box_row $out core - [$block getCoreArea]

# MACROS AND THE SPAN OF THEIR SIGNAL PINS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    box_row $out macro [$inst getName] [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$pins eq {}} {
        utl::error FLW 931 "Macro [$inst getName] has no signal pins."
    }
    set span [odb::Rect]
    $span init [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] \
        [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    box_row $out pins [$inst getName] $span
}

# FTQ ENTRY CELLS
set entries 0
foreach inst [$block getInsts] {
    if {![string match {u_ftq.g_entry*} [$inst getName]]} continue
    box_row $out entry [$inst getName] [$inst getBBox]
    incr entries
}
close $out
if {$entries == 0} {
    utl::error FLW 932 "No u_ftq.g_entry instances in $::env(ODB)."
}
puts "$::env(DUMP): $entries FTQ entry cells"
