name,figure,value
varde_dpc,bench_moment_latency,30
varde_dpc,bench_stream_end_ns,1.10252e+06
varde_dpc,bench_stream_start_ns,42924
varde_dpc,bench_tile_cycles,10994
varde_dpc,cell_area_um2,11434.2
varde_dpc,core_area_um2,32360.6
varde_dpc,die_area_um2,33965.6
varde_dpc,excepted_endpoints,436
varde_dpc,exceptions,14
varde_dpc,hold_slack_ns,0.000565
varde_dpc,max_delays_ns,1
varde_dpc,period_ns,1
varde_dpc,power_mw,64.354
varde_dpc,setup_slack_ns,0.005871
varde_dpc,synth_cells,66164
varde_dpc,timed_endpoints,54573
varde_dpc,wire_length_um,514977
