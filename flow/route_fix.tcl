# REPAIR OF THE FROZEN ROUTE ON ITS OWN EXTRACTION
# The route stage splits nets over the slew limit before its reroute only, and in run L one scan-enable
# net of 77 loads behind a repeater that the repair had placed at a corner of its loads came out of the
# reroute at up to 333 ps. A leaf of the update state's gated clock, whose buffer stood 45 um from
# thirteen of its sinks, came out at 68.7 ps at TT against the 60 ps limit. This step starts from the
# routed database, extracts it, gives each clock leaf over the limit a second buffer at its far sinks,
# splits every net over the signal slew limit, repairs, reroutes what it touched and extracts again
# (flow/split_nets.tcl has both splits). An input port that meets logic without a buffer gets one first,
# and each endpoint short of the hold margin on the extraction gets a delay cell.
# It writes 6_1_fill.odb of its own flow variant.
source $::env(EYRE_ECO_DIR)/eco_util.tcl
source $::env(EYRE_FLOW_DIR)/split_nets.tcl

read_db $::env(FIX_ROUTED_ODB)
read_sdc $::env(FIX_ROUTED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
unset_dont_use [get_lib_cells HB*]
set routed [snapshot $block]
step_done load

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract $rules $::env(ECO_DIR)/fix_0.spef
report_state "routed: extracted"
step_done extraction

# INPUT PORTS WITHOUT A BUFFER
# buffer_ports runs before the scan chains exist, so a scan input whose first flop needed no hold cell
# meets that flop's SI pin directly (scan_in[6] and scan_in[7] in run O). Such a port gets a buffer at
# its pin, which keeps the port's load to one small input and the path inside the block.
proc bare_input_ports {} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        lappend ports [get_full_name $port]
        break
      }
    }
  }
  return $ports
}

proc buffer_bare_inputs {ports buffer_cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach name $ports {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    puts "PORT BUFFER $name: [llength $loads] loads"
    incr count
  }
  return $count
}

set bare_ports [bare_input_ports]
puts "ROUTE FIX input ports without a buffer: $bare_ports"

# HOLD ON THE EXTRACTION
# The hold repair times each net it changes from an estimate, and in run P that gave an SI pin behind a
# QN that also drives logic 7 ps more slack than the extraction after the reroute did (-0.19 ps at FF).
# So every endpoint below the hold margin on the extraction, with setup to spare, first gets a delay
# cell in front of its pin. The endpoints are collected first, because a slack query frees the paths.
proc delay_short_endpoints {margin setup_spare cell round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set count 0
  foreach name $endpoints {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_spare} {
      puts "ROUTE FIX hold left at $name: setup slack $setup ps"
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name hold_extracted_${round}_$count -net_name hold_extracted_net_${round}_$count
    incr count
  }
  puts "ROUTE FIX delay cells on hold endpoints of the extraction: $count of [llength $endpoints]"
}

proc clean {} {
  return [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0 && [dict size [slow_clock_nets $::env(FIX_CLOCK_SLEW) typical]] == 0}]
}

for {set round 1} {$round <= $::env(FIX_ROUNDS) && (![clean] || ($round == 1 && [llength $bare_ports] > 0))} {incr round} {
  remove_fillers
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
  set reference [snapshot $block]
  global_route -start_incremental
  if {$round == 1} {
    buffer_bare_inputs $bare_ports $::env(FIX_PORT_BUFFER)
  }
  delay_short_endpoints $::env(FIX_HOLD_MARGIN) $::env(FIX_HOLD_SETUP_SPARE) $::env(FIX_HOLD_CELL) $round
  split_slow_clock_leaves $::env(FIX_CLOCK_SLEW) typical $::env(FIX_CLOCK_RADIUS)
  # The split comes before any other repair, while every net over the limit keeps its extracted parasitics.
  split_slow_nets $::env(EYRE_SPLIT_GROUP) $::env(EYRE_SPLIT_BUFFER)
  repair_design -slew_margin $::env(FIX_SLEW_MARGIN) -cap_margin $::env(FIX_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -repair_tns 20 -max_iterations 300 -verbose
  repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -max_iterations 4000 -verbose
  report_state "fix round $round, before the reroute: new nets estimated from the global route"
  legalize_changed $block $reference
  destroy_touched_wires $block $reference
  global_route -end_incremental
  step_done repair_$round
  route fix_$round
  step_done detailed_route_$round
  extract $rules $::env(ECO_DIR)/fix_$round.spef
  report_state "after fix round $round: extracted"
  step_done extraction_$round
}
if {![clean]} {
  puts "ROUTE FIX not clean after $::env(FIX_ROUNDS) rounds"
}

source $::env(EYRE_FLOW_DIR)/vt_swap.tcl
vt_swap_repair $::env(EYRE_VT_SETUP_MARGIN) $::env(EYRE_VT_ROUNDS)
report_state "after threshold swaps: extracted"
puts "ROUTE FIX clock leaves over the limit: [slow_clock_nets $::env(FIX_CLOCK_SLEW) typical]"
step_done threshold_swaps

puts "ROUTE FIX nets rerouted [dict size $rerouted]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write
