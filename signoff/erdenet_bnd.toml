include = "signoff/erdenet_bnd.limits.toml"
design = "design.json"
patience = 4

[vars]
channel = "build/flow/bnd_channel/abstract"
# the partition's own whole sign-off run on the same GDS, which lets the top take its layout as checked
channel_run = "build/signoff/bnd_channel"
# the folder of the top's final database and GDS
top_final = "build/flow/erdenet_bnd"

[files]
synth = "build/flow/erdenet_bnd/synth.v"
odb = "$top_final/final.odb"
gds = "$top_final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/erdenet_bnd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erdenet_bnd.shift.sdc"]

# The specification budgets the scan ports in shift only. In func the chains are idle, and each scan port is timed
# against the clock of the chain's register next to it with 10% of that clock's period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/cells/fakeram7_256x256.sv"]

[[macro]]
name = "bnd_channel"
lef = "$channel/bnd_channel.lef"
lib = { slow = "$channel/bnd_channel_slow.lib", typical = "$channel/bnd_channel_typ.lib", fast = "$channel/bnd_channel_fast.lib" }
gds = "build/flow/bnd_channel/results/asap7/bnd_channel/base/6_final.gds"
report = "$channel_run/report.json"

# the partitions' reset pins come first, so that the top's own synchronizers stay under the reset entry below
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n*"]
to = ["u_chan*.core_rst_n", "u_chan*.ring_rst_n", "u_chan*.rx_rst_n"]
modes = ["func"]
reason = "each partition releases its resets through its own bnd_reset_sync chains, which the partition's own run judges as reset crossings"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through bnd_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.reg_ack", "u_ring_node.reg_down"]
reason = "handshake of the top's ring node between ring_clk and core_clk, one bit each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_data", "u_ring_node.reg_result"]
reason = "message fields held stable for the whole handshake and sampled only after its synchronized edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]",
         "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "the flow stitches the top's own chains 32 to 35 after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain passes between clock domains"

# bit 17 of the field group is keep bit 0, which is 1 on every beat (beat_keep[0] is ~beat_last or a compare that is
# always true), so synthesis ties it and removes that bit's register in each of the six storage entries
[[retimed]]
registers = ["u_egress.g_group[8].entry[17]", "u_egress.g_group[8].entry[98]", "u_egress.g_group[8].entry[179]",
             "u_egress.g_group[8].entry[260]", "u_egress.g_group[8].entry[341]", "u_egress.g_group[8].entry[422]"]
reason = "synthesis removes the field group's keep bit 0 registers, whose input is constant 1"

# coverage
[[coverage.exclude]]
module = "bnd_ring_node"
text = ["default: begin"]
reason = "the ring node's state register has three codes and every transition goes to one of them, so the fourth code and its recovery arm are never reached"
