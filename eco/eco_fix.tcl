# REPAIR OF THE ROUTED ECO ON ITS OWN EXTRACTION
# The ECO's route ends with a round of repair on extracted parasitics, but a repeater that the round's
# repair_design inserts is judged on its placement estimate only: in run H one such scan-enable net of
# 85 loads came out at up to 369 ps after the reroute, over the 320 ps slew limit. This step starts from
# the routed ECO, extracts it with the updated rules, splits every net over the slew limit first (on
# that extraction), then repairs slew, capacitance, setup and hold, reroutes the nets it touched and
# extracts again, for at most ECO_FIX_ROUNDS rounds. It writes 6_1_fill.odb of its own flow variant,
# from which the flow's final report and GDS merge run.
source [file dirname [info script]]/eco_util.tcl
source $::env(EYRE_FLOW_DIR)/split_nets.tcl

read_design $::env(ECO_ROUTED_ODB) $::env(ECO_ROUTED_SDC)
set block [ord::get_db_block]
set banned [read_banned]
unset_dont_use [get_lib_cells HB*]
set routed [snapshot $block]
step_done load

set rules $::env(ECO_KIT_DIR)/rcx_patterns.rules
extract $rules $::env(ECO_DIR)/fix_0.spef
report_state "routed ECO: extracted, updated rules"
step_done extraction

proc clean {} {
  return [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0}]
}

for {set round 1} {$round <= $::env(ECO_FIX_ROUNDS) && ![clean]} {incr round} {
  remove_fillers
  # As in the route's rounds: the placement estimate clears the nets that the fill left waiting, and
  # the extraction is read over it again.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
  set reference [snapshot $block]
  global_route -start_incremental
  # The split comes first, while every net over the limit still has its extracted parasitics.
  split_slow_nets $::env(EYRE_SPLIT_GROUP) $::env(EYRE_SPLIT_BUFFER)
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 20 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ECO_HOLD_ITERATIONS) -verbose
  report_state "fix round $round, before the reroute: new nets estimated from the global route"
  legalize_changed $block $reference
  destroy_touched_wires $block $reference
  global_route -end_incremental
  step_done repair_$round
  route fix_$round
  step_done detailed_route_$round
  extract $rules $::env(ECO_DIR)/fix_$round.spef
  report_state "after fix round $round: extracted, updated rules"
  step_done extraction_$round
}
if {![clean]} {
  puts "ECO FIX not clean after $::env(ECO_FIX_ROUNDS) rounds"
}

source $::env(EYRE_FLOW_DIR)/vt_swap.tcl
vt_swap_repair $::env(EYRE_VT_SETUP_MARGIN) $::env(EYRE_VT_ROUNDS)
report_state "after threshold swaps: extracted, updated rules"
step_done threshold_swaps

# COUNTS
# Cells added, removed, moved and given another master against a database's placement, fill excluded.
proc count_changes {label before} {
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set now [$inst getName] [master_state $inst]
    }
  }
  set added 0
  set moved 0
  set remastered 0
  dict for {name state} $now {
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    set old [dict get $before $name]
    if {[lrange $old 0 2] ne [lrange $state 0 2]} {
      incr moved
    }
    if {[lindex $old 3] ne [lindex $state 3]} {
      incr remastered
    }
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $now $name] && ![string match FILLER* [lindex $state 3]] &&
        ![string match DECAP* [lindex $state 3]]} {
      incr removed
    }
  }
  puts "ECO FIX against $label: $added cells added, $removed removed, $remastered with another master, $moved moved"
}

count_changes "the routed ECO" $routed
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
count_changes "the frozen database" [snapshot [[$start_db getChip] getBlock]]

set cells 0
set slvt 0
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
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
puts "ECO FIX nets rerouted [dict size $rerouted]"
puts [format "ECO FIX banned instances left %d, cells %d, SLVT %.1f%%" $left $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write
