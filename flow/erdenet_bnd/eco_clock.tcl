# Clock round of the ECO, ahead of the shift and func rounds. The tree stage set the partitions' core_clk pins from
# estimated wires, and the tree on its global routes can put the partitions' registers late against the top's own.
# Their lateness is measured at SS on the global routes' parasitics, each partition's registers counted at its pin's
# arrival plus the middle of the insertion in its timing view, and delay buffers come out of the chain ahead of the
# partitions' H-tree trunk, the ones nearest the trunk first, as many as bring the lateness nearest zero. The
# partition's shift constraints take scan_clk at its core_clk, ring_clk and scan_clk pins as one edge, so the ring_clk
# and scan_clk trunks then lose as many of their own delay buffers as bring their pins' mean arrival at SS in shift
# nearest the core_clk pins' new one. Each trunk's input joins the net ahead of the last buffer taken out, which gets
# a new global route and is marked eco_changed for the later rounds. The taps of the egress registers then gain or
# lose delay buffers by the setup and hold of the egress ports. Run with ORFS 'make run', ECO_IN and ECO_OUT
# (databases in the results folder) and ECO_SPEF (flow/erdenet_bnd/grt_parasitics.tcl). Until commit 033b78d the round
# ran on the routed database with extracted parasitics.
#
# Arrivals are timed in shift, where one clock reaches every register. Each count is tried before the round commits
# to one: the trunk's input joins the net ahead of the buffers taken out, which stay in the database cut off, the
# joined net is estimated from placement while every other net keeps the parasitics of its global route, and the pins'
# means are timed again. The estimate from the arrival at the input of the last buffer taken out is logged beside it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source [file join [file dirname [file normalize [info script]]] clock_figures.tcl]

set block [ord::get_db_block]

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
# as in the tree stage's shift repair, so that the registers behind clock gates are counted
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
# nets that the round joins are estimated from placement, every other net keeps the parasitics of its global route
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_parasitics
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

