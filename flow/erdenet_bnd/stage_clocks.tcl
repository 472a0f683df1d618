# Clock figures of a stage's database in both modes, written to CLOCK_FIGURES. Run with ORFS 'make run', STAGE_ODB
# and STAGE_PARASITICS (placement, global_routing or extraction) as for flow/common/report_stage.tcl, and CLOCK_MODE
# (func or shift; the file is written by func and added to by shift).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source [file join [file dirname [file normalize [info script]]] clock_figures.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set mode $::env(CLOCK_MODE)
if {$mode eq "func"} {
  read_sdc $::env(TOP_FUNC_SDC)
} else {
  read_sdc $::env(TOP_SHIFT_SDC)
  # as in shift_hold.tcl, so that the registers behind clock gates are counted
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]
switch $::env(STAGE_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    # With STAGE_ROUTES set to database, the global routes that the database holds are timed, which the next stage
    # routes in detail; otherwise every net is routed globally again.
    source $::env(FASTROUTE_TCL)
    if {[info exists ::env(STAGE_ROUTES)] && $::env(STAGE_ROUTES) eq "database"} {
      if {![grt::have_routes]} {
        error "status: $::env(STAGE_ODB) holds no global routes"
      }
    } else {
      global_route -allow_congestion
    }
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # the timer takes extracted parasitics only from SPEF
    set spef [file tempfile spef_name .spef]
    close $spef
    write_spef $spef_name
    if {[info exists ::env(CORNERS)]} {
      foreach corner $::env(CORNERS) { read_spef -corner $corner $spef_name }
    } else {
      read_spef $spef_name
    }
    file delete $spef_name
  }
}

set lines [clock_figures::run]
set file [open $::env(CLOCK_FIGURES) [expr {$mode eq "func" ? "w" : "a"}]]
puts $file "$::env(STAGE_NAME) $mode"
puts $file [join $lines \n]
close $file
