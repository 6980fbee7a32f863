source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set eco_started [clock seconds]
set step_started $eco_started
proc step_done {name} {
  global step_started eco_started
  set now [clock seconds]
  set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  puts [format "ECO STEP %-20s %6d s  total %6d s  peak %.1f GB" $name [expr {$now - $step_started}] \
    [expr {$now - $eco_started}] [expr {$peak / 1048576.0}]]
  set step_started $now
  if {[info exists ::env(ECO_STOP_AFTER)] && $::env(ECO_STOP_AFTER) eq $name} {
    puts "ECO stopped after $name"
    exit 0
  }
}

proc report_state {label} {
  puts "ECO TIMING $label"
  foreach corner $::env(CORNERS) {
    puts [format "ECO TIMING %-5s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %8.1f" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts "ECO TIMING slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
}

proc master_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc snapshot {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [master_state $inst]
  }
  return $places
}

# Cells unchanged since the reference are locked, so that only swapped, resized and new cells move.
proc legalize_changed {block reference} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $reference $name] &&
        [dict get $reference $name] eq [master_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A new master has other pin shapes, so every net on a cell changed or moved since the reference
# loses its wires.
proc destroy_touched_wires {block reference} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq [master_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  dict for {name net} $nets {
    dict set ::rerouted $name 1
  }
  puts "ECO nets touched [dict size $nets], wires destroyed $destroyed"
}

proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc route {round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -drc_report_iter_step 5 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# LOAD
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(ECO_KIT_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set rules $::env(ECO_KIT_DIR)/rcx_patterns.rules
step_done load

# FROZEN ROUTE UNDER THE NEW RULES
define_process_corner -ext_model_index 0 X
extract $rules $::env(ECO_DIR)/start.spef
report_state "before the ECO: frozen route, updated rules"
step_done start_timing

# BANNED CELLS
source $::env(ECO_KIT_DIR)/replacements.tcl
set banned {}
set handle [open $::env(ECO_KIT_DIR)/banned_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] > 0} {
    lappend banned [lindex $line 0]
  }
}
close $handle
set_dont_use [get_lib_cells $banned]
set_dont_use [get_lib_cells DFFHQx4_ASAP7_75t_*]

set start_place [snapshot $block]
set rerouted {}

remove_fillers

# SWAPS
set swapped 0
set decompose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::kit_swaps $master]} {
    set target [$db findMaster [dict get $::kit_swaps $master]]
    if {$target eq "NULL" || ![$inst swapMaster $target]} {
      error "cannot swap [$inst getName] from $master to [dict get $::kit_swaps $master]"
    }
    incr swapped
  } elseif {[dict exists $::kit_decompositions $master]} {
    lappend decompose $inst
  }
}

# DECOMPOSITIONS
# The gate that drives the old output keeps the old instance name, and its helpers are numbered.
set decomposed 0
set added 0
set helpers 0
foreach inst $decompose {
  set name [$inst getName]
  set gates [dict get $::kit_decompositions [[$inst getMaster] getName]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set signals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      dict set signals [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  foreach gate $gates {
    foreach {pin signal} [lindex $gate 1] {
      if {![dict exists $signals $signal]} {
        dict set signals $signal [odb::dbNet_create $block "eco_kit_net_[incr helpers]"]
      }
    }
  }
  set remaining [llength $gates]
  foreach gate $gates {
    lassign $gate master_name connection
    if {[incr remaining -1] == 0} {
      set gate_name $name
    } else {
      set gate_name "eco_kit_[incr helpers]"
      incr added
    }
    set gate_inst [odb::dbInst_create $block [$db findMaster $master_name] $gate_name]
    $gate_inst setOrient $orient
    $gate_inst setLocation {*}$location
    $gate_inst setPlacementStatus PLACED
    foreach {pin signal} $connection {
      set net [dict get $signals $signal]
      if {$net ne "NULL"} {
        [$gate_inst findITerm $pin] connect $net
      }
    }
  }
  incr decomposed
}
global_connect
puts "ECO cells swapped $swapped, decomposed $decomposed, added $added"
step_done edits

legalize_changed $block $start_place
destroy_touched_wires $block $start_place

# GLOBAL ROUTE OF EVERY SIGNAL NET
# Two nets in three are touched. The global router skips a net that still has wires, and repair then
# stops on it (RSZ-0074), so the untouched nets lose their wires too and the whole block is routed
# with the flow's layers and adjustments. An incremental global route in a fresh session, tried
# first, ran on one thread for ten minutes and was stopped.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
    incr destroyed
  }
}
puts "ECO wires of untouched nets destroyed $destroyed"
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose
step_done global_route

# REPAIR ON GLOBAL ROUTE PARASITICS
estimate_parasitics -global_routing
report_state "after the swaps: global route, updated layer RC"
unset_dont_use [get_lib_cells HB*]
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ECO_HOLD_ITERATIONS) -verbose
legalize_changed $block $start_place
destroy_touched_wires $block $start_place
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_state "after repair: global route, updated layer RC"
step_done repair

# DETAILED ROUTE, FILL AND EXTRACTION
set_propagated_clock [all_clocks]
route 1
step_done detailed_route
extract $rules $::env(ECO_DIR)/route_1.spef
report_state "after the first route: extracted, updated rules"
step_done extraction

# REPAIR ON EXTRACTED PARASITICS
# Nets that the repair changes are estimated from the global route, all others keep the extraction.
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= 0 && $hold >= 0 && [sta::max_slew_violation_count] == 0 &&
      [sta::max_capacitance_violation_count] == 0} {
    break
  }
  remove_fillers
  set reference [snapshot $block]
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 20 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ECO_HOLD_ITERATIONS) -verbose
  legalize_changed $block $reference
  destroy_touched_wires $block $reference
  global_route -end_incremental
  step_done repair_$round
  route $round
  step_done detailed_route_$round
  extract $rules $::env(ECO_DIR)/route_$round.spef
  report_state "after route $round: extracted, updated rules"
  step_done extraction_$round
}

# COUNTS AGAINST THE START
set cells 0
set slvt 0
set left 0
set now {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  dict set now [$inst getName] [master_state $inst]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[lsearch -exact $banned [$master getName]] >= 0} {
    incr left
  }
}
set new_cells 0
set removed 0
set moved 0
set remastered 0
dict for {name state} $now {
  if {![dict exists $start_place $name]} {
    incr new_cells
    continue
  }
  set start [dict get $start_place $name]
  if {[lrange $start 0 2] ne [lrange $state 0 2]} {
    incr moved
  }
  if {[lindex $start 3] ne [lindex $state 3]} {
    incr remastered
  }
}
dict for {name state} $start_place {
  if {![dict exists $now $name] && ![string match FILLER* [lindex $state 3]] && ![string match DECAP* [lindex $state 3]]} {
    incr removed
  }
}
puts "ECO against the start: $new_cells cells added, $removed removed, $remastered with another master,\
  $moved moved, [dict size $rerouted] nets rerouted"
puts [format "ECO banned instances left %d, cells %d, SLVT %.1f%%" $left $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write
