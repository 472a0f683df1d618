# One ECO round on the global-routed database in one mode: timing on the global routes' parasitics at both corners,
# repair of what fails, and new global routes for the nets that the repair touched, which the top's one detailed route
# (flow/erdenet_bnd/route.tcl) then routes with every other net. Run with ORFS 'make run', ECO_MODE (func or shift),
# ECO_IN and ECO_OUT (databases in the results folder) and ECO_SPEF (flow/erdenet_bnd/grt_parasitics.tcl). Until
# commit 033b78d the rounds ran on the routed database with extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
set mode $::env(ECO_MODE)

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# constraints on the built tree
# The SPEF comes first so that the port budgets measure the tree on its global routes, and again after the SDC's loads.
read_parasitics
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(TOP_FUNC_SDC)
} else {
  read_sdc $::env(TOP_SHIFT_SDC)
  # as in the tree stage: scan_en is left free so that the gated registers are timed, and its static tree is not
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]
# Nets that the repair adds or changes are not in the SPEF. They are estimated from placement, and every other net
# keeps the parasitics of its global route.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# nets changed since the SPEF was written
# The SPEF holds the nets that the clock round joined and the nets whose pins an earlier round changed as they were
# before; both are marked with the property ECO_MARK (eco_changed unless named) and estimated from placement too. The
# rounds of the second pass time a SPEF of the first pass's global routes, and mark and estimate only what they change
# themselves, under a name of their own. The nets beside changed cells keep their pins and their parasitics.
# est::estimate_parasitic_net leaves the nets' delays standing, so the delays are made invalid after it.
set mark [expr {[info exists ::env(ECO_MARK)] ? $::env(ECO_MARK) : "eco_changed"}]
# the delay cells of the hold fallback below, named apart in each pass
set ::hold_prefix "eco_hold[string range $mark [string length eco_changed] end]_"

set block [ord::get_db_block]
set estimated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [odb::dbBoolProperty_find $net $mark] eq "NULL"} continue
  set sta_net [sta::find_net [$net getName]]
  if {[$net getITermCount] + [$net getBTermCount] < 2 || $sta_net eq "NULL"} continue
  est::estimate_parasitic_net $sta_net
  incr estimated
}
sta::delays_invalid
puts "eco $mode: $estimated nets changed since the SPEF ($mark) estimated from placement"

# clock networks of both modes
# In func scan_clk is no clock, and slew repair once put a buffer on its branch to a clock mux whose new wire ran
# beside the partitions' scan_clk trunk and slowed their scan_clk pins by 20 ps. Every net from the scan_clk port
# through buffers and inverters to the clock muxes and gates, and every net of the clock trees, is kept from the
# repair. Their slew and capacitance violations are counted, since sign-off judges them, and left to the tree stage.
set protected [dict create]
set held_cells {}
set front [list [[$block findBTerm scan_clk] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $protected [$net getName]]} continue
  dict set protected [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {BUFx*} [[$inst getMaster] getName]] && ![string match {INVx*} [[$inst getMaster] getName]]} {
      continue
    }
    set cell [sta::find_instance [$inst getName]]
    set_dont_touch $cell
    lappend held_cells $cell
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend front $out
    }
  }
}
set scan_clock_nets [dict size $protected]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set protected [$net getName] $net
  }
}
dict for {name net} $protected {
  set_dont_touch [sta::find_net $name]
}
puts "eco $mode: [dict size $protected] clock nets kept from the repair, $scan_clock_nets of them on scan_clk's path to\
  its muxes"

