source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
set corner $::env(CORNERS)
set views $::env(VIEW_DIR)
file mkdir $views

# Each view names its level, this command and the database it comes from, so that a committed copy
# can be traced to its run and compared with a rebuilt one.
set database [string range [lindex [exec sha256sum $::env(VIEW_DB)] 0] 0 15]
proc write_header {path what start end} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set line "$start $::env(VIEW_LEVEL) $what, written by make views (flow/write_views.tcl) from the final\
        database of SHA-256 $::database..."
    if {$end ne ""} {
        append line " $end"
    }
    set handle [open $path w]
    puts $handle $line
    puts -nonewline $handle $text
    close $handle
}

# TIMING MODEL
# One corner a session, so that the model gets this corner's delays only.
set ::env(SIGNOFF_MODE) func
set ::env(EYRE_TIMING_MODEL) 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(EYRE_SDC)
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/eyre_bpu_$corner.lib
write_header $views/eyre_bpu_$corner.lib "timing model, $corner corner" "/*" "*/"
unset ::env(EYRE_TIMING_MODEL)

# PHYSICAL VIEWS AND NETLIST
# These do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/eyre_bpu.lef
    write_header $views/eyre_bpu.lef "abstract" "#" ""
    write_verilog $views/eyre_bpu.v
    foreach mode {func shift} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $::env(EYRE_SDC)
        write_sdc -no_timestamp $views/eyre_bpu_$mode.sdc
        write_header $views/eyre_bpu_$mode.sdc "constraints, $mode mode" "#" ""
    }
}
