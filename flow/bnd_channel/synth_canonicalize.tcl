# ring node state
# Synthesis recoded the ring node's three-state register into three bits. Once the scan chains were stitched, the
# register-by-register comparison with the RTL could no longer pair those bits and failed on the 83 registers that
# they steer, so the register keeps the RTL's binary code.
select -assert-min 1 {bnd_ring_node$*/w:state}
setattr -set fsm_encoding {"none"} {bnd_ring_node$*/w:state}
select -clear
