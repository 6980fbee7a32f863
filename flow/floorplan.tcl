# SCAN FLOPS
# Yosys maps every register to DFFHQN, whose scan twin SDFH has the same D, CLK and QN. The extra
# pins stop swapMaster, so each flop is rebuilt under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $inst_name]
        foreach {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        utl::error FLW 901 "[$inst getName] is a $name, which has no scan twin."
    }
}
utl::info FLW 902 "$swapped flops rebuilt as scan flops."

# OUTLINE
# Fixed at RTL freeze. At 53% the frozen netlist would need a die of 39,123 um2, above the die-area
# goal of 37,600 to 38,400 um2, so the die is held at 222.102 x 172.8 um (38,379 um2, aspect 1.29) and
# the start is at 54.1%. Core edges lie on the sites and on the groups of eight rows.
set ::env(CORE_AREA) {2.16 2.16 219.942 170.64}
set ::env(DIE_AREA) {0 0 222.102 172.8}

set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
utl::info FLW 903 [format "Cells and macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%." \
    [expr {$cell_area / $dbu / $dbu}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * $cell_area / $dbu / $dbu / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]