# {count {corner seconds}}: what the first count buffers of a chain give, as estimated from the arrivals before any
# change
proc chain_delays {trunk chain} {
  set end [pin_arrival [$trunk getName]/A]
  set delays [dict create 0 [dict map {corner time} $end { expr 0.0 }]]
  for {set count 1} {$count <= [llength $chain]} {incr count} {
    set start [pin_arrival [[lindex $chain [expr {$count - 1}]] getName]/A]
    dict set delays $count [dict map {corner time} $end { expr {$time - [dict get $start $corner]} }]
  }
  return $delays
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# A trial joins the trunk's input to the net ahead of the first count buffers of its chain and cuts the last of them
# off that net. The joined net is estimated from placement. It returns that net, to mend the chain with.
# est::estimate_parasitic_net does not invalidate the net's delays, so it runs after the connection, which does, and
# before the next timing update: estimated after an update, the joined nets kept the delays of their extracted
# parasitics, which lack the trunk's pin, and read 1.2 to 2.4 ps early.
proc cut_chain {trunk chain count} {
  set last [lindex $chain [expr {$count - 1}]]
  set feed [[$last findITerm A] getNet]
  [$trunk findITerm A] disconnect
  [$last findITerm A] disconnect
  [$trunk findITerm A] connect $feed
  est::estimate_parasitic_net [sta::find_net [$feed getName]]
  return $feed
}

# the chain as it was
proc mend_chain {trunk chain count feed} {
  [$trunk findITerm A] disconnect
  [[lindex $chain [expr {$count - 1}]] findITerm A] connect $feed
  [$trunk findITerm A] connect [[[lindex $chain 0] findITerm Y] getNet]
}

# {count {corner seconds}}: the timed mean at a trunk's pins with each count of its buffers taken out, counts tried
# upward from one until the gap to aim at SS grows twice in a row
proc try_counts {trunk chain pin aim} {
  set timed [dict create 0 [pin_means $pin]]
  set best_gap [expr {abs([dict get $timed 0 slow] - $aim)}]
  set worse 0
  for {set count 1} {$count <= [llength $chain] && $worse < 2} {incr count} {
    set feed [cut_chain $trunk $chain $count]
    dict set timed $count [pin_means $pin]
    mend_chain $trunk $chain $count $feed
    set gap [expr {abs([dict get $timed $count slow] - $aim)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set worse 0
    } else {
      incr worse
    }
  }
  return $timed
}

proc best_count {timed aim} {
  set best 0
  dict for {count means} $timed {
    if {abs([dict get $means slow] - $aim) < abs([dict get $timed $best slow] - $aim)} {
      set best $count
    }
  }
  return $best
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
set core_estimates [chain_delays $core_trunk $core_chain]
set core_timed [try_counts $core_trunk $core_chain core_clk [expr {[dict get $core_means slow] - $late}]]
set count [best_count $core_timed [expr {[dict get $core_means slow] - $late}]]
dict for {taken means} $core_timed {
  utl::info FLW 9273 "eco clock: core_clk pins with $taken of [llength $core_chain] delay buffers out at\
    [ps [expr {[dict get $core_means slow] - [dict get $core_estimates $taken slow]}]] ps at SS\
    estimated, [ps [dict get $means slow]] ps timed"
}
set advance [dict map {corner time} $core_means { expr {$time - [dict get $core_timed $count $corner]} }]
set predicted [dict get $core_estimates $count]
dict for {corner time} $core_means {
  utl::info FLW 9271 "eco clock: core_clk pins at [ps $time] ps at $corner in shift, $count of [llength $core_chain]\
    delay buffers give [ps [dict get $advance $corner]] ps timed, [ps [dict get $predicted $corner]] ps estimated"
}
set target [dict get $core_timed $count slow]
set plan [list $core_trunk $core_chain $count core_clk $core_means]

foreach {pin name} {ring_clk partition_ring_clock_trunk scan_clk partition_scan_clock_trunk} {
  set trunk [$block findInst $name]
  if {$trunk eq "NULL"} {
    utl::error FLW 9274 "eco clock: no $name in the database"
  }
  set chain [delay_chain $trunk]
  set means [pin_means $pin]
  set estimates [chain_delays $trunk $chain]
  set timed [try_counts $trunk $chain $pin $target]
  set best [best_count $timed $target]
  dict for {taken arrival} $timed {
    utl::info FLW 9273 "eco clock: $pin pins with $taken of [llength $chain] delay buffers out at\
      [ps [expr {[dict get $means slow] - [dict get $estimates $taken slow]}]] ps at SS\
      estimated, [ps [dict get $arrival slow]] ps timed"
  }
  set given [dict map {corner time} $means { expr {$time - [dict get $timed $best $corner]} }]
  set predicted [dict get $estimates $best]
  dict for {corner time} $means {
    utl::info FLW 9275 "eco clock: $pin pins at [ps $time] ps at $corner in shift, $best of [llength $chain] delay\
      buffers give [ps [dict get $given $corner]] ps timed, [ps [dict get $predicted $corner]] ps estimated, against\
      [ps [dict get $advance $corner]] ps at core_clk"
  }
  lappend plan $trunk $chain $best $pin $means
}

# egress taps
# The registers that m_axis_tready reaches (the egress FIFO's select, valid and pointer flops) hang on the north
# strip's ungated taps, which also launch some of the egress outputs. The tree stage tuned the taps on estimated wires,
# and the H-tree's M4 wires along the north strip extract at about half the capacitance that the estimate takes, so on
# the fifth pass the north strip's taps came 23 to 33 ps earlier routed than tuned and the south's 5 to 22 ps. The
# first two egress groups then stood 12 ps before the port reference, with 4.1 ps of setup from m_axis_tready. Each
# tap that m_axis_tready reaches takes the count of delay buffers nearest zero, added ahead of it or taken out of its
# chain, that leaves its egress paths no negative setup as the func round judges them (with ECO_EGRESS_ALLOWANCE) and
# HOLD_SLACK_MARGIN of hold. Failing that it takes the best hold without negative setup, else the best setup that
# leaves the hold no worse than the margin or than before. Hold still short is the func round's to repair on the data
# path, where setup allows.
#
# The round times in shift, where the same tree clocks these registers. The egress ports get func's maximum delays
# against shift's reference, setup is read with func's period and uncertainty in place of shift's, and the hold check
# of the scan flops' D pins, which the shift constraints drop, is restored. Slacks count from the arrival of the
# register that func takes as reference, before any change, since that register may hang on a tap that moves.
proc sdc_figure {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 9282 "eco clock: no '$pattern' in $file"
  }
  return $value
}
set setup_offset [expr {[sdc_figure $::env(TOP_SHIFT_SDC) {create_clock -name scan_clk -period ([0-9.]+)}] -
  [sdc_figure $::env(TOP_SHIFT_SDC) {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks scan_clk\]}] -
  [sdc_figure $::env(TOP_FUNC_SDC) {create_clock -name core_clk -period ([0-9.]+)}] +
  [sdc_figure $::env(TOP_FUNC_SDC) {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]}]}]

