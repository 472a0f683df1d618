# The egress window of every register that m_axis_tready reaches: its setup slack at SS and hold slack at FF from the
# port in mode func, their sum, and what the sum is made of, so that a register whose setup and hold can't both be met
# by a delay on its data path shows as such. Run with ORFS 'make run', WINDOW_ODB (a database of the tree stage or
# later, absolute path), optionally WINDOW_SPEF (extracted parasitics; without it the wires are estimated from
# placement, with the tree's wires on M5 as the status sessions take them) and WINDOW_REPORT (a file for the figures).
# With WINDOW_TRIAL_MASTERS (cell names without the threshold suffix) it then gives each master in turn to the delay
# buffers of the clock paths above the registers, those that the port's reference register does not share, and reads the
# windows again, to see how a tap's delay cells scale between the corners. With WINDOW_TRIAL_READY (ps) it then repairs
# setup with m_axis_tready's maximum delay raised by that much, and reads the windows on the real budget, to see how far
# a faster fanout tree from the port widens them. It writes nothing into the database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WINDOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# The wires come first so that the port budgets' reference register is chosen on them, and again after the SDC's
# loads.
proc parasitics {} {
  if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(WINDOW_SPEF)
    }
    return "extracted ($::env(WINDOW_SPEF))"
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "estimated from placement"
}
parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set parasitics [parasitics]
lassign $::env(CORNERS) slow fast

set out [expr {[info exists ::env(WINDOW_REPORT)] ? [open $::env(WINDOW_REPORT) w] : "stdout"}]
proc say {text} {
  puts $::out $text
  if {$::out ne "stdout"} { puts $text }
}
say "egress window: [file tail $::env(WINDOW_ODB)], parasitics $parasitics, setup at $slow, hold at $fast"

set port [get_ports m_axis_tready]
set ends [lmap pin [get_fanout -from $port -endpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set pin
}]
if {![llength $ends]} {
  utl::error FLW 9291 "egress window: m_axis_tready reaches no register"
}

# {slack data_arrival} of the worst path from the port to a pin, in ps
proc worst {pin side corner} {
  set paths [find_timing_paths -from $::port -to $pin -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 9292 "egress window: no $side path from m_axis_tready to [get_full_name $pin] at $corner"
  }
  set path [lindex $paths 0]
  set last [lindex [get_property $path points] end]
  return [list [get_property $path slack] [get_property $last arrival]]
}

