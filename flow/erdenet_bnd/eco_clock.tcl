# Clock round of the ECO, ahead of the shift and func rounds. The tree stage set the partitions' core_clk pins from
# estimated wires, and the routed tree can put the partitions' registers late against the top's own. Their lateness
# is measured at SS on the routed parasitics, each partition's registers counted at its pin's arrival plus the middle
# of the insertion in its timing view, and delay buffers come out of the chain ahead of the partitions' H-tree trunk,
# the ones nearest the trunk first, as many as bring the lateness nearest zero. The partition's shift constraints take
# scan_clk at its core_clk, ring_clk and scan_clk pins as one edge, so the ring_clk and scan_clk trunks then lose as
# many of their own delay buffers as bring their pins' mean arrival at SS in shift nearest the core_clk pins' new one.
# Each trunk's input joins the net ahead of the last buffer taken out, whose wires are destroyed and which the func
# round's detailed route routes again. Run with ORFS 'make run', ECO_IN and ECO_OUT (databases in the results folder)
# and ECO_SPEF (extracted from ECO_IN).
#
# Arrivals are timed in shift, where one clock reaches every register, on the routed parasitics before any change,
# and an arrival after the change is estimated as the one at the input of the last buffer taken out. The wires of the
# joined nets are not timed here.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source [file join [file dirname [file normalize [info script]]] clock_figures.tcl]

set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
# as in the tree stage's shift repair, so that the registers behind clock gates are counted
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
sta::worst_slack_cmd max

# {corner seconds} of scan_clk at a pin
proc pin_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] scan_clk]
}

# {corner seconds} of the mean arrival at the partitions' pins of one name
proc pin_means {pin} {
  set means {}
  dict for {corner times} [clock_figures::macro_pins scan_clk bnd_channel $pin] {
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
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

# {corner seconds} that the first count buffers of a chain give
proc chain_delay {trunk chain count} {
  set delays {}
  set end [pin_arrival [$trunk getName]/A]
  if {$count == 0} {
    return [dict map {corner time} $end { expr 0.0 }]
  }
  set start [pin_arrival [[lindex $chain [expr {$count - 1}]] getName]/A]
  return [dict map {corner time} $end { expr {$time - [dict get $start $corner]} }]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# the plan: how many buffers each trunk loses
set core_trunk [$block findInst partition_clock_trunk]
if {$core_trunk eq "NULL"} {
  utl::error FLW 9272 "eco clock: no partition_clock_trunk in the database"
}
set core_chain [delay_chain $core_trunk]
set core_means [pin_means core_clk]
lassign [::clock_arrival::measure scan_clk] name pins register_means
lassign [dict get [clock_figures::view_insertion core_clk] slow] inside_low inside_high
set late [expr {[dict get $core_means slow] + ($inside_low + $inside_high) / 2 * 1e-12 - [dict get $register_means slow]}]
utl::info FLW 9278 "eco clock: partition registers at [ps [expr {[dict get $register_means slow] + $late}]] ps at SS in\
  shift (core_clk pins at [ps [dict get $core_means slow]] ps and [format %.1f $inside_low] to\
  [format %.1f $inside_high] ps inside), the top's registers at [ps [dict get $register_means slow]] ps"
set count 0
set best_gap ""
for {set taken 0} {$taken <= [llength $core_chain]} {incr taken} {
  set gap [expr {abs($late - [dict get [chain_delay $core_trunk $core_chain $taken] slow])}]
  if {$best_gap eq "" || $gap < $best_gap} {
    set count $taken
    set best_gap $gap
  }
}
set advance [chain_delay $core_trunk $core_chain $count]
dict for {corner time} $core_means {
  utl::info FLW 9271 "eco clock: core_clk pins at [ps $time] ps at $corner in shift, $count of [llength $core_chain]\
    delay buffers give [ps [dict get $advance $corner]] ps"
}
set target [expr {[dict get $core_means slow] - [dict get $advance slow]}]
set plan [list $core_trunk $core_chain $count]

foreach {pin name} {ring_clk partition_ring_clock_trunk scan_clk partition_scan_clock_trunk} {
  set trunk [$block findInst $name]
  if {$trunk eq "NULL"} {
    utl::error FLW 9274 "eco clock: no $name in the database"
  }
  set chain [delay_chain $trunk]
  set means [pin_means $pin]
  set best 0
  set best_gap ""
  for {set taken 0} {$taken <= [llength $chain]} {incr taken} {
    set gap [expr {abs([dict get $means slow] - [dict get [chain_delay $trunk $chain $taken] slow] - $target)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $taken
      set best_gap $gap
    }
  }
  set given [chain_delay $trunk $chain $best]
  dict for {corner time} $means {
    utl::info FLW 9275 "eco clock: $pin pins at [ps $time] ps at $corner in shift, $best of [llength $chain] delay\
      buffers give [ps [dict get $given $corner]] ps, against [ps [dict get $advance $corner]] ps at core_clk"
  }
  lappend plan $trunk $chain $best
}

# the trunks join the nets ahead of their last buffers, and the buffers and their output nets go; the incremental
# global route gives the joined nets their new guides
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set taken_out 0
foreach {trunk chain taken} $plan {
  if {!$taken} continue
  set removed [lrange $chain 0 [expr {$taken - 1}]]
  set feed [[[lindex $removed end] findITerm A] getNet]
  [$trunk findITerm A] disconnect
  foreach inst $removed {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  [$trunk findITerm A] connect $feed
  if {[$feed getWire] ne "NULL"} {
    odb::dbWire_destroy [$feed getWire]
  }
  incr taken_out $taken
  utl::info FLW 9276 "eco clock: [$trunk getName] loses $taken delay buffers, [$feed getName] to be routed again"
}
global_route -end_incremental
utl::info FLW 9277 "eco clock: $taken_out delay buffers taken out"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
