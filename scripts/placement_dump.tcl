read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] cell_class.tcl]

# Against a reference database, a cell that is new there or has another master or place is drawn as
# changed, whatever its class.
set reference {}
if {[info exists ::env(REFERENCE_ODB)] && $::env(REFERENCE_ODB) ne ""} {
    set reference_db [odb::dbDatabase_create]
    odb::read_db $reference_db $::env(REFERENCE_ODB)
    foreach inst [[[$reference_db getChip] getBlock] getInsts] {
        dict set reference [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

set out [open $::env(DUMP) w]
set die [$block getDieArea]
puts $out "class,x0,y0,x1,y1"
puts $out [format "die,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class in {tap fill}} continue
    if {[dict size $reference] > 0} {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set name [$inst getName]
        if {![dict exists $reference $name] || [dict get $reference $name] ne $state} {
            set class changed
        }
    }
    set box [$inst getBBox]
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $class [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