# the window table; returns the rows sorted by window
proc window_table {title} {
  set rows {}
  foreach pin $::ends {
    lassign [worst $pin max $::slow] setup setup_arrival
    lassign [worst $pin min $::fast] hold hold_arrival
    lappend rows [list [get_full_name $pin] $setup $hold [expr {$setup + $hold}] $setup_arrival $hold_arrival]
    set ::pin_of([get_full_name $pin]) $pin
  }
  set rows [lsort -real -index 3 $rows]
  say "egress window, $title"
  say [format "%-48s %9s %9s %9s %12s %12s" endpoint "setup SS" "hold FF" window "arrival SS" "arrival FF"]
  foreach row $rows {
    say [format "%-48s %9.1f %9.1f %9.1f %12.1f %12.1f" {*}$row]
  }
  set negative 0
  foreach row $rows {
    if {[lindex $row 3] < 0} { incr negative }
  }
  set setups [lmap row $rows { lindex $row 1 }]
  set holds [lmap row $rows { lindex $row 2 }]
  say [format "egress window, %s: %d registers, window from %.1f to %.1f ps, %d below zero; setup from %.1f, hold\
    from %.1f ps" $title [llength $rows] [lindex $rows 0 3] [lindex $rows end 3] $negative \
    [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
  return $rows
}
set rows [window_table "as built"]

# the narrowest register's two paths in full, clocks expanded, so that the port's reference and the register's own
# clock path can be read beside the data path
set pin $pin_of([lindex $rows 0 0])
foreach {side corner} [list max $slow min $fast] {
  with_output_to_variable report [list report_checks -from $port -to $pin -path_delay $side -scenes $corner \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1]
  if {![string match "*slack*" $report]} {
    utl::error FLW 9293 "egress window: no $side path reported to [lindex $rows 0 0] at $corner"
  }
  say $report
}

# trials: the delay buffers above the registers that the reference's clock path does not share
if {[info exists ::env(WINDOW_TRIAL_MASTERS)] && $::env(WINDOW_TRIAL_MASTERS) ne ""} {
  # the trials estimate the changed wires from placement, which extracted parasitics would mix with
  if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
    utl::error FLW 9296 "egress window: trials take estimated parasitics, not WINDOW_SPEF"
  }
  # the instances on a clock pin's path up to the clock port
  proc clock_path_insts {iterm} {
    set insts {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      if {$driver eq "" || [lsearch -exact $insts $driver] >= 0} break
      lappend insts $driver
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    return $insts
  }
  # the port delays count from the reference pin that the constraints' at_mean_arrival names
  set outside [at_mean_arrival core_clk]
  set at [lsearch -exact $outside -reference_pin]
  if {$at < 0} {
    utl::error FLW 9295 "egress window: at_mean_arrival gives no reference pin ($outside)"
  }
  set reference_pin [lindex $outside [expr {$at + 1}]]
  set reference_iterm [sta::sta_to_db_pin $reference_pin]
  set reference_insts [lmap inst [clock_path_insts $reference_iterm] { $inst getName }]
  say "egress window trials: reference [get_full_name $reference_pin], [llength $reference_insts] cells on\
    its clock path"
  set delays [dict create]
  foreach pin $ends {
    set iterm [[sta::sta_to_db_pin $pin] getInst]
    foreach inst [clock_path_insts [$iterm findITerm CLK]] {
      if {![string match *_delay_* [$inst getName]]} continue
      if {[lsearch -exact $reference_insts [$inst getName]] >= 0} continue
      dict set delays [$inst getName] $inst
    }
  }
  say "egress window trials: [dict size $delays] delay buffers above the registers and off the reference's path:\
    [lsort [dict keys $delays]]"
  foreach trial $::env(WINDOW_TRIAL_MASTERS) {
    set masters [dict create]
    dict for {name inst} $delays {
      set old [$inst getMaster]
      set vt [regsub {.*_ASAP7_75t_} [$old getName] {}]
      set new [[ord::get_db] findMaster ${trial}_ASAP7_75t_$vt]
      if {$new eq "NULL"} {
        utl::error FLW 9294 "egress window: no master ${trial}_ASAP7_75t_$vt"
      }
      dict set masters $name $old
      $inst swapMaster $new
    }
    estimate_parasitics -placement
    window_table "delay buffers as $trial"
    dict for {name old} $masters {
      [dict get $delays $name] swapMaster $old
    }
  }
  estimate_parasitics -placement
  window_table "delay buffers restored"
}

# trial: setup repaired against a tighter m_axis_tready budget, windows read on the real one
if {[info exists ::env(WINDOW_TRIAL_READY)] && $::env(WINDOW_TRIAL_READY) ne ""} {
  if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
    utl::error FLW 9297 "egress window: trials take estimated parasitics, not WINDOW_SPEF"
  }
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max [expr {612 + $::env(WINDOW_TRIAL_READY)}] $port
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells */HB*]
  set before [llength [get_cells *]]
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
  say "egress window trial: setup repaired with m_axis_tready's maximum delay at\
    [expr {612 + $::env(WINDOW_TRIAL_READY)}] ps, [expr {[llength [get_cells *]] - $before}] cells added"
  set_input_delay {*}$outside -max 612 $port
  window_table "after setup repair against m_axis_tready at +$::env(WINDOW_TRIAL_READY) ps"
}
if {$out ne "stdout"} { close $out }
