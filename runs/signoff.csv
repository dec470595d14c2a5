name,figure,value
gse_tile-func,bench_cycles_per_distance,4
gse_tile-func,bench_shift_end_ns,25100
gse_tile-func,bench_shift_start_ns,15100
gse_tile-func,cell_area_um2,6307.37
gse_tile-func,core_area_um2,9765.1
gse_tile-func,die_area_um2,10221.9
gse_tile-func,excepted_endpoints,8513
gse_tile-func,exceptions,21
gse_tile-func,hold_slack_ns,0.006845
gse_tile-func,max_delays_ns,10.8333
gse_tile-func,period_ns,0.8333
gse_tile-func,power_mw,18.5962
gse_tile-func,setup_slack_ns,0.00668
gse_tile-func,synth_cells,36779
gse_tile-func,timed_endpoints,40155
gse_tile-func,wire_length_um,264979
gse_tile-shift,bench_cycles_per_distance,4
gse_tile-shift,bench_shift_end_ns,25100
gse_tile-shift,bench_shift_start_ns,15100
gse_tile-shift,cell_area_um2,6307.37
gse_tile-shift,core_area_um2,9765.1
gse_tile-shift,die_area_um2,10221.9
gse_tile-shift,excepted_endpoints,8513
gse_tile-shift,exceptions,21
gse_tile-shift,hold_slack_ns,0.006845
gse_tile-shift,max_delays_ns,10.8333
gse_tile-shift,period_ns,0.8333
gse_tile-shift,power_mw,5.83956
gse_tile-shift,setup_slack_ns,0.00668
gse_tile-shift,synth_cells,36779
gse_tile-shift,timed_endpoints,40155
gse_tile-shift,wire_length_um,264979
lakeshore_gse-shift,bench_distances_per_kcycle,2000
lakeshore_gse-shift,bench_shift_end_ns,25145
lakeshore_gse-shift,bench_shift_start_ns,15145
lakeshore_gse-shift,bench_window_end_ns,1963.3
lakeshore_gse-shift,bench_window_start_ns,296.7
lakeshore_gse-shift,cell_area_um2,10537.4
lakeshore_gse-shift,core_area_um2,147512
lakeshore_gse-shift,die_area_um2,149377
lakeshore_gse-shift,excepted_endpoints,38706
lakeshore_gse-shift,exceptions,16
lakeshore_gse-shift,hold_slack_ns,-0.111852
lakeshore_gse-shift,max_delays_ns,10.8333
lakeshore_gse-shift,period_ns,0.8333
lakeshore_gse-shift,power_mw,12.8189
lakeshore_gse-shift,setup_slack_ns,-0.49176
lakeshore_gse-shift,synth_cells,52459
lakeshore_gse-shift,timed_endpoints,70103
lakeshore_gse-shift,wire_length_um,1.66059e+06
