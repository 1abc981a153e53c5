name,figure,value
soria_mdr,bench_aligned_latency,7
soria_mdr,bench_overruns,0
soria_mdr,bench_set_cycles,7853
soria_mdr,cell_area_um2,11048.2
soria_mdr,core_area_um2,30636
soria_mdr,die_area_um2,31418.3
soria_mdr,excepted_endpoints,352
soria_mdr,exceptions,14
soria_mdr,hold_slack_ns,0.005067
soria_mdr,max_delays_ns,1
soria_mdr,period_ns,1
soria_mdr,power_mw,70.5417
soria_mdr,setup_slack_ns,0.00079
soria_mdr,synth_cells,77378
soria_mdr,timed_endpoints,30864
soria_mdr,wire_length_um,564308
soria_mdr_clip,bench_aligned_latency,7
soria_mdr_clip,bench_overruns,0
soria_mdr_clip,bench_set_cycles,7853
soria_mdr_clip,cell_area_um2,11305.3
soria_mdr_clip,core_area_um2,30636
soria_mdr_clip,die_area_um2,31418.3
soria_mdr_clip,excepted_endpoints,352
soria_mdr_clip,exceptions,14
soria_mdr_clip,hold_slack_ns,0.002201
soria_mdr_clip,max_delays_ns,1
soria_mdr_clip,period_ns,1
soria_mdr_clip,power_mw,71.0569
soria_mdr_clip,setup_slack_ns,0.00084
soria_mdr_clip,synth_cells,78245
soria_mdr_clip,timed_endpoints,31768
soria_mdr_clip,wire_length_um,601320