set egress_input [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set outside [at_mean_arrival scan_clk]
set reference [lindex $outside end]
set egress_delay [expr {612 + $::env(ECO_EGRESS_ALLOWANCE)}]
set_input_delay {*}$outside -max $egress_delay $egress_input
# the shift constraints give the functional inputs no input delay, so func's minimum delay is set here too
set_input_delay {*}$outside -min 0 $egress_input
set_output_delay {*}$outside -max $egress_delay $egress_outputs
set egress_ends [lmap pin [get_fanout -from $egress_input -endpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set pin
}]
unset_path_exceptions -hold -to $egress_ends
# The shift constraints bound the functional inputs as asynchronous ones, m_axis_tready among them; here it is timed
# against the clock, as in func.
unset_path_exceptions -from $egress_input
unset_path_exceptions -hold -from $egress_input

# {corner {late early}} in ps of a register's rising clock
proc clock_edges {pin} {
  # arrivals are searched only as far as a timing update brings them
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set late [::clock_arrival::edges $vertex rise max]
  set early [::clock_arrival::edges $vertex rise min]
  set arrivals {}
  foreach corner $::env(CORNERS) {
    set key [list scan_clk $corner rise]
    if {![dict exists $late $key] || ![dict exists $early $key]} {
      utl::error FLW 9288 "eco clock: no rising scan_clk at [get_full_name $pin] at $corner"
    }
    dict set arrivals $corner [list [expr {[dict get $late $key] * 1e12}] [expr {[dict get $early $key] * 1e12}]]
  }
  return $arrivals
}

# {setup hold} in ps, the worst over a tap's egress paths at every corner
proc egress_slacks {ends clocks} {
  set moved [clock_edges $::reference]
  set setup inf
  set hold inf
  foreach corner $::env(CORNERS) {
    lassign [dict get $moved $corner] late early
    lassign [dict get $::reference_before $corner] late_before early_before
    set later [expr {$late - $late_before}]
    set earlier [expr {$early - $early_before}]
    set common [dict get $::root_spread $corner]
    foreach side {max min} {
      set found 0
      foreach path [find_timing_paths -from $::egress_input -to $ends -path_delay $side -scenes $corner \
        -group_path_count 1] {
        set slack [get_property $path slack]
        if {$side eq "max"} {
          set setup [expr {min($setup, $slack - $::setup_offset + $later + $common)}]
        } else {
          set hold [expr {min($hold, $slack - $earlier + $common)}]
        }
        incr found
      }
      if {!$found} {
        utl::error FLW 9283 "eco clock: no $side path from m_axis_tready to [llength $ends] registers at $corner"
      }
      if {![llength $clocks]} continue
      foreach path [find_timing_paths -from $clocks -to $::egress_outputs -path_delay $side -scenes $corner \
        -group_path_count 1] {
        set slack [get_property $path slack]
        if {$side eq "max"} {
          set setup [expr {min($setup, $slack - $::setup_offset - $earlier + $common)}]
        } else {
          set hold [expr {min($hold, $slack + $later + $common)}]
        }
      }
    }
  }
  return [list $setup $hold]
}

# the tap above a clock pin
proc tap_above {iterm} {
  set net [$iterm getNet]
  set path {}
  set tap ""
  while {$net ne "NULL"} {
    if {[info exists ::tap_of([$net getName])]} {
      set tap $::tap_of([$net getName])
      break
    }
    lappend path [$net getName]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    if {[regexp {^core_clk_tap_\d+_(north|south)_(free|gated)$} [$driver getName]]} {
      set tap $driver
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $path { set ::tap_of($name) $tap }
  return $tap
}

# The func constraints take the register nearest the mean of core_clk's registers, those on the taps, while shift's
# reference counts the ring registers too.
lassign [::clock_arrival::measure scan_clk] clock_name register_pins
set core_times {}
dict for {pin corners} $register_pins {
  if {[tap_above [sta::sta_to_db_pin $pin]] eq ""} continue
  dict for {corner time} $corners { dict lappend core_times $corner $time }
}
set tap_means [dict map {corner times} $core_times { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
set nearest inf
dict for {pin corners} $register_pins {
  if {[tap_above [sta::sta_to_db_pin $pin]] eq ""} continue
  set off 0
  dict for {corner time} $corners { set off [expr {max($off, abs($time - [dict get $tap_means $corner]))}] }
  if {$off < $nearest} {
    set nearest $off
    set core_reference $pin
  }
}
set reference_before [clock_edges $core_reference]

# The reference and the egress registers share the path from the clock pin through the root multiplexer, which in
# shift (scan_clk through its gate) spreads 16 ps between early and late arrivals at SS, against 5 ps in func, and
# which the port budgets would otherwise count as skew. That spread is credited as a common path.
set root_pin [get_pins -quiet core_clk_trunk/A]
if {![llength $root_pin]} {
  utl::error FLW 9289 "eco clock: no core_clk_trunk in the database"
}
set root_spread [dict map {corner edges} [clock_edges $root_pin] { expr {[lindex $edges 0] - [lindex $edges 1]} }]

# by tap: the D pins that m_axis_tready reaches, and the clock pins of the registers there that drive egress outputs
set tap_ends [dict create]
foreach pin $egress_ends {
  set tap [tap_above [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]]
  if {$tap eq ""} continue
  dict lappend tap_ends [$tap getName] $pin
}
set tap_clocks [dict create]
foreach pin [get_fanin -to $egress_outputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ne "CLK"} continue
  set tap [tap_above $iterm]
  if {$tap eq "" || ![dict exists $tap_ends [$tap getName]]} continue
  dict lappend tap_clocks [$tap getName] $pin
}
utl::info FLW 9284 [format "eco clock: m_axis_tready reaches %d registers on %d taps, reference %s at %.1f ps late at\
  SS in place of %s at %.1f ps" [llength $egress_ends] [dict size $tap_ends] [get_full_name $core_reference] \
  [lindex [dict get $reference_before slow] 0] [get_full_name $reference] \
  [lindex [dict get [clock_edges $reference] slow] 0]]

# A trial puts count buffers between a tap's input net and the tap, beside the tap, and estimates the nets that
# change. It returns the buffers, to take out again with the net.
set clock_vt [regsub {.*_ASAP7_75t_} [lindex $::env(CTS_BUF_LIST) 0] {}]
proc lengthen_chain {tap count} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set input [$tap findITerm A]
  set feed [$input getNet]
  lassign [$tap getLocation] x y
  set net $feed
  set added {}
  set index 0
  for {set i 0} {$i < $count} {incr i} {
    while {[$block findInst [$tap getName]_egress_delay_$index] ne "NULL"} { incr index }
    set name [$tap getName]_egress_delay_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::clock_vt] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$x + ($i + 1) * $micron}] $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    set net $out
  }
  $input disconnect
  $input connect $net
  foreach changed [concat [list $feed] [lmap buffer $added { [$buffer findITerm Y] getNet }]] {
    est::estimate_parasitic_net [sta::find_net [$changed getName]]
  }
  return $added
}

