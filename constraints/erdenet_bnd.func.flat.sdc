# Flat timing of the whole hierarchy reads the top's func SDC, in which each partition is a timing view, and then this
# file, which carries the partitions' own clock crossings over to the top's clock names. Inside each partition,
# rx_fclk and core_clk are asynchronous, and every path between them is a Gray pointer, FIFO word or reset-done flag
# that enters through a bnd_sync or is qualified by one, as the partition's func SDC states in its clock crossings. The
# same bound of one core_clk period applies.
for {set c 0} {$c < 8} {incr c} {
  foreach {launch capture} [list rx_fclk$c core_clk core_clk rx_fclk$c] {
    set_max_delay 941.176 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