# {corner {slew capacitance}} violations on the clock nets, the first 20 named
# report_check_types -net checks every pin of the design however small the net, so the design's violators are read
# once at each corner and sorted by net. Names are compared without their escapes.
proc clock_net_violations {protected} {
  set pin_nets [dict create]
  dict for {name net} $protected {
    foreach iterm [$net getITerms] {
      dict set pin_nets [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $name
    }
    foreach bterm [$net getBTerms] {
      dict set pin_nets [string map {\\ {}} [$bterm getName]] $name
    }
  }
  set counts [dict create]
  set design 0
  foreach corner $::env(CORNERS) {
    set slew 0
    set capacitance 0
    set named {}
    foreach {check kind} {-max_slew slew -max_capacitance capacitance} {
      with_output_to_variable report [list report_check_types -scenes $corner -violators -no_line_splits $check]
      foreach line [split $report "\n"] {
        if {![string match {*(VIOLATED)} $line]} continue
        incr design
        set pin [string map {\\ {}} [lindex [string trim $line] 0]]
        if {![dict exists $pin_nets $pin]} continue
        incr $kind
        lappend named "$corner $kind [string trim $line] (net [dict get $pin_nets $pin])"
      }
    }
    dict set counts $corner [list $slew $capacitance]
    puts "eco: clock nets at $corner have $slew slew and $capacitance capacitance violations"
    foreach line [lrange $named 0 19] {
      puts "eco:   $line"
    }
  }
  if {!$design && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
    utl::error FLW 9281 "eco: no violators read from report_check_types, which counts some"
  }
  return $counts
}

# func port budgets against the flat reference (flow/erdenet_bnd/eco_budgets.tcl)
source [file join [file dirname [file normalize [info script]]] eco_budgets.tcl]

# ingress hold in shift
# The fifth pass lowered the receive ports' minimum input delay by 20 ps here, and the hold buffers that this round put
# into the receive data paths took the ingress skew at SS to +186 ps. That hold was the scan flops' unconditioned D
# check, which the shift constraints of both levels no longer time, so the receive ports keep their budgets.

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $mode $setup_slack $hold_slack]

# Hold at the partitions' pins rests on their timing views, which flat timing reads 4 to 6 ps worse, so a hold slack
# under that is repaired too.
set hold_floor 6
set repair_setup [expr {$mode eq "func" && $setup_slack < 0}]

