# Detailed route of the nets that the ECO's rounds left on global routes, with the routing layers of the global routes.
# Run with ORFS 'make run', ECO_IN and ECO_OUT (databases in the results folder).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(FASTROUTE_TCL)

# pins that an earlier try of the router found without an access point (flow/erdenet_bnd/eco_route.sh): their nets
# are routed again
set block [ord::get_db_block]
set named 0
if {[info exists ::env(ECO_ROUTE_PINS)] && [file exists $::env(ECO_ROUTE_PINS)]} {
  set file [open $::env(ECO_ROUTE_PINS)]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: pin $name named by an earlier try is not in the database"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr named
    }
  }
  close $file
}
puts "eco route: $named nets of pins named by earlier tries routed again"

# Once a try has stopped on DRT-1231, every later try routes every signal net afresh but the clock nets
# (ECO_ROUTE_EVERY_NET from flow/erdenet_bnd/eco_route.sh). The stops come in the router's third pass, where it routes
# again every net of a region with violations, at pins of nets that kept their wires (two tries of the fifth pass
# stopped so, at one pin and at two; no full route of the top has); the ECO's rounds keep every net's global route, so
# the router has guides for all of them. The clock nets keep their wires, since the rounds judged
# the tree's arrivals on them.
set afresh 0
if {[info exists ::env(ECO_ROUTE_EVERY_NET)] && $::env(ECO_ROUTE_EVERY_NET)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
      error "eco route: net [$net getName] has no global route to route it afresh from"
    }
    odb::dbWire_destroy [$net getWire]
    incr afresh
  }
}
puts "eco route: $afresh more nets routed afresh, every signal net but the clock nets"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets to route"
if {$unrouted} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
}
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
