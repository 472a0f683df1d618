name,figure,value
bnd_channel,bench_b2b_idle_cycles,0
bnd_channel,bench_cycles,16802
bnd_channel,bench_desc_depth,32
bnd_channel,bench_jumbo_drops,0
bnd_channel,bench_jumbo_pace_pct,100
bnd_channel,bench_latency_ns,19.2
bnd_channel,bench_mixed_drops,425
bnd_channel,bench_overflow_desc_drops,922
bnd_channel,bench_overflow_line_drops,386
bnd_channel,bench_pace_pct,99.95
bnd_channel,bench_reset_end_cases,21
bnd_channel,cell_area_um2,3354.54
bnd_channel,core_area_um2,5161.41
bnd_channel,die_area_um2,5498.79
bnd_channel,excepted_endpoints,5891
bnd_channel,exceptions,11
bnd_channel,hold_slack_ns,0.008096
bnd_channel,max_delays_ns,10.9412
bnd_channel,period_ns,0.941176
bnd_channel,power_mw,8.4067
bnd_channel,setup_slack_ns,0.050377
bnd_channel,synth_cells,17945
bnd_channel,timed_endpoints,20770
bnd_channel,wire_length_um,113980
erdenet_bnd,bench_b2b_idle_cycles,0
erdenet_bnd,bench_cycles,16802
erdenet_bnd,bench_desc_depth,32
erdenet_bnd,bench_latency_ns,19.2
erdenet_bnd,bench_mixed_drops,425
erdenet_bnd,bench_overflow_desc_drops,922
erdenet_bnd,bench_overflow_line_drops,386
erdenet_bnd,bench_pace_pct,99.95
erdenet_bnd,cell_area_um2,8553.24
erdenet_bnd,core_area_um2,207914
erdenet_bnd,die_area_um2,210221
erdenet_bnd,excepted_endpoints,226
erdenet_bnd,exceptions,16
erdenet_bnd,hold_slack_ns,0.001554
erdenet_bnd,max_delays_ns,12.221
erdenet_bnd,period_ns,0.941176
erdenet_bnd,power_mw,183.31
erdenet_bnd,setup_slack_ns,-0.003866
erdenet_bnd,synth_cells,30551
erdenet_bnd,timed_endpoints,57208
erdenet_bnd,wire_length_um,1.6016e+06
