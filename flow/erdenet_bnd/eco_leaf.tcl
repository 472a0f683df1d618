# Leaf round of the ECO, after the clock round: leaf buffers of the register tree whose register clock pins exceed
# ECO_LEAF_SLEW ps at SS on the global routes are split in two (flow/erdenet_bnd/clock_leaf.tcl). The tree stage
# splits leaves on placement estimates, which read the clock pins' slew lower than the global routes do (on the tenth
# pass's global routes a leaf that the estimate left under the tree stage's limit read 66.7 ps at TT). The new buffers
# are placed while every other cell stays, and the split nets get new global routes and the mark eco_changed, so that
# the shift and func rounds estimate them from placement. Run with ORFS 'make run', ECO_IN and ECO_OUT (databases in
# the results folder) and ECO_SPEF (flow/erdenet_bnd/grt_parasitics.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source [file join [file dirname [file normalize [info script]]] clock_leaf.tcl]
set block [ord::get_db_block]

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_parasitics
# the nets that the clock round joined are not in the SPEF as they are now
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net ne "NULL"} { est::estimate_parasitic_net $sta_net }
}
sta::delays_invalid

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set old [dict create]
foreach inst [$block getInsts] { dict set old [$inst getName] 1 }
set changed {}
set moved [dict create]
for {set round 0} {$round < 2} {incr round} {
  set leaves [clock_leaf::over $::env(ECO_LEAF_SLEW)]
  if {![llength $leaves]} break
  foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    set buffer [clock_leaf::split $driver $sinks [$driver getName]_eco$round]
    dict set moved [$driver getName] 1
    foreach split_net [list $net [[$buffer findITerm Y] getNet] [[$driver findITerm A] getNet]] {
      if {[$split_net getWire] ne "NULL"} { odb::dbWire_destroy [$split_net getWire] }
      if {$split_net ni $changed} { lappend changed $split_net }
    }
    utl::info FLW 9290 [format "eco leaf: %s, %d clock pins at up to %.1f ps at SS on the global routes, split in two" \
      [$net getName] [llength $sinks] $worst]
  }
  foreach split_net $changed {
    est::estimate_parasitic_net [sta::find_net [$split_net getName]]
  }
  sta::delays_invalid
}
# only the new buffers and the split leaves' buffers, which moved to the middle of their halves, go into legal sites
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $old [$inst getName]] || [dict exists $moved [$inst getName]] \
    || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental
foreach net $changed {
  if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_changed 1
  }
}
utl::info FLW 9291 "eco leaf: [llength $changed] clock nets split or fed anew, routed globally again"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
