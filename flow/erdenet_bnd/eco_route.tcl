# Detailed route of the nets that the ECO's rounds left on global routes, with the routing layers of the global routes.
# Run with ORFS 'make run', ECO_IN and ECO_OUT (databases in the results folder).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(FASTROUTE_TCL)

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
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
