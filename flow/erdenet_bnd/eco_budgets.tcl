# The func round's port budgets against the flat reference, shared by the ECO's rounds (flow/erdenet_bnd/eco.tcl) and
# its threshold swaps (flow/erdenet_bnd/eco_vt.tcl). Sourced after the func SDC, with the routed tree's parasitics
# read; sets egress_delay and outside for the caller.
# ring input hold against the flat reference
# The ring ports' budgets count from the mean arrival over every ring_clk register. Here the partitions are timing
# views and that mean is the top's own ring registers', but the partitions' ring registers come up to 180 ps earlier,
# since the top's stand behind the delay buffers that align them with the core registers in shift. The minimum input
# delay of ring_in is lowered by that lead, taken from the partitions' ring_clk pins and their views' insertion.
if {$mode eq "func"} {
  source [file join [file dirname [file normalize [info script]]] clock_figures.tcl]
  lassign [::clock_arrival::measure ring_clk] name pins ring_means
  set pin_arrivals [clock_figures::macro_pins ring_clk bnd_channel ring_clk]
  set lead 0.0
  dict for {corner inside} [clock_figures::view_insertion ring_clk] {
    set times [dict get $pin_arrivals $corner]
    set partition_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + [tcl::mathop::+ {*}$inside] / 2 * 1e-12}]
    set corner_lead [expr {([dict get $ring_means $corner] - $partition_mean) * 1e12}]
    puts [format "eco func: ring registers at %.1f ps at %s, the partitions' at %.1f ps" \
      [expr {[dict get $ring_means $corner] * 1e12}] $corner [expr {$partition_mean * 1e12}]]
    set lead [expr {max($lead, $corner_lead)}]
  }
  set_input_delay {*}[at_mean_arrival ring_clk] -min [expr {-$lead}] [get_ports ring_in_*]
  puts [format "eco func: ring_in minimum input delay %.1f ps" [expr {-$lead}]]

  # egress setup against the flat reference
  # The egress budgets count from the register nearest the mean over every core_clk register, most of which are the
  # partitions'. Here that reference is the top's own. On the third pass's final top, flat timing read the path from
  # m_axis_tready 12.1 ps worse than this round had left it and sign-off 1.7 ps worse, so the maximum delays of the
  # egress ports are raised by ECO_EGRESS_ALLOWANCE for the repair.
  set egress_delay [expr {612 + $::env(ECO_EGRESS_ALLOWANCE)}]
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max $egress_delay [get_ports m_axis_tready]
  set_output_delay {*}$outside -max $egress_delay \
    [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
  puts [format "eco func: egress maximum delays %.1f ps" $egress_delay]

  # egress hold against the flat reference
  # At FF the flat reference register, a partition's, is clocked about 9 ps before the top's own mean (303.5 against
  # 312.7 ps on the fifth pass's final top), so flat timing read the hold from m_axis_tready 11 ps worse than this
  # round did (u_egress.consumed +6.9 ps here, -4.0 ps flat). Its minimum delay is lowered by
  # ECO_EGRESS_HOLD_ALLOWANCE for the repair.
  set_input_delay {*}$outside -min [expr {-$::env(ECO_EGRESS_HOLD_ALLOWANCE)}] [get_ports m_axis_tready]
  puts [format "eco func: m_axis_tready minimum delay %.1f ps" [expr {-$::env(ECO_EGRESS_HOLD_ALLOWANCE)}]]
}
