name,figure,value
varde_dpc,bench_moment_latency,30
varde_dpc,bench_stream_end_ns,1.10252e+06
varde_dpc,bench_stream_start_ns,42924
varde_dpc,bench_tile_cycles,10994
varde_dpc,cell_area_um2,11688.2
varde_dpc,core_area_um2,32360.6
varde_dpc,die_area_um2,33965.6
varde_dpc,synth_cells,66164
varde_dpc,wire_length_um,0