proc shorten_chain {tap added} {
  set feed [[[lindex $added 0] findITerm A] getNet]
  [$tap findITerm A] disconnect
  foreach buffer $added {
    set out [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  [$tap findITerm A] connect $feed
}

# {setup hold} of a tap with count delay buffers added, or taken out where count is negative
proc try_tap {tap chain count ends clocks} {
  if {$count > 0} {
    set added [lengthen_chain $tap $count]
    set slacks [egress_slacks $ends $clocks]
    shorten_chain $tap $added
  } else {
    set feed [cut_chain $tap $chain [expr {-$count}]]
    set slacks [egress_slacks $ends $clocks]
    mend_chain $tap $chain [expr {-$count}] $feed
  }
  return $slacks
}

proc egress_count {timed margin} {
  set hold_floor [expr {min($margin, [lindex [dict get $timed 0] 1])}]
  set best ""
  foreach rule {both setup hold} {
    dict for {count slacks} $timed {
      lassign $slacks setup hold
      switch $rule {
        both { if {$setup < 0 || $hold < $margin} continue }
        setup { if {$setup < 0} continue }
        hold { if {$hold < $hold_floor} continue }
      }
      if {$best eq ""} {
        set best $count
        continue
      }
      lassign [dict get $timed $best] best_setup best_hold
      set better [switch $rule {
        both { expr {abs($count) < abs($best)} }
        setup { expr {$hold > $best_hold} }
        hold { expr {$setup > $best_setup} }
      }]
      if {$better} { set best $count }
    }
    if {$best ne ""} { return $best }
  }
  return 0
}

set margin $::env(HOLD_SLACK_MARGIN)
set egress_plan {}
dict for {name ends} $tap_ends {
  set tap [$block findInst $name]
  set clocks [expr {[dict exists $tap_clocks $name] ? [dict get $tap_clocks $name] : {}}]
  set chain [delay_chain $tap]
  set timed [dict create 0 [egress_slacks $ends $clocks]]
  lassign [dict get $timed 0] setup hold
  # more delay while setup is short and hold holds, less while hold is short and setup holds
  set step [expr {$setup < 0 ? 1 : ($hold < $margin ? -1 : 0)}]
  for {set count $step} {$step && abs($count) <= 3 && -$count <= [llength $chain]} {incr count $step} {
    dict set timed $count [try_tap $tap $chain $count $ends $clocks]
    lassign [dict get $timed $count] setup hold
    if {($setup >= 0 && $hold >= $margin) || ($step > 0 && $hold < min($margin, [lindex [dict get $timed 0] 1])) ||
        ($step < 0 && $setup < 0)} break
  }
  set best [egress_count $timed $margin]
  dict for {count slacks} $timed {
    utl::info FLW 9285 [format "eco clock: %s with %d delay buffers, egress setup %.1f ps and hold %.1f ps at worst\
      over %d registers and %d output registers" $name $count {*}$slacks [llength $ends] [llength $clocks]]
  }
  if {$best} {
    lappend egress_plan $tap $chain $best $ends $clocks [dict get $timed 0]
  }
}

# The trials' cut and mended nets are read from the SPEF again. The trunks join the nets ahead of their last buffers,
# and the buffers and their output nets go. The incremental global route gives the joined nets their new guides.
read_parasitics
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set taken_out 0
set joined {}
proc take_out {trunk chain taken} {
  set removed [lrange $chain 0 [expr {$taken - 1}]]
  set feed [[[lindex $removed end] findITerm A] getNet]
  [$trunk findITerm A] disconnect
  foreach inst $removed {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  [$trunk findITerm A] connect $feed
  return $feed
}
foreach {trunk chain taken pin means} $plan {
  if {!$taken} continue
  set feed [take_out $trunk $chain $taken]
  if {[$feed getWire] ne "NULL"} {
    odb::dbWire_destroy [$feed getWire]
  }
  lappend joined $feed
  incr taken_out $taken
  utl::info FLW 9276 "eco clock: [$trunk getName] loses $taken delay buffers, [$feed getName] to be routed again"
}

# The egress taps lose buffers like the trunks, or take new ones beside them, which are placed while every other cell
# stays. The net ahead of the tap is routed again.
set egress_added {}
foreach {tap chain count ends clocks before} $egress_plan {
  if {$count < 0} {
    set feed [take_out $tap $chain [expr {-$count}]]
    incr taken_out [expr {-$count}]
  } else {
    set feed [[$tap findITerm A] getNet]
    set added [lengthen_chain $tap $count]
    lappend egress_added {*}$added
    lappend joined {*}[lmap buffer $added { [$buffer findITerm Y] getNet }]
  }
  if {[$feed getWire] ne "NULL"} {
    odb::dbWire_destroy [$feed getWire]
  }
  lappend joined $feed
  utl::info FLW 9286 "eco clock: [$tap getName] [expr {$count < 0 ? "loses" : "gains"}] [expr {abs($count)}] delay\
    buffers, [$feed getName] to be routed again"
}
if {[llength $egress_added]} {
  set added_names [dict create]
  foreach buffer $egress_added { dict set added_names [$buffer getName] 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
global_route -end_incremental
foreach net $joined {
  if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_changed 1
  }
}
utl::info FLW 9277 "eco clock: $taken_out delay buffers taken out, [llength $egress_added] added at the egress taps"

# the change timed, the joined nets on estimated wires (the connections above invalidated their delays)
foreach net $joined {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
foreach {trunk chain taken pin means} $plan {
  dict for {corner time} [pin_means $pin] {
    utl::info FLW 9279 "eco clock: $pin pins at [ps $time] ps at $corner in shift after the change, from\
      [ps [dict get $means $corner]] ps"
  }
}
foreach {tap chain count ends clocks before} $egress_plan {
  utl::info FLW 9287 [format "eco clock: %s egress setup %.1f ps and hold %.1f ps at worst after the change, from\
    %.1f and %.1f ps" [$tap getName] {*}[egress_slacks $ends $clocks] {*}$before]
}
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
