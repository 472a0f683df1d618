# Nets named after an instance, renamed apart from it on the routed top before its parasitics are extracted. A SPEF
# node "net:index" of such a net reads as a pin of that instance and is dropped (STA-1652), which leaves the net
# without parasitics in every later timing, sign-off's included. The tree stage renames its own nets so
# (unique_net_names in flow/erdenet_bnd/clock_delay.tcl); the leaf buffers that the ECO's leaf round adds
# (flow/erdenet_bnd/clock_leaf.tcl) name their output nets after themselves, and on the tenth pass 11 such nets lost
# their wires in the extracted parasitics. A rename keeps every wire. Run with ORFS 'make run', NAMES_IN and NAMES_OUT
# (databases in the results folder).
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(NAMES_IN)
source [file join [file dirname [file normalize [info script]]] clock_delay.tcl]
unique_net_names
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::error FLW 9299 "net names: [$net getName] still names an instance"
  }
}
write_db $::env(RESULTS_DIR)/$::env(NAMES_OUT)
