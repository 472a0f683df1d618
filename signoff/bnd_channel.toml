include = "signoff/bnd_channel.limits.toml"
design = "designs/bnd_channel.json"

# the final database and GDS, or with -D stage=3_place the placed database while the back end is unfinished
[vars]
stage = "6_final"

[files]
synth = "build/flow/bnd_channel/results/asap7/bnd_channel/base/1_2_yosys.v"
odb = "build/flow/bnd_channel/results/asap7/bnd_channel/base/$stage.odb"
gds = "build/flow/bnd_channel/results/asap7/bnd_channel/base/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/bnd_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnd_channel.shift.sdc"]

# ingress, valid from 300 ps before to 300 ps after the rising edge at the top's pin, and up to 10 ps later here
# after the top's route
[[timing.port]]
name = ["rx_data*", "rx_ctrl*"]
modes = ["func"]
input_ns = [-0.340, 0.350]

# port budgets towards the top, from the top's core_clk paths split at the partition's pins
[[timing.port]]
name = ["wr_valid", "wr_addr*", "wr_data*", "wr_full", "desc_valid", "desc_tag*", "desc_line*", "desc_len*", "desc_err", "desc_down"]
modes = ["func"]
output_ns = [0.0, 0.5176]

[[timing.port]]
name = ["wr_ready", "desc_credit", "free_ptr*"]
modes = ["func"]
input_ns = [0.0, 0.3765]

# the idle chains in func are timed like the core ports
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3765]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5176]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# clock crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, asserted at once and released through bnd_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_rx_reset.chain"]
modes = ["func"]
reason = "the receive side's reset-done flag holds the core side's reset synchronizer until the receive side is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.wr_ptr"]
reason = "Gray write pointer of the receive FIFO; synthesis merges its top bit with the binary pointer's"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.store"]
reason = "receive FIFO words, read only once the write pointer that covers them has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.reg_ack", "u_ring_node.reg_down"]
reason = "ring request and its acknowledge and down flags, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_addr", "u_ring_node.reg_result"]
reason = "ring register address and result, held stable while the request or acknowledge that qualifies them crosses"

[[crossing]]
scheme = "static"
from = ["chan_id"]
reason = "channel number tied at the top"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan flops and stitches four chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from core_clk registers to ring_clk registers"

# coverage
[[coverage.exclude]]
module = "bnd_ring_node"
text = ["default: begin"]
reason = "the ring node's state register has three codes and every transition goes to one of them, so the fourth code and its recovery arm are never reached"

# register correspondence
[[retimed]]
registers = ["u_desc_fifo.desc_*", "u_desc_fifo.store*"]
reason = "synthesis merges the descriptor FIFO's output register into its storage array, whose bits the netlist then names store[0][39] and up, so the output register and the entries no longer match the RTL's by name; equiv holds the final netlist to the synthesized one"
