set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Returns the net that a port drives inside the block, past the buffer that buffer_ports put on it.
proc inner_net {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_[[$iterm getInst] getName]]
        $iterm connect $net
    }
    return $net
}

# FLOPS BY CLOCK BRANCH, THEN BY PLACE
# Flops behind different clock gates are clocked up to about 150 ps apart after the tree, so a chain
# that hops between branches at every flop needs a hold delay cell on most scan inputs. The flops
# are therefore grouped by the net on their clock pin. The groups follow each other in rows of
# 20 um by their centres, each group is walked in rows of 5.4 um, alternating direction, and the
# whole order is cut into equal chains.
proc serpentine {flops band} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set row_index 0
    foreach row [lsort -integer [dict keys $rows]] {
        set way [expr {$row_index % 2 ? "decreasing" : "increasing"}]
        lappend order {*}[lsort -integer -$way -index 1 [dict get $rows $row]]
        incr row_index
    }
    return $order
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set clock_net [[$inst findITerm CLK] getNet]
        dict lappend groups [$clock_net getName] [list $inst $x $y]
    }
}

set group_places {}
dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
        incr sum_x [lindex $flop 1]
        incr sum_y [lindex $flop 2]
    }
    lappend group_places [list $name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set band [expr {round(5.4 * $dbu)}]
set group_band [expr {round(20.0 * $dbu)}]
set flops {}
foreach group [serpentine $group_places $group_band] {
    lappend flops {*}[serpentine [dict get $groups [lindex $group 0]] $band]
}
if {[llength $flops] < $chains} {
    utl::error FLW 921 "Only [llength $flops] scan flops for $chains chains."
}
utl::info FLW 923 "[llength $flops] scan flops in [dict size $groups] clock branches."

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total [llength $flops]
set scan_enable [inner_net scan_en]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set order [lrange $flops $first $last]

    # STITCH
    set previous [inner_net scan_in\[$chain\]]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
    }

    # The tie that held the scan output low is dropped with its net.
    set port [$block findBTerm scan_out\[$chain\]]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set pin [[$driver getInst] findITerm A]
        set tie_net [$pin getNet]
        $pin disconnect
        $pin connect $previous
    } else {
        # buffer_ports leaves a port that a tie drives unbuffered, and the last flop's QN also feeds
        # logic, so the port gets a buffer of its own here.
        set tie_net [$port getNet]
        $port disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
        set port_net [odb::dbNet_create $block scan_out_net_$chain]
        $port connect $port_net
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
    }
    set left [$tie_net getITerms]
    if {[llength $left] == 1 && [llength [$tie_net getBTerms]] == 0 && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $left 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    # One line a chain, input to output. Each flop inverts, since SDFH has only QN.
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order] [join [lmap flop $order {[lindex $flop 0] getName}]]"
}
close $report
utl::info FLW 922 "$total scan flops stitched into $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]."

# SUPPLY PINS
# The port buffers that global placement added join the supply nets too.
global_connect
