name,figure,value
bnd_channel,bench_b2b_idle_cycles,0
bnd_channel,bench_cycles,16802
bnd_channel,bench_desc_depth,32
bnd_channel,bench_latency_ns,19.2
bnd_channel,bench_mixed_drops,425
bnd_channel,bench_overflow_desc_drops,922
bnd_channel,bench_overflow_line_drops,386
bnd_channel,bench_pace_pct,99.95
bnd_channel,cell_area_um2,3319.27
bnd_channel,core_area_um2,5161.41
bnd_channel,die_area_um2,5498.79
bnd_channel,excepted_endpoints,412
bnd_channel,exceptions,8
bnd_channel,hold_slack_ns,0.006527
bnd_channel,max_delays_ns,0.941176
bnd_channel,period_ns,0.941176
bnd_channel,power_mw,8.43915
bnd_channel,setup_slack_ns,0.034102
bnd_channel,synth_cells,17862
bnd_channel,timed_endpoints,20766
bnd_channel,wire_length_um,109015
