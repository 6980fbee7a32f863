source [file dirname [info script]]/eco_util.tcl

read_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
step_done load

# FROZEN ROUTE UNDER THE NEW RULES
define_process_corner -ext_model_index 0 X
extract $::env(ECO_KIT_DIR)/rcx_patterns.rules $::env(ECO_DIR)/start.spef
report_state "before the ECO: frozen route, updated rules"
step_done start_timing

# BANNED CELLS
source $::env(ECO_KIT_DIR)/replacements.tcl
read_banned
set start_place [snapshot $block]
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
# stops on it (RSZ-0074), so the untouched nets lose their wires too and the whole block is routed.
# An incremental global route in a fresh session, tried first, ran on one thread for ten minutes and
# was stopped.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO wires of untouched nets destroyed $destroyed"
route_globally $::env(REPORTS_DIR)/eco_congestion.rpt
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_state "after repair: global route, updated layer RC"
step_done repair

write_db $::env(RESULTS_DIR)/eco_1_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_1_edit.sdc
step_done write
