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
