source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set eco_scripts [file dirname [file normalize [info script]]]

set eco_started [clock seconds]
set step_started $eco_started
set rerouted {}
proc step_done {name} {
  global step_started eco_started
  set now [clock seconds]
  set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  puts [format "ECO STEP %-20s %6d s  total %6d s  peak %.1f GB" $name [expr {$now - $step_started}] \
    [expr {$now - $eco_started}] [expr {$peak / 1048576.0}]]
  set step_started $now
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

# Extraction in a session of its own, as in the frozen flow's route stage: extract_parasitics removes
# the router's patches from the database it works on, and a database written after it fails the
# minimum-area rules.
# The routed database is kept beside its SPEF, so that a failure later in the round leaves the route.
proc extract {rules spef} {
  set odb [file rootname $spef].odb
  write_db $odb
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef RCX_RULES=$rules \
    openroad -exit -no_init -threads $::env(NUM_CORES) $::env(EYRE_FLOW_DIR)/extract_route.tcl >@ stdout 2>@ stderr
  set ::eco_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Wires that the router itself would refuse on a routed block: in its first iterations it cuts every
# kept wire at the edges of its tiles, and a cut that falls on a pin of the net needs an access point of
# that pin in the same tile (DRT-1231). In run J the D pin of a return-stack flop began 4 nm west of
# such an edge, and its net's M2 wire from the ECO's first route reached it from the west. Such nets
# lose their wires before every route here, so that they are routed again.
proc destroy_wires_at_tile_edges {round} {
  set odb $::env(ECO_DIR)/tile_edges_$round.odb
  set list $::env(ECO_DIR)/tile_edges_$round.txt
  write_db $odb
  exec env EDGE_ODB=$odb EDGE_NETS=$list openroad -exit -no_init -python $::eco_scripts/tile_edge_pins.py \
    >@ stdout 2>@ stderr
  set block [ord::get_db_block]
  set handle [open $list]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "tile edges: net $name is not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    dict set ::rerouted $name 1
  }
  file delete $odb
  puts "ECO route $round: wires of $destroyed nets destroyed at tile edges on their own pins"
}

# A route can still stop on a pin without an access point (DRT-1231). The nets of such pins then lose
# their wires too, and the route runs once more; a second stop fails the step.
proc pins_without_access {} {
  set stem eco_route
  if {[info exists ::env(RUN_LOG_NAME_STEM)]} {
    set stem $::env(RUN_LOG_NAME_STEM)
  }
  set log $::env(LOG_DIR)/$stem.log
  if {![file exists $log]} {
    return {}
  }
  set handle [open $log]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

proc route {round} {
  destroy_wires_at_tile_edges $round
  set options [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -drc_report_iter_step 5 -verbose 1]
  if {[catch {detailed_route {*}$options} message]} {
    set pins [pins_without_access]
    if {$pins eq {}} {
      error "detailed route $round: $message"
    }
    set block [ord::get_db_block]
    set destroyed 0
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route $round: $message, and pin $pin is not found"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
      dict set ::rerouted [[$iterm getNet] getName] 1
    }
    utl::warn FLW 942 "ECO route $round stopped on [llength $pins] pins without access point: wires of $destroyed\
      nets destroyed, routed again. The result of this route depends on how far the router had got."
    detailed_route {*}$options
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

proc read_design {odb sdc} {
  read_db $odb
  read_sdc $sdc
  source $::env(ECO_KIT_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}

proc read_banned {} {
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
  return $banned
}

# Global route of every net without wires, with the flow's layers and adjustments
proc route_globally {report} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30 -congestion_report_file $report -verbose
}
