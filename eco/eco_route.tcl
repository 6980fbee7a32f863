source [file dirname [info script]]/eco_util.tcl
source $::env(EYRE_FLOW_DIR)/split_nets.tcl

read_design $::env(RESULTS_DIR)/eco_1_edit.odb $::env(RESULTS_DIR)/eco_1_edit.sdc
set block [ord::get_db_block]
set banned [read_banned]
unset_dont_use [get_lib_cells HB*]
step_done load

# GLOBAL AND DETAILED ROUTE
# The global route is run again, because repair after the detailed route estimates the nets that it
# changes from a global route in this session.
route_globally $::env(REPORTS_DIR)/eco_congestion_route.rpt
estimate_parasitics -global_routing
report_state "new global route, updated layer RC"
step_done global_route

# REPAIR ON THE NEW GLOBAL ROUTE
# The frozen flow's repair after its global route, with its margins for what the detailed route adds.
# The edit step repaired on a global route of its own, and this new one came out 29.6 ps worse on run D.
source $::env(EYRE_FLOW_DIR)/grt_post.tcl
report_state "before the detailed route: global route, updated layer RC"
step_done global_route_repair
route 1
step_done detailed_route

# EXTRACTION WITH THE UPDATED RULES
define_process_corner -ext_model_index 0 X
set rules $::env(ECO_KIT_DIR)/rcx_patterns.rules
extract $rules $::env(ECO_DIR)/route_1.spef
report_state "after the first route: extracted, updated rules"
step_done extraction

# REPAIR ON EXTRACTED PARASITICS
# Nets that the repair changes are estimated from the global route, all others keep the extraction.
# Only the wires of the touched nets are destroyed, and the router works incrementally.
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0 &&
      [sta::max_capacitance_violation_count] == 0} {
    break
  }
  remove_fillers
  # The fill and its supply connections leave nets waiting for a new estimate, which the incremental
  # repair refuses (EST-0104, on run D's ECO). The placement estimate clears them, and the extraction is
  # read over it again.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
  set reference [snapshot $block]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  split_slow_nets $::env(EYRE_SPLIT_GROUP) $::env(EYRE_SPLIT_BUFFER)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 20 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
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

# THRESHOLD SWAPS
# As at the end of the frozen flow's route stage: LVT to SLVT swaps need no new route.
source $::env(EYRE_FLOW_DIR)/vt_swap.tcl
vt_swap_repair $::env(EYRE_VT_SETUP_MARGIN) $::env(EYRE_VT_ROUNDS)
report_state "after threshold swaps: extracted, updated rules"
step_done threshold_swaps

# COUNTS AGAINST THE START
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
set start_place [snapshot [[$start_db getChip] getBlock]]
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
set added 0
set removed 0
set moved 0
set remastered 0
dict for {name state} $now {
  if {![dict exists $start_place $name]} {
    incr added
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
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
  }
}
puts "ECO against the start: $added cells added, $removed removed, $remastered with another master,\
  $moved moved; all $signal_nets signal nets routed again, [dict size $rerouted] of them twice"
puts [format "ECO banned instances left %d, cells %d, SLVT %.1f%%" $left $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write
