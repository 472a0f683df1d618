# Parasitics of the global routes, which the ECO's rounds time (flow/erdenet_bnd/eco_clock.tcl, eco.tcl). Run with ORFS
# 'make run', GRT_IN (a database in the results folder) and GRT_SPEF. estimate_parasitics writes one SPEF a corner,
# named after the corner; the kit has one set of wire resistance and capacitance, so they are equal, and the first
# corner's becomes GRT_SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GRT_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set root [file rootname $::env(GRT_SPEF)]
estimate_parasitics -global_routing -spef_file $root.spef
set first [lindex $::env(CORNERS) 0]
foreach corner $::env(CORNERS) {
  if {![file exists ${root}_$corner.spef]} {
    error "grt parasitics: estimate_parasitics wrote no ${root}_$corner.spef"
  }
  if {$corner ne $first && [catch {exec cmp -s ${root}_$first.spef ${root}_$corner.spef}]} {
    error "grt parasitics: the SPEFs of $first and $corner differ"
  }
}
file rename -force ${root}_$first.spef $::env(GRT_SPEF)
foreach corner $::env(CORNERS) {
  file delete ${root}_$corner.spef
}
