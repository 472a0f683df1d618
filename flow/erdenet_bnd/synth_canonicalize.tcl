# bnd_channel is hardened with its defaults, and the netlist reader takes no parameters on a black box
setparam -unset CW -unset DESC_DEPTH t:bnd_channel

# The egress FIFO computes both next values of every flop that m_axis_tready moves, and the port only selects
# between them. ABC would fold those multiplexers back into the logic ahead and leave the port several gates from
# its flops, so they are moved into a module of their own that synthesis keeps.
select -set ready_select bnd_egress_fifo$*/w:m_axis_tready %co1 bnd_egress_fifo$*/t:* %i
select -assert-min 1 @ready_select
submod -name bnd_egress_ready_select @ready_select
setattr -mod -set keep_hierarchy 1 bnd_egress_ready_select

# ring node state
# As in the partition: recoded into three bits, the ring node's three-state register lost its partner in the
# register-by-register comparison with the RTL once the chains were stitched, so it keeps the RTL's binary code.
select -assert-min 1 {bnd_ring_node$*/w:state}
setattr -set fsm_encoding {"none"} {bnd_ring_node$*/w:state}
select -clear
