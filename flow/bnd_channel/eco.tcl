# One ECO round on the routed database in one mode: timing on extracted parasitics at both corners, repair of what
# fails, and routing of the nets that the repair touched. Run with ORFS 'make run', ECO_MODE (func or shift),
# ECO_IN and ECO_OUT (databases in the results folder) and ECO_SPEF (extracted from ECO_IN).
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

# constraints on the routed tree
# The SPEF comes first so that the port budgets measure the routed tree, and again after the SDC's loads.
read_parasitics
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(CHANNEL_FUNC_SDC)
} else {
  read_sdc $::env(CHANNEL_SHIFT_SDC)
  # as in the tree stage: scan_en is left free so that the gated registers are timed, and its static tree is not
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  # the window of the ring_clk and scan_clk pins against core_clk that the shift constraints describe
  set_clock_latency -source -clock [get_clocks scan_clk] -early -$::env(SHIFT_PIN_WINDOW) [get_ports {ring_clk scan_clk}]
  set_clock_latency -source -clock [get_clocks scan_clk] -late $::env(SHIFT_PIN_WINDOW) [get_ports {ring_clk scan_clk}]
}
set_propagated_clock [all_clocks]
read_parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $mode $setup_slack $hold_slack]

# ECO_HOLD_FLOOR (ps): a hold slack under it is repaired
set hold_floor $::env(ECO_HOLD_FLOOR)
set repair_setup [expr {$mode eq "func" && $setup_slack < 0}]
set repair_hold [expr {$hold_slack < $hold_floor}]
# slew and capacitance on the routed wires, in the func round
# The repair at global route aims SLEW_MARGIN below the limits, and still left a 104-load net 95 ps over the slew limit
# once routed.
# A net that case analysis holds constant still has its slew judged at sign-off, but repair_design passes over it: an
# INVx1 on scan_mode left 6 pins at 372 ps at SS. The ports that the func SDC holds at 0 (ECO_FUNC_ZERO_PORTS) are
# therefore free while slew and capacitance are counted and repaired, and held again for timing repair.
if {$mode eq "func"} {
  unset_case_analysis [get_ports $::env(ECO_FUNC_ZERO_PORTS)]
}
set drv_violations [expr {$mode eq "func" ? [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] : 0}]
puts "eco $mode: $drv_violations slew and capacitance violations"
set repair_drv [expr {$drv_violations > 0}]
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
if {$repair_drv} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports $::env(ECO_FUNC_ZERO_PORTS)]
}
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -verbose
}
if {$repair_hold} {
  repair_timing -hold -hold_margin 10 -verbose
}

# only the new and resized cells move
set block [ord::get_db_block]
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
  incr touched
}
# A new or resized cell can leave a neighbour's pin without an access point for its old wires (DRT-1231 on a scan
# enable pin, whose net the repair had not touched), so the nets of every cell within 2 um of one are routed again too.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  lappend changed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $changed {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr touched
      incr neighbours
    }
    break
  }
}
puts "eco $mode: $touched nets to route again, $neighbours of them beside the changed cells"
global_route -end_incremental
# every other signal wire too, on its kept global route (ECO_ROUTE_EVERY_NET in the configuration gives the reason)
if {$touched > 0 && $::env(ECO_ROUTE_EVERY_NET)} {
  set every 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr every
  }
  puts "eco $mode: $every more nets to route again, every signal wire being routed anew"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_${mode}_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