# scan inputs across clock taps
# A scan input whose launching register hangs on another core_clk tap than its own register has the two taps' branches
# between its clocks, which the detailed route moves apart: a scan input launched behind a north tap and captured
# behind the south tap of the same column, whose clock comes down the column's drop wire, lost 21 ps of hold at FF
# between the global routes and the detailed route on the ninth pass. Such scan inputs are held to
# ECO_CROSS_TAP_HOLD_FLOOR. A delay cell costs them little: a scan path has most of a scan_clk period of setup slack
# in shift, and in func, where the chains are idle, a register's output goes straight into the next register.
# the core_clk tap above a net of the register tree, or "" for a net under none
proc tap_above {net} {
  global tap_cache
  set path {}
  set tap ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists tap_cache($name)]} { set tap $tap_cache($name); break }
    if {[regexp {^core_clk_tap_\d+_(north|south)_(gated|free)(_net)?$} $name]} { set tap $name; break }
    lappend path $name
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $path { set tap_cache($name) $tap }
  return $tap
}
# {pin slack} of the scan inputs under the floor whose launching and capturing registers hang on different taps
proc cross_tap_scan_inputs {floor} {
  set found {}
  foreach end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $floor] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port] || [get_property $endpoint lib_pin_name] ne "SI"} continue
    # the path starts at the launching register's output
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} continue
    set launch_clock [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
    set capture_clock [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name == CLK"]
    if {![llength $launch_clock] || ![llength $capture_clock]} continue
    set launch_tap [tap_above [[sta::sta_to_db_pin [lindex $launch_clock 0]] getNet]]
    set capture_tap [tap_above [[sta::sta_to_db_pin [lindex $capture_clock 0]] getNet]]
    if {$launch_tap eq "" || $capture_tap eq "" || $launch_tap eq $capture_tap} continue
    lappend found [list [get_full_name $endpoint] [get_property $end slack]]
  }
  return $found
}
set cross_floor $::env(ECO_CROSS_TAP_HOLD_FLOOR)
set cross_tap [cross_tap_scan_inputs $cross_floor]
puts "eco $mode: [llength $cross_tap] scan inputs across clock taps under $cross_floor ps of hold"
set repair_hold [expr {$hold_slack < $hold_floor || [llength $cross_tap]}]
# slew and capacitance on the global routes, in the func round
# A net that case analysis holds constant still has its slew judged at sign-off, but repair_design passes over it (an
# INVx1 on the partition's scan_mode left 6 pins at 372 ps at SS). The ports that the func SDC holds at 0
# (ECO_FUNC_ZERO_PORTS) are therefore free while slew and capacitance are counted and repaired, and held again for
# timing repair.
if {$mode eq "func"} {
  unset_case_analysis [get_ports $::env(ECO_FUNC_ZERO_PORTS)]
}
# repair_design runs in every func round, so that a pin within its margin (ECO_SLEW_MARGIN, ECO_CAP_MARGIN) of the
# limit on the global routes is repaired too, and not only a pin over it: the detailed route's wires are longer than
# the global routes, and pins within the margin went over the limit there.
set drv_violations [expr {$mode eq "func" ? [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] : 0}]
puts "eco $mode: $drv_violations slew and capacitance violations"
set repair_drv [expr {$mode eq "func"}]
if {!$repair_drv} {
  clock_net_violations $protected
}
if {$mode eq "func" && !$repair_drv} {
  set_case_analysis 0 [get_ports $::env(ECO_FUNC_ZERO_PORTS)]
}
if {!$repair_setup && !$repair_hold && !$repair_drv} {
  puts "eco $mode: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_IN) $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# each signal net's pins and where their cells stand, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set before [net_pins]
set old_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
# The back end frees the HB delay cells for hold repair. Slew and setup repair would take them for repeaters, which
# put 225 of them on the read tree's clock-gate enables in an earlier round.
set_dont_use [get_lib_cells */HB*]
if {$repair_drv} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  clock_net_violations $protected
  set_case_analysis 0 [get_ports $::env(ECO_FUNC_ZERO_PORTS)]
}
# egress window
# Each register that m_axis_tready reaches has a window between its setup slack at SS and its hold slack at FF from the
# port, which a delay on its data path can only move within. On the sixth pass's tree-stage database those windows were
# 18.9 to 53.8 ps (flow/erdenet_bnd/egress_window.tcl): the port's fanout tree holds weak buffers whose delay at SS, at
# slews up to 128 ps, is two and a half times that at FF, so the tree's spread between the corners takes most of the
# window, and the func round of that pass left u_egress.g_group[4].select_low[2] with setup +1.8 ps and hold -16.8 ps,
# no room for a delay cell. Setup repaired against m_axis_tready's maximum delay raised by ECO_EGRESS_WIDEN (40 ps)
# resized that tree and took the narrowest window to 38.3 ps on the same database, with no cell added; the hold repair
# below then has room. The delay is set back for every later repair.
if {$mode eq "func" && $repair_hold} {
  set_input_delay {*}$outside -max [expr {$egress_delay + $::env(ECO_EGRESS_WIDEN)}] [get_ports m_axis_tready]
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
  set_input_delay {*}$outside -max $egress_delay [get_ports m_axis_tready]
  puts [format "eco func: egress window widened against m_axis_tready at %.1f ps, worst setup %.1f ps, worst hold\
    %.1f ps" [expr {$egress_delay + $::env(ECO_EGRESS_WIDEN)}] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
# Buffers stay: in func they would include the shift round's hold buffers, and removing a buffer between routed nets
# failed in the global router's incremental update (GRT-0703).
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
}
# takes the delay cell that insert_buffer put ahead of a load pin out again: the pin goes back on the cell's input
# net, and the cell and its output net are deleted. The cell is found from the pin, as the driver of its net.
proc take_out_buffer {pin} {
  set load [sta::sta_to_db_pin $pin]
  set output [$load getNet]
  set inst ""
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || ![string match "$::hold_prefix*" [$inst getName]]} {
    error "eco: no delay cell of this round drives [get_full_name $pin]"
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$input eq "" || $input eq "NULL" || [llength [$output getITerms]] != 2} {
    error "eco: delay cell [$inst getName] ahead of [get_full_name $pin] can't be taken out"
  }
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
unset_dont_use [get_lib_cells */HB*]
if {$repair_hold} {
  repair_timing -hold -hold_margin 10 -verbose
  # repair_timing can leave an endpoint that it does not repair (RSZ-0064), as it left u_egress.consumed's D pin
  # 10 ps short at global route while the same pin had 70 ps of setup slack, and on the seventh pass's routed top ten
  # egress registers behind m_axis_tready 0.3 to 15.1 ps short, whose setup slack of 24 to 55 ps did not cover its
  # hold margin. Each endpoint still under the floor gets a delay cell ahead of its pin: the cells of ECO_HOLD_CELLS
  # are tried in their order, longest delay first, and the first one that leaves the pin at least
  # ECO_HOLD_SETUP_KEEP ps of setup slack and more hold slack than before, both timed with the cell in place, is kept;
  # every other is taken out again. A pin that no cell fits is named and left.
  # The scan inputs across clock taps (above) get the same delay cells, up to their own floor.
  set added 0
  set tried 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_floor]
    # the path ends are read before any cell goes in, which invalidates them
    set pins {}
    foreach end $ends {
      lappend pins [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    foreach entry [cross_tap_scan_inputs $cross_floor] {
      if {[lsearch -exact -index 0 $pins [lindex $entry 0]] < 0} { lappend pins $entry }
    }
    if {![llength $pins]} break
    set round_added 0
    foreach entry $pins {
      lassign $entry name hold
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup]} {
        puts "eco: $name hold $hold ps left, no setup slack"
        continue
      }
      set kept ""
      foreach cell $::env(ECO_HOLD_CELLS) {
        set buffer $::hold_prefix$tried
        incr tried
        # a port or a pin that insert_buffer refuses is left and named
        if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $buffer \
          -net_name eco_hold_net_$buffer} message]} {
          puts "eco: $name hold $hold ps left: $message"
          break
        }
        set new_setup [get_property $pin slack_max]
        set new_hold [get_property $pin slack_min]
        if {[string is double -strict $new_setup] && [string is double -strict $new_hold] \
          && $new_setup >= $::env(ECO_HOLD_SETUP_KEEP) && $new_hold > $hold} {
          set kept [format "%s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $cell $hold $new_hold $setup $new_setup]
          break
        }
        take_out_buffer $pin
      }
      if {$kept eq ""} {
        puts [format "eco: %s hold %.1f ps left, setup %.1f ps: no delay cell fits" $name $hold $setup]
        continue
      }
      puts "eco: $name $kept"
      incr added
      incr round_added
    }
    if {!$round_added} break
  }
  puts "eco $mode: $added delay cells at endpoints that repair_timing left"
}
# the hold buffers' own slew and capacitance
if {$mode eq "func" && $repair_hold} {
  unset_case_analysis [get_ports $::env(ECO_FUNC_ZERO_PORTS)]
  set drv_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco $mode: $drv_violations slew and capacitance violations after hold repair"
  # repaired within the margins too, as above
  set_dont_use [get_lib_cells */HB*]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  unset_dont_use [get_lib_cells */HB*]
  set_case_analysis 0 [get_ports $::env(ECO_FUNC_ZERO_PORTS)]
}
puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps after repair" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# the clock nets as the repair left them
set after [net_pins]
set changed_clock_nets {}
dict for {name net} $protected {
  if {![dict exists $after $name] || [dict get $before $name] ne [dict get $after $name]} {
    lappend changed_clock_nets $name
  }
}
puts "eco $mode: [llength $changed_clock_nets] clock nets with other pins or cells after the repair\
  [lrange $changed_clock_nets 0 9]"
unset_dont_touch $held_cells
dict for {name net} $protected {
  unset_dont_touch [sta::find_net $name]
}

# only the new and resized cells move
set held {}
dict for {name master} $old_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] ne $master} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_pins]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[odb::dbBoolProperty_find $net $mark] eq "NULL"} {
    odb::dbBoolProperty_create $net $mark 1
  }
  incr touched
}
# The database has global routes only, so no net has wires to destroy here; the touched nets get new global routes.
puts "eco $mode: $touched nets changed, routed globally again"
global_route -end_incremental
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
