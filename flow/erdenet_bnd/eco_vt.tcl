# Threshold swaps on the routed top, the ECO's last step: the misses of a few ps that the detailed route of the ECO's
# rounds leaves are repaired by giving cells of their paths another flavour of the same cell. The kit's R, L and SL
# flavours of a cell share one layout, pins and blockages alike, and differ only in their threshold layers, so a swap
# keeps every wire and needs no routing. Run with ORFS 'make run', VT_MODE (func or shift), VT_IN and VT_OUT
# (databases in the results folder), VT_SPEF (extracted from VT_IN) and the settings VT_* of the configuration.
#
# Hold: a cell on the path to an endpoint under VT_HOLD_FLOOR at FF gets the next slower flavour (SL to L, L to R),
# kept only if the endpoint's hold slack grows and the worst setup slack through the cell stays at VT_SETUP_KEEP or
# more. Setup (func only): a cell on a path under VT_SETUP_FLOOR at SS gets the next faster flavour (R to L, L to SL),
# kept only if the endpoint's setup slack grows and the worst hold slack through the cell stays at VT_HOLD_FLOOR or
# more. Only the top's own combinational cells are swapped: not the partitions, the SRAMs, the registers, nor any cell
# of a clock network. Each swap is timed in place at both corners, and a swap that does not pass is undone. A func
# swap to a faster flavour can take hold from a shift path, which the shift session then repairs or names. On a trial
# on the partition's global-route database (shift with a hold floor of 40 ps, func with a setup floor of 60 ps) one
# and four swaps were kept, each with the slacks that its log line gives.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VT_IN)
set mode $::env(VT_MODE)
if {$mode ni {func shift}} {
  error "eco vt: VT_MODE is $mode, not func or shift"
}

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VT_SPEF)
  }
}

# constraints on the routed tree, as in the ECO's rounds (flow/erdenet_bnd/eco.tcl)
read_parasitics
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(TOP_FUNC_SDC)
} else {
  read_sdc $::env(TOP_SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_parasitics
if {$mode eq "func"} {
  source [file join [file dirname [file normalize [info script]]] eco_budgets.tcl]
}

set block [ord::get_db_block]
set hold_floor $::env(VT_HOLD_FLOOR)
set setup_keep $::env(VT_SETUP_KEEP)

# the worst slack of every path group, from the paths themselves: after replace_cell, sta's kept worst slack read
# -335.5 ps on a trial where no path failed
proc worst {side} {
  set slack inf
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return $slack
}

# every net of a clock network, whose cells keep their flavour
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}

# the flavour of a master and its name in another: {base flavour}
proc flavour {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return {}
  }
  return [list $base $vt]
}

# the next flavour in a direction, or "" at the end of the order
proc next_flavour {vt direction} {
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set at [lsearch $order $vt]
  if {$at < 0 || $at == [llength $order] - 1} {
    return ""
  }
  return [lindex $order [expr {$at + 1}]]
}

# cells of a path that may be swapped, endpoint side first: the top's own combinational cells
proc path_cells {path} {
  global clock_cells block
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [dict exists $clock_cells [$inst getName]]} continue
    if {![llength [flavour [$master getName]]]} continue
    if {[$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# worst slack through a cell's outputs on one side
proc cell_slack {name side} {
  set slack inf
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# an endpoint's slack on one side: a register or macro pin, or an output port, which get_pins does not find
proc endpoint_slack {endpoint side} {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    set pin [get_ports -quiet $endpoint]
  }
  if {![llength $pin]} {
    error "eco vt: endpoint $endpoint is neither a pin nor a port"
  }
  set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
}

# the worst slew (ps, over both corners) at the pins that a cell drives
proc load_slew {name} {
  global block
  set worst 0.0
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set swaps {}
# tries one swap of a cell for an endpoint pin and keeps it if it passes: side is the slack repaired (min or max)
proc try_swap {name endpoint side} {
  global block hold_floor setup_keep swaps
  set inst [$block findInst $name]
  set from [[$inst getMaster] getName]
  lassign [flavour $from] base vt
  set direction [expr {$side eq "min" ? "slower" : "faster"}]
  set other [expr {$side eq "min" ? "max" : "min"}]
  set floor [expr {$side eq "min" ? $setup_keep : $hold_floor}]
  set next [next_flavour $vt $direction]
  if {$next eq ""} {
    return 0
  }
  set to $base$next
  set lib_cell [get_lib_cells -quiet */$to]
  if {![llength $lib_cell]} {
    return 0
  }
  set before [endpoint_slack $endpoint $side]
  set other_before [cell_slack $name $other]
  set slew_before [load_slew $name]
  replace_cell [get_cells $name] [lindex $lib_cell 0]
  set after [endpoint_slack $endpoint $side]
  set other_after [cell_slack $name $other]
  set slew_after [load_slew $name]
  # a slower flavour drives its wire more weakly: its loads stay under VT_MAX_SLEW, or no worse than before
  if {[string is double -strict $after] && $after > $before \
    && ($other_after >= $floor || $other_after >= $other_before) \
    && ($slew_after <= $::env(VT_MAX_SLEW) || $slew_after <= $slew_before)} {
    lappend swaps [list $name $from $to]
    puts [format "eco vt: %s %s to %s for %s, %s slack %.1f to %.1f ps, %s slack through it %.1f to %.1f ps" \
      $name $from $to $endpoint [expr {$side eq "min" ? "hold" : "setup"}] $before $after \
      [expr {$side eq "min" ? "setup" : "hold"}] $other_before $other_after]
    return 1
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
  return 0
}

# repairs every endpoint under a limit on one side, in rounds until a round swaps nothing
proc repair {side limit} {
  set total 0
  for {set round 0} {$round < $::env(VT_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay $side -group_path_count $::env(VT_ENDPOINTS) -endpoint_path_count 1 \
      -slack_max $limit]
    if {![llength $ends]} break
    # the paths are read before any swap, which invalidates them
    set work {}
    foreach end $ends {
      lappend work [list [get_full_name [get_property $end endpoint]] [path_cells $end]]
    }
    set round_swaps 0
    foreach entry $work {
      lassign $entry endpoint cells
      foreach name $cells {
        if {[endpoint_slack $endpoint $side] >= $limit} break
        incr round_swaps [try_swap $name $endpoint $side]
      }
      set left [endpoint_slack $endpoint $side]
      if {$left < $limit} {
        puts [format "eco vt: %s %s slack %.1f ps left" $endpoint [expr {$side eq "min" ? "hold" : "setup"}] $left]
      }
    }
    incr total $round_swaps
    if {!$round_swaps} break
  }
  return $total
}

# slew
# The detailed route's wires are longer than the global routes that the ECO's rounds repaired slew on, and can leave
# a data pin over the kit's limit of 320 ps at SS, which sign-off judges in every mode. In func, each pin over
# VT_MAX_SLEW has the cell that drives it given a faster flavour, which drives the same wire harder, kept only if the
# pin's slew falls and the hold slack through the cell stays at VT_HOLD_FLOOR or more. A register that drives such a
# pin is swapped the same way, since the scan flop comes in one drive strength: on the tenth pass the two pins over
# 320 ps at SS after the route hung on one register's output. A cell of a clock network that drives such a pin is named
# and left.
proc slew_pins {limit} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        lappend found [list [get_full_name $pin] $slew $driver]
      }
    }
  }
  return $found
}

