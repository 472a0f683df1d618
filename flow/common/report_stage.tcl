# One line of a stage's figures in STATUS_FILE, with both corners loaded: setup WNS and TNS of each clock, the worst
# hold, the global-route overflow and the router's violations from the stage's logs, cell area and run time. Run with
# ORFS 'make run' and STAGE_NAME, STAGE_ODB, STAGE_SDC, STAGE_PARASITICS (placement, global_routing or extraction),
# STAGE_LOGS and STATUS_FILE. Clocks are propagated unless STAGE_CLOCKS is ideal (before the tree). With CLOCK_REPORT
# set it also writes the clock figures there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
if {![info exists ::env(STAGE_CLOCKS)] || $::env(STAGE_CLOCKS) ne "ideal"} {
  set_propagated_clock [all_clocks]
}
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
    # nothing is written from this session, so the router's patches that extraction drops stay in the database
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

proc slack_figures {side} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay $side -path_group $name -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set worst inf
    set total 0
    foreach end $ends {
      set slack [get_property $end slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    lappend figures $name [format %.1f $worst] [format %.1f $total]
  }
  return $figures
}

set setup [slack_figures max]
set hold [slack_figures min]

# logs: the last overflow table and router count, and the run time
set overflow -
set violations -
set seconds 0
foreach log $::env(STAGE_LOGS) {
  if {![file exists $log]} continue
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> found]} { set overflow $found }
    if {[regexp {Number of violations = (\d+)} $line -> found]} { set violations $found }
    if {[regexp {^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)} $line -> hours minutes secs]} {
      # fields such as 08 are decimal
      if {$hours eq ""} { set hours 0 }
      set seconds [expr {$seconds + 3600 * [scan $hours %d] + 60 * [scan $minutes %d] + [scan $secs %f]}]
    }
  }
  close $file
}

set block [ord::get_db_block]
set area 0
set all_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * double([$master getHeight]) / pow([$block getDbUnitsPerMicron], 2)}]
  set all_area [expr {$all_area + $size}]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set area [expr {$area + $size}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / pow([$block getDbUnitsPerMicron], 2)}]

set line [format "%-8s setup %s  hold %s  overflow %s  drc %s  cells %d  area %.1f um2 (%.1f%% with taps)  time %.0f s  %s" \
  $::env(STAGE_NAME) $setup $hold $overflow $violations $cells $area [expr {100 * $all_area / $core_area}] $seconds \
  [clock format [clock seconds] -format %H:%M]]
puts $line
set file [open $::env(STATUS_FILE) a]
puts $file $line
close $file

if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  source [file join [file dirname [file normalize [info script]]] clock_report.tcl]
  set lines [clock_report::run {rx_data[*] rx_ctrl[*]} rx_fclk]
  set file [open $::env(CLOCK_REPORT) w]
  puts $file [join $lines \n]
  close $file
}
