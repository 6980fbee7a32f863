# Supply grid shapes and macro places of CHECK_ODB against FROZEN_ODB.
# openroad -exit -no_init eco/check_frozen.tcl with FROZEN_ODB and CHECK_ODB set.
proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        set key "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        dict incr shapes $key
      }
    }
  }
  return $shapes
}

proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $places
}

proc compare {what start final} {
  set differences {}
  dict for {key count} $start {
    if {![dict exists $final $key] || [dict get $final $key] ne $count} {
      lappend differences "$what missing or changed: $key"
    }
  }
  dict for {key count} $final {
    if {![dict exists $start $key]} {
      lappend differences "$what added: $key"
    }
  }
  return $differences
}

set start [load $::env(FROZEN_ODB)]
set final [load $::env(CHECK_ODB)]

set start_shapes [grid_shapes $start]
set final_shapes [grid_shapes $final]
set start_macros [macro_places $start]
set final_macros [macro_places $final]
if {[dict size $start_shapes] == 0 || [dict size $start_macros] == 0} {
  puts "FROZEN GRID FAIL: no supply shapes or no macros in $::env(FROZEN_ODB)"
  exit 1
}

# SHAPES BY LAYER
set layers {}
dict for {key count} $start_shapes {
  dict incr layers [lindex $key 1] $count
}
dict for {layer count} $layers {
  puts [format "%-28s %8d shapes" $layer $count]
}
puts "macros [dict size $start_macros]"

set differences [concat [compare "grid shape" $start_shapes $final_shapes] [compare "macro" $start_macros $final_macros]]
foreach line [lrange $differences 0 19] {
  puts $line
}
if {[llength $differences] > 0} {
  puts "FROZEN GRID FAIL: [llength $differences] differences"
  exit 1
}
puts "FROZEN GRID PASS: [dict size $start_shapes] supply shapes and [dict size $start_macros] macros unchanged"