proc repair_slew {limit} {
  global block clock_cells hold_floor swaps
  set total 0
  foreach entry [lsort -real -decreasing -index 1 [slew_pins $limit]] {
    lassign $entry name slew driver
    set inst [expr {$driver eq "" ? "NULL" : [$block findInst $driver]}]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" \
      || (![[$inst getMaster] isSequential] && [dict exists $clock_cells $driver]) \
      || ![llength [flavour [[$inst getMaster] getName]]]} {
      puts [format "eco vt: %s slew %.1f ps left, its driver %s is not swapped" $name $slew $driver]
      continue
    }
    while {[get_property [get_pins $name] slew_max] > $limit} {
      set from [[$inst getMaster] getName]
      lassign [flavour $from] base vt
      set next [next_flavour $vt faster]
      set lib_cell [expr {$next eq "" ? {} : [get_lib_cells -quiet */$base$next]}]
      if {![llength $lib_cell]} break
      set before [get_property [get_pins $name] slew_max]
      set hold_before [cell_slack $driver min]
      replace_cell [get_cells $driver] [lindex $lib_cell 0]
      set after [get_property [get_pins $name] slew_max]
      set hold_after [cell_slack $driver min]
      if {$after < $before && ($hold_after >= $hold_floor || $hold_after >= $hold_before)} {
        lappend swaps [list $driver $from $base$next]
        incr total
        puts [format "eco vt: %s %s to %s for %s, slew %.1f to %.1f ps, hold slack through it %.1f to %.1f ps" \
          $driver $from $base$next $name $before $after $hold_before $hold_after]
      } else {
        replace_cell [get_cells $driver] [lindex [get_lib_cells */$from] 0]
        break
      }
    }
    set left [get_property [get_pins $name] slew_max]
    if {$left > $limit} {
      puts [format "eco vt: %s slew %.1f ps left" $name $left]
    }
  }
  return $total
}

set start_setup [worst max]
set start_hold [worst min]
puts [format "eco vt %s: worst setup %.1f ps, worst hold %.1f ps" $mode $start_setup $start_hold]
if {$mode eq "func"} {
  set slewed [repair_slew $::env(VT_MAX_SLEW)]
  puts "eco vt $mode: $slewed swaps to a faster flavour for slew, [llength [slew_pins $::env(VT_MAX_SLEW)]] pins over\
    $::env(VT_MAX_SLEW) ps left"
}
set held [repair min $hold_floor]
puts "eco vt $mode: $held swaps to a slower flavour for hold"
set sped 0
if {$mode eq "func"} {
  set sped [repair max $::env(VT_SETUP_FLOOR)]
  puts "eco vt $mode: $sped swaps to a faster flavour for setup"
}
puts [format "eco vt %s: worst setup %.1f ps, worst hold %.1f ps after the swaps" $mode [worst max] [worst min]]

# the swaps, one a line, and the cells' shares of the flavours
set report [open $::env(REPORTS_DIR)/5_4_eco_vt_$mode.txt w]
puts $report "# threshold swaps of the $mode session (flow/erdenet_bnd/eco_vt.tcl): cell, from, to"
foreach swap $swaps {
  puts $report [join $swap " "]
}
close $report
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set parts [flavour [$master getName]]
  if {[llength $parts]} {
    dict incr counts [lindex $parts 1]
  }
}
puts [format "eco vt %s: %d core cells, R %d, L %d, SL %d (%.1f%%)" $mode $cells [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
write_db $::env(RESULTS_DIR)/$::env(VT_OUT)
