# Detailed route of the top, from the ECO rounds' database with every net on global routes. Run with ORFS 'make run',
# ROUTE_IN and ROUTE_OUT (databases in the results folder). The router takes its layers from set_routing_layers, M2 to
# M7 like the global routes, and DETAILED_ROUTE_ARGS. The kit has no antenna rules, so no antenna repair follows.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTE_IN)
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  error "route: $::env(ROUTE_IN) has no global routes"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  {*}$::env(DETAILED_ROUTE_ARGS)
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/$::env(ROUTE_OUT)
