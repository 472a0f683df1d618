# clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name rx_fclk -period 1280 [get_ports rx_fclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_fclk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {rx_fclk ring_clk}]

# scan_mode and scan_en are held low in func
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# port environment
# The timing views leave the drivers and the derates to the top, which applies its own to the whole block.
set_load 4 [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}

source /opt/signoff/sdc.tcl

# ingress
# The bus is launched on the falling edge and is valid from 300 ps before to 300 ps after the rising edge at the top's
# pin. The top's route of about 5 um to the partition's pin adds at most 10 ps to the data, so the latest arrival here
# is 10 ps later than at the top's pin.
set ingress [get_ports {rx_data[*] rx_ctrl[*]}]
set_input_delay -clock rx_fclk -clock_fall -max 350 $ingress
set_input_delay -clock rx_fclk -clock_fall -min -340 $ingress

# line write, descriptors and line release
# Every signal to and from the top runs register to register on core_clk. The top's side of an output (about 100 um
# of route to the SRAM row, the arbiter and the SRAM setup) gets 55% of the period (517.6 ps). The top's register and
# route ahead of an input get 40% (376.5 ps), which leaves 534.7 ps inside for the fan-out of wr_ready.
set core_outside [at_mean_arrival core_clk]
set core_outputs [get_ports {wr_valid wr_addr[*] wr_data[*] wr_full desc_valid desc_tag[*] desc_line[*] desc_len[*] desc_err desc_down}]
set core_inputs [get_ports {wr_ready desc_credit free_ptr[*]}]
set_output_delay {*}$core_outside -max 517.6 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$core_outside -max 376.5 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# asynchronous and static inputs
# The resets assert asynchronously and are released through the reset synchronizers, and chan_id is tied at the top.
# Each keeps a bound of one core_clk period so that no path through them grows unseen.
set static_inputs [get_ports {core_rst_n rx_rst_n ring_rst_n chan_id[*]}]
set_max_delay 941.176 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

# scan ports
# In func scan_en is 0 and the chains are idle. Each scan port is timed against the clock of the chain's register next
# to it, with the shares of the period that the other ports of that clock get, so that no chain end is a crossing. The
# flow stitches chain 0 through the rx_fclk registers, chains 1 and 2 through core_clk registers, and chain 3 through
# core_clk registers and then, behind a lockup latch, the ring_clk registers.
set rx_outside [at_mean_arrival rx_fclk]
set_input_delay {*}$rx_outside -max 512 [get_ports scan_in[0]]
set_input_delay {*}$rx_outside -min 0 [get_ports scan_in[0]]
set_output_delay {*}$rx_outside -max 704 [get_ports scan_out[0]]
set_output_delay {*}$rx_outside -min 0 [get_ports scan_out[0]]
set_input_delay {*}$core_outside -max 376.5 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 517.6 [get_ports {scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1] scan_out[2]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports scan_out[3]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[3]]

# clock crossings
# rx_fclk, core_clk and ring_clk are asynchronous. Every path between them is a Gray pointer, FIFO word, reset-done flag
# or ring handshake that enters through a bnd_sync or is qualified by one. One core_clk period bounds the skew between
# bits of a Gray pointer below one period of either clock.
foreach {launch capture} {rx_fclk core_clk core_clk rx_fclk ring_clk core_clk core_clk ring_clk} {
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
