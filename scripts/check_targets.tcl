# Targets that signoff does not measure, read from synthesis, the floorplan and a later database.
# openroad -exit -no_init scripts/check_targets.tcl with SYNTH_ODB, START_ODB, ODB, PLACED_ESTIMATE,
# BENCH_REPORT and BANNED_CELLS set.
package require json

set failures 0
proc result {name value target pass} {
  global failures
  if {$pass} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-28s %-14s %-22s %s" $name $value $target $verdict]
}

proc std_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    if {[$master isFiller] || [string match "TAPCELL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc area_of {block insts} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc macros_of {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  return $macros
}

proc core_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# STARTING UTILIZATION AND OUTLINE
# The floorplan starts from the synthesized netlist, whose flops all become scan flops there, so each
# DFFHQN counts with the area of its SDFH twin. Synthesis's buffers count too, although the floorplan
# removes them before placement.
set block [load $::env(START_ODB)]
set core [$block getCoreArea]
set width [$core dx]
set height [$core dy]
set core_um2 [core_area $block]
set floorplan_cells [expr {[area_of $block [std_cells $block]] + [area_of $block [macros_of $block]]}]

set synthesized [load $::env(SYNTH_ODB)]
set synthesized_area [area_of $synthesized [macros_of $synthesized]]
set dbu [$synthesized getDbUnitsPerMicron]
set scan_flops 0
foreach inst [std_cells $synthesized] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [[$master getLib] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set master $twin
    incr scan_flops
  }
  set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$scan_flops == 0} {
  error "no flops in $::env(SYNTH_ODB)"
}
set start [expr {100.0 * $synthesized_area / $core_um2}]
result "starting utilization" [format "%.1f%%" $start] "53% +-2" [expr {abs($start - 53.0) <= 2.0}]
result "  after buffer removal" [format "%.1f%%" [expr {100.0 * $floorplan_cells / $core_um2}]] "recorded" 1
set aspect [expr {double($width) / $height}]
result "aspect (width/height)" [format "%.3f" $aspect] "1.30 +-0.05" [expr {abs($aspect - 1.3) <= 0.05}]

# LATER DATABASE
set block [load $::env(ODB)]
set cells [std_cells $block]
set count [llength $cells]
set utilization [expr {100.0 * ([area_of $block $cells] + [area_of $block [macros_of $block]]) / [core_area $block]}]
result "utilization" [format "%.1f%%" $utilization] "recorded" 1

# The list is the one that make kit-update derives from the Liberty files.
set banned_cells {}
set handle [open $::env(BANNED_CELLS)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] > 0} {
    dict set banned_cells [lindex $line 0] [lindex $line 1]
  }
}
close $handle
if {[dict size $banned_cells] == 0} {
  error "no banned cells in $::env(BANNED_CELLS)"
}

set slvt 0
set banned 0
foreach inst [$block getInsts] {
  if {[dict exists $banned_cells [[$inst getMaster] getName]]} {
    incr banned
  }
}
foreach inst $cells {
  if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $count}]
result "SLVT share" [format "%.1f%%" $share] "35% at most" [expr {$share <= 35.0}]
# The specification's corrected estimate of the level; the requirements estimated about 50,000.
set estimate $::env(PLACED_ESTIMATE)
if {![string is integer -strict $estimate] || $estimate <= 0} {
  error "PLACED_ESTIMATE '$estimate' is not a cell count"
}
result "placed cells" $count "$estimate +-10%" [expr {abs($count - $estimate) <= 0.1 * $estimate}]
result "  requirements' estimate" [format "%+.1f%%" [expr {100.0 * ($count - 50000) / 50000}]] "about 50000" 1
if {[info exists ::env(BANNED_MAX)] && $::env(BANNED_MAX) ne ""} {
  result "banned by kit update" $banned "$::env(BANNED_MAX) at most" [expr {$banned <= $::env(BANNED_MAX)}]
} else {
  result "banned by kit update" $banned "reported" 1
}
result "macros" [llength [macros_of $block]] "17" [expr {[llength [macros_of $block]] == 17}]

# REDIRECT LATENCY FROM THE BENCH
set latency missing
if {[file exists $::env(BENCH_REPORT)]} {
  set handle [open $::env(BENCH_REPORT)]
  set report [json::json2dict [read $handle]]
  close $handle
  if {[dict exists $report figures bench_max_redirect_latency]} {
    set latency [dict get $report figures bench_max_redirect_latency]
  }
}
result "redirect latency (cycles)" $latency "5 at most" [expr {[string is double -strict $latency] && $latency <= 5}]

puts "targets: $failures missed"
exit [expr {$failures > 0}]
