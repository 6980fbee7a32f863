# FTQ ENTRY ARRAY
# The 64 entries stand as bands of rows in the strip west of the macro rows, entry 0 at the bottom,
# with a gap in the middle for the output register and the buses to the pipeline. Each band holds its
# entry's flops in four rows of bit columns, so that a bit's write line and read tree run straight up
# the strip and the entry's clock gate, write enable and read selects stay inside the band. The flops
# and gates are fixed here, before global placement, which then places the read multiplexers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set flops {}
set gates {}
set width 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_ftq\.g_entry\[(\d+)\]\.u_entry\.data_out\[(\d+)\]} $name -> entry bit]} {
        lappend flops [list $entry $bit $inst]
        set width [expr {max($width, $bit + 1)}]
    } elseif {[regexp {^u_ftq\.g_entry\[(\d+)\]\.u_entry\.u_gate\.} $name -> entry]} {
        lappend gates [list $entry $inst]
    }
}
set entries [llength $gates]
if {$entries != 64 || [llength $flops] != $entries * $width} {
    utl::error FLW 921 "FTQ array: $entries clock gates and [llength $flops] flops for $width bits."
}

# STRIP
# From the west core edge to the pinless west edges of the macro rows, less a routing margin.
set strip_west [$core xMin]
set strip_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_east [expr {min($strip_east, [[$inst getBBox] xMin])}]
    }
}
set margin [expr {round(2.0 * $dbu)}]
set strip_east [expr {$strip_east - $margin}]
set strip_west [expr {$strip_west + round(0.5 * $dbu)}]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $strip_west && [$box xMax] >= $strip_east} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# BANDS
# Nine rows an entry, flops on the odd rows of the band, and whatever rows remain in the middle gap.
set band_rows 9
set flop_rows {1 3 5 7}
set gate_row 4
set gap_rows [expr {[llength $rows] - $entries * $band_rows}]
if {$gap_rows < 0} {
    utl::error FLW 922 "FTQ array: [llength $rows] rows in the strip for $entries bands of $band_rows."
}
set columns [expr {int(ceil(double($width) / [llength $flop_rows]))}]
set pitch [expr {(($strip_east - $strip_west) / $columns / $site_width) * $site_width}]

# Taps already stand in the rows, so each row is filled from the west and steps over them.
set taps [dict create]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc band_row {entry offset} {
    upvar entries entries band_rows band_rows gap_rows gap_rows rows rows
    set index [expr {$entry * $band_rows + $offset}]
    if {$entry >= $entries / 2} {
        incr index $gap_rows
    }
    return [lindex $rows $index 1]
}

proc free_x {row x cell_width} {
    upvar taps taps
    set y [[$row getBBox] yMin]
    if {![dict exists $taps $y]} {
        return $x
    }
    foreach tap [lsort -integer -index 0 [dict get $taps $y]] {
        lassign $tap tap_west tap_east
        if {$x < $tap_east && $x + $cell_width > $tap_west} {
            set x $tap_east
        }
    }
    return $x
}

# FLOPS
set by_row [dict create]
foreach flop [lsort -integer -index 1 [lsort -integer -index 0 $flops]] {
    lassign $flop entry bit inst
    set offset [lindex $flop_rows [expr {$bit / $columns}]]
    dict lappend by_row "$entry $offset" [list [expr {$bit % $columns}] $inst]
}
set placed 0
dict for {key cells} $by_row {
    lassign $key entry offset
    set row [band_row $entry $offset]
    set next [[$row getBBox] xMin]
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell column inst
        set cell_width [[$inst getMaster] getWidth]
        set x [expr {max($strip_west + $column * $pitch, $next)}]
        set x [expr {(($x - [[$row getBBox] xMin] + $site_width - 1) / $site_width) * $site_width + [[$row getBBox] xMin]}]
        set x [free_x $row $x $cell_width]
        if {$x + $cell_width > $strip_east + $margin} {
            utl::error FLW 923 "FTQ array: entry $entry row $offset runs past the strip."
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set next [expr {$x + $cell_width + $site_width}]
        incr placed
    }
}

# CLOCK GATES
# In the middle of the band, on a row without flops.
foreach gate $gates {
    lassign $gate entry inst
    set row [band_row $entry $gate_row]
    set cell_width [[$inst getMaster] getWidth]
    set x [expr {($strip_west + $strip_east - $cell_width) / 2}]
    set x [expr {(($x - [[$row getBBox] xMin]) / $site_width) * $site_width + [[$row getBBox] xMin]}]
    set x [free_x $row $x $cell_width]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

utl::info FLW 924 [format "FTQ array: %d flops and %d clock gates fixed in %d bands, x %.2f to %.2f um, columns %.3f um apart, %d gap rows." \
    $placed $entries $entries [expr {double($strip_west) / $dbu}] [expr {double($strip_east) / $dbu}] \
    [expr {double($pitch) / $dbu}] $gap_rows]
