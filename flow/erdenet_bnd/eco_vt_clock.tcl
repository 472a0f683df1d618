# Clock step of the threshold swaps on the routed top, ahead of the func and shift sessions of
# flow/erdenet_bnd/eco_vt.tcl. The ECO's clock round (flow/erdenet_bnd/eco_clock.tcl) sets the partitions' core_clk,
# ring_clk and scan_clk pins on the parasitics of the global routes, and the detailed route moves them again: on the
# ninth pass it took the core_clk pins 31 ps earlier and the scan_clk pins 21 ps later at SS. The delay buffers left
# in the chain ahead of each partition trunk (partition_clock_trunk, partition_ring_clock_trunk and
# partition_scan_clock_trunk) serve here as the trim: a buffer given the next slower flavour (SL to L, L to R) comes
# later, the next faster one earlier, and a swap keeps every wire, since the kit's flavours of a cell share one layout.
# The aims are the clock round's, timed in shift on the parasitics extracted from the route: the core_clk pins where
# the partitions' registers (the pin's arrival plus the middle of the insertion in the partition's timing view) meet the
# top's registers' mean at SS, then the ring_clk and scan_clk pins at the core_clk pins' new mean at SS, on which the
# partition's shift constraints take the three pins' edges as one. Each swap is timed, and kept only if it brings the
# pins' mean at SS nearer its aim. Run with ORFS 'make run', VT_IN and VT_OUT (databases in the results folder) and
# VT_SPEF (extracted from VT_IN).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VT_IN)
source [file join [file dirname [file normalize [info script]]] clock_figures.tcl]

set block [ord::get_db_block]

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VT_SPEF)
  }
}
# the shift constraints as in the ECO's clock round, so that one clock reaches every register
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
read_parasitics
sta::worst_slack_cmd max

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# {corner seconds} of the mean arrival at the partitions' pins of one name
proc pin_means {pin} {
  set means {}
  dict for {corner times} [clock_figures::macro_pins scan_clk bnd_channel $pin] {
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {![dict exists $means slow] || ![dict exists $means fast]} {
    utl::error FLW 9290 "eco vt clock: scan_clk reaches no partition's $pin pin at both corners"
  }
  return $means
}

# the delay buffers of a trunk's chain, nearest the trunk first
proc delay_chain {trunk} {
  set chain {}
  set input [$trunk findITerm A]
  while {1} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match *_delay_* [$driver getName]]} break
    lappend chain $driver
    set input [$driver findITerm A]
  }
  return $chain
}

# the next flavour of a master in a direction, or ""
proc next_master {master direction} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set at [lsearch $order $vt]
  if {$at == [llength $order] - 1} {
    return ""
  }
  return $base[lindex $order [expr {$at + 1}]]
}

set swaps {}
# swaps the chain's buffers one at a time, nearest the trunk first, while each swap brings the pins' mean at SS nearer
# the aim (seconds); returns the pins' means after
proc trim {trunk pin aim} {
  global block swaps
  set chain [delay_chain $trunk]
  set means [pin_means $pin]
  utl::info FLW 9291 "eco vt clock: $pin pins at [ps [dict get $means slow]] ps at SS and [ps [dict get $means fast]] ps\
    at FF, aim [ps $aim] ps at SS, [llength $chain] delay buffers ahead of [$trunk getName]:\
    [lmap buffer $chain { [$buffer getMaster] getName }]"
  while {1} {
    set gap [expr {[dict get $means slow] - $aim}]
    set direction [expr {$gap > 0 ? "faster" : "slower"}]
    set kept 0
    set tried 0
    foreach buffer $chain {
      set from [[$buffer getMaster] getName]
      set to [next_master $from $direction]
      if {$to eq ""} continue
      set lib_cell [get_lib_cells -quiet */$to]
      if {![llength $lib_cell]} continue
      incr tried
      replace_cell [get_cells [$buffer getName]] [lindex $lib_cell 0]
      set after [pin_means $pin]
      if {abs([dict get $after slow] - $aim) < abs($gap)} {
        lappend swaps [list [$buffer getName] $from $to]
        utl::info FLW 9292 "eco vt clock: [$buffer getName] $from to $to, $pin pins at [ps [dict get $after slow]] ps\
          at SS and [ps [dict get $after fast]] ps at FF"
        set means $after
        set kept 1
      } else {
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$from] 0]
      }
      break
    }
    if {!$kept} {
      if {!$tried} {
        utl::info FLW 9293 "eco vt clock: $pin pins [ps $gap] ps from the aim at SS, no buffer of the chain has a\
          $direction flavour left"
      }
      break
    }
  }
  # the state after the last undo, timed again
  return [pin_means $pin]
}

# core_clk: the partitions' registers against the top's
set core_trunk [$block findInst partition_clock_trunk]
if {$core_trunk eq "NULL"} {
  utl::error FLW 9294 "eco vt clock: no partition_clock_trunk in the database"
}
set core_means [pin_means core_clk]
lassign [::clock_arrival::measure scan_clk] name pins register_means
lassign [dict get [clock_figures::view_insertion core_clk] slow] inside_low inside_high
set inside [expr {($inside_low + $inside_high) / 2 * 1e-12}]
set late [expr {[dict get $core_means slow] + $inside - [dict get $register_means slow]}]
utl::info FLW 9295 "eco vt clock: partition registers at [ps [expr {[dict get $register_means slow] + $late}]] ps at SS\
  in shift (core_clk pins at [ps [dict get $core_means slow]] ps and [format %.1f $inside_low] to\
  [format %.1f $inside_high] ps inside), the top's registers at [ps [dict get $register_means slow]] ps"
set core_after [trim $core_trunk core_clk [expr {[dict get $core_means slow] - $late}]]

foreach {pin name} {ring_clk partition_ring_clock_trunk scan_clk partition_scan_clock_trunk} {
  set trunk [$block findInst $name]
  if {$trunk eq "NULL"} {
    utl::error FLW 9296 "eco vt clock: no $name in the database"
  }
  set after [trim $trunk $pin [dict get $core_after slow]]
  foreach corner {slow fast} {
    utl::info FLW 9297 "eco vt clock: $pin pins [ps [expr {[dict get $after $corner] - [dict get $core_after $corner]}]]\
      ps from the core_clk pins at $corner after the swaps"
  }
}

set report [open $::env(REPORTS_DIR)/5_4_eco_vt_clock.txt w]
puts $report "# threshold swaps of the clock step (flow/erdenet_bnd/eco_vt_clock.tcl): cell, from, to"
foreach swap $swaps {
  puts $report [join $swap " "]
}
close $report
utl::info FLW 9298 "eco vt clock: [llength $swaps] swaps"
write_db $::env(RESULTS_DIR)/$::env(VT_OUT)
